.. ----------------------------------------------------------------------------
.. 009-top-eco-route.rst
.. Trial ECO with new cells on the routed top
.. ----------------------------------------------------------------------------

==============================================
Run 009: Trial ECO with New Cells on the Top
==============================================

1. Purpose
==========

Two of the top's misses need new or larger cells on the routed database,
which the flavour-swap ECO cannot give: hold on the writer queues' scan
hops (-16.7 ps at FF, run 007e) and slew at flop outputs and hold cells
that drive long wires (356 pins over 320 ps at SS). The trial script
runs/009-eco-route.tcl was run on a copy of run 007e's flavour-swapped
database and its extraction, on six threads. It is not part of the flow.

2. Method
=========

The script follows the ECO recipe of the sign-off tool's closing notes.
Fillers are removed, every cell is recorded, and then:

1. Drivers of pins over or within 10% of the slew limit get the next larger
   cell of their function and flavour (twice the drive for a buffer or an
   inverter), up to three rounds. A hold cell of the tree stage that drives
   a long wire gets a BUFx4f beside it where its setup slack allows.
2. Hold endpoints below 2 ps in either mode get an HB delay cell in front of
   the pin, one step longer each round until 10 ps of margin, where setup
   slack allows.
3. Unchanged cells are locked for detailed placement. Every net on a new,
   resized or moved cell loses its wires and is routed again, global route
   on those nets only, then detailed route.

A first attempt (trial A) also ran repair_timing -setup after the edits.
It stopped with signal 11 in the global router's callback
(grt::GlobalRouter::addDirtyNet from odb::dbInst::swapMaster), as the
flavour-swap ECO had found before, so the setup repair was left out.
An earlier form that used the resizer's repair_design for slew put 255
buffers along the wires, many over a slice, where no site is free, and
the legaliser needed a 60 um window.

3. Result
=========

Trial B ran for 1 h 19 min (17.2 GB peak). Detailed route of the 654
changed nets ended with no violation after 30 iterations.

The table gives the figures of the script's own sessions, in ps.

=============================  ==============  ===================  ==============
Figure                         Before          Estimate after edits After routing
=============================  ==============  ===================  ==============
Setup, func, SS                +4.1            +4.1                 -58.6
Hold, func, FF                 -16.7           +2.1                 -1.8
Hold, shift, SS                -16.6           +2.8                 -29.4
Pins over the slew limit, SS   356, worst 505  107, worst 412       214, worst 725
=============================  ==============  ===================  ==============

The first slew round treated 217 of 250 drivers, 111 of them with a buffer
beside a hold cell, and the hold rounds added 37 hold cells. In all, 254
cells were new, resized or moved.

.. code-block:: text

   eco_route: detailed route violations: 0
   eco_route after: func setup SS -58.6 ps, hold FF -1.8 ps, hold SS -2.0 ps
   eco_route after: slew over the limit at SS: 214 pins, worst _13342_/A 724.60 ps
   eco_route after: shift hold FF -2.0 ps, hold SS -29.4 ps

4. Diagnosis
============

The routed figures are worse than the estimate in every item. The worst
setup paths end at the log's read-data registers (u_log.ram_data), and
the worst slews sit on nets whose drivers did not change, for example the
net of g_port[1].u_port.g_data[4].group_data[47] into _13342_/A. Those nets
were routed again because a load cell moved. The rerouted nets were not
compared with their first routes, so the cause is not measured. The most
likely one is that the changed nets were routed alone, around the fixed
wires of all the others, with longer detours than in the full route.

The trial therefore stays out of the flow. The hold and slew misses stay
open in signoff/pending. A fix ahead of routing (slew repair after the
tree stage's hold repair, at HEAD since run 008) is the course taken
instead.

5. Not Done
===========

The trial database was not taken through sign-off. Trial B's slew
figures are the script's, on the flow's extraction.
