.. ----------------------------------------------------------------------------
.. 022-top-grid.rst
.. Top grid for the slices' current, the writer band's edges (run 022)
.. ----------------------------------------------------------------------------

=====================================================================
Run 022: Top Grid for the Slices' Current and the Writer Band's Edges
=====================================================================

1. Where Run 019d's Drop Lay
============================

Sign-off on run 019d read 6.36% on VDD and 6.34% on VSS against 2.0%, worst
at the four slice instances. Its current file (``ir/VDD.current.csv``) shows
how the analysis feeds a slice: each M6 supply pin of the slice gets one node
at its midpoint, on the slice's centre line (x = 68.04 and 211.8 um), joined
along the strap to the nearest grid node on either side, and the slice's
current is shared among those nodes. The pads nearest the line stood 2.3 um
(east slices) and 5.1 to 5.7 um (west slices) away, each with two columns of
V6 and V7 cuts:

.. code-block:: text

   M6 211.8000 85.9230 -> M6 214.1210 85.8060   7.02 mA   (2.3 um of 0.288 um strap)
   M6 203.3050 85.8060 -> M6 211.8000 85.9230   2.73 mA   (8.5 um)
   M6 214.1210 85.8060 -> M7 214.1600 86.0350   6.11 mA   (one pad, 8 cuts)

About 9 mA a pin thus crossed up to 5.7 um of a 0.288 um strap and one pad
of eight V6 and eight V7 cuts, which alone is 15 to 35 mV. The rest of the
die was far lower, except in one place: the cells at the west end of the
log macros' channel (x = 20 to 23 um, y = 42 to 45 um) read 32.1 mV on VDD
and 26.8 mV on VSS. The channel's rows are fed only from the M5 strap pair
at x = 25.3 um, and the 0.018 um rails carried the current of a cluster of
clock buffers over 5 um to it. A grid estimate with the cells' sign-off
power and the slices at none read the same 32.2 mV there, so that drop is
local and does not come from the slices.

2. Grid Change
==============

The estimate of ``runs/008-ir-estimate.tcl`` (the four slices at 79.46 mW,
other cells at none, fed at the bump list) was run on scratch copies of the
grid stage, each at one setting, from run 019's floorplan:

==============================================================  =======  =======
Grid                                                            VDD      VSS
==============================================================  =======  =======
Run 019 (pads of two cut columns every 10.8 um, bumps 20 um)    6.61%    6.76%
Pad at each pin's midpoint, 4 cut columns, 0.2 um off the line  2.33%    2.58%
The same, 8 cut columns, 0.4 um off the line                    2.07%    2.29%
The same, 12 cut columns, 0.55 um off the line                  1.99%    2.22%
8 columns, bumps moved 2.16 um west                             1.39%    2.25%
8 columns, M9 and bumps at 18 um about the centre lines         1.29%    1.36%
Run 022 (6 columns, 0.544 um pads, 18 um bumps)                 1.48%    1.60%
==============================================================  =======  =======

Wider pads soon stop paying, since the rest of the path is the M8 and M9
mesh to the bumps. A 20 um checkerboard of bumps can put a bump of one rail
near a slice's centre line, not both: a shift that helped VDD left VSS where
it was. At 18 um the two slice columns' centre lines lie 143.76 um, eight
pitches, apart, so one phase serves all four slices. The M7 deck allows wires
of 0.032, 0.16, 0.288, 0.416 and 0.544 um only, so run 022 takes the widest,
with six cut columns, VDD ten tracks west of VSS:

=========================  ==================================  ==================================
Item                       Run 019                             Run 022
=========================  ==================================  ==================================
Centre pads                none                                one a slice pin, 0.544 um, 6 x 4
                                                               cuts, VDD 0.3 um west and VSS
                                                               0.3 um east of the centre line
M9                         1.8 um every 6 um a net             the same, VDD 1.5 um west and VSS
                                                               1.5 um east of each centre line
Bumps, each rail           20 um, VSS offset 10 um             18 um, VSS offset 9 um, columns a
                                                               quarter pitch either side of each
                                                               centre line
Log macros' channel        rows from x = 19.98 um              rows from x = 22.56 um, 2.7 um
                                                               west of its M5 pair
=========================  ==================================  ==================================

The grid stage checks that an M9 strap of each net lies within 0.3 um of
its place beside every centre line and that the bump columns fall within
0.5 um of theirs, and stops otherwise. The channel's rows are cut in the
floorplan. A placement blockage there made the placer diverge
(``GPL-0304``), since it counts a blockage as fixed area in every region,
and the trigger's 18 um² region then held 161 um² of it.

3. The Route Marker Spot
========================

Runs 008c, 013, 020 and 021 ended their detailed routes on markers within
2 um of (100.4, 34.7) um. Their common cause is the writer band: its region
ran from x = 99.06 um, and in run 021's failed database the cells outside it
stand in a full column from x = 98.0 to 99.04 um in every row from 33.5 to
36.5 um (hold buffers, placement buffers and the log data muxes), pressed
against the region's edge, while the writer's own cells (``log_count``
registers, ``_169xx_`` gates) fill the first 2 um inside it, under the M5
strap pair at x = 100.8 um and its stacks to the rails. The band's east edge
lay 4.4 um from a pair and never held a marker. The band now spans a whole
number of pair pitches (86.4 um, filled to 14%) with both edges midway
between two pairs (x = 95.46 and 181.86 um). In run 022's placement the
cells at the west edge no longer fill every row.

4. Runs 022 and 022s
====================

Run 022 is the flow with sections 2 and 3 (``6ebc659``), built from
synthesis in ``build/sac_top_022``. Run 022s is the same with the slew
split of ``runs/021-slew-split.patch`` and the tree stage's balance target of
run 020 (the slices 70 ps after the top's registers), in
``build/sac_top_022s`` beside it. Both routed clean within the capped
stage, with no mend:

=======================================  ==================  ==================  ==================
Figure                                   Run 019             Run 022             Run 022s
=======================================  ==================  ==================  ==================
Final global route, setup / hold (est.)  -13.0 / -4.2 ps     -4.1 / +5.2 ps      -6.6 / +10.1 ps
Detailed route                           1 h 33 min, 0       51 min, 0           44 min, 0
Iterations                               39                  12                  12
Slew pins at SS after the routed ECO     150                 183                 15
=======================================  ==================  ==================  ==================

Sign-off on each (``signoff run`` with a trial configuration, without
``--record``):

==========================  ===================================  ===================================
Item                        Run 022                              Run 022s
==========================  ===================================  ===================================
Verdict                     FAIL, 25 passed                      FAIL, 26 passed
Setup, func SS              -20.4 ps, obs3_valid to a port gate  -6.5 ps, the same endpoint
Hold, shift FF              -1.1 ps, obs3_valid to in_valid      pass
Port skew, SS               58.8 ps, 9 registers over            pass (row in pending to remove)
Slew pins over, SS          179, worst 504.6 ps                  13, worst 353.1 ps
IR drop, VDD / VSS          4.01% / 3.23%                        3.76% / 3.22%
==========================  ===================================  ===================================

The slices no longer set the drop: their nodes read 7.7 to 8.6 mV on run
022s. The worst cells are now in the row at y = 44.55 um, across the whole
width, where the port groups' clock buffers gather below the boundary
registers (up to 0.5 mW a row over 80 um). Run 019d's sign-off had read
23.7 mV there too, behind the slices' 44.5 mV. The rows lie midway between
two M6 straps of a net 10.8 um apart, and 5.4 um from the nearest M5 pair
along 0.018 um rails. The grid estimate with run 022s's cells and their
sign-off power read 3.84% and 3.26% (sign-off: 3.76% and 3.22%); with M6 at
5.4 um alone, 2.57% and 2.76%; with M6 at 5.4 um and every M5 pair in the 48
rows below the slices repeated half a pitch east, 1.57% and 1.75%.

On run 022s the project's flat checks read the skew at slice port
registers as 94.0 ps at SS, 75.9 ps at TT and 63.5 ps at FF against 100 ps
(152.8 ps on run 019d), and flat setup and hold pass in both modes (func
setup +2.6 ps, shift hold +6.2 ps). The balance target of run 020 therefore
stays in the flow.

5. Routed ECO in Shift Mode
===========================

Run 022s's single setup miss is a port gate's enable from ``obs3_valid``.
After the ECO's func passes it stood at +5.3 ps; its shift pass then
stepped two hold buffers of that input from SL to R for shift hold at
``in_valid`` on the same input, which took func setup to -6.4 ps, and the
undo that follows took back all four shift register steps without mending
it. Three changes, tried on a copy of run 022s's routed database
(``build/sac_top_022t``, the ECO stage alone):

- The shift pass keeps every cell whose own output reads within the guard
  of func setup, not only the cells on each endpoint's worst path (284
  cells kept against 191). The two buffers were stepped all the same, so
  their outputs read at least the guard (35 ps) when the list was made,
  and the two steps together took more than that.
- Func endpoints left below the setup margin after the shift pass get
  register or gate steps, undone if shift hold falls below its margin or
  below where it stood.
- Those steps come before the undo of the shift register steps.

.. code-block:: text

   eco endpoint round 0: max at g_port[3].u_port.g_data[0].u_gate.u_icg/ENA,
       ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, -6.414203 to 21.561863 ps
   eco: 1 late func steps kept, func setup 5.276 ps
   eco: 4 shift register steps kept, 0 undone, func setup 5.276 ps
   eco: func after: setup +5.3 ps, hold +5.1 ps; shift after slew swaps +2.5 ps

6. Run 022t, Adopted, and Run 023
=================================

Run 022t is run 022s's folder with the routed ECO of section 5, final, GDS
and views rerun at ``d64327e``; it became ``build/sac_top`` (run 019d's
folder is ``build/sac_top_019d``), and ``make final-top`` at that commit
reran none of its stages. Its trial sign-off read every slack item as
passing in both modes at SS, TT and FF, the port skew as passing, 13 slew
pins at SS and the same IR drop as run 022s (3.76% and 3.22%). The record
run is in section 7.

Run 023 is run 022t's flow with the grid of section 4 in the 48 rows below
the slices (``runs/023-port-rows-grid.patch``), built from synthesis in
``build/sac_top_023``. Its final global route read +2.2 ps of setup and
+13.0 ps of hold on the estimate, with no overflow. Its detailed route
converged more slowly than run 022s's, on a grid with twice the M6 straps
in the strip:

=========================  ==================  ==================
Markers after iteration    Run 022s            Run 023
=========================  ==================  ==================
0 (the first)              12,433              14,924
4                          527                 1,285
9                          126                 445
13                         0 (ended)           89
18                                             26
22                                             21
36                                             7
=========================  ==================  ==================

The capped stage ended after 39 iterations (2 h 7 min) on 7 markers: six
on M2 and M6 at (95.5, 43.8 to 44.4) um and one on M3 at (181.8, 39.4) um.
Those are the writer band's two edges (x = 95.46 and 181.86 um), inside the
48 rows where the grid repeats each M5 strap pair half a pitch east. Section
3 put the band's edges midway between two pairs, which is exactly where the
repeated pairs fall, so run 023 rebuilt the spot that section 3 removed. Its
mend destroyed the wires of 105 nets and rose to 1,748 violations within its
second iteration, and it was stopped. A next try must keep the repeated
pairs away from the band's edges, or move the edges a quarter pitch.

Run 024 (``build/sac_top_024``, ``runs/024-port-rows-grid.patch``) is run 023's grid with each repeated pair
that would fall within 2 um of a band edge made two, a quarter pitch either
side of the edge; the grid estimate is unchanged (1.57% and 1.75%). Its
final global route read -38.5 ps of setup on the estimate (run 023: +2.2 ps,
run 022s: -6.6 ps), and its detailed route stood at 2,772 markers after its
fourth iteration and 53 minutes (run 023: 1,285 after its fifth and about
30 minutes; run 022s: 527). It stood at 572 after its tenth iteration
(about 56 min into the route; run 023: 445), too slow to end and
be signed off in this session, and was stopped there. Both runs with the denser grid route far harder than run 022s.
The M6 straps at 5.4 um run across the whole strip, where the crossing nets
need M6, while only the 48 rows below the slices need them, so the next try
should add the M6 straps in those rows alone.

.. image:: 022-top-route.png

7. Sign-off and Project Checks on Run 022t
==========================================

``signoff run signoff/sac_top.toml --record`` on ``build/sac_top`` (run
022t), with the bump sources regenerated from its bump list and the port
skew row taken out of ``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN sac_top (not signed off): 27 passed; open: ir, electrical
   fail slew/func/SS: 13 pins over; worst _13521_/A 0.3531 ns (at most 0.32)
   fail drop/VDD: 3.7589 % (at most 2), 26.3 mV at clkbuf_3_4__f_g_port[1].u_port.g_data[3].group_clk (192.834, 44.55)
   fail drop/VSS: 3.2243 % (at most 2), 22.6 mV at clkbuf_0_g_port[1].u_port.g_data[4].group_clk (203.634, 44.28)
   port_skew/func/SS/clk: 0.041514 ns (at most 0.04444), 0 of 2120 port registers over

``make -k -f scripts/checks.mk checks`` on run 022t and that sign-off's
netlist and parasitics, each check after its bad input:

=====================================  ==================  ==================
Check                                  Run 019d            Run 022t
=====================================  ==================  ==================
Scan shift, top                        43 chains pass      43 chains pass
Reset, four-state                      0 unknown           0 unknown
SLVT share, top                        3.9%                3.4%
Chain length, top                      66 to 455           66 to 455
Flat skew at slice port registers, SS  152.8 ps            94.0 ps
Flat skew, TT / FF                     not run             75.9 / 63.5 ps
Flat func setup / hold                 +12.3 / +9.3 ps     +16.0 / +31.5 ps
Flat shift hold                        -4.2 ps             +6.3 ps
Slice under the M7 cover               -0.9 ps             -0.9 ps (unchanged)
=====================================  ==================  ==================

The flat rows and the port skew row left ``signoff/pending``.

8. Not Done or Not Shown
========================

- The IR drop is still open (section 4). The grid for the rows below the
  slices is estimated only, since run 023's route ended on 7 markers at the
  writer band's edges (section 6).
- The 13 slew pins at SS are not mended.
- The top's port skew passes by 2.9 ps and the flat skew by 6 ps at SS.
- The grid estimates of sections 2 and 4 come from scratch copies of the
  grid stage and the estimate script with every cell's power from the
  sign-off run, not from a flow stage.
- Detailed route was run once on each database, so its repeatability is
  not shown; run 022t's route is run 022s's.
