.. ----------------------------------------------------------------------------
.. 017-top-clean-rebuild.rst
.. A repeatable top flow, slew repair on route lengths, and the flat checks
.. read with every level's parasitics (runs 017 and 018)
.. ----------------------------------------------------------------------------

==================================================================
Run 017: A Repeatable Top Flow and Slew Repair on Route Lengths
==================================================================

1. Purpose
==========

Run 016 showed that the top flow did not repeat: the tree stage's
``optimize_mirroring`` wrote a different database each time from the same
input, so ``make`` from clean could not be shown to give run 014. Run 014
also left 316 pins over the 320 ps slew limit at SS. Run 017 is a clean
rebuild of the top with the mirroring step taken out and a slew repair on
routed wire lengths added; run 017b is a second clean rebuild beside it,
up to global route, to test that the flow repeats. Both started from an
empty folder (``build/sac_top_r17``, ``build/sac_top_r17b``) at commit
``c578350``; the repair stage stopped twice (section 3), and both were
taken on from the first global route at ``e76cffd``.

2. Cause of the Routed Slews
============================

The worst nets of run 014 (probed on its routed database with the sign-off
extraction) are port data registers' SDFHx1 outputs that drive a scan hop
beside them and an inverter 70 um away, and HB4 hold cells that drive long
wires. Of the 316 pins, 158 sit on ``g_port[*].u_port.g_data[*].group_data``
registers; by driver, 60 of the 119 nets have an SDFHx1 and 52 an HB4xp67.
The net of ``g_port[0].u_port.g_data[6].group_data[61]`` spans 70 um
between its pins, was routed over 167.7 um (88 um of it on M7, with jogs on
M2 to M6), and carries 39.0 fF of wire in the sign-off extraction, against
26.4 fF on the final global route's guides and 12.3 fF on placement.

Placement estimates cannot see such detours, and a margin on them does not
single these nets out: with the wire scaled 1.5 times, 4,463 pins read over
256 ps, 279 of them among sign-off's 316. The global route's parasitics do
better: over 260 ps they flag 362 pins, 164 of sign-off's.

Flavour swaps on the routed database keep every wire: giving each driver of
a net over the limit the SL flavour took run 014, with its sign-off
extraction, from 316 to 106 pins over, with hold unchanged in both modes
(131 swaps, all with at least 25 ps of hold slack through the driver).

3. Changes
==========

- ``optimize_mirroring`` is out of ``3_3_detail_place.tcl``,
  ``4_2_repair_timing.tcl`` and ``5_1_repair.tcl``.
- ``flow/sac_top/slew_repair.tcl``: in the repair stage, after the hold
  repairs, a BUFx4 beside the driver of each net over 240 ps at SS on the
  first route's parasitics, driving all the net's loads; in the routed ECO
  (``5_4_eco.tcl``), the SL flavour for each driver of a net still over
  320 ps whose output keeps the ECO's 30 ps guard of hold slack in both
  modes.
- The first global-route pass takes 30 congestion iterations, like the final
  pass: with ten it left one M6 segment over.
- The repair stage allows congestion in the incremental routes of its
  repairs (``grt::set_allow_congestion 1``). Without the mirroring step the
  func hold repair stopped with GRT-0232, on a first route with no
  overflow; the final pass still fails on any overflow.

4. Repeatability
================

Runs 017 and 017b, each from an empty folder, wrote hash-identical
``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb`` (after the tree stage's
repair, where run 016 had diverged) and ``5_1_global_route.odb``; the other
stages were not compared. Later, a second
pair came about by accident: ``make image-top`` on run 017's folder, at
commit ``e1eb50f``, reran its stages from global placement to global route
beside run 018 at the same commit (section 6); the two wrote identical
databases at every stage from ``3_1_global_place.odb`` to
``5_1_global_route.odb``. That rerun was stopped in detailed route, and
run 017's folder now holds run 018's databases up to global route beside
run 017's own routed and final ones; run 017's earlier logs were
overwritten, and its figures below were read before that.

Detailed route was not run twice, so its repeatability at six threads is
not shown.

The slice flow was rebuilt twice from an empty folder at ``36b25b3``. Both
rebuilds wrote databases hash-identical to the signed-off slice (run 006c)
at ``3_place.odb``, ``4_1_cts.odb`` and ``4_cts.odb``, although the slice
flow keeps ``optimize_mirroring``. One rebuild was taken on to the end:
``5_2_route.odb``, ``5_4_eco.odb``, ``6_final.odb``, the DEF, the netlist,
the LEF and the three Liberty views are hash-identical to run 006c's; the
SPEF differs only in its date line and the GDS only in the date fields of
its library and structure records (164 records; no other record differs).
Its ``5_1_global_route.odb`` differs in its hash, but its DEF and its route
guides, written out from both databases, are identical.

5. Results of Run 017
=====================

.. code-block:: text

   scan: 105 scan inputs across a clock gate get a delay cell
   [INFO RSZ-0032] Inserted 2705 hold buffers.
   [INFO RSZ-0032] Inserted 1858 hold buffers.
   slew: 312 nets over 240 ps at SS get a BUFx4_ASAP7_75t_L beside their driver
   mend: round 1: 3 markers, wires of 2 nets within 0.0 um destroyed: _03512_, net5335
   mend: round 1: detailed route violations: 0
   eco: 78 slew drivers swapped to SL
   eco: 345 pins over the slew limit at SS

=====================================  ==================  ==================
Figure                                 Run 014             Run 017
=====================================  ==================  ==================
Global route overflow (final pass)     0                   0
Setup, SS, global-route estimate       -5.3 ps             -33.6 ps
Hold, FF, global-route estimate        +12.8 ps            +10.7 ps
Detailed route                         1 h 40 min,         1 h 51 min,
                                       3 markers           3 markers
Mend                                   21 min, 0           23 min, 0
Setup, func, routed, before the ECO    -79.2 ps            -82.8 ps
Setup, func, after the ECO             +6.7 ps             -15.4 ps
Hold, func, after the ECO              +7.5 ps             +3.0 ps
Hold, shift, after the ECO             +5.2 ps             -13.0 ps
Slew pins over 320 ps, SS, flow        not counted         565 before the
extraction                                                 swaps, 345 after
=====================================  ==================  ==================

Run 017 is worse than run 014 in setup, shift hold and slew, for two causes
read from its paths:

- The slew buffer also went after strong drivers. The worst setup path
  (``u_writer.pointer[0]`` to ``u_log.ram_data[84]``) passes a BUFx4 that
  the repair put after the BUFx10 of the log writer's select net: the BUFx4
  then drove all 128 loads, which read about 650 ps of slew, and the
  OA222 behind it took 347 ps. Those 128 pins lead the slew list.
- Shift hold missed by 13.0 ps at SS from ``scan_in[39]`` through its port
  buffer into ``u_writer.g_queue[0].u_queue.head[31]``: a chain's first
  register behind a clock gate, timed from the mean arrival in shift while
  the gate clocks it late. The gate-crossing cells of run 014 cover only
  hops from a register under another gate.

Run 017 was not taken through sign-off.

.. image:: 017-top-route.png

6. Run 018
==========

Two fixes followed from run 017 (commits ``e4a1bd1`` and ``e1eb50f``):

- Slew buffers go only after drivers weaker than the buffer (by the drive
  in the cell's name: x1, xp67 and the like).
- ``pad_gate_crossings`` also gives a delay cell to a chain's first
  register behind a clock gate whose scan input comes from a ``scan_in``
  port.

Run 018 took run 017's databases up to the first global route and ran the
rest at ``e1eb50f``, from global placement on (the placement stage reads
the changed script; its database came out unchanged):

.. code-block:: text

   scan: 113 scan inputs across a clock gate get a delay cell
   slew: 275 nets over 240 ps at SS get a BUFx4_ASAP7_75t_L beside their driver; 15 with a driver as strong are left

Its detailed route took 2 h 28 min on six threads and ended on 3 markers,
on two nets (``_03555_``, ``net5510``) near the port data group
``g_port[1].u_port.g_data[5]``. The mend did not clear them: its first round
met DRT-1231 at ``u_writer.g_queue[1].u_queue.head[73]`` (SE), routed that
net's wires again and ended on 7 markers, the second round (36 nets within
0.5 um) on 7 again, and the third (67 nets within 1.0 um) was stopped after
20 minutes, since the count had not moved. The marker locations were not
read out. Run 018 has no routed database without violations and was not
signed off; its flow figures after routing do not exist.

.. code-block:: text

   mend: round 1: 3 markers, wires of 2 nets within 0.0 um destroyed: _03555_, net5510
   mend: round 1: DRT-1231 at u_writer.g_queue\[1\].u_queue.head\[73\]$_DFF_P_/SE, wires of net7744 destroyed, route again
   mend: round 1: detailed route violations: 7
   mend: round 2: detailed route violations: 7

7. Flat Checks Read One Slice's Parasitics
==========================================

While the slice-to-top hold miss of the flat check (-19.4 ps at
``g_port[2].u_capture.record[18]``, runs 007e, 012 and 014) was traced, the
launching slice's clock nets showed no wire capacitance.
``report_parasitic_annotation`` counted 93,239 drivers without parasitics.
Each ``read_spef -corner`` made new parasitics for its corner and replaced
those read before, so that only the last file of each corner, slice
instance ``u_slice3``, was annotated: the top's own nets and three of the
four slices were timed without wires. The check only looked for warnings
from the reader, and there were none.

``scripts/flat_timing.tcl`` (which ``scripts/port_skew.tcl`` also uses) now
reads a corner's first file with ``-corner`` and the others into the same
parasitics by name, and fails if any driver of a connected net has no
parasitics or some only in part. The drivers it still lists as unannotated
are dummy clock loads without a net and unused APB input ports. A new bad
case (``make check-flat-annotation-bad``) leaves the slice's file out and is
refused; the bad assembly's SPEF files now cover every net
(``tests/cases/flat_timing_bad_spef.py`` writes them), and with those its
skew case reads 242.5 ps.

The flat figures of run 014, measured again (``make -k -f scripts/checks.mk
check-flat check-skew`` on run 014's sign-off outputs, and the shift half of
``check-flat`` run on its own):

===============  ================  ===================  ===================
Group            Before, func      Annotated, func      Annotated, shift
                 setup / hold ps   setup / hold ps      setup / hold ps
===============  ================  ===================  ===================
top inputs       -- / -73.6        +547.5 / -168.3      +6,018.7 / -528.3
top to slice     -- / +49.7        +3.5 / +86.7         +9,114.7 / +86.7
slice to top     -- / -19.4        +389.0 / +3.2        +9,500.2 / +3.2
outputs          -187.7 / --       -529.3 / +432.0      +4,966.8 / +438.3
APB              -- / --           +4,516.8 / +157.8    +5,516.8 / -129.9
===============  ================  ===================  ===================

("--" marks figures that the earlier record did not carry.) The slice
boundary passes in both modes once every level is annotated. The top's own
port groups miss, by more than before: the top constraints time them from a
reference register that ``at_mean_arrival`` picks at the mean clock
arrival, and in the flat design that mean is taken over every register,
the slices' included, where the top's sign-off takes it over the top alone
and passes them. Skew at slice port registers reads 152.1 ps at SS (late
arrivals from 509.9 ps at ``u_slice2/u_input.p0_data[349]`` to 662.0 ps at
``g_port[0].u_port.in_agent[2]``; 138.8 ps early), against 132.0 ps before;
TT and FF were not run after the SS miss.

The flat check also still reads the near slices' parasitics without the M7
cover of Specification, section 8.4.

8. Not Done
===========

- Sign-off of runs 017 and 018.
- The location and cause of run 018's last markers.
- Detailed route twice at the same thread count.
- The flat checks on run 017 or 018.
