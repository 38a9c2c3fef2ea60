.. ----------------------------------------------------------------------------
.. 028-slice-budget.rst
.. The slice budget revised once from flat timing of run 025d3
.. ----------------------------------------------------------------------------

=====================================================================
Run 028: Slice Budget Revision
=====================================================================

1. Before
=========

The slice was closed to its first constraint set: 500 ps outside and
361.8 ps inside for every port, the top's port registers assumed within
50 ps of the slice mean (minimum input delay -19 ps, minimum output delay
-62 ps), and 11 fF on every output. Run 025d3 (top) with run 006c (slice)
was timed flat with ``scripts/flat_budget.tcl`` (``make budget-table``),
one corner a session: setup at SS with the near pair under the M7 cover,
hold at FF with every slice extracted alone. The worst slack of each port
group at each slice position follows. Shift mode times the same paths at a
10 ns period, so its hold figures equal func's.

Flat slack in ps, setup at SS / hold at FF, mode func:

===================  =============  =============  =============  =============
Group                u_slice0       u_slice1       u_slice2       u_slice3
===================  =============  =============  =============  =============
Observation data     285.0 / 60.8   272.6 / 80.7   256.2 / 77.5   222.2 / 63.9
Observation control  313.9 / 98.9   337.0 / 91.1   345.5 / 73.7   306.3 / 93.1
Configuration in     542.9 / 28.6   407.0 / 92.8   539.2 / 27.9   375.4 / 108.5
Reset                194.0 / 242.6  135.6 / 280.8  192.8 / 243.3  134.6 / 281.1
Ready                470.2 / 128.3  434.3 / 133.2  471.4 / 129.5  438.1 / 130.9
Flag                 310.1 / 197.9  379.8 / 157.4  291.9 / 199.6  379.7 / 157.4
Record               496.5 / 41.4   376.0 / 44.2   491.7 / 41.6   391.2 / 63.9
Unmapped             518.2 / 108.3  475.9 / 109.2  522.0 / 106.1  473.0 / 109.3
Configuration out    561.6 / 60.9   424.7 / 87.3   559.9 / 61.2   439.9 / 104.1
===================  =============  =============  =============  =============

Flat slack in ps, setup at SS / hold at FF, mode shift:

===================  ==============  ==============  ==============  ==============
Group                u_slice0        u_slice1        u_slice2        u_slice3
===================  ==============  ==============  ==============  ==============
Observation data     9396.2 / 60.8   9383.8 / 80.7   9367.4 / 77.5   9333.4 / 63.9
Observation control  9425.1 / 98.9   9448.2 / 91.1   9456.7 / 73.7   9417.5 / 93.1
Configuration in     9654.1 / 28.6   9518.2 / 92.8   9650.4 / 27.9   9486.6 / 108.5
Reset                9305.2 / 242.6  9246.8 / 280.8  9304.0 / 243.3  9245.8 / 281.1
Ready                9581.4 / 128.3  9545.5 / 133.2  9582.6 / 129.5  9549.3 / 130.9
Flag                 9421.3 / 197.9  9491.0 / 157.4  9403.1 / 199.6  9490.9 / 157.4
Record               9607.7 / 41.4   9487.2 / 44.2   9602.9 / 41.6   9502.4 / 63.9
Unmapped             9629.4 / 108.3  9587.1 / 109.2  9633.2 / 106.1  9584.2 / 109.3
Configuration out    9672.8 / 60.9   9535.9 / 87.3   9671.1 / 61.2   9551.1 / 104.1
===================  ==============  ==============  ==============  ==============

Boundary delays in ps from the instance's mean register clock, worst of the four positions (input: arrival at the pin, late at SS and early at FF; output: the outside share at SS, and the hold requirement after the mean edge at FF):

===================  ======  ========  =========
Group                Side    Late, SS  Early, FF
===================  ======  ========  =========
Observation data     input   362.6     39.2
Observation control  input   277.4     47.2
Configuration in     input   169.9     6.0
Reset                input   464.9     210.7
Ready                output  177.0     -28.2
Flag                 output  378.1     -76.5
Record               output  297.7     29.1
Unmapped             output  216.2     -26.2
Configuration out    output  276.3     3.0
===================  ======  ========  =========

Clock arrival in ps at SS (late arrivals):

========  ==========  ====================  ==================  ===================
Instance  Slice mean  Slice port registers  Top port registers  Top from slice mean
========  ==========  ====================  ==================  ===================
u_slice0  633.8       611.3 to 654.9        574.4 to 650.3      -59.4 to +16.5
u_slice1  640.6       618.1 to 661.7        572.5 to 654.2      -68.1 to +13.6
u_slice2  632.8       610.4 to 654.2        573.2 to 658.5      -59.6 to +25.7
u_slice3  639.8       617.4 to 661.2        572.3 to 654.3      -67.5 to +14.5
========  ==========  ====================  ==================  ===================

Clock arrival in ps at FF (early arrivals):

========  ==========  ====================  ==================  ===================
Instance  Slice mean  Slice port registers  Top port registers  Top from slice mean
========  ==========  ====================  ==================  ===================
u_slice0  335.3       319.9 to 353.5        302.1 to 332.1      -33.2 to -3.2
u_slice1  335.1       319.8 to 353.4        300.6 to 355.0      -34.5 to +19.9
u_slice2  335.0       319.7 to 353.3        301.1 to 332.1      -33.9 to -2.9
u_slice3  335.1       319.7 to 353.3        300.4 to 355.0      -34.7 to +19.9
========  ==========  ====================  ==================  ===================


Every port group has at least 134.6 ps of setup slack at every position
(the reset), and at least 27.9 ps of hold (``cfg_map_we``), so no group is
close to failing flat. The first set gave the slice far less room inside
than the top used outside. The clock window at FF is 34.7 ps early to
19.9 ps late at worst, inside the 50 ps assumed, but the SS window reaches
68.1 ps early, and the first set's minimum delays assumed 50 ps on both
sides. The heaviest output net was 27.3 fF, well over the 11 fF assumed.

2. Revision
===========

Each group's outside share is its worst measured figure over the four
positions plus 50 ps, rounded up to 10 ps (Specification, section 8.3).
The minimum delays assume the top's port registers 45 ps before to 25 ps
after the slice mean at FF, 10 ps and 5 ps beyond the measured window:
-13.8 ps (rounded to -14 ps) for inputs and -37 ps for outputs. Outputs
carry 30 fF. One set serves all four positions: the figures are the worst
of the four, so the near slices, whose figures are lower, close to it too.

3. Slice Rebuild (Run 028s)
===========================

The slice was built again from synthesis on the revised set (commit
``0fbb9d4``, route stages from ``4552ea2``), with the record's value
registers clocked through a buffer of their own (4_1_cts.tcl, 64 registers
on 6 leaf nets) and the routed ECO mending setup under the planned M7
cover. Its stages read as follows against run 006c.

==================================  ===============  ===============
Figure                              Run 006c         Run 028s
==================================  ===============  ===============
Setup / hold, tree stage estimate   +5.1 / +6.0 ps   +2.6 / +6.5 ps
Setup / hold, final global route    -6.1 / -6.1 ps   +11.6 / +6.6 ps
Detailed route, markers             0 (iteration 9)  1 (from iteration 11)
==================================  ===============  ===============

The tree stage's worst path still ran from a matrix macro to
``u_record.p2_value_low[9]``: hold repair had put a ``BUFx2`` on a segment
that the macro path shares with a short path from ``u_merge.p1_data``,
which took 41 ps of the 39 ps that the late clock gave. The global route's
repair recovered it. The detailed route read the same counts at eight
threads and at fourteen, and stood at one M4 spacing marker between VDD and
``clknet_0`` of an own-table store gate, a root with the tree's double
spacing rule, from its eleventh iteration to its sixteenth, when the first
attempt was stopped. The route now stops after twelve iterations and a mend
stage routes the nets at the markers again. Its first round destroyed the
wires of the ten nets named at the marker and began at 470 markers, most of
them M1 and M2 spacing across the whole slice, which the router finds again
on a routed database that it has read back. It came down to 0 markers in
its twelve iterations (470, 418, 415, 40, 30, 30, 3, 3, 2, 1, 1, 0).

The routed ECO read -6.5 ps of setup under the planned cover and mended it
to +10.1 ps with 28 flavour swaps. Sign-off on the final database gave
SIGNOFF PASS, 29 checks, among them the outline goal.

==================================  ===============  ===============
Figure (sign-off)                   Run 006c         Run 028s
==================================  ===============  ===============
Setup, func SS                      +1.0 ps          +10.8 ps
Hold, FF                            +5.7 ps          +5.4 ps
Setup under the planned M7 cover    -0.9 ps          +10.1 ps
Setup under run 025d3's M7,         -0.9 / -1.2 ps   +10.1 / +10.0 ps
u_slice0 / u_slice1
Port registers from their mean      23.0 ps          32.8 ps
Static IR drop                      0.88%            0.88%
Cells (routed)                      22,229           22,116
Power                               79.5 mW          79.5 mW
==================================  ===============  ===============

The cover figures come from ``scripts/m7_cover.tcl`` on run 028s's final
database, planned cover and the routed M7 of run 025d3's top over each near
instance (the top has not been rebuilt on this slice). The setup margin
that the slice keeps under the cover, 10 ps, is the ECO's 5 ps margin on
the planned cover plus what the late clock left beyond it; the cover cost
at most 2.2 ps on run 006c, and the top's routed M7 read within 0.1 ps of
the planned cover here.

4. After
========

Not yet run. The flat tables after the revision need the top rebuilt on
run 028s's views.
