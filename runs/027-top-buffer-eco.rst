.. ----------------------------------------------------------------------------
.. 027-top-buffer-eco.rst
.. Buffer ECO on the routed top for the slew misses (runs 027a to 027e),
.. and a clean rebuild of run 025d3 (run 027r)
.. ----------------------------------------------------------------------------

=====================================================================
Runs 027a to 027e: Buffer ECO on the Routed Top; Run 027r: Rebuild
=====================================================================

1. The Misses
=============

Sign-off on run 025d3 left 11 pins over the Liberty's 320 ps slew limit at
SS, on five nets, each from a port data register's SDFHx1 in the strip
(y = 46 to 49 um) across a near slice on M7 to an INVx1 in the middle
channel (y = 119.34 um). The flow's own extraction of the routed top read
12 pins, the worst the same 345.42 ps at ``_14054_/A``; the twelfth is the
slice pin ``u_slice3/cfg_map_wdata[4]`` (351.4 ps), which sign-off does not
list. The drivers had the SL flavour from the routed ECO already. On the
routed top before that ECO (``5_3_ports.odb``), the worst pin of each net
with its driver in its own flavour and, in a trial swap, in SL:

.. code-block:: text

   net        driver       span     own     SL
   _03811_    SDFHx1       72.5 um  397.2   344.6 ps
   _04406_    SDFHx1       72.7 um  395.0   345.4 ps
   _03801_    SDFHx1       74.4 um  391.5   339.7 ps
   _03774_    SDFHx1       74.6 um  373.1   325.6 ps
   net6605    BUFx2       130.2 um  369.8   351.4 ps
   _04421_    SDFHx1       74.3 um  369.5   321.7 ps
   _03826_    SDFHx1       74.9 um  365.2   318.0 ps
   _04427_    SDFHx1       72.9 um  362.2   314.5 ps

No flavour brings the first six under the limit. The QN pins of the
registers are over as well, so the register itself must see less load: a
buffer beside it, driving the net, is the fix that needs no larger cell in
the full port register rows.

2. The Stage
============

``flow/sac_top/5_3_buffer.tcl`` runs between the port rename and the
flavour ECO, on the routed top's own extraction (``5_4_extract.tcl`` into
``5_3_buffer.spef``):

- Each net with a pin over 310 ps at SS is tried with its driver in SL;
  where a pin stays over, the net gets a ``BUFx4_ASAP7_75t_SL`` that drives
  all its loads. Drivers as strong as the buffer are left to the flavour
  ECO (a BUFx6f and a BUFx24 here).
- The buffer goes to the free place nearest its driver on a row's site
  grid, within 40 um, in rows of 20 um or longer, and joins a region's
  group where the place lies in one. ``check_placement`` confirms it.
- The incremental global route runs with the slices' routing twin and the
  layers of the first route (``route_twin.tcl``, now shared with
  ``5_1_global_route.tcl``), and the two nets of each buffer lose their
  wires before it ends.
- Detailed route runs 12 iterations, and up to three rounds of the mend of
  ``5_2_mend.tcl`` follow on the markers left (``reroute.tcl``, shared).
  The route stops on ``DRT-1231`` at the SE pin of
  ``g_port[2].u_port.g_data[2].group_data[4]``, on a net that the ECO does
  not touch, in every run; that net loses its wires and the route runs
  again, as in the mend.
- The flavour ECO, final stage and views follow on the new database.

3. The Runs
===========

Each run started from run 025d3's routed top, ``5_3_ports.odb``, which the
flow's stages before it rebuild unchanged (section 4).

=====  ========  ==================================================  =====================
Run    Commit    Change                                              Route
=====  ========  ==================================================  =====================
027a   1410384   15 buffers (20 ps margin) legalised by the          970 violations after
                 detailed placer; incremental global route on the    iteration 0, 234 after
                 slices' own abstract; four threads                  12; stopped
027b   09c88c8   own placement; own abstract                         942, then 219 after
                                                                     12; mend round 2 at
                                                                     3,591; stopped
027c   4422e19   routing twin in the incremental global route        456, then 120 from
                                                                     iteration 5 to 12;
                                                                     mend round 2: 138;
                                                                     stopped
027d   d5bc849   10 ps margin: 8 buffers                             200, then 45 from
                                                                     iteration 5; mend
                                                                     round 2: 45; stopped
027e   f332052   no buffer in rows under 20 um                       347, then 58 from
                                                                     iteration 5; mend
                                                                     round 2: 58; stopped
=====  ========  ==================================================  =====================

Run 027a. The placer keeps cells out of regions they do not belong to, and
the rows beside the port data registers are full, so it put the buffers 15
to 30 um from their drivers, four of them in the channel between the near
slices (x = 134 to 146 um). Most of the markers lay in that channel.

Run 027b placed each buffer itself, nearest its driver: seven went into
the writer band's top row (y = 42.66 um), 3 to 6 um below their drivers.
The markers still lay in the channel between the near slices: with the
slices' own abstract, whose M6 obstruction halves M7 over them for the
global router, the incremental route took the new nets around the near
slices and through that channel.

Run 027c used the routing twin in the incremental route, as the first
route does, and the nets crossed the slices on M7 again. The route started
at half the violations and ended on 120 shorts and end-of-line markers
below the near slices: 36 among the seven buffers of ``g_port[1]`` in the
writer band (x = 160 to 170 um), 30 around the three buffers of
``g_port[0]`` in the log macros' channel (x = 24 to 25 um), and 33 on
``net232``, a port input buffer's net 155 um across. Each buffer adds one
net through the full rows between the band and the slice edge.

Run 027d buffered only the eight nets over 310 ps in SL (section 1), and
neither ``net232`` nor four of the seven ``g_port[1]`` nets took one. The
route ended at 45 markers, 33 of them in the log macros' channel, where
the ``g_port[0]`` buffers' nets climb on M5 past the macros' top edge.

Run 027e keeps buffers out of rows shorter than 20 um, which lie in the
channels between macros. The three ``g_port[0]`` buffers moved to
x = 47 to 48 um, east of the log macros, 33 to 37 um from their drivers.
The route stopped at 58 markers: the ``g_port[0]`` nets now met them at
x = 30 to 50 um below the slice edge, and 23 named ``net6605``, whose
buffer stood one row lower than in run 027d, along the middle channel.

4. Run 027r: Clean Rebuild
==========================

With the flow's default thread count now six (``top.mk``), ``make`` in an
empty top folder (``TOP_BUILD=build/sac_top_rep``, flow at ``aff8ff8``)
wrote every database from synthesis to ``5_2_route.odb`` byte for byte as
run 025d3's (sha256 compared stage by stage). The detailed route took
1 h 01 min on six threads and ended at 0 violations, through the same
counts as run 025d's (13,326 after iteration 0). Detailed route therefore
repeats at a fixed thread count, which the record had not shown before
(README, open items).

``make final-top`` at ``b54b603`` then carried the same folder to the end
(global route again, since its script had changed, then the mend, port
rename, buffer stage with the ECO off, flavour ECO, final stage, GDS and
views). Every file equals run 025d3's in ``build/sac_top`` by sha256 but
two: the SPEF differs in its ``*DATE`` line alone, and the GDS in its
timestamps alone (``strmcmp`` found no difference in the layout). A clean
build of the top by ``make`` therefore gives run 025d3.

5. The Flow at ``768087f`` on Run 025d3
=======================================

The buffer ECO is off by default (``TOP_BUFFER_ECO=0``), and the top's
stages run at six threads by default. In ``build/sac_top`` (run 025d3),
``make final-top`` at ``768087f`` reran the three global-route stages,
whose script had changed (``route_twin.tcl``), and wrote the same
databases, so the detailed route did not run. The buffer stage passed the
routed top through, and the flavour ECO, final stage, GDS and views ran
again on it. Every file they wrote equals run 025d3's by sha256:
``5_4_eco.odb``, ``6_final.odb``, ``.gds``, ``.v``, ``.def``, ``.sdc``,
``.spef``, ``sac_top.lef`` and the SS, TT and FF Liberty. Run 025d3's
sign-off record (``runs/signoff.csv``) therefore stands for this flow. A
second ``make final-top`` ran no stage.

6. What Is Left
===============

- The slew misses stand (``signoff/pending``). Every variant ended on
  markers where a buffer's two nets pass the port register rows between
  the writer band and the near slices' edge, which are full: a buffer
  there adds two nets through those rows to the one that the register's
  own net took. Moving the buffers moved the markers (runs 027c to 027e)
  but did not clear them, and the mend rounds of ``5_2_mend.tcl``, which
  cleared a few stubborn markers on the first route, did not either.
- Not tried: room in the port rows for the buffers, made before the
  route (the placement stage could keep sites free beside the registers
  that drive nets across a near slice), or the buffers themselves inserted
  before the route, which run 025c's 70 um rule on the first global route
  attempted without catching these nets (``runs/025-top-port-rows.rst``).
