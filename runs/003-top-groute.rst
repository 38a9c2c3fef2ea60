.. ----------------------------------------------------------------------------
.. 003-top-groute.rst
.. Top placement and global route on the slice abstract
.. ----------------------------------------------------------------------------

===========================================
Run 003: Top Through Global Route
===========================================

1. Runs
=======

The top was placed and global-routed twice at full size, with the four
slices placed from the abstract and Liberty of the placed slice (run 001).
The die of run 003b is 279.882 x 199.800 um (1.40:1), the strip 48.5 um
high, and both channels 12.0 um wide. Synthesis gave 12,440 cells and 4,589
flops of the top's own.

====  ==================================  =======================================  ======================
Run   Flow and slice views                Placement                                Global route
====  ==================================  =======================================  ======================
003a  97209e8 before its M8 setting,      Free, routability mode, writer band      50 rounds of rip-up
      router on M2 to M7; slice           at the centre line
      130.896 x 66.960 um
003b  8f064a8; slice 131.760 x 67.500 um  Slice boundary registers in columns      10 rounds of rip-up
                                          first, timing-driven only
====  ==================================  =======================================  ======================

Between them, two probes of the router's layer settings ran on the
placement of run 003a, five rounds each (section 2.2).

2. Cause and Fix
================

2.1 Slice pins left open
------------------------

The first placement on the slice views routed almost nothing on M7::

    M7              387033             6            0.00%             0 /  0 /  0

The slice views named every port bit as an escaped scalar
(``in_data\[0\]``). ``link_design`` could not join the netlist's bus
connections to them and left 2,584 slice pins open, and the Liberty did not
match the LEF either (ORD-2001 on every bus bit). ``slice_views.py`` now
writes copies of the views with bus-bit names, and the floorplan stops on
any open slice input. Both runs below are on the linked views.

2.2 M7 closed over the slices
-----------------------------

Run 003a overflowed on 278,770 track segments after 85 minutes. Its M7 over
the near pair was nearly unused, while M3 was 85% demanded, mostly through
the slices, where M3 has no track::

    M3              699784        596497           85.24%   2 / 23 / 202594
    M7              387033         24998            6.46%   1 /  6 /   5794
    M7 over the near pair: 1.8% of free track length used

The router's M7 resources covered only the area outside the slices::

    M7         Vertical       574615        387033          32.64%     (run 003a)
    M7         Vertical       997864        997864           0.00%     (run 003b)

It takes the top routing layer over a block obstructed up to the layer below
as unreachable. A trial with one slice and one net gave M7 back as soon as
M8 joined the layer range, so global route now runs on M2 to M8 with M8 at
zero capacity, and no signal uses M8. Over a slice the router still halves
M7 as a via-transition layer, because of the block's M6 obstruction, and the
25% allowance then left 3 tracks a gcell. M7 holds no supply strap, only the
pads, which the router sees, so it takes no allowance now. The probes on the
placement of run 003a gave the following totals.

===============================================  ========  ==========
Router setting                                   Rounds    Overflow
===============================================  ========  ==========
M2 to M7, 25% allowance on every layer           50        278,770
M2 to M8, M8 at zero capacity                    5         45,148
As above, and no allowance on M7                 5         8,521
===============================================  ========  ==========

2.3 Port registers in the middle channel
----------------------------------------

The placer had moved about 4,000 port data registers into the middle
channel, beside the slice pins, while their input buffers stayed at the
south pins. Every net from a pin to its register then crossed the near pair
with a horizontal jog, for which the slices leave no track, and the routes
crowded into the vertical channel.

Routability mode also inflated the cells by up to 161% and overfilled the
writer band until the placer diverged (GPL-0305), so it is off. scan_en,
constant under the functional constraints, kept its 4,643 loads on one net
until its case analysis was lifted for the electrical repair.

Run 003b places each register that drives or takes a slice pin at that
pin's x, in a band at the top of the strip, before global placement
(``boundary_registers.tcl``, 2,540 registers). Each slice net then climbs
straight over the near pair on M7, and the byte-interleaved order is
untangled in the strip, as the floorplan intends::

    M7              997864        256082           25.66%   0 /  7 /   2420
    M7 over the near pair: 41.9% of free track length used
    groute: total overflow 14134

3. Results
==========

The figures are listed below. Setup is at SS with 5% OCV and 27 ps of
uncertainty and hold at FF, both with ideal clocks after placement. Hold is
not repaired at this stage.

=====  ========  ========  ========  ===========  ===========  ==========  =========
Run    WNS ps    TNS ps    Hold ps   Overflow     Wire um      M7 near     Route time
=====  ========  ========  ========  ===========  ===========  ==========  =========
003a   -19.6     -77.4     3.1       278,770      1,068,812    1.8%        85 min
003b   0.0       0.0       -3.8      14,134       749,734      41.9%       6 min 49 s
=====  ========  ========  ========  ===========  ===========  ==========  =========

The centre line of the strip (review finding M5) carried 592 of 1,091 free
M2 tracks, 588 of 1,021 on M4 and 423 of 722 on M6 in run 003b, with a peak
gcell of 150%. Over the near pair (review finding S6) M7 is 41.9% used, with
peak gcells of 144% over ``u_slice0`` and 156% over ``u_slice1``.

The remaining overflow of run 003b lies in the column x = 120 to 160 um,
44% of it in the strip and 37% over the near pair beside the vertical
channel, and 19% elsewhere over the near pair. That column carries the
nets that cross the centre line and the writer band, and the nets of the
slice pins at the inner ends of the two port edges. The next floorplan
must widen that column or spread the writer band, and the run must reach
zero overflow before detailed routing.

After global route, with its parasitics, setup reads -128.7 ps (TNS
-5,390 ps). The worst paths run from the slice boundary registers, now in
columns across the strip, into the register file's map and read-data
registers at the west end::

    u_regfile.cfg_map_agent[7]$_DFFE_PP_/D  830.75  959.41 -128.66 (VIOLATED)
    u_apb_target.read_data[6]$_DFF_P_/D     839.07  966.03 -126.96 (VIOLATED)

After placement, the worst setup path of the free placement (run 003a) was
the drop counter, from the writer's pointer through the queue pop into a
32-bit increment built as a chain of OR gates. Both kinds of path can take
a register stage, which the interface allows, since counters may lag by
eight cycles and every APB access waits for the handshake.

4. Unchecked
============

Detailed routing, the clock tree and hold repair were not run at the top.
The slice abstract is of the placed slice with ideal clocks, and the macros
have typical views only, so every timing figure here is an estimate. The
pictures are ``003-top-place.png`` (placement density) and
``003-top-congestion.png`` (routing congestion of run 003b, where the slices
read full because their layers below M7 are obstructed).

The following items are open.

- The top's scan chains are not stitched. Nine ``clk`` chains of 500 hold
  4,500 flops, and the top has 4,523 ``clk`` flops besides 66 on ``pclk``.
- The slice views' ``clk`` pin has 681 fF and a clock-tree path of 1.95 ns,
  so paths out of the slices arrive 1.8 ns early with ideal clocks, and the
  flag, record, ready and map paths into the top are not judged here.
- The slice abstract obstructs M1 to M6 over the whole block, which makes
  the router halve M7 there. The M7 figures are the router's, and only
  detailed routing shows what the pads and tracks allow.
- The hold figure is the unrepaired minimum at the log macros' enables.
