.. ----------------------------------------------------------------------------
.. 025-top-port-rows.rst
.. Top grid for the port register rows, port skew and slew (runs 025a to 025e)
.. ----------------------------------------------------------------------------

=====================================================================
Runs 025a to 025e: Grid for the Port Register Rows, Port Skew, Slew
=====================================================================

1. Where Run 022t's Drop Lay
============================

Sign-off on run 022t read 3.76% on VDD and 3.22% on VSS against 2.0%
(``runs/022-top-grid.rst``, section 7). The worst cells stand in the rows
from y = 44.0 to 44.8 um, below the slice boundary registers, where the port
groups' clock trees put their BUFx12 buffers. Summed from sign-off's
instance powers, the hottest 10.8 um of a row there draws 0.1 mW, 70% of
it in clock buffers (rows at y = 44.01, 44.28 and 44.55 um, x = 187 to
241 um and 46 to 100 um). Those rows lie midway between two M6 straps of
their net 10.8 um apart (VDD at y = 38.86 and 49.66 um) and up to 5.4 um
along 0.018 um rails from the nearest M5 strap pair.

2. Slew on the Nets Across a Near Slice
=======================================

Run 022t's 13 slew pins at SS lie on five nets, each from a port data
register's SDFHx1 in the strip (y = 45 to 49 um) to an INVx1 in the middle
channel (y = 119.34 um) beside a far slice, 74 um away across a near slice
on M7. Their final global route read 229 to 244 ps at SS, and sign-off's
extraction 323 to 353 ps. Run 025c (section 4) therefore buffered nets of
70 um or more from 215 ps on the first global route instead of 240 ps.

Run 025b's routed top showed that no limit on the global route's
parasitics singles these nets out. Its 35 nets over 320 ps at SS (sign-off:
74 pins, worst 494.1 ps) were, with one exception, nets across a near slice
(pins below y = 50.64 um and above y = 118.14 um), driven by an SDFHx1 or
a BUFx2, 72 to 130 um across and routed over 138 to 151 um, up to twice
their span. Their slew on the first global route, joined by pin name to the
routed ECO's extraction:

.. code-block:: text

   _03772_  span  71.8 um  global route 154.5 ps  routed 494.1 ps  SDFHx1
   _03764_  span  74.6 um  global route 158.6 ps  routed 462.1 ps  SDFHx1
   net5769  span 100.5 um  global route 133.6 ps  routed 421.2 ps  BUFx2
   net6504  span  81.5 um  global route  85.1 ps  routed 344.8 ps  BUFx2
   _03772_ routed: M2 15.8, M3 15.8, M4 20.7, M5 7.7, M6 15.7, M7 74.9 um

=======================================  =============  ==================
First-route slew over                    Nets (all)     Of the 35 caught
=======================================  =============  ==================
240 ps                                   166            0
215 ps                                   424            0
160 ps                                   1,424          8
120 ps                                   3,210          31
=======================================  =============  ==================

There are 2,372 such nets with a driver weaker than BUFx4 (993 SDFHx1,
1,358 BUFx2), and only 35 end over the limit. Run 025e gave every one of
them a stronger cell on the first global route (SDFHx1 to SDFHx2, 1.8
times the drive at 23 fF; BUFx2 and BUFx3 to BUFx4), section 4.

3. Grid Estimates
=================

``runs/025-grid-estimate.sh`` redraws a flow checkout's grid stage on
run 022t's routed cells and reads it with ``runs/025-ir-estimate.tcl``,
which is ``runs/008-ir-estimate.tcl`` with every instance at its total
power from run 022t's sign-off report (the slices at 79.46 mW). On run
022t's own grid it read 3.84% and 3.26% (sign-off: 3.76% and 3.22%).
The rows marked "scratch" come from a scratch copy of the grid script with
the same estimate:

=====================================================================  =======  =======
Grid (on run 022t's cells)                                             VDD      VSS
=====================================================================  =======  =======
Run 022t                                                               3.84%    3.26%
M6 repeated half a pitch above, in the 48 rows below the slices        2.58%    2.76%
  (scratch)
M5 pairs repeated half a pitch east in the 48 rows (scratch)           2.67%    2.78%
Both, no repeated pair at the writer band's edges (run 025b)           1.89%    1.84%
Both, the pairs at the band's edges from 1.08 um above its top         1.64%    1.80%
  (run 025a)
Both, the M5 pairs only in the 16 rows above the band's top (run       1.70%    1.82%
  025d)
Run 023's grid (M6 every 5.4 um across the strip), run 022s's cells    1.57%    1.75%
=====================================================================  =======  =======

The M5 pairs do most of the work, but only where the M6 straps are
repeated too: each alone leaves 2.6% to 2.8%. The repeated pairs serve in
the top 16 of the 48 rows as well as in all of them (1.70% against 1.64%),
since the current gathers in the rows from 44.0 to 44.8 um. With the grid
of run 025d the worst cells are the log macros' channel's clock buffers at
x = 27.2 um, y = 42.9 um (12.5 mV), 2 um from the channel's one M5 pair;
sign-off on run 025d3 found its worst cells near the log macros too
(section 6).

4. Runs
=======

Each run is built from run 022t's floorplan (runs 025a, 025b and 025d) or
from run 025b's first global route (runs 025c and 025e), with the flow of
``c1c27e3`` and the changes below. Two routes ran side by side at six
threads each, which made each iteration slower than run 022s's alone.

=======  ==========================================  ======================================
Run      Grid, slew repair                           Final global route, setup / hold (est.)
=======  ==========================================  ======================================
025a     M6 and M5 repeated in the 48 rows, pairs    -16.6 / +6.8 ps, 442 nets buffered
         at the band's edges from 1.08 um above      from 215 ps
         its top; slew buffers from 215 ps
025b     the same, no pair at the band's edges       -2.2 / +9.6 ps, 403 nets
025c     run 025b's first route; slew buffers from   -41.9 / +1.7 ps, 214 nets (59 long)
         240 ps, and 215 ps on nets of 70 um or
         more
025d     M6 in the 48 rows, M5 pairs in the 16 rows  -13.0 / +10.0 ps, 324 nets (60 long)
         above the band's top; run 025c's slew rule
025e     run 025b's first route and grid; stronger   -18.8 / -22.7 ps, 2,367 cells
         cells for every net across a near slice     stronger, 239 nets buffered
=======  ==========================================  ======================================

Detailed route markers after each iteration (the last iteration's number
in brackets), from each run's route log:

==========  =======  =======  =======  =======  =======  =======
Iteration   022s     023      025a     025b     025d     025e
==========  =======  =======  =======  =======  =======  =======
0           12,433   14,924   17,010   15,886   13,326   17,359
1           4,260    5,359    7,455    6,157    5,454    7,685
2           3,761    4,981    6,454    5,337    4,647    6,710
4           527      1,285             1,514    1,075    2,243
9           126      445               450      127      802
End         0 (16)   7 (39)   stopped  0 (16)   0 (14)   229 (11)
Time        46 min   2 h 10            1 h 15   60 min   stopped
==========  =======  =======  =======  =======  =======  =======

Run 025a was stopped after its third iteration, on run 024's course, to
give its cores to run 025d. Run 025c was stopped in its first iteration for
the same reason: its grid is run 025b's, and its final global route read
-41.9 ps on the log's APB read data, where run 025b's 215 ps rule had
buffered a 15.4 fF net of an AOI21x1. Repeated pairs in all 48 rows route
like run 023 whether the M6 straps are repeated across the strip or in the
48 rows alone, so the M6 straps were not what slowed run 023; the pairs
in the rows from 37.7 to 43.1 um were. Run 025d, with the pairs in 16 rows,
routed clean after iteration 14, in 60 minutes beside another route (run
022s: 46 minutes).

5. Port Skew
============

Sign-off on run 025b failed the top's port skew, which had passed by 2.9 ps
on run 022t:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.048342 ns (at most 0.04444),
       g_port[1].u_port.in_valid$_SDFF_PP0_/CLK at 0.6321, mean 0.5838; 2 of 2120 port registers over

Both ports' ``in_valid`` registers are clocked through a BUFx4 of their own
(``clkbuf_far_8`` and ``clkbuf_far_7``) from a leaf buffer 23 um away, at
the same places as in run 022t; the new grid's straps lengthened the route
of the leaf net. The routed ECO now steps, one flavour faster, the highest
clock cell above a port register past the limit less 4 ps all of whose
registers lie within 10 ps of that, and one flavour slower for an early
register (``flow/sac_top/5_4_eco.tcl``). On run 025b it stepped the two
buffers (+49.4 ps to +43.3 ps in the session's late arrivals), and sign-off
on run 025b2 passed the port skew. On run 025d it stepped the two buffers
and ``delaybuf_19_clk``, above a data group of g_port[2] that lay 43 to
48 ps late, and sign-off on run 025d2 passed it too.

6. Sign-off
===========

Trial sign-off (``signoff run`` with a trial configuration, without
``--record``):

==========================  ============================  ============================
Item                        Run 025b2                     Run 025d2
==========================  ============================  ============================
Slack, both modes           pass (setup +5.4, hold +7.0)  pass
Port skew                   pass (run 025b: 48.3 ps)      pass
IR drop, VDD / VSS          1.78% / 1.81%                 1.72% / 1.80%
Slew pins over, SS          74, worst 494.1 ps            11, worst 345.4 ps
Slew pins over, TT / FF     7 / 3                         0 / 4 (scan enable, 321.7 ps)
==========================  ============================  ============================

Run 025d2's four pins at FF are scan enable pins of the log writer's queue
registers behind a BUFx24 in R, none of them over at SS, where the routed
ECO had looked alone. The ECO now also gives the SL flavour to drivers over
310 ps at FF (run 025d3, ``7ec3365``; 52 drivers swapped against 51).

Run 025d3's final SDC named a data-group register of g_port[2] as the
reference of the port delays, 44 ps after the mean with parasitics, since
the final stage read the constraints before the parasitics, and the
project's flat check, which takes its reference from that file, read the
top's inputs at -33.8 ps of setup. The final and views stages now read the
parasitics first (``241a26f``); the reference is then
``u_writer.g_queue[3].u_queue.head[78]``, and the same check read +5.4 ps.
Sign-off does not read that file.

Run 025d3 is ``build/sac_top``. ``signoff run signoff/sac_top.toml
--record`` on it, at ``e3b7903``:

.. code-block:: text

   SIGNOFF OPEN sac_top (not signed off): 28 passed; open: electrical
   fail slew/func/SS: 11 pins over; worst _14054_/A 0.3454 ns (at most 0.32)
   drop/VDD: 1.7214 % (at most 2), 12.1 mV at place6444 (22.815, 35.91)
   drop/VSS: 1.7974 % (at most 2), 12.6 mV at g_port[2].u_port.g_data[0].group_data[23]$_DFF_P_ (9.261, 48.6)
   port_skew/func/SS/clk: 0.042578 ns (at most 0.04444), g_port[2].u_port.g_data[2].group_data[47]$_DFF_P_/CLK
   figures: setup_slack_ns=0.006693 hold_slack_ns=0.006638 power_mw=352.35

``make -k -f scripts/checks.mk checks`` on run 025d3 and that sign-off's
netlist and parasitics, each check after its bad input:

=====================================  ==================  ==================
Check                                  Run 022t            Run 025d3
=====================================  ==================  ==================
Scan shift, top                        43 chains pass      43 chains pass
Reset, four-state                      0 unknown           0 unknown
SLVT share, top                        3.4%                3.3%
Chain length, top                      66 to 455           66 to 455
Flat skew at slice port registers      94.0 / 75.9 /       89.0 / 71.5 /
(SS / TT / FF)                         63.5 ps             62.2 ps
Flat func setup / hold                 +16.0 / +31.5 ps    +5.4 / +27.9 ps
Flat shift hold                        +6.3 ps             +9.2 ps
Slice under the M7 cover               -0.9 ps             -0.9 ps (unchanged)
Bump sources against the bump list     pass                pass
=====================================  ==================  ==================

7. Not Done or Not Shown
========================

- Slew at SS stays open: the 11 pins of run 025d2 are on five nets across
  a near slice (section 2) whose SDFHx1 drivers are in SL already. A
  stronger register or a buffer there on the routed top needs a new route
  of the nets it touches, for which the flow has no stage.
- Run 025e (stronger cells for all 2,372 such nets) was stopped after
  iteration 11 at 229 markers (run 025b: 74), to give its cores to
  the record sign-off, so whether it mends the slew is not shown. Its
  final global route read -18.8 ps of setup and -22.7 ps of hold. It is
  not in the flow (``runs/025e-crossing-drivers.patch``).
- Run 026 (``runs/026-crossing-registers.patch``) gave only the 993
  SDFHx1 registers that drive such nets an SDFHx2, on run 025d3's first
  global route. The shift-mode hold repair then found 455 endpoints below
  its margin and could not mend them all (RSZ-0064), the repair stage ended
  at -72.0 ps of setup (run 025d: 0.0 ps), and the final global route read
  -57.1 ps of setup, on port data inputs behind hold cells, and -26.8 ps of
  hold. It was stopped at the start of its detailed route, so its slew is
  not known either.
- The 70 um slew rule of runs 025c and 025d is in the flow, though section
  2 shows that the global route's figures do not single out the nets it
  was meant for.
- The grid estimates of section 3 are on run 022t's cells, not each run's.
- Runs 025a to 025e were built with six threads from the grid stage on
  (the flow's default is four outside detailed route); a build at the
  default was not run.
- Detailed route was run once on each database.
