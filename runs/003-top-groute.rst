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
slices placed from the abstract and Liberty of the placed slice (run 001)
and the top RTL of 7b5b40e. The die is 279.882 x 199.800 um (1.40:1), the
strip 48.5 um high, and both channels 12.0 um wide. Synthesis gave 12,440
cells and 4,589 flops of the top's own.

====  ==========================================  ===========================
Run   Placement                                   Global route
====  ==========================================  ===========================
003a  Free, the writer band at the centre line    50 rounds of rip-up
003b  Slice boundary registers in columns first   10 rounds of rip-up
====  ==========================================  ===========================

2. Cause and Fix
================

Run 003a overflowed on 278,770 track segments after 85 minutes. Its M7 over
the near pair was nearly unused, while M3 in the vertical channel was 85%
demanded::

    M3              699784        596497           85.24%   2 / 23 / 202594
    M7              387033         24998            6.46%   1 /  6 /   5794
    M7 over the near pair: 1.8% of free track length used

The placer had moved about 4,000 port data registers into the middle
channel, beside the slice pins, while their input buffers stayed at the
south pins. Every net from a pin to its register then crossed the near pair
with a horizontal jog, for which the slices leave no track, and the routes
crowded into the vertical channel.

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

4. Unchecked
============

Detailed routing, the clock tree and hold repair were not run at the top.
The slice abstract is of the placed slice with ideal clocks, and the macros
have typical views only, so every timing figure here is an estimate. The
pictures are ``003-top-place.png`` (placement density) and
``003-top-congestion.png`` (routing congestion of run 003b, where the slices
read full because their layers below M7 are obstructed).
