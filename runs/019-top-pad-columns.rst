.. ----------------------------------------------------------------------------
.. 019-top-pad-columns.rst
.. Run 018's route markers traced to the M7 pad columns, the flat checks'
.. reference, and the tree balance against the slices (runs 019 and 020)
.. ----------------------------------------------------------------------------

=====================================================================
Runs 019 and 020: M7 Pad Columns, Flat Reference and Slice Balance
=====================================================================

1. Purpose
==========

Run 018 (the top flow at ``e1eb50f``) ended its detailed route on 3 markers
that the mend stage did not clear. This record traces those markers to the
global route's count of the M7 tracks over the slices, gives the fix
(run 019), and records two findings on the flat checks of run 014: the
reference register of the top's port groups, and the cause of the flat
skew at slice port registers, whose fix in the tree stage is run 020.

2. Run 018's Markers
====================

The route's three markers (``5_2_route_drc.rpt``) lay on two nets,
``_03555_`` (a port data register's QN to its scan hop and to an inverter
in the middle channel) and ``net5510`` (a placement buffer below the near
pair to an inverter in the channel): both ran on one M7 track over
``u_slice1`` at x = 235.6 um for 57 um, and ``_03555_`` had an M6 stub
inside the slice's obstruction. Their route guides, read from the failed
database, put both in the same M7 gcell column (x = 235.41 to 235.98 um),
and ``net5510`` in one M3 gcell column at x = 233.7 um, with ``net9999``
and ``net11055``, from y = 43.3 to 48.5 um below the slice, where its M2
then ran 31 um back west to its driver.

That column holds a VDD pad column of the grid: an M7 pad 0.16 um wide
every 2.7 um up the slice (25 a slice), with VIA67 and VIA78 arrays, at
x = 235.712 to 235.872 um. The top's grid has 96 such columns over the four
slices, one every 5.4 um. A pad cuts the M7 tracks beside it for any net
that crosses the slice, but the global router takes a track away only in
the gcells that hold a pad, about one in five along the column, and counts
it free in the others. Over ``u_slice1`` the guides fill M7 from x = 146 to
253 um (6 or 7 nets in each 0.57 um gcell column, on about 9 tracks less
the pads) and leave x = 255 to 277 um empty.

Mend trials on run 018's failed route, with the mend script changed in a
scratch copy (not kept):

==============================================  ========================
Selection of nets whose wires were destroyed    Markers after the round
==============================================  ========================
Named nets, 12 iterations (run 018's mend)      7
Named nets, 40 iterations                       7 (the same 7)
Nets with a guide within 0.5 um, 212 nets       7 (the same 7)
Nets with a guide within 0.5 um, 26 nets        14
Nets with a guide within 1.0 um, 563 nets       29 after 30 iterations, stopped
==============================================  ========================

Each reroute keeps a net inside its guides, so markers that the guides
force cannot be mended by detailed routing. The mend stage was left as it
was.

3. Fix: M7 Blockages Over the Pad Columns (Run 019)
===================================================

For global route alone (``5_1_global_route.tcl``, both passes), an M7
blockage covers each pad column from the slice's lower edge to its upper
one, widened by the layer's spacing, beside the M6 blockages that stand in
for the routing twin; both are removed before the database is saved. Run
019 took run 018's databases up to the tree stage (``4_cts.odb``) and ran
the rest at ``55da7ac``.

======================================  ==================  ==================
Figure                                  Run 018             Run 019
======================================  ==================  ==================
M7 blockages over pad columns           none                96
Slew buffers in the repair stage        275                 221
Global route overflow (final pass)      0                   0
Setup, SS, global-route estimate        -31.6 ps            -13.0 ps
Hold, FF, global-route estimate         -9.7 ps             -4.2 ps
Guides in the gcell column at 235.4 um  4                   3
======================================  ==================  ==================

4. Flat Checks: the Top's Reference Register
============================================

The top constraints time their ports from the register nearest the mean
clock arrival. At the top's sign-off the slices are macros and their
registers are not counted; in the flat assembly every slice register is,
so the reference moved and the top's port groups read large misses (run
014f: top inputs hold -168.3 ps in func, -528.3 ps in shift, outputs setup
-529.3 ps). ``scripts/flat_reference.py`` now writes the flat session's
mode constraints with the reference register of the top's own final SDC
(``g_port[2].u_port.g_data[1].group_data[0]`` for clk,
``u_apb_slave.apb_prdata[11]`` for pclk); a final SDC with two references
for one clock is its bad case. Run 014 read again so (build/checks-014r):

==============  ===================  ===================
Group           func setup / hold    shift setup / hold
==============  ===================  ===================
top inputs      +26.4 / +354.9 ps    +5497.6 / -5.1 ps
top to slice    +3.5 / +86.7 ps      +9114.7 / +86.7 ps
slice to top    +389.0 / +3.2 ps     +9500.2 / +3.2 ps
outputs         +66.5 / +121.8 ps    +5562.5 / +128.1 ps
APB             +4598.1 / +57.4 ps   +5598.1 / +11.3 ps
==============  ===================  ===================

Worst of SS, TT and FF. Func passes every group. Shift misses top inputs
hold by 5.1 ps, where the top's own sign-off of run 014 read +2.4 ps as its
worst shift hold: with the slices' netlists and parasitics in place of
their Liberty views the top's clock tree is loaded otherwise.

5. Flat Skew at Slice Port Registers: Cause
===========================================

Split by side (``scripts/port_skew.tcl`` now prints it), run 014's flat
late arrivals at SS are:

===========  =========  ==================  ==========
Side         Registers  Range               Mean
===========  =========  ==================  ==========
slices       2,564      509.9 to 572.0 ps   529.8 ps
top          2,558      576.2 to 662.0 ps   609.9 ps
===========  =========  ==================  ==========

The two sides do not overlap. Measured on run 014's routed database, with
its extraction and with placement estimates on the same database:

==========================================  ==============  ==============
Arrival, late, SS                           Extracted       Estimate (M5)
==========================================  ==============  ==============
Slice clock pins                            258.0-276.3 ps  319.6-325.1 ps
Top registers on slice port paths, mean     609.9 ps        647.4 ps
Tree stage's offset (slices less top)       -22.9 ps        -5.9 ps
==========================================  ==============  ==============

The estimate reads the slice pins 29.5 ps later against the top's port
registers than the extraction does; most of it lies on the column trunks
(``clkbuf_1_0_0_clknet_top_root`` to ``clkbuf_slice_west``). With M7 wire
RC the estimate reads the top's registers within 0.2 ps and the pins
24 ps late. The balance also adds the Liberty's clock tree path of the
slice (298.0 ps, the mean over its 3,306 registers), where the slice's own
extraction gives its 641 port registers a mean of 284.2 ps.

Run 020 (``a2297ce``) balances the slices 70 ps after the top's registers
on the tree stage's estimates, so that both sides' late arrivals centre:
the two sides' spread would then be the top side's own, about 86 ps.

6. Run 019 Routed and Through Sign-Off
======================================

Run 019 went on with ``make final-top`` at ``55da7ac`` (the tree stage and
the routed ECO as in run 018).

.. code-block:: text

   groute: 96 M7 blockages over the slices' pad columns
   groute: total overflow 0
   [INFO DRT-0199]   Number of violations = 0.      (31st iteration)
   eco: 88 slew drivers swapped to SL
   eco: 150 pins over the slew limit at SS
   eco: func after
   worst slack max -2.2
   worst slack min -14.1

The detailed route reached no violation in its 31st iteration (1 h 33 min
on six threads, 18.5 GB at most), so the mend stage only copied it.

The full sign-off ran on a copy of the configuration whose ``[files]``
name run 019's folder (``signoff run build/trial-r19/sac_top.toml -j 6
--out build/signoff-r19``, without ``--record``):

.. code-block:: text

   SIGNOFF FAIL sac_top (not signed off): 26 passed; failed: slack; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

=====================================  ===============================  ==============================
Check                                  Run 014                          Run 019
=====================================  ===============================  ==============================
Setup, worst of modes and corners      +8.0 ps                          -2.4 ps (func SS, obs0_valid
                                                                        to a port group's gate enable)
Hold, worst of modes and corners       +2.4 ps                          -14.1 ps (func and shift FF,
                                                                        writer queue head to
                                                                        u_log.ram_data[72])
Slew pins over 320 ps at SS            316 (worst 598.0 ps)             149 (worst 497.0 ps)
Port skew at SS                        54.3 ps, 1 register over         67.1 ps, 3 registers over
                                                                        (u_log.ram_data[17])
IR drop VDD / VSS                      6.36% / 6.34%                    6.36% / 6.34%
DRC, LVS, routing, gate simulation,    pass                             pass
mutants
=====================================  ===============================  ==============================

The hold misses end at the log's write data registers, whose clock runs
through the log data gate (an ICGx1 driving 12 fF, 80 ps of slew) and
three buffers that add about 160 ps after the gate, against 65 ps under
the writer queue heads' gates that launch the data; the data path is two
cells of the slowest flavour already, so the routed ECO's swaps found no
cell. The same late branch holds the port-skew outliers.

7. Gate Branches in the Routed ECO
==================================

``5_4_eco.tcl`` now steps a clock gate's branch (the gate and the buffers
down to the register) one flavour for a hold miss between registers under
two different gates: the capturing branch faster first, else the launching
branch slower, each kept only if the worst hold slack rises and the worst
setup slack keeps its margin. Run on run 019's ports database in a scratch
folder (``build/sac_top_r19e``):

.. code-block:: text

   eco gate round 0: capture u_log.u_data_gate.u_icg, 4 cells faster, hold -14.127 to 2.905 ps, setup -24.850 ps, undone
   eco gate round 1: launch u_writer.g_queue\[0\].u_queue.u_head_gate.u_icg, 3 cells slower, hold -14.127 to -11.624 ps, setup -2.236 ps
   eco gate round 2: launch u_writer.g_queue\[2\].u_queue.u_head_gate.u_icg, 3 cells slower, hold -11.624 to -2.223 ps, setup -2.236 ps
   eco gate round 3: launch u_writer.g_queue\[1\].u_queue.u_head_gate.u_icg, 3 cells slower, hold -2.223 to -2.223 ps, setup -2.236 ps, undone

A faster log data branch would mend both the hold misses and the port
skew, but the same registers end the writer pointer's select paths, which
lost 22.6 ps of setup. After the whole ECO, by the flow's extraction: func
setup -3.3 ps (obs0_valid to a gate enable), func hold -2.2 ps
(``u_log.ram_data[72]``), shift hold -12.8 ps (``obs3_data[167]`` into a
port data register, timed from the shift window's 0 ps minimum).

8. Run 020: the Slice Balance Target
====================================

Run 020 took run 019's placement and ran the tree stage on with the
balance target of section 5 (``a2297ce``):

.. code-block:: text

   balance: top registers 606.8 ps, slice port registers 623.6 ps, offset 16.8 ps
   balance: top registers 606.6 ps, slice port registers 699.9 ps, offset 93.3 ps
   balance: top registers 631.9 ps, slice port registers 699.9 ps, offset 68.0 ps

Three delay stages went ahead of the slice columns and one ahead of the
strip. At the tree stage's report the slice pins stood at 399.7 to
404.1 ps at SS (run 019: 322.5 to 328.6 ps) and the offset at +67.9 ps
(run 019: -8.7 ps); global route left no overflow, with setup -17.4 ps and
hold +12.7 ps on its estimate. The detailed route ended on one marker
after 39 iterations (2 h 30 min beside run 019's route), a short on M2 at
(100.4, 34.7) um between ``_08248_`` and ``net8224``, beside the M5
strap's via stack where runs 008c and 013 had theirs under a pile of hold
cells. The mend destroyed 14 nets, met the DRT-1231 of run 018 on the same
scan-enable pin, and rose to 262 violations, standing at 115 five
iterations later; it was stopped. The target went out of the flow again
(``acc9a8f``); whether it centres the flat skew is not shown.

9. Run 019b: Run 019 With the Gate Step, Adopted
================================================

Run 019's folder was copied to ``build/sac_top_r19b``, and ``make
final-top`` there reran the extraction, the routed ECO, the final stage,
the GDS and the views at ``0570116`` (three threads for the ECO; its
swaps do not depend on the count), the route and the stages before it
left as they were. The folder then became ``build/sac_top`` (run 014's is
``build/sac_top_014``), and ``make final-top`` at ``acc9a8f`` reran none of
its stages. Sign-off, with ``--record``:

.. code-block:: text

   SIGNOFF FAIL sac_top (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.003645 ns (at least 0), obs0_valid to g_port[0].u_port.g_data[0].u_gate.u_icg/ENA; 1 of 11613 endpoints miss
   fail hold/func/FF: -0.002223 ns (at least 0), u_writer.g_queue[0].u_queue.head[72]$_DFF_P_/QN to u_log.ram_data[72]$_DFF_P_/D; 2 of 11585 endpoints miss
   fail hold/shift/FF: -0.003276 ns (at least 0), obs3_data[167] to g_port[3].u_port.g_data[2].group_data[39]$_DFF_P_/D; 3 of 11585 endpoints miss
   fail port_skew/func/SS/clk: 0.065848 ns (at most 0.04444), u_log.ram_data[17]$_DFF_P_/CLK at 0.6594, mean 0.5935; 3 of 2119 port registers over
   fail slew/func/SS: 149 pins over; worst _11911_/A2 0.497 ns (at most 0.32)
   fail drop/VDD: 6.3554 % (at most 2), 44.5 mV at u_slice0 (68.04, 85.923)

The three slack items then got rows in ``signoff/pending`` with their
causes, and the slew and port-skew rows run 019b's figures; the run again
with those rows (``--out build/signoff-r19b-open``, without ``--record``)
read:

.. code-block:: text

   SIGNOFF OPEN sac_top (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. image:: 019-top-route.png

10. Project Checks on Run 019b
==============================

``make -k -f scripts/checks.mk`` on run 019b and its sign-off outputs:

.. code-block:: text

   PASS  scan  43 chains of 66 to 455 flops in sac_top, each pattern at scan_out after exactly its chain length
   PASS  reset_x  0 unknown of 2452 samples of 7 control outputs, 2000 ns after a 40 ns reset
   PASS  slvt  3.9% SLVT (919 of 23335 standard cells) in sac_top, limit 28%
   PASS  chains  43 chains of 66 to 455 flops in sac_top, limit 500, one clock each
   PASS  bumps  signoff/sac_top.toml: bump sources match build/sac_top/reports/bumps.txt
   FAIL  skew  152.8 ps spread of clock arrival (late 152.8, early 140.4) at 5122 port registers around 4 blocks at SS, limit 100 ps
   late   block  2564 registers from    523.4 to    579.9 ps, mean    540.5 ps
   late   top    2558 registers from    587.0 to    676.1 ps, mean    625.6 ps
   PASS  flat  hold 9.3 ps, worst of 5 port groups at SS, TT, FF                 (func, slices as extracted alone)
   FAIL  flat  top to slice setup -4.5 ps, worst of SS, TT, FF                   (func, near pair under the M7 cover)
   FAIL  flat  top inputs hold -17.1 ps, worst of SS, TT, FF                     (shift, slices as extracted alone)
   PASS  flat  setup 5487.6 ps, worst of 5 port groups at SS, TT, FF             (shift, near pair under the M7 cover)
   FAIL  m7_cover  setup slack -0.9 ps under an M7 cover of 64%                  (the slice, unchanged)

The func setup miss ends at ``u_slice3/u_config.slice_rst``, a far slice,
so the cover plays no part; the shift hold miss is the port data register
that misses by 3.3 ps at the top's own sign-off. The slice checks (scan,
SLVT, chains) read as in run 014.

11. Trial: Delay Cells Inserted on the Routed Top
=================================================

The three slack items need a cell on a routed net. A scratch session on
run 019b's ECO database (``build/sac_top_ins``, not a flow stage) took the
endpoints within 5 ps of a hold miss in either mode (6: four log write
data registers and two port data registers), put an HB1xp67 (R) before
each D pin (``insert_buffer -load_pins``, between ``global_route
-start_incremental`` and ``-end_incremental``), legalised the new cells
with every other cell locked, destroyed the new nets' wires and ran
``detailed_route`` for 20 iterations, then extracted and timed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_writer.g_queue\[1\].u_queue.tail\[42\]$_DFF_P_/SE does not have access point
   ins: DRT-1231 at u_writer.g_queue\[1\].u_queue.tail\[42\]$_DFF_P_/SE, wires of net7764 destroyed, route again
   violations by iteration: 392 225 232 186 188 138 133 133 119 ... 119 (20 iterations, 15 min 42 s on eight threads)
   ins: func after:  worst slack max -1.4, worst slack min 5.9
   ins: shift after: worst slack min 5.1, worst slack max -3608.8

Hold passes in both modes by the flow's extraction, but the route kept
119 markers, most of them shorts on the nets at the inserted cells (21
between ``net7091`` and ``net7319``, the port data register's D net), so
the shift setup figure, read with nets left shorted and open, means
nothing. The router's first pass stopped on a scan-enable pin without
access point, as in the mends of runs 018 and 020, on a net the
insertion had not touched. Such a stage needs room beside the inserted
cells (the port data registers sit in the strip's densest rows) and the
DRT-1231 loop of the mend stage; it is not in the flow.
