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

Detailed route ran with eight threads on four cores, because a ``TOP_CPUS``
given on make's command line overrode the stage's own cores; ``top.mk`` now
sets them with ``override``. After 2 h 20 min it stood at 7 violations from
its 28th iteration on, and it had not ended when these files were written.
Run 008 has no routed database and no sign-off run yet.

5. Not Done
===========

- No sign-off run of the new grid: IR, DRC and the port window are judged
  only when run 008 is routed.
- The scan-hop hold misses and the routed slews of run 007e still need a
  routed ECO with new cells; a stage for it was being written and is not in
  the flow.
