.. ----------------------------------------------------------------------------
.. 008-top-power-grid.rst
.. Top power grid for the slices' current, and run 008
.. ----------------------------------------------------------------------------

=====================================================
Run 008: Top Power Grid for the Slices' Current
=====================================================

1. The Slices' Current
======================

Run 007e read 6.42% of static drop on VDD with the slices drawing nothing.
The configuration then named the slice's netlist under its ``[[macro]]``,
which makes the slice a plain macro, so the power check gave it no power:

.. code-block:: text

   note: the power of fakeram_256x64, sac_slice is only what Liberty and
         power.macro_mw state, if anything, so power and IR drop are estimates
   levels: n/a, no macro is a hardened block with a gds and no netlist

Without the netlist, ``signoff run --only levels,power,ir`` on run 007e's
database counts each slice with its own run's power, and LVS still passes
(``--only lvs,levels``, 7 of 7 items, the slice traced to its pins):

.. code-block:: text

   note: each sac_slice counts with the 79.46 mW of its own run
   FAIL  ir    fail drop/VDD: 17.843 % (at most 2), 125 mV at u_slice2 (68.04, 162.357)
               fail drop/VSS: 16.264 % (at most 2), 114 mV at u_slice1 (211.8, 84.147)
   PASS  levels
   figures: power_mw=351.34

The slices draw 318 of the die's 351 mW, 8.9 W/mm² over their own area,
against the 3 to 4 W/mm² that the specification planned (section 9.1). The
analysis takes each slice's current at one node (the instance's supply
terminal, reported at the slice's centre), not spread over its M6 pins, so
the figure is likely pessimistic for the top's share. That was not
measured.

2. Grid Change
==============

M8 and M9 carry nothing but supply, so both are filled close to their width
and spacing rules (2 um widest, 1 um apart). The strip keeps two M6 straps
every 10.8 um so that its signal tracks stay as they were.

=========================  ==========================  ==================================
Item                       Run 007                     Run 008 (HEAD)
=========================  ==========================  ==================================
M6 (strip)                 0.288 um, VDD and VSS       0.288 um, VSS then VDD 2.7 um
                           5.4 um apart, 10.8 pitch    above, 10.8 pitch, VDD at 49.5 um
M8                         1.6 um, 10.8 um a net       1.6 um, 5.4 um a net
M9                         1.6 um, 20 um a net         1.8 um, 6 um a net
M7 pads                    409 VDD, 455 VSS            786 VDD, 786 VSS, same columns
Bumps, each rail           40 um, one strap each       20 um, every strap under a 10 um
                                                       bump, VSS offset 10 um in x and y
Feed points                175 a rail                  1,845 in all
=========================  ==========================  ==================================

Each M6 strap of the strip now lies under an M8 strap of its own net, so
the strip's pads are via stacks alone, and the rows between the strip and
the near slices get a strap of each rail (VSS at 46.8 um, VDD at 49.5 um),
where run 007e's worst cells were fed over 8 um of M5. The V7 arrays stay
0.144 um inside the M8 strap's edge; run 007e's 198 M8.L.1 and M8.S.2
markers were their enclosures, 4 nm over the edge wherever the array was
pushed to the strap's end.

3. Estimate
===========

``runs/008-ir-estimate.tcl`` compares the two grid databases with the four
slices at 79.46 mW each, every other cell at none, fed at the bump lists'
points. It is an estimate of the slices' part, not a sign-off figure.

=======  ==================  ==================
Rail     Run 007 grid        Run 008 grid
=======  ==================  ==================
VDD      19.69%              6.61%
VSS      17.16%              6.76%
=======  ==================  ==================

The estimate on run 007's grid lies within 2 points of sign-off's figure on
run 007e. By the specification's rule (section 9.3) the bump pitch for 2.0%
would then be about 20 um x sqrt(2.0 / 6.7) = 11 um, which no bump process
for this die would offer, so the drop needs the slices' current spread
(their own M6 pins fed from M7 pads at every crossing) or a lower power,
not a finer pitch alone. That is open.

4. Run 008
==========

Run 008 is the top rebuilt from its synthesis at HEAD (bus ports) with this
grid and the scan ports' func window of 0 to 100 ps (``sac_top_func.sdc``).
Global route ended with no overflow, WNS -25.5 ps at SS and -3.6 ps of hold
at FF on the estimate, 40,478 um² at 75% after the repair stage; the strip's
centre line used 54.9% of its free M4 tracks and 65.2% of M6.

Detailed route ran twice and ended neither time. The first run was still
at 4 violations in its 53rd iteration when it was stopped. It had eight
threads on four cores, because a
``TOP_CPUS`` given on make's command line overrode the stage's own cores
(``top.mk`` now sets them with ``override``). The second (run 008b) had
eight threads on eight cores, reached four markers of the same kinds and was
stopped in its 43rd iteration:

=========  ===========  =============================
Iteration  Violations   Time from the start (008b)
=========  ===========  =============================
12         145          1 h 9 min
22         32           1 h 51 min
28         7            2 h 4 min
35         4            2 h 24 min
42         4            2 h 34 min
=========  ===========  =============================

From the 35th iteration on, the same four markers stayed (three shorts on
M2, one spacing marker on M3), and the 43rd, a stubborn-tiles iteration,
had taken 52 minutes to reach 90%:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M2     M3
   Metal Spacing        0      1
   Short                3      0
   [INFO DRT-0195] Start 43rd stubborn tiles iteration.
       Completing 90% with 4 violations.
       elapsed time = 00:52:19, memory = 17547.60 (MB).

The stage saves its database only at the end, so neither run left one, and
the markers' places are not known. The stage now stops after 39 iterations
and, where markers remain, ``5_2_mend.tcl`` destroys the wires of the nets
that the router's report names and routes them again (run 008c, started
from the same global route).

Run 008c ran the capped stage from the same global route: 2 h 38 min on
eight threads, 20.5 GB at most, ending on four markers of the same kinds,
all within 2 um of (100.4, 31) on M2 and M3:

.. code-block:: text

   violation type: Short
   	srcs: net:_05582_ net:net9549
   	bbox = (100.0750, 29.0700) - (100.1750, 29.0880) on Layer M2
   violation type: Metal Spacing
   	srcs: net:u_writer.g_queue\[0\].u_queue.push_data\[96\] net:VDD
   	bbox = (100.9980, 31.0330) - (101.0070, 31.0670) on Layer M3

Its first mend found five of the seven nets, since the report's escaped
names were read as a Tcl list, and the router then stopped in its first
iteration on a scan-enable pin without access point (DRT-1231), as the
sign-off tool's closing notes warn for a second route of a routed block.
The mend now reads the names as words, and on DRT-1231 destroys the wires
of that pin's net and routes again, up to five times. It is a stage of its
own (run 008d), so that a change to it no longer reruns the route. In run
008d two such pins (on nets net7709 and net7733, both scan-enable leaves)
were met before the third attempt went on:

.. code-block:: text

   mend: wires of 7 nets destroyed: _05582_, net9549, _05729_, net10535, _01590_, ...
   mend: DRT-1231 at g_port\[0\].u_port.g_data\[1\].group_data\[17\]$_DFF_P_/SE, wires of net7709 destroyed, route again
   mend: DRT-1231 at u_counters.drops\[4\]$_SDFF_PP0_/SE, wires of net7733 destroyed, route again

The third attempt went from 175 violations after its first iteration to 49
after its third and 24 after its sixth, and then held 24 through its 16th
iteration, when it was stopped (about 50 minutes in):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24.
   Viol/Layer          M2     M3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      1      0      0
   EOL                  0      0      0      0      1      0
   Metal Spacing        0      1      0      0      1      0
   Short                8      3      1      0      1      1
   eolKeepOut           3      0      0      0      3      0

The two scan-enable leaves that were routed again span many registers, and
their new wires brought markers on M4 to M6 that the first route did not
have. Destroying whole nets at DRT-1231 is therefore too coarse here; the
places of the 24 were not written, since the stage writes its report only
at its end. Run 008 is still not routed.

5. Macro Power
==============

Of each slice's 79.46 mW, 64.14 mW is macro power (sign-off run 006c,
``power/instances.tsv``). The kit's Liberty for ``fakeregfile_128x64``
gives 6.22 mW an instance on the workload, 6.05 mW of it internal power,
and sign-off adds the limit's 1.8 mW to that, since ``macro_mw`` is added
to each instance. A matrix macro thus counts 8.0 mW, while the requirements
count 1.8 mW for it. The same holds for the top's two log macros, 3.16 mW
from Liberty plus 0.9 mW each (run 007e).

=======================  ====================  ======================
Power                    As sign-off counts    At the requirements'
                                               macro powers
=======================  ====================  ======================
One slice                79.46 mW              29.73 mW
Slice density            8.9 W/mm²             3.3 W/mm²
Top's own cells          33.48 mW              27.16 mW
Die                      351.3 mW              146.1 mW
=======================  ====================  ======================

The drop of the slices' part scales with their current. At 29.73 mW a
slice the estimate of section 3 becomes 2.47% on VDD and 2.53% on VSS on
run 008's grid, against the top's share of 2.0%, before the top's own cells.
This is an estimate, not a sign-off figure. The configuration keeps the
sign-off count (each slice at its own run's power), and the limit's reading
is listed in ``signoff/pending``.

A sign-off trial of power and IR drop on run 008's global-route database
(``--only levels,power,ir``) could not judge it: extraction found no
routed net.

6. Not Done
===========

- No sign-off run of the new grid: IR, DRC and the port window are judged
  only when run 008 is routed.
- The scan-hop hold misses and the routed slews of run 007e still need a
  fix. A routed ECO with new cells was tried on run 007e (run 009) and made
  both worse once its nets were routed again.
- The timings in the table are sums of the router's own elapsed times.
