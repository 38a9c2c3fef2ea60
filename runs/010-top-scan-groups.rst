.. ----------------------------------------------------------------------------
.. 010-top-scan-groups.rst
.. Top scan chains reordered by clock gate
.. ----------------------------------------------------------------------------

==============================================
Run 010: Top Scan Chains Reordered by Gate
==============================================

1. Cause
========

The top's hold misses after routing (run 007e, -16.7 ps at FF on 25
endpoints) are scan hops from a register under one clock gate to a
register under another, where the routed skew between the two subtrees
exceeds the hop's delay. The stitching orders each chain by location only,
and the port groups of the four slices lie interleaved in the strip, so
most hops change gate. On run 008's placed database, 2,835 of the 4,599
hops joined registers under different clock gates or roots.

2. Change
=========

``runs/010-scan-groups.tcl`` walks each top chain from its scan input
after stitching and reorders it so that the registers of one clock gate
follow each other, the groups in the order in which the stitching first
reaches them and each group in its stitching order. The chain keeps its
registers and its length, and a synchroniser's first stage still lies
straight ahead of its second (the script stops otherwise). Run 010 is
run 008 with this step added to the global placement stage, in its own
build folder, on four threads up to global route.

3. Result
=========

The table compares the two runs at the same stages.

====================================  ==============  ==============
Figure                                Run 008         Run 010
====================================  ==============  ==============
Hops between clock gates (placement)  2,835           105
Scan hop length, sum (placement)      7,878 um        12,146 um
Hold buffers, first tree repair       3,033           2,763
Global route wire length              696,301 um      693,800 um
Global route overflow                 0               1 (M6)
Setup, SS, global route estimate      -25.5 ps        -54.9 ps
Hold, FF, global route estimate       -3.6 ps         +10.8 ps
====================================  ==============  ==============

.. code-block:: text

   scan: hops between clock gates 2835 before grouping, 105 after
   M6              533686        137627           25.79%             1 /  0 /  1
   groute: total overflow 1
   Error: 5_1_global_route.tcl, 333 global route leaves 1 overflowing track segments

The worst setup path of run 010 is one port input path, from
obs0_data[315] into g_port[0].u_port.g_data[4].group_data[59] (-54.9 ps,
the next is -18.7 ps), where an HB4 hold cell drives 21 fF of wire at
504 ps of slew. The single overflowing M6 segment lies outside the
strip's centre line, where no gcell is above 100%.

4. Outcome
==========

The global route stage allows no overflow, so run 010 stopped there and
the step is not in the flow. Hold by estimate improved by 14 ps with 270
fewer hold buffers and less wire, which supports the change, but the
misses it targets appear only after routing, and run 010 was not routed.
The overflow and the input path need a look before the step goes into the
global placement stage.

The step went into the global placement stage as
``flow/sac_top/scan_groups.tcl`` in run 013, with thirty congestion rounds
in the final global route, which then ended with no overflow (WNS -11.3 ps,
hold +4.0 ps by estimate); its worst setup path by estimate ends at
u_apb_target.read_data[19], not at the input path above.
