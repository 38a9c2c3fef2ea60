.. ----------------------------------------------------------------------------
.. 012-top-route-markers.rst
.. The cause of run 008c's four markers, a wider mend, and run 008c taken
.. through sign-off with its markers
.. ----------------------------------------------------------------------------

=======================================================
Run 012: The Top's Last Markers and the New Grid Judged
=======================================================

1. What Lies Under the Markers
==============================

Run 008c's detailed route ended on four markers (three M2 shorts and one M3
spacing marker) within 2 um of (100.4, 31). Read from its saved database
(``5_2_route.failed.odb``) with short OpenROAD queries:

- The cell area in 5 um bins of the strip's bottom band is at most 0.5 to
  0.6 of the bin, except in a column from x = 95 to 100 um, y = 20 to
  35 um, at 0.81 to 0.89, the densest logic bins of the die outside the
  log macros' edge.
- Of the cells in that 5 by 15 um column, 220 are HB4xp67 hold cells
  (22.5 um2, more than all other logic in it together). Followed forward
  through their chains, 127 of them end on the scan inputs (SI) of the
  writer queues' head and tail registers: scan hops that the tree stage's
  hold repair padded with chains of hold cells, placed at their sinks.
- The M5 VDD strap at x = 101 um drops a via stack to M2 on every row, so
  the cells next to it at x = 100 to 101 um have fewer M2 and M3 tracks for
  their pins. Every marker lies between that stack and the hold-cell
  column.

The markers are therefore a placement matter: the hold cells of scan hops
pile up beside a strap's via stack, and a second route of a few nets
cannot make room there.

The same query on run 013's global route, where the chains are grouped by
clock gate, finds the bin at (95, 25) still at 0.91 of its area. Of the
1,004 scan hops into head and tail registers there, 966 join registers
under one clock gate and carry 683 hold cells between them; the 38 hops
between gates carry 33. The padding is needed on a plain hop inside one
gated group too (a QN output wired to the next SI, with the group's own
skew and the 8 ps uncertainty against it), so grouping by gate does not
thin this pile.

2. A Wider Mend (Run 008e)
==========================

``5_2_mend.tcl`` was changed to destroy, besides the nets named at the
markers, every signal net of at most 12 um each way whose pins come within
a margin of a marker, and to widen the margin in rounds. With 1 um in the
first round it took 164 nets. After the two scan-enable pins without access
point (DRT-1231) of run 008d had their nets destroyed, the route read:

==========  ===========
Iteration   Violations
==========  ===========
0           1,072
1           599
2           514
7           385
==========  ===========

It fell by about 3% an iteration and was stopped in its ninth. Rerouting a
crowded spot's local nets against fixed neighbours is far harder for the
router than its own last iterations. The mend now starts with the named
nets alone and widens by half a micron a round (0, 0.5 and 1.0 um); it has
not been run in that form.

3. Run 012: Run 008c Through Sign-Off With Its Markers
======================================================

So that HEAD's grid, its M8 spacing fix, the scan ports' func window and
the bus-port netlist are judged once, run 008c's saved route was copied as
``5_2_mended.odb`` into a build folder of its own (``build/sac_top_m``),
in a work tree at commit ``f9af3ac``, and the flow went on from there
(ports, extraction, flavour ECO, final, GDS, views). This is not the
flow's product: the mend stage was passed over by hand, and the four
markers stay in the layout. Sign-off ran in full on a copy of the
configuration whose ``[files]`` name that folder (``signoff run
build/trial-m/sac_top.toml -j 6 --out build/signoff-012``, on seven cores,
31 minutes, without ``--record``):

.. code-block:: text

   SIGNOFF FAIL sac_top (not signed off): 20 passed; failed: gatesim, routing, drc, lvs, clocks, sdc, record; open: ir, slack, electrical

Item by item, against run 007e (the old grid):

==========================  ===============================  ==================================
Check                       Run 007e                         Run 012
==========================  ===============================  ==================================
routing                     pass                             4 markers (3 M2 shorts, 1 M3)
lvs                         pass                             the same 3 shorts
drc (kit deck)              198 (M8.L.1 165, M8.S.2 33)      none; fails only on its pending row
ir, VDD / VSS               17.84% / 16.26%                  6.36% / 6.34% (at most 2%)
slack, setup                passes                           passes at every corner
slack, hold                 -16.7 ps FF, 25 endpoints        -16.6 ps FF (12), -40.1 ps SS (13)
electrical, slew (SS)       356 pins, worst 505.5 ps         367 pins, worst 619.2 ps
clocks, port skew (SS)      46.3 ps (12 registers)           62.0 ps (14), at most 44.4
clocks, trigger slew (TT)   103.8 ps (at most 60)            passes; fails only on its pending row
sdc, scan ports in func     no budget on scan_in/out[32..]   passes; fails only on its pending row
gatesim                     not built (split ports)          passes; fails only on its pending row
==========================  ===============================  ==================================

.. code-block:: text

   fail drop/VDD: 6.3554 % (at most 2), 44.5 mV at u_slice0 (68.04, 85.923)
   fail drop/VSS: 6.3394 % (at most 2), 44.4 mV at u_slice3 (211.8, 164.133)
   fail hold/func/SS: -0.040072 ns (at least 0), u_counters.stores[23]$_SDFF_PP0_/QN to u_log.ram_data[90]$_DFF_P_/SI; 13 of 11585 endpoints miss
   fail hold/func/FF: -0.016641 ns (at least 0), u_counters.violations[29]$_SDFF_PP0_/QN to u_log.ram_data[106]$_DFF_P_/SI; 12 of 11585 endpoints miss
   fail port_skew/func/SS/clk: 0.061952 ns (at most 0.04444), u_log.ram_data[17]$_DFF_P_/CLK at 0.6442, mean 0.5823; 14 of 2124 port registers over

The IR figure matches the grid estimate of run 008 (6.61% and 6.76%) at
sign-off's macro count; at the requirements' count the same estimate gave
about 2.5% (``runs/008-top-power-grid.rst``, section 5). Every hold miss
is a scan hop from a free-running counter register (clock at 325 ps at FF)
into the log's gated data registers (382 ps behind u_log.u_data_gate), a
flop output wired straight to the next scan input: the same kind as run
007e's, on other registers.

The project's flat checks on run 012's netlist and parasitics (``make -f
scripts/checks.mk check-flat`` with ``FLAT_TOP_NETLIST`` and
``FLAT_TOP_SPEF`` set to the run's sign-off output), mode func:

.. code-block:: text

   group            setup ps    hold ps   worst endpoints, setup then hold
   top inputs          599.2      -87.5   g_port[1].u_port.in_valid$_SDFF_PP0_/D, g_port[0].u_port.g_data[5].group_data[15]$_DFF_P_/D
   top to slice        369.1       49.7   u_slice1/u_config.slice_rst$_DFF_P_/D, u_slice3/u_input.p0_data[6]$_DFF_P_/D
   slice to top        506.3      -19.4   u_trigger.trigger$_SDFF_PP0_/D, g_port[2].u_capture.record[18]$_DFF_P_/D
   outputs            -187.7      277.9   obs0_ready, trigger
   APB                4688.1      112.5   apb_pslverr, apb_prdata[25]

4. Outcome
==========

The new grid cut static drop from 17.8% to 6.4% at sign-off's macro count
and cleared the kit deck's M8 markers; the scan-port window, the trigger
register's clock slew and gate simulation on the bus-port netlist now
pass. What remains open on the new grid is the four route markers, hold on
scan hops between gated groups, slew, the port skew and IR at sign-off's
macro count. The cause of the markers is the pile of hold cells on scan
hops into the writer queues. Grouping the chains by clock gate (runs 010
and 013) cuts the hops between gates but leaves that pile, so a fix must
spread or shorten the padding of plain hops there (for example by the
chain order inside each group, or room kept beside the straps' via
stacks). Padding the hold cells at legalisation (run 015) crashed the
detailed placer; run 014, whose hops across gates got a hold cell each
before hold repair, did not form the pile at that place.
