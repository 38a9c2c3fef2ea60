.. ----------------------------------------------------------------------------
.. integration.rst
.. Placement, views, pins, clocks and power of the checker
.. ----------------------------------------------------------------------------

==================================================
Store-Atomicity Witness Checker: Integration Notes
==================================================

1. Block
========

``sac_top`` is a hard block that contains four instances of the hardened
slice ``sac_slice``. Both outlines were frozen at RTL freeze. The block is
placed in R0, with its south edge against the trace fabric, whose pins it
meets in the fabric's own order. Any other orientation would reverse that
order or turn the port edge away from the fabric.

The observation ports and ``trigger`` lie on the south edge, ``clk`` in the
middle of the west edge, its reset, the APB clock, reset and bus at the south
end of the west edge, and scan on the east edge. The block routes signals on
M1 to M7 and carries its supply on M8 and M9, with bumps on M9 over its own
area. Its LEF obstructs M1 to M9 over the whole outline, so no chip-level
wiring can pass over it.

1.1 Outlines
------------

The outlines and layers of both levels are listed below.

====================  ========================  ========================
Item                  ``sac_top`` (run 025d3)   ``sac_slice`` (run 006c)
====================  ========================  ========================
Die                   279.882 x 199.800 um      131.760 x 67.500 um
Die area              55,920.4 um²              8,893.8 um²
Core                  275.562 x 195.480 um      129.600 x 65.340 um
Core margin           2.16 um                   1.08 um
Signal layers         M1 to M7                  M1 to M6
Supply layers         M8 and M9 mesh, M7 pads,  Rails, M5 and M6 straps
                      bumps on M9
Signal pins           M5 south, M6 west and     M5 south edge (R0)
                      east
Supply pins           VDD and VSS, the grid's   M6 straps, 15 VDD and 16
                      shapes on M1 to M9        VSS
Obstructions          M1 to M9                  M1 to M6
====================  ========================  ========================

1.2 Placement, keep-outs and channels
-------------------------------------

The slices and the log macros are placed as listed below (run 025d3). The
near row faces north and the far row south, so every slice port edge faces
the middle channel.

================================  ==================  ===========
Instance                          Origin (um)         Orientation
================================  ==================  ===========
``u_slice0`` (port 0, near)       2.160, 50.640       MX
``u_slice1`` (port 1, near)       145.920, 50.640     MX
``u_slice2`` (port 2, far)        2.160, 130.140      R0
``u_slice3`` (port 3, far)        145.920, 130.140    R0
``u_log.u_ram_low.u_macro``       2.160, 2.160        MY
``u_log.u_ram_high.u_macro``      28.880, 2.160       R0
================================  ==================  ===========

The channel between the two slice columns and the middle channel between
the two rows are 12.000 um wide, the specification's maximum, and the strip
below the near row is 48.480 um high. Standard-cell rows are cut 1.08 um
around every slice and log macro. The log macros face each other across a
10.0 um channel, whose rows start 2.7 um west of its one M5 strap pair. Inside
the slice, rows keep 1.08 um from each matrix macro.

2. Views
========

The views handed over are listed below. All are built by the Makefile from a
clean checkout of this repository and the installed tools.

===============  ==========================================================================
View             Content
===============  ==========================================================================
GDS              Full layout of ``sac_top``, with the slice layout placed four times as
                 one cell
LEF              Abstract of ``sac_top``: outline, pins, and obstructions on M1 to M9
Liberty          Timing model of ``sac_top`` at the SS, TT and FF corners, in mode func
Netlist          Final Verilog netlist of ``sac_top``, with ``sac_slice`` as its own module
SPEF             Parasitics of ``sac_top`` and of ``sac_slice`` for each corner
SDC              Constraints of ``sac_top`` for the modes func and shift
===============  ==========================================================================

Each Liberty file is written in a session with one corner, from a constraint
set without a driving cell on the clock port. Otherwise the model writer adds
that cell's delay, about 25 ps on ASAP7, to every arc. The Liberty model
leaves out the paths inside the slices. To time the block flat, read the top's
netlist together with the slice's, link the top, and read the top's SPEF and
the slice's SPEF once for each instance (``read_spef -path``). In mode shift,
remove the case analysis on ``scan_en`` and set its paths false: OpenSTA
passes no clock through a clock gate whose SE is held at 1, so every register
behind one (2,048 port data registers in the top alone) is left untimed
without a warning. Read the first SPEF of a corner with ``-corner`` and every
further one into the same parasitics with ``-name``, as the project's flat
check (scripts/flat_timing.tcl) does both, since a second ``read_spef
-corner`` replaces the parasitics read before it.

Both memory macros have typical timing views only, so every timing view of
the block rests on derated typical models and its figures are estimates.

2.1 Hand-off set
----------------

``make handoff`` collects the views of both levels from their routed builds
into ``build/handoff``, with the pin-order tables and excerpts of the
sign-off and check reports. ``HANDOFF_TOP_BUILD`` and ``HANDOFF_SLICE_BUILD``
select the builds (``build/sac_top`` and ``build/sac_slice`` by default). The
target runs no flow stage. It stops when a file or report is missing, when a
view is older than its level's final database, or when a sign-off run judged
another database or other constraints than those the SDC files are written
from. The folder contains the files below.

====================================  ============================================================
File                                  Content
====================================  ============================================================
``sac_top/sac_top.gds``               Layout, with the slice layout merged
``sac_top/sac_top.lef``               Abstract
``sac_top/sac_top_SS.lib`` (TT, FF)   Timing model at each corner, in mode func
``sac_top/sac_top.v``                 Final netlist
``sac_top/sac_top_SS.spef`` (TT, FF)  Parasitics at each corner
``sac_top/sac_top_func.sdc`` (shift)  Constraints of each mode, resolved
``sac_slice/``                        The same views of ``sac_slice``
``pins/``                             Pin-order tables and the log of their check
``reports/signoff/sac_top/``          Sign-off verdict, slack per mode and corner, port skew, slew
                                      and static IR drop per rail (``summary.txt``), the run
                                      folder's contents, ``report.json`` and the timing reports
``reports/signoff/sac_slice/``        The same for the slice's sign-off run
``reports/checks/``                   Flat timing, skew at slice port registers, scan chains with
                                      their lengths and order, SLVT share, and ``verdicts.txt``
``README``, ``SHA256SUMS``            Notes, and a checksum of every file
====================================  ============================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. Each SDC file is written by
``scripts/mode_sdc.tcl``, which reads the routed database with its
parasitics and then the level's constraints with ``SAC_MODE`` set, so that
every port delay names the reference register of that mode. The check
excerpts come from running the checks again on the same databases and on the
flat views that ``make check-flat-views`` wrote from the sign-off runs. A
check that fails is kept with its verdict. The target takes about 12 minutes
on three cores.

The pin-order tables of the current databases are kept in ``doc/pins``
(``sac_top_south.csv``, ``sac_top_west.csv``, ``sac_top_east.csv`` and
``sac_slice_south.csv``), and ``make pin-tables`` rewrites them from the same
builds. Each table lists the pins in order along its edge, with their layer,
the position of their centre from the die's south-west corner and their
offset from the die edge. ``scripts/pin_order.tcl`` writes them, and fails
when the top's south edge leaves the order of section 3.1 or a pin lies off
its edge. ``make check-pins-bad`` shows it failing on a bad input.

3. Pin Order
============

3.1 South edge
--------------

The south edge holds 2,105 pins on M5 at a pitch of two tracks (0.096 um),
in the trace fabric's frozen order. From west to east the order is:

1. for each data byte b from 0 to 63, bits 8b to 8b+7 of ``obs0_data``, then
   the same byte of ``obs1_data``, ``obs2_data`` and ``obs3_data`` (2,048
   pins),
2. for each port k from 0 to 3, ``obs{k}_valid``, ``obs{k}_kind``,
   ``obs{k}_agent[3:0]``, ``obs{k}_line[2:0]``, ``obs{k}_field[3:0]`` and
   ``obs{k}_ready`` (56 pins),
3. ``trigger``.

Within each byte and each control bus the bit index rises from west to east.
The pins run from x = 38.940 um (``obs0_data[0]``) to x = 240.924 um
(``trigger``), 202.0 um of the 279.882 um edge (run 025d3). Each pin is
0.024 um wide and 0.192 um deep. Their exact positions are given by the LEF.

3.2 West and east edges
-----------------------

The west and east pins lie on M6 at a pitch of 0.384 um, each 0.192 um deep
and 0.032 um wide. ``clk`` enters the west edge at the height of the middle
channel. The APB ports, ``pclk``, ``presetn`` and ``rst_n`` enter beside the
strip. Scan chains enter and leave the east edge in pairs (``scan_in[c]``
below ``scan_out[c]``), each slice's pairs at the height of its row. The
pins are listed below, with the heights of their centres from the south edge
(run 025d3).

=====================================================  =====  ==================
Pins, from south to north                              Edge   Height (um)
=====================================================  =====  ==================
``apb_pready``, ``apb_pslverr``                        West   9.104, 9.488
``apb_prdata[31:0]``                                   West   9.872 to 21.776
``apb_paddr[11:0]``                                    West   22.160 to 26.384
``apb_pwdata[31:0]``                                   West   26.768 to 38.672
``apb_pstrb[3:0]``, ``apb_pprot[2:0]``                 West   39.056 to 41.360
``apb_psel``, ``apb_penable``, ``apb_pwrite``          West   41.744 to 42.512
``pclk``, ``presetn``, ``rst_n``                       West   42.896 to 43.664
``clk``                                                West   124.112
Chains 32 to 42 (``sac_top``)                          East   22.352 to 30.416
Chains 0 to 15 (``u_slice0``, ``u_slice1``)            East   78.416 to 90.320
``scan_en``                                            East   124.112
Chains 16 to 31 (``u_slice2``, ``u_slice3``)           East   157.968 to 169.872
=====================================================  =====  ==================

The slice's own pins are described in section 6.2.

4. Clocks, Resets and Port Timing
=================================

4.1 Clocks and resets
---------------------

The block needs the clocks and resets listed below.

=============  ===================================================================
Signal         Requirement
=============  ===================================================================
``clk``        888.8 ps in mode func and 10 ns in mode shift. Uncertainty 27 ps
               for setup and 8 ps for hold
``pclk``       10 ns in both modes, asynchronous to ``clk``. Same uncertainty
``rst_n``      Active low, asynchronous to ``clk``. Resets the ``clk`` domain and
               the four slices only. At least 40 ns low
``presetn``    Active low, asynchronous to ``pclk``. Resets the ``pclk`` domain only.
               At least 40 ns low
``scan_en``    0 in mode func, 1 in mode shift
=============  ===================================================================

At power-up, ``rst_n`` must not rise until ``presetn`` has been low for 40 ns
(Interface, section 7). After that, either reset can be applied alone while
the other domain keeps running. Each enters a two-flop synchroniser in its
own domain, so either edge may come at any time. The 40 ns minimum is four
``pclk`` periods, and a shorter pulse must not be applied. After the check reset each port holds ready low while it
clears its rows. The effect of each reset at the ports is given in Interface,
section 7.

4.2 Port timing
---------------

The block is closed to the port delays below. Delays count from the mean
clock arrival at the block's port registers, and are relative to ``clk`` for
the observation ports, ``obs{k}_ready`` and ``trigger``, and to ``pclk`` for
APB.

==============================  =====  =====================  =====================  ===================
Ports                           Mode   Input delay            Output delay           Driver or load
==============================  =====  =====================  =====================  ===================
``obs{k}_*`` inputs             func   360 ps, min and max                           ``BUFx4_ASAP7_75t_R``
``obs{k}_ready``, ``trigger``   func                          0 to 400 ps            5 fF
``apb_*``                       func   5.0 ns, min and max    0 to 5.0 ns            ``BUFx4_ASAP7_75t_R``,
                                                                                     10 fF
``scan_in``, ``scan_out``       func   0 to 100 ps            0 to 100 ps            ``BUFx4_ASAP7_75t_R``,
                                                                                     10 fF
Other ports                     func                                                 ``BUFx4_ASAP7_75t_R``,
                                                                                     10 fF
All ports                       shift  0 to 4.0 ns            0 to 4.0 ns            ``BUFx4_ASAP7_75t_R``,
                                                                                     10 fF
==============================  =====  =====================  =====================  ===================

The scan ports carry nothing in mode func, and their window only keeps them
constrained. Each is timed on the clock of its chain, ``pclk`` for chain 42.

4.3 Clock entry and insertion delay
-----------------------------------

``clk`` enters the west edge at the height of the middle channel, and a
trunk along that channel feeds a root on the die's centre line, which drives
the four slice clock pins and the registers of the strip. ``pclk`` enters at
the west end of the strip and clocks only the APB side of the handshake. The
slice clock pin lies on its port edge at x = 65.868 um, near its centre (run
006c). The mean clock arrival at the port registers of each level, measured
from its own clock pin, is listed below. The flat figures join both levels
with their extracted parasitics.

===================================================  =========  =========  =========  ========================
Arrival                                              SS         TT         FF         Run
===================================================  =========  =========  =========  ========================
``clk`` at the top's port registers                  577.4 ps   422.6 ps   336.6 ps   025d3, sign-off
``pclk`` at the top's APB port registers             188.8 ps   135.2 ps   106.4 ps   025d3, sign-off
``clk`` at the slice's port registers, slice alone   275.4 ps   200.4 ps   159.0 ps   006c, sign-off
``clk`` at the slice port registers, flat            624.7 ps   464.0 ps   372.5 ps   checks on 025d3
``clk`` at top registers on slice paths, flat        622.0 ps   453.8 ps   360.2 ps   checks on 025d3
===================================================  =========  =========  =========  ========================

The port registers of each level lie within 44.4 ps of their own mean, with
23.0 ps at most in the slice (run 006c) and 42.6 ps in the top (run 025d3,
SS). Across the hierarchy all 5,122 registers on slice port paths lie within
89.0 ps at SS, 71.5 ps at TT and 62.2 ps at FF (checks on run 025d3), against
100 ps.

4.4 Registers
-------------

The APB register map and the side effects of its registers are given in
Interface, section 6.

5. Scan
=======

Every flop is a scan flop, and every chain holds at most 500 flops of one
clock. The block has two modes. In mode func ``scan_en`` must be held at 0.
In mode shift both clocks run at 10 ns, ``scan_en`` is 1, the clock gates are
held open by ``scan_en``, and every port has 4.0 ns outside the block (section
4.2). Section 2 says how to time the block flat in mode shift. Chain c of slice k is on bit 8k + c of ``scan_in`` and ``scan_out``
(Interface, section 2.3). The chains are grouped as listed below, with the
lengths that the chain check and the scan shift simulation counted on the
routed databases (checks on run 025d3).

==================  ================  =========  ======  ===============
Bits                Flops of          Clock      Chains  Flops per chain
==================  ================  =========  ======  ===============
7 to 0              Slice at port 0   ``clk``    8       412 to 413
15 to 8             Slice at port 1   ``clk``    8       412 to 413
23 to 16            Slice at port 2   ``clk``    8       412 to 413
31 to 24            Slice at port 3   ``clk``    8       412 to 413
41 to 32            ``sac_top``       ``clk``    10      454 to 455
42                  ``sac_top``       ``pclk``   1       66
==================  ================  =========  ======  ===============

Every chain shifts a pattern to its output after exactly its length. Chains
3 and 7 of each slice and chains 34, 36, 40 and 41 invert it.

6. Slice Abstract
=================

The slice is built once. Its LEF, Liberty model, netlist, GDS and SPEF serve
all four instances. The slice's constraint set holds at every position
(Specification, section 8.2), so no instance has views, constraints or timing
exceptions of its own. A block that reuses the slice must meet the budget of
section 6.3 at its pins and the conditions of section 6.4 above it.

6.1 Placement
-------------

The instances are placed in two orientations, listed below.

==============  ===========  ================================================
Row             Orientation  Port edge
==============  ===========  ================================================
Far, north      R0           South, facing the middle channel
Near, south     MX           North, facing the middle channel
==============  ===========  ================================================

Both orientations keep the west-to-east pin order of the slice, so a near pin
and a far pin share each x position.

6.2 Pins
--------

The slice LEF carries all 659 signal pins on its port edge on M5, at a pitch
of four tracks (0.192 um), in the order of Interface, section 8, least
significant bit first. Each pin is 0.024 um wide and 0.192 um deep. The
groups lie as listed below, at their x in R0 (run 006c).

=================================================  ===================
Pins, from west to east                            x (um)
=================================================  ===================
``in_data[511:0]``, with ``clk`` among them        2.700 to 101.004
``clk``                                            65.868
``in_valid`` to ``in_ready``                       101.196 to 103.692
``flag_hit`` to ``flag_bound[31:0]``               103.884 to 120.972
``unmapped`` and ``cfg_*``                         121.164 to 125.580
``rst``, ``scan_en``, ``scan_in``, ``scan_out``    125.772 to 129.036
=================================================  ===================

The supply pins are full-width M6 straps from x = 1.08 to 130.68 um, 0.288 um
wide, 15 of VDD and 16 of VSS, each net at a pitch of 4.32 um.

6.3 Slice boundary budget
-------------------------

Every slice port is a register-to-register path through the top. Delays
count from the mean arrival of ``clk`` over the slice's registers. The
budget below was revised once from flat timing of the assembly (run 025d3
with slice run 006c), and the slice is closed to it (Specification,
sections 8.2 and 8.3). In mode func each group has the outside share given
below and the rest of 861.8 ps inside.

===================  ==============================================  ========  ========
Group                Ports                                           Outside   Inside
===================  ==============================================  ========  ========
Observation data     ``in_data``                                     420 ps    441.8 ps
Observation control  ``in_valid``, ``in_kind``, ``in_agent``,        330 ps    531.8 ps
                     ``in_line``, ``in_field``
Configuration in     ``cfg_map_we``, ``cfg_map_agent``,              220 ps    641.8 ps
                     ``cfg_map_slot``, ``cfg_map_wdata``,
                     ``cfg_clear``
Reset                ``rst``                                         520 ps    341.8 ps
Scan                 ``scan_en``, ``scan_in``, ``scan_out``          500 ps    361.8 ps
Ready                ``in_ready``                                    230 ps    631.8 ps
Flag                 ``flag_hit``                                    430 ps    431.8 ps
Record               ``flag_valid`` to ``flag_bound``                350 ps    511.8 ps
Unmapped             ``unmapped``                                    270 ps    591.8 ps
Configuration out    ``cfg_map_rdata``                               330 ps    531.8 ps
===================  ==============================================  ========  ========

In mode shift every port has 5,000 ps outside. The other figures hold in
both modes and are listed below.

============================  ============================================
Figure                        Value
============================  ============================================
Minimum input delay           -14 ps
Minimum output delay          -37 ps
Input driver                  ``BUFx4_ASAP7_75t_R``
Output load                   30 fF
Clock window, FF              top's port registers from 45 ps before to
                              25 ps after the slice mean
============================  ============================================

The minimum delays rest on the clock window. The earliest input is the
fastest outside launch (32.8 ps, an ``SDFHx4`` at FF into 11 fF) less the 5%
derate and the 45 ps, 0.95 x 32.8 - 45 = -13.8 ps. The outputs must hold
until the largest hold time of a top register (12.0 ps) plus the 25 ps. Flat
with both levels' parasitics, run 025d3 clocked the top's port registers
from 34.7 ps before to 19.9 ps after the slice mean at FF, at any of the
four positions, and from 68.1 ps before to 25.7 ps after it at SS
(``runs/028-slice-budget.rst``).

6.4 Layers above the slice
--------------------------

The slice routes M1 to M6 and leaves M7 to the top. Over the near pair the
top runs the nets of both rows' slice pins on M7, and the short pads that
join its M8 to the slice's M6 straps stand in columns every 10.8 um. The
top's global route used 58.4% of the free M7 track length over the near
pair (run 025d, whose route run 025d3 carries). The slice must close setup
under an M7 cover of 64% of the tracks (1,317 of 2,059) over its whole area,
tied to ground, and hold without it (Specification, section 8.4). Under that
cover the slice keeps +10.1 ps of setup, and +10.1 ps and +10.0 ps under
the routed M7 of run 025d3 over ``u_slice0`` and ``u_slice1`` (run 028s).
No signal is planned over the far pair (Specification, section 8.4); the
routed M7 of run 025d3 covers 0.7% of a far slice.

7. Power
========

VDD and VSS enter through bumps on M9 over the block's own area, each fed
over its pad area. The M9 and M8 mesh carries both rails across the block,
and short M7 pads join M8 to each slice's M6 straps. Bumps of 10 um stand
18 um apart on each rail, VSS offset from VDD by 9 um in x and y, with their
columns placed about the slices' centre lines (Specification, section 9.3).
The grid stage lists every bump and the M9 straps under it in
``reports/bumps.txt`` of the top's build folder. The grid is listed below
(run 025d3).

=====================  ===================================================
Layer                  Use
=====================  ===================================================
M9                     Straps 1.8 um wide at a pitch of 6.0 um, bumps of
                       10 um at an 18 um pitch, 165 on VDD and 150 on VSS
M8                     Straps 1.6 um wide at a pitch of 5.4 um
M7                     Pads 0.16 um wide in columns every 10.8 um, and a
                       0.544 um pad at each slice's centre line
M5, M6                 Strap pairs at a pitch of 10.8 um, and the slices'
                       M6 supply pins
M1, M2                 Rails
=====================  ===================================================

The static drop of 3% per rail is shared between the levels, because their
drops add. The slice takes 1.0% and the top 2.0%, counted from the bumps,
so the drop in the package and in the chip's bump feed lies outside it. The
drop is analysed at the 0.7 V typical supply with the power of the
testbench's workload. The results are listed below.

=========  ======  ================  ================  ================================  =======
Level      Share   VDD               VSS               Worst cell                        Run
=========  ======  ================  ================  ================================  =======
Slice      1.0%    0.88% (6.13 mV)   0.62% (4.33 mV)   VDD, a macro clock buffer beside  006c
                                                       the matrix row
Top        2.0%    1.72% (12.1 mV)   1.80% (12.6 mV)   VSS, a port register above the    025d3
                                                       west log macro
=========  ======  ================  ================  ================================  =======

Each ``fakeregfile_128x64`` is counted at its Liberty figure on the workload
(6.22 mW) plus the specification's 1.8 mW, and each ``fakeram_256x64`` at
its Liberty figure plus 0.9 mW. The eight matrix macros draw 64.14 mW of the
slice's 79.46 mW (run 006c). The top's analysis draws each slice at that
power and the block at 352.35 mW in all, of which 325.97 mW is in the slices
and the log macros (run 025d3). The derivation of these figures is given in
Specification, section 9.1.

8. Open Items
=============

The following items are not yet done or not yet settled:

- The bump pitch and positions are the block's own choice for its static IR
  drop. The package's bump map must place bumps of each rail over those
  positions or closer.
- The top has not been rebuilt on the slice of run 028s, which is closed
  to the revised budget of section 6.3. The views of the top that the
  flow builds at this revision are therefore not yet signed off.
- The block is not signed off. The views are built by ``make final-top``,
  and the top's sign-off run gave SIGNOFF OPEN with 28 checks passed and the
  slew limit open at SS, 11 pins over 320 ps with the worst at 345.4 ps
  (run 025d3).
