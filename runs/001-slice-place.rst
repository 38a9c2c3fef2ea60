.. ----------------------------------------------------------------------------
.. 001-slice-place.rst
.. First full-size slice runs through placement
.. ----------------------------------------------------------------------------

===================================
Run 001: Slice Through Placement
===================================

1. Runs
=======

The slice was taken three times from synthesis to detailed placement at full
size (LINES = 8), on 8 threads, with the flow of ``make place-slice``. Runs
001b and 001c were built from a clean export of the commit named below. Run
001a used the same flow before it was committed, without the setup repair in
``3_2_repair_design.tcl``.

====  =========================  =========  ==============================
Run   Flow commit                Slice RTL  Change
====  =========================  =========  ==============================
001a  ff07edc, flow uncommitted  a099867    first placement
001b  3a367ee                    a099867    ``repair_timing -setup`` added
001c  f843307                    b40c4cc    RTL paths shortened
====  =========================  =========  ==============================

2. Synthesis and Outline
========================

The first synthesis gave 13,364 cells and 3,215 flops besides the eight
macros, 39% short of the 22,000 cells a slice that the plan estimated. The
slice RTL does not use LINES (its rows are addressed by agent and 3-bit line
number), so setting LINES changes only the ID register at the top. The RTL of
run 001c gave 14,054 cells and 3,281 flops. SLVT stayed far below the limit
of 28%.

The outline follows from the cell area after the scan swap at 53%, with the
width set by the top's 1.4:1 die and the pin edge checked against four M5
tracks a pin. The figures of each synthesis are listed below.

=========================  =================  =================
Figure                     a099867            b40c4cc
=========================  =================  =================
Cells (without macros)     13,364             14,054
Flops                      3,215              3,281
Clock gates                67                 67
Cell area after scan swap  2,155.0 um2        2,233.8 um2
Core                       128.736 x 64.800   129.600 x 65.340
Die                        130.896 x 66.960   131.760 x 67.500
Utilization at the start   52.8%              52.9%
=========================  =================  =================

The 659 pins sit at 0.192 um, the minimum of four tracks, because the edge
is barely wider than the pins need. The macro pairs stand at 24.576 um over
their data pins, which leaves channels of 5.696 um between pin edges.

3. Cause and Fix
================

Run 001a missed setup by 323 ps. The worst paths started at the macro read
(239.8 ps with the 10% derate) and ran through the 16 field compares into
the lowest-failing-field select of the record, all in one cycle::

    239.8  239.8 ^ u_matrix.g_macro[2].u_rf.u_macro/rdata_out[32]
          1161.8 v u_record.p2_row_bound[9]$_DFF_P_/D
          -323.4   slack (VIOLATED)

The placement stage had no setup repair. With ``repair_timing -setup`` after
``repair_design`` (run 001b) the slack rose to -151 ps, and the misses sorted
into four RTL paths: macro read to the record select (-151 ps), P0 agent
through the map lookup and own-field select to ``p1_slot_below`` (-108 ps),
the record's bound compare (-89 ps), and ``cfg_map_agent`` into the
last-store clock-gate enables (-80 ps). The RTL of b40c4cc moved the select
into the record cycle and shortened the map path, and run 001c ends 2.2 ps
short. Its worst path is the fan-out of the forward select::

    63.4   63.4 ^ u_merge.p1_forward$_SDFF_PP0_/QN
    23.9  240.1 ^ place5759/Y (BUFx12f_ASAP7_75t_SL)
          829.5 ^ u_record.p2_value_low[28]$_DFF_P_/D
           -2.2   slack (VIOLATED)

4. Results
==========

The figures after detailed placement are listed below. Setup is at SS with
5% OCV and 27 ps uncertainty, hold at FF. Both use ideal clocks.

=====  ========  ==========  ========  ========  ==========  ======  =========
Run    WNS ps    TNS ps      Hold ps   Overflow  Cells       SLVT    Area um2
=====  ========  ==========  ========  ========  ==========  ======  =========
001a   -323.4    -122,377    -19.3     not run   15,941      3.9%    4,693
001b   -151.3    -15,978     -19.3     0         16,139      13.6%   4,733
001c   -2.2      -8.4        -19.4     0         16,200      6.3%    4,746
=====  ========  ==========  ========  ========  ==========  ======  =========

Run 001c took 5 minutes from synthesis to the floorplan check, with a peak
of 1.08 GB in global placement and 1 min 57 s in the setup repair. Its
eight scan chains hold 410 or 411 flops. ``check_floorplan.py`` and the CI
checks passed, and ``signoff run --early`` gave SIGNOFF PARTIAL with sdc,
constrained, exceptions and placement passed.

5. Open Items
=============

The hold figure is the unrepaired minimum at the ``in_data`` inputs, which the
-19 ps minimum input delay calls for. Hold repair, the clock tree, routing,
DRC and IR drop were not run. The overflow comes from a trial global route
of the placed slice, and the area counts macros and taps. The Liberty views
are of the placed slice with ideal clocks, and the macros have a typical view
only, so every figure here is an estimate.
