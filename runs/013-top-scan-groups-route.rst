.. ----------------------------------------------------------------------------
.. 013-top-scan-groups-route.rst
.. The top with its chains grouped by clock gate, routed (runs 013, 013n)
.. ----------------------------------------------------------------------------

=====================================================
Run 013: Top Chains Grouped by Clock Gate, Routed
=====================================================

1. Change
=========

Run 013 is the flow of commit ``991ea88``: run 010's reordering of each
top chain by clock gate moved into the global placement stage
(``flow/sac_top/scan_groups.tcl``), and thirty congestion rounds instead of
ten in the final global route pass, where run 010 had left one M6 segment
one track over. It ran from synthesis in ``build/sac_top`` (now kept as
``build/sac_top_013``), four threads a stage and eight for detailed route.

2. Global Route
===============

================================  ==============  ==============
Figure                            Run 008         Run 013
================================  ==============  ==============
Hops between clock gates          2,835           105
Hold cells, func / shift repair   3,033 / 1,856   2,763 / 1,858
Overflow                          0               0
Setup, SS, estimate               -25.5 ps        -11.3 ps
Hold, FF, estimate                -3.6 ps         +4.0 ps
Design area                       40,478 um2      40,452 um2
================================  ==============  ==============

The worst setup path by estimate ends at ``u_apb_target.read_data[19]``.

3. Detailed Route and Mend
==========================

Detailed route took 2 h 2 min (24.5 GB at most) and ended its 39
iterations on 8 markers: five M2 and M3 shorts within 1 um of (100.2, 30),
the same place as run 008c's, and three on net ``_03550_`` over u_slice1,
where an M7 wire dropped to M6 inside the slice's M6 obstruction at
(235.3, 107.5) on the slice's VSS pin row:

.. code-block:: text

   violation type: Short
   	srcs: net:_05582_ net:net8053
   	bbox = (100.0750, 29.0340) - (100.1030, 29.0520) on Layer M2
   violation type: Short
   	srcs: net:_03550_ inst:u_slice1
   	bbox = (235.0610, 107.5200) - (235.4990, 107.5520) on Layer M6

The mend's first round took the 58 signal nets whose pins touch a marker's
box, met a scan-enable pin without access point (DRT-1231, on
``u_writer.g_queue[1].u_queue.tail[42]``), and read 739, 418 and 379
violations after its first three iterations. It was stopped. The bin of
cells at (95, 25) is still filled to 0.91 here (run 012, section 1): the
grouping does not thin the hold cells of plain hops inside one gate.

4. Run 013n: Run 013 Through Sign-Off With Its Markers
=======================================================

As for run 012, the saved route was copied as ``5_2_mended.odb`` into a
folder of its own (``build/sac_top_n``), the flow went on from there in a
work tree at ``991ea88``, and sign-off ran in full on a copy of the
configuration naming that folder (``--out build/signoff-013n``, 36
minutes, no ``--record``). It is not the flow's product.

.. code-block:: text

   SIGNOFF FAIL sac_top (not signed off): 20 passed; failed: gatesim, routing, drc, lvs, clocks, electrical, sdc, record; open: ir, slack

=====================  =============================  ===============================
Check                  Run 012 (run 008c's route)     Run 013n
=====================  =============================  ===============================
routing, lvs           4 markers, 3 shorts            10 markers, 7 shorts
hold                   -40.1 ps SS (13), -16.6 FF     -5.6 ps SS (1 endpoint), FF met
setup                  +2.4 ps                        +5.8 ps
slew, SS               367 pins, worst 619.2 ps       429 pins, worst 760.9 ps
capacitance            passes                         1 pin, 47.8 fF against 46.1
port skew, SS          62.0 ps (14 registers)         55.5 ps (15 registers)
ir, VDD / VSS          6.36% / 6.34%                  6.36% / 6.34%
kit DRC, sdc,          pass (only their pending       pass (only their pending
gatesim, clock slew    rows fail)                     rows fail)
=====================  =============================  ===============================

.. code-block:: text

   fail hold/func/SS: -0.005585 ns (at least 0), u_counters.cycle[12]$_SDFF_PP0_/QN to u_log.ram_data[109]$_DFF_P_/SI; 1 of 11585 endpoints miss

Grouping took the routed hold misses from 13 endpoints to one, a hop from
a free-running counter into the log's gated data group: one of the 105
hops that still cross a gate. Run 014 gives those hops a hold cell each.
