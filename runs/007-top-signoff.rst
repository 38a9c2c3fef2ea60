.. ----------------------------------------------------------------------------
.. 007-top-signoff.rst
.. Top on the frozen RTL and the routed slice views, to sign-off
.. ----------------------------------------------------------------------------

==========================================================
Run 007: Top on the Routed Slice Views, Through Sign-Off
==========================================================

1. Runs
=======

The top was rebuilt from its synthesis of the frozen RTL (commit
``7d05ca5``) on the routed slice views of run 006c, which ``make`` copies
from ``build/sac_slice`` with bus-bit names (``flow/sac_top/slice_views.py``).
The die, the floorplan, the power grid and the clock tree's balancing loop
are those of run 005. Every stage ran on four cores with four threads,
detailed route on eight with eight.

=====  ================================================================  ===============================
Run    Change                                                            Reached
=====  ================================================================  ===============================
007a   Hold repaired in mode shift after mode func at the tree           tree repair, 18 cells with no
                                                                          legal site (DPL-0036)
007b   HB delay cells freed for hold repair alone                        tree repair, 18 cells with no
                                                                          legal site
007c   Port nets kept from hold repair                                   global route, 5 overflow,
                                                                          WNS -69.0 ps
007d   Two global route passes around a repair stage, M6 unadjusted      global route, 0 overflow,
                                                                          WNS -27.1 ps
007e   007d routed, flavour-swap ECO, final database, GDS, views         final; sign-off in section 3
007f   A clock buffer beside each far register, tree hold margin 20 ps,  see section 6
       electrical repair after the hold repairs (20% margin)
007g   007f with bus ports at synthesis and half the slew limit as       global route, 35 overflow,
       electrical margin                                                 WNS -58.0 ps; stopped
=====  ================================================================  ===============================

2. Cause and Fix
================

2.1 Clock balance against the routed slice
------------------------------------------

The balancing loop of the tree stage reads the slice's insertion from its
Liberty, now 298.0 ps at SS (241.4 ps in the early views). It added one
delay stage ahead of the strip and ended 8.6 ps from the slice's port
registers at SS::

    corner  top mean   top min   top max   pin min   pin max insertion     slice    offset
    SS         632.2     607.6     686.9     322.5     328.6     298.0     623.6      -8.6
    FF         379.7     363.2     433.3     204.0     214.4     179.3     388.5       8.7

At SS the top's clock gates put their 2,048 registers at 610 to 654 ps
(mean 633.4 ps), the other 2,510 ``clk`` registers at 570 to 687 ps (mean
612.0 ps). The latest are the port input registers (``in_valid``,
``in_field``, ``in_agent``; 673 to 687 ps).

2.2 Hold in mode shift
----------------------

Mode shift gives every port a minimum delay of 0 from the clock's mean
arrival (the locked limits), while mode func gives the fabric inputs
360 ps. The flow repaired hold in func only, so the port data registers,
clocked up to 55 ps after the mean, missed hold in shift by 57.3 ps in
run 005's sign-off trial. The tree stage now repairs hold in shift after
func. Sign-off holds ``scan_en`` at 1 in shift, but OpenSTA then passes no
rising edge through a clock gate whose SE is held at 1, so the flow's
shift session leaves ``scan_en`` free and its paths false.

- 007a: the two repairs took 5,150 buffers (2,585 in func, 2,565 in
  shift), and 18 of them found no legal site.
- 007b: with the HB delay cells, which the platform's ``*xp*`` pattern bars,
  freed for the hold repairs alone, one cell an endpoint sufficed
  (1,630 and 1,592). The same 18 cells still found no site: repair put them
  between the input ports and their input buffers, at x = 151 to 154 um on
  the south edge, where about a thousand input buffers stand.
- 007c: the input port nets are kept from hold repair, so the delay goes
  after the input buffer, near the register. Placement is legal; shift
  hold is +8.0 ps estimated at the tree.

2.3 Repair on global-route parasitics
-------------------------------------

In 007c the global route left 5 overflowing segments, all in one gcell on
M6 beside the log macros, and -69.0 ps at the log's write data register
``u_log.ram_data[67]``, which read +124.4 ps at the tree: a weak
``OAI21x1`` drives the wire from the writer's pointer logic to the west end,
and the route's wire was far longer than placement estimated. The global
route stage cannot repair, since its slices wear the routing twin
(EST-0104). A session of its own, opened on the routed database, gets the
routes back from the database's guides with the slice's own abstract, and
read the same -69.0 ps.

- M6 keeps no global-route allowance (a twentieth before), as the router
  itself advised: the first pass leaves no overflow.
- ``5_1_repair.tcl`` repairs setup, func hold and shift hold on the first
  pass's parasitics, and a final pass routes the repaired top again.
  ``repair_design`` there rerouted every net it looked at and had seen
  6,000 of 24,000 nets after 10 minutes, so it was left out. A trial with
  margins of 40 ps (setup) and 15 ps (hold) stopped in the repair's own
  incremental route (GRT-0232, congestion), since that route sees the
  slice's own abstract, which halves M7 over the slices; the 20 and 10 ps
  of the tree stage stand.

===========  ========  =========  ========  ==========
Pass         WNS ps    TNS ps     Hold ps   Overflow
===========  ========  =========  ========  ==========
first        -56.5     -469.4     -7.8      0
repair       +24.7     0          +10.0     (estimate on the first pass's guides)
final        -27.1     -38.5      -6.7      0
===========  ========  =========  ========  ==========

The repair session reads its own parasitics from the guides, -34.4 ps
before repair where the route session read -56.5 ps, so its figures are
optimistic by about 20 ps. The final pass misses at four APB read data
registers (-27.1 ps) and five writer-queue scan inputs (-6.7 ps).

2.4 Detailed route and ECO of 007e
----------------------------------

Detailed route of 007e took 1 h 15 min on eight threads (M2 to M7, 16.2 GB
peak) and ended with no violation; it began at 12,375 violations and took
twenty optimisation rounds to clear the last. On the flow's own extraction
the routed top read -56.8 ps of setup and -16.7 ps of hold. Setup was lost
mostly at the port data registers behind the clock gates (``g_data[*]``)
and the APB read data, where the route's wires were longer than the guides'.

The ECO stage (``5_4_eco.tcl``, flavour swaps from ``flow/common/eco.tcl``)
took setup to +4.1 ps with 153 swaps. Hold swaps are made in batches, each
round's cells chosen on the timing before any of its swaps: made one at a
time with a full timing update each, the first round had not ended after 20
minutes. A first batch version crashed in the timer (an assertion in
``TableBlock<Edge>``), since a slack query frees the paths that
``find_timing_paths`` returned; the paths' cells are now read out first.
69 hold misses remain, all scan hops from a flop's ``QN`` straight to the
next flop's ``SI`` between the writer queues' gated groups, with no cell to
swap::

    u_writer.g_queue[2].u_queue.head[101]/CLK   312.8   (FF, gate u_head_gate)
    u_writer.g_queue[0].u_queue.tail[101]/CLK   375.8   (FF, gate u_tail_gate)
    slack -16.7 ps

The capture side's leaf net (``clkbuf_3_1_0_u_writer.g_queue[0].u_queue.tail_clk``)
takes 53.1 ps of routed wire there. The repair stage had read +10.0 ps on
these hops with its 10 ps of hold margin.

2.5 Clock slew and far registers (007f)
---------------------------------------

A clocks-only sign-off run on the database of run 005g failed on one pin,
the trigger register's clock, at 99.9 ps of slew at TT against 60 ps; every
other clock item passed, the port registers' spread about the mean
included. The register stands at its output pin on the south edge, 130.7 um
from its leaf buffer, which drives eight sinks and 41 fF. The tree stage now
gives every register more than 25 um from its clock driver a buffer of its
own beside it (42 registers in 007f). The tree's own buffers are left as
built: given their own buffers as well (138 sinks), some branches took an
extra stage and others not. The top's registers on slice port paths now lie
between 607.6 and 673.1 ps at SS (686.9 before).

The tree stage's hold margin is 20 ps (10 before), against the 26.7 ps lost
on the hops above from the repair stage's estimate to the routed database.
In 007f the final global-route pass left no overflow, -17.1 ps of setup at
one port data register and +4.3 ps of hold.

3. Sign-off of Run 007e
=======================

.. image:: 007-top-route.png

The routed top of 007e (``make image-top``): the four slices blue, the log
macros at the west end, flops orange, buffers green and clock wires black.

The sign-off command was run in full on the final database of 007e, with
a copy of the configuration whose ``[files]`` and slice views point at that
run's folder (the committed configuration names ``build/sac_top``, which
held 007f by then). The configuration was the one of commit ``78c423a``:
bump feed points, but no ``[[crossing]]`` entries, no unread-input list
and no scan-port budget yet; those were added from this run's findings and
checked with ``--only crossings,sdc`` on the same database. Verdict lines
(times in s)::

    PASS  lock, size, design, parasitics, corners, placement, grid, equiv,
          lvs (7 of 7), macros (11 of 11), routing (6 of 6), bench (16 of 16),
          coverage, constrained, exceptions, power (4 of 4), rtl
    FAIL  structure    25 unread inputs not listed: apb_pprot, apb_pwdata[31:10]
    FAIL  electrical   slew over 320 ps: 356 pins at SS, 90 at TT, 106 at FF,
                       worst _13723_/A 505.5 ps (SS), both modes
    FAIL  slack        hold only: -16.6 ps at SS (4 endpoints), -12.0 ps at TT (7),
                       -16.7 ps at FF (25), the same in both modes; setup passes
                       at every corner
    FAIL  crossings    93 crossings with no [[crossing]] entry
    FAIL  clocks       port_skew/func/SS/clk 46.3 ps (at most 44.4), 12 of 2,124
                       port registers, worst g_port[0].u_port.in_agent[2] at
                       623.5 ps against a mean of 577.2; clock slew at the
                       trigger register 103.8 ps at TT (at most 60)
    FAIL  sdc          scan_in[32..42] and scan_out[32..42]: no port budget in func
    FAIL  ir           VDD 6.42% (45 mV) at (20.52, 44.55), VSS 4.75% (33.2 mV)
                       at (20.52, 43.2), at most 2%
    ERROR gatesim      the synthesised netlist has split ports (obs0_agent ...)

Causes and what was done:

- structure: the register interface ignores ``apb_pprot`` and has no
  writable bit above bit 9 (Interface, sections 2.4 and 6.1), so synthesis
  keeps write data bits 9 to 0. Both are now listed under ``[[allow]]``.
- electrical: the slews are on flop outputs that drive a scan hop and a
  second load up to 72 um away, for example
  ``g_port[0].u_port.g_data[6].group_data[52]`` at (88.1, 47.5) driving
  ``_13723_`` at (89.0, 119.3). The routed slew is far above the placement
  estimate. The tree stage now runs ``repair_design`` after the hold
  repairs, with a 20% margin (007f: 13 nets found). Half the limit as
  margin (007g) put 2,686 buffers on 1,387 nets, 33 of which found no legal
  site within 27 um and were legalised through a 108 um window, and the
  global route then overflowed (46 segments in the first pass, 35 in the
  final one, -58.0 ps); it was reverted. The routed slews stay open.
- slack: the hold misses are the scan hops of section 2.4; 007f repairs
  hold at the tree with 20 ps of margin.
- crossings: the top's crossings are now listed (both resets, the APB
  handshake, its held request fields and read data as qualified data, the
  scan inputs as static in func); ``--only crossings`` then passed, 8 of 8.
- clocks: the far-sink buffers of 007f address the trigger register's slew.
  The port registers' spread is the same problem as the skew below.
- sdc: the scan ports now have a func budget of 0 in the configuration,
  which is what the constraints set.
- ir: see section 5.
- gatesim: top synthesis keeps bus ports at HEAD (run 007g, which stopped at
  global route, so no netlist with bus ports has been through sign-off yet).

4. Flat Timing and Skew of Run 007e
===================================

``make check-flat`` and ``check-skew`` were run on the netlists and
parasitics of the slice's sign-off run (006c database) and of the
sign-off run of 007e above (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``
pointed at it), with each slice's SPEF read at its four instances, at SS,
TT and FF. Slack in ps, worst of the three corners:

==============  ===========  ==========  ===========  ==========
Port group      func setup   func hold   shift setup  shift hold
==============  ===========  ==========  ===========  ==========
top inputs      599.2        -89.3       6,070.4      -449.3
top to slice    369.2        49.7        9,480.4      49.7
slice to top    483.6        -19.4       9,594.8      -19.4
outputs         -187.6       264.6       5,312.9      270.2
APB             4,688.1      112.6       5,688.1      -115.2
==============  ===========  ==========  ===========  ==========

This is the "before" figure against the first slice budget (Specification,
section 8.2; review finding M4). Between the levels, top to slice keeps
49.7 ps of hold and slice to top misses by 19.4 ps at
``g_port[2].u_capture.record[18]``, a top register that takes a slice's
flag record, where the top's own sign-off on the slice's Liberty view
passed. No rebudget was made in this run.

The top's own port groups (top inputs, outputs, APB) are not comparable
with the top's sign-off: the constraints count port delays from the mean
clock arrival at the registers, and in the flat netlist that mean takes in
the slices' registers as well, so the reference register differs. The
top's sign-off passes these groups in both modes; the flat check reads
misses of 89.3 ps (input hold), 187.6 ps (output setup) and, in shift,
449.3 and 115.2 ps (input and APB hold). That the reference alone explains
them was reasoned from the constraints and not measured. It is a weakness
of the flat check as written, and it stays open.

Skew at slice port registers across the hierarchy (5,122 registers around
the four slices): 132.0 ps at SS (late arrivals; 119.5 early), 98.2 ps at
TT and 79.2 ps at FF, against 100 ps. SS fails.

5. IR Drop of Run 007e
======================

With the 70 bumps of the power grid stage as feed points (five points each
over a 10 um diameter on their M9 strap, 40 um pitch for each rail) and the
slices at their own sign-off power, the static drop is 6.42% on VDD and
4.75% on VSS, against the top's 2.0% share (Specification, section 9.2).
Both worst points lie in the strip at x = 20.5 um, y = 43 to 45 um, at the
leaf buffers of port 2's gated data groups. The strip is fed from M8 by M7
pads in columns every 10.8 um onto M6 straps of 0.288 um, and from M6
through M5 straps of 0.12 um to the rails. The grid of the strip, or the
bump pitch (Specification, section 9.3: set from the first power figure),
must change; neither was changed in this run.

6. Second Sign-Off of 007e, and Run 007f
========================================

The sign-off command was run in full once more on the final database of
007e, with the configuration of commit ``59adad3`` (crossings, unread
inputs and scan-port budgets listed; again a copy pointing at the run's
folder): **SIGNOFF FAIL**, 21 checks passed (structure and crossings now
among them), failed: gatesim, ir, drc, slack, clocks, electrical, sdc,
record. The figures of the failing checks are those of section 3. The sdc
check still fails on the top's own chains, 32 to 42, in func: the
constraints give them 0 ns in both directions, and the check reads that as
"[0, 0] ns against the mean clock arrival at SS (max above 0)" under the
configuration's [0, 0] entry; the constraints must give them a budget with
a positive maximum. The record check fails only because the copied
configuration has its own name.

Run 007f (far registers on clock buffers of their own, tree hold margin
20 ps, electrical repair at 20%) was routed on eight threads in 1 h 47 min
to no violation (more contention than 007e, and slower convergence: 958
violations at the eighth round, against 459 at the seventh in 007e). On the
flow's own extraction it read -85.3 ps of setup and -25.5 ps of hold before
its ECO, and +1.6 ps and -25.5 ps after 224 flavour swaps: 39 hold paths
had no cell to swap, again scan hops between the writer queues' gated
groups (``u_writer.g_queue[2].u_queue.head[104]`` to
``g_queue[3].u_queue.tail[104]``, -15.8 ps at FF in the stage's report).
The larger margin at the tree did not hold through routing, because these
hops gain their miss from the routed clock skew between two gated subtrees.
Run 007f was not put through the sign-off command; its final database,
GDS and views stand in ``build/sac_top``. The next step for these hops is
to keep scan hops inside one gated group, or to give them hold cells in a
routed ECO.
