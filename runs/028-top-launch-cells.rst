.. ----------------------------------------------------------------------------
.. 028-top-launch-cells.rst
.. Launch cells beside the port registers for the slew misses (runs 028a to 028c)
.. ----------------------------------------------------------------------------

=====================================================================
Runs 028a to 028c: Launch Cells for the Nets Across a Near Slice
=====================================================================

1. Cause
========

The 11 slew misses of run 025d3 lie on five nets from a port data
register's ``SDFHx1`` in the port register rows (y = 43 to 49 um) to the
inverter in front of a near slice's input, at the slice's port edge in the
middle channel (y = 119.5 um). Every port edge faces that channel, so the
nets of the near slices cross their own slice, 72 to 75 um, on M7. The
inverter takes the register's QN beside the pin, and the register, the
weakest driver on the path, drives the whole crossing. The detailed route
lays the misses over up to twice their span, much of it on M2 to M4 in the
full register rows (``runs/025-top-port-rows.rst``, section 2).

2. Fix Tried
============

Before global placement, the band placement of the boundary registers
(``flow/sac_top/boundary_registers.tcl``) put that inverter or buffer beside
its register in the same row, swapped to the x4 cell of its flavour, so that
it drives the crossing and the register only a short net. All three runs
used the views of slice run 006c and were judged at global route with
``runs/028-crossing-nets.tcl``: nets with a pin below the near slices and a
pin above their middle, the route as the sum of the guides.

==========================================  =========  =========  =========  =========
Figure, final global route                  025d3      028a       028b       028c
==========================================  =========  =========  =========  =========
Launch cells                                none       1,050 far  2,100 all  1,050 near
Crossing nets                               2,483      2,385 *    2,490      2,498
Routed over 1.2 times their span            208        188 *      565        567
Longest route against its span              1.8        1.8 *      2.9        3.9
Pins over 320 ps, global-route parasitics   11         -          -          61
Worst setup, SS                             -13.0 ps   +7.1 ps    -93.8 ps   +2.6 ps
Overflow                                    0          0          0          0
==========================================  =========  =========  =========  =========

\* Counted before the definition took in the near slices' own pins, so
these figures hold the far row's nets only.

The first run gave launch cells to the far row alone and still left 1,004
crossing nets on an ``SDFHx1``: those were the near slices' nets, whose pins
lie at the near slices' upper edge. With launch cells on the near slices'
inputs, the global route took their nets out of the register rows downward,
to y = 1 to 14 um, east or west by up to 50 um and up through another M7
column, up to 3.9 times their span. On the global route's parasitics 61
pins were over the 320 ps limit, the worst at 579.5 ps (``_12820_/A``),
against 11 on run 025d3 at the same point. The register rows are full, so
each launch cell adds pins where the vertical layers are already in demand.
Run 028b also slowed the register file's read path to -93.8 ps.

3. Result
=========

The launch cells were taken out again (commit ``eb7f2f4``), and no run of
this record was routed in detail. The slew limit at SS stays open on the
top. The attempts so far: a first-route slew repair of long nets (run
025c), stronger drivers or registers on every crossing net (runs 025e and
026), buffers on the routed top (runs 027a to 027e) and launch cells in
the register rows (runs 028a to 028c). Each of the last three added cells
or area to the full register rows, and each made the route worse. A fix
that keeps those rows as they are, or that frees sites in them for the
crossing registers' drivers from the start (for example a lower density in
the band's placement), has not been tried.
