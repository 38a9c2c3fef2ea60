.. ----------------------------------------------------------------------------
.. 004-slice-route.rst
.. Slice routing, GDS, views and the first full sign-off
.. ----------------------------------------------------------------------------

==========================================
Run 004: Slice Routing and Sign-off
==========================================

1. Run
======

The slice of run 002c was taken through global route with repair, detailed
route on M2 to M6, fill and GDS, and ``signoff run`` was run on it in full
twice. The stage scripts were run one by one on 8 pinned threads, with the
flow of commit 7b9c50c. A ``make final-slice`` from a clean build was not
run, so these files were not rebuilt by make.

The routed slice is shown below. Macros are blue, flops orange, buffers
green and clock wires black.

.. image:: 004-slice-route.png

2. Routing
==========

Global route ended with no overflow, at 33% of the M2 to M6 resources. The
detailed router needed nine iterations to reach zero violations, most of
the time in the first three::

    [INFO DRT-0199]   Number of violations = 11305.
    [INFO DRT-0199]   Number of violations = 2693.
    [INFO DRT-0199]   Number of violations = 2314.
    [INFO DRT-0199]   Number of violations = 204.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

It took 1 h 47 min with a peak of 12.3 GB, far over the 40 minutes that
blocks of this size usually take. The violations were not read by type,
because the router wrote no report before its last iteration. A shorter
route needs that report first (``-drc_report_iter_step``).

3. Cause and Fix
================

The first sign-off run failed gate simulation, power and IR drop with the
same error::

    error run: the final netlist lacks the RTL's ports in_data, in_agent,
    in_line, in_field, flag_agent and 9 more

Synthesis splits every port bit into an escaped scalar (``in_data\[0\]``),
and every view written from the database kept those names. The floorplan
stage now renames the ports to plain bus bits before its database is
saved, and ``5_3_ports.tcl`` does the same on a routed database of the old
names. The final netlist, SPEF, abstract and Liberty then carry buses, so
the bracket rewrite in ``views.tcl`` was dropped. The second run passed
power, IR drop and all 12 gate simulations of the final netlist. The
synthesised netlist still fails its own gate simulation, because synthesis
keeps splitting the ports.

Fill failed at first with ``DPL-0050 No fillers found for RVTN``, because
each gap takes the implant of its row neighbours. Fillers now come in all
three flavours.

A repair round on the routed database was tried for the slew misses below
(``repair_design`` and both timing repairs, then incremental global and
detailed route). Detailed placement moved cells by 10,017 um in all, 4,914
nets lost their wires, and incremental global route had not finished after
about ten minutes. It was stopped and not kept.

4. Results
==========

The sign-off figures of the second run are listed below against the
specification's limits.

=============================  ===================  =================
Figure                         Result               Limit
=============================  ===================  =================
Setup slack, func SS           -82.7 ps             at least 0
Setup slack, func TT / FF      +46.9 / +119.6 ps    at least 0
Hold slack, func FF / SS       +5.4 / +17.2 ps      at least 0
Max slew, SS                   369.7 ps (38 pins)   320 ps
Static IR drop                 0.84% (5.87 mV)      1.0%
Port registers from the mean   31.1 ps              44.4 ps
Clock latency, skew            275.7 ps, 66.0 ps
Clock slew at TT               51.6 ps              60 ps
Power                          79.4 mW
DRC, router markers            0, 0                 0
LVS                            pass
=============================  ===================  =================

The 267 setup misses of the second run are grouped below by start and end.

============================  ===========  =========
Start to end                  Endpoints    Worst ps
============================  ===========  =========
cfg_map_wdata to gate enable  32           -82.7
u_input to u_merge            20           -50.3
cfg_map_slot to gate enable   5            -25.4
u_merge to u_record           36           -19.8
u_merge to u_merge            42           -19.1
u_record to u_record          21           -14.8
u_merge to u_matrix           106          -11.6
rst to gate enable            4            -9.8
cfg_map_agent to gate enable  1            -0.1
============================  ===========  =========

The gate enables are the last-store table's clock gates of run 002. The
flow's own timing of the same database, with the constraints read before
the SPEF, reads -50.3 ps and -12.2 ps of hold, so it differs from
sign-off by up to 32 ps.

The figures before and after the port rename are listed below.

=============  =================  =================
Check          First run          Second run
=============  =================  =================
gatesim        error, 0 of 2      12 of 13 pass
power          error              79.4 mW
ir             error              0.84%
Passed checks  22                 24
Run time       6 min 21 s         8 min 6 s
=============  =================  =================

The slice holds 22,312 cells (13,175 logic cells), 3,282 scan flops and
about 3,000 hold buffers, with SLVT at 8.7% against the limit of 28%. The
design area is 5,270 um2, 62% of the core.

5. Open Items
=============

The verdict is SIGNOFF FAIL with gatesim (synthesised netlist only), slack
and electrical failing. Each stands in ``signoff/pending`` with its figure.
The setup misses at the gate enables need the map and reset ports
registered in the slice, which is an RTL change. The slew misses need a
post-route repair that converges. The macros have a typical view only, so
every path through them, and the power and IR figures, are estimates.
