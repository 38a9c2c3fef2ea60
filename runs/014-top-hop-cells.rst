.. ----------------------------------------------------------------------------
.. 014-top-hop-cells.rst
.. A hold cell on every scan hop across a clock gate; the top routed on
.. HEAD's grid and signed off in full (run 014); a spreading trial (run 015)
.. ----------------------------------------------------------------------------

=====================================================
Run 014: Hold Cells on Scan Hops Across a Gate
=====================================================

1. Change
=========

After grouping (run 013) 105 top scan hops still join registers under two
clock gates, one where a chain enters each group. Routed, those are where
hold misses remain (run 013n: one endpoint, -5.6 ps at SS; run 012 without
grouping: 13, -40.1 ps). ``pad_gate_crossings`` in
``flow/sac_top/scan_groups.tcl`` gives each such scan input an HB4xp67
delay cell beside its pin, in the tree stage's repair
(``4_2_repair_timing.tcl``) just before hold repair, which then counts it.
A scan input is read only in shift, so no func path gets the cell.

Run 014 started from run 013's tree (``4_1_cts.odb``) in a folder of its
own, with detailed route and mend on six threads (cores 8 to 13) beside
other runs. That thread count is now the stage's own (``top.mk``), and
run 014's folder became ``build/sac_top``, on which ``make final-top``
then had nothing to redo: it is the flow's product at commit ``4fbc537``.

2. Results by Stage
===================

.. code-block:: text

   scan: 105 scan inputs across a clock gate get a delay cell
   [INFO RSZ-0032] Inserted 2705 hold buffers.
   [INFO RSZ-0032] Inserted 1858 hold buffers.

=================================  ==============  ==============
Figure                             Run 013         Run 014
=================================  ==============  ==============
Hold cells, func / shift repair    2,763 / 1,858   2,705 / 1,858 (+105)
Global route overflow              0               0
Setup, SS, global-route estimate   -11.3 ps        -5.3 ps
Hold, FF, global-route estimate    +4.0 ps         +12.8 ps
Detailed route                     2 h 2 min, 8    1 h 40 min, 3
                                   markers         markers
Mend                               stopped at 379  0 after 6 iterations
                                                   (21 min)
=================================  ==============  ==============

Run 013's five markers beside the M5 via stack at (100.2, 30) did not
recur. The three markers left were on two nets that run up M7 over
u_slice1 at x = 235.6 um: an M7 short between them and an M6 jog inside the
slice's obstruction on its VSS pin row, as in run 013. The mend destroyed
the wires of those two nets alone and met no pin without access point:

.. code-block:: text

   mend: round 1: 3 markers, wires of 2 nets within 0.0 um destroyed: net5438, net5435
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   mend: round 1: detailed route violations: 0

Ports, extraction and the flavour ECO (103 swaps), final, GDS and views
took under five minutes together.

3. Sign-Off
===========

``signoff run signoff/sac_top.toml -j 8 --out build/signoff/sac_top
--record`` on eleven cores, with ``signoff/pending`` updated first: the
rows for hold, clock slew, DRC, the scan-port window and gate simulation
were taken out, since runs 012, 013n and a first pass on this database
(``--only slack,electrical,clocks,routing,lvs``) found nothing under them.

The run took 20 minutes and gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 103 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  routing      6 of 6 items passed, 425 s
   OPEN  clocks       15 of 16 items passed, 614 s
           fail port_skew/func/SS/clk: 0.054294 ns (at most 0.04444), u_log.ram_data[17]$_DFF_P_/CLK at 0.6325, mean 0.5782; 1 of 2119 port registers over
   OPEN  ir           0 of 2 items passed, 700 s
           fail drop/VDD: 6.3554 % (at most 2), 44.5 mV at u_slice0 (68.04, 85.923)
           fail drop/VSS: 6.3394 % (at most 2), 44.4 mV at u_slice3 (211.8, 164.133)
   PASS  drc          3 of 3 items passed, 1210 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   OPEN  electrical   7 of 13 items passed, 102 s
           fail slew/func/SS: 316 pins over; worst _13714_/A 0.598 ns (at most 0.32), _13416_/A 0.5488 ns (at most 0.32)
   SIGNOFF OPEN sac_top (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup has +8.0 ps and hold +2.4 ps left at every corner in both modes (the
worst hold: shift at FF). Routing, LVS, the kit's DRC deck (on the 112
windows that it draws), gate simulation, the scan-port window, crossings,
power, mutants and the rest pass. Three items stay open, each with its row
in ``signoff/pending``: slew (316 pins at SS, worst 598.0 ps), port skew
(54.3 ps against 44.4 on one log data register) and IR drop (6.36% and
6.34% at sign-off's macro count). The figures went to
``runs/signoff.csv``.

Against run 007e, the last top signed off in full on the old grid:

==========================  =============================  ==============================
Check                       Run 007e                       Run 014
==========================  =============================  ==============================
verdict                     FAIL, 21 passed, 8 failed      OPEN, 26 passed, 3 open
hold                        -16.7 ps FF, 25 endpoints      +2.4 ps
setup                       +4.8 ps                        +8.0 ps
slew, SS                    356 pins, worst 505.5 ps       316 pins, worst 598.0 ps
port skew, SS               46.3 ps, 12 registers          54.3 ps, 1 register
IR, VDD / VSS               17.84% / 16.26%                6.36% / 6.34%
kit DRC                     198 markers                    none in the windows drawn
==========================  =============================  ==============================

4. Run 015: Spreading the Hold Cells
====================================

To thin piles of hold cells like run 013's beside the via stacks, run 015
gave every HB cell two sites of padding on each side
(``set_placement_padding -masters {HB*xp67_ASAP7_75t_*} -left 2 -right 2``)
before the tree stage's legalisation. The detailed placer stopped with
signal 11 in ``dpl::PlacementDRC::checkPadding``, so the step is not in
the flow. Run 014 did not need it, but nothing keeps such a pile from
forming again.
