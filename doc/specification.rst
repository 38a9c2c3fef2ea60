.. ----------------------------------------------------------------------------
.. specification.rst
.. Design, floorplan, budgets and verification plan
.. ----------------------------------------------------------------------------

==============================================
Store-Atomicity Witness Checker: Specification
==============================================

1. Design
=========

The checker sits on the validation test chip of a 64-agent server processor
and flags every load that shows a counter running backwards. The agents, in
four clusters of 16, increment 32-bit counters held in LINES common 64-byte
lines of 16 fields each. LINES is 8, and any value from 4 to 8 is accepted
after the first synthesis (section 10.1). Each agent owns two fields, assigned
through APB. The trace fabric of each cluster delivers one retired load or
committed store per cycle on a valid/ready port. The checking rules, the
ordering rules and the register map are defined in Interface, sections 3 to 6.

The design has two levels. The slice ``sac_slice`` holds the checking state of
one cluster, and slice k serves port k. It is hardened once, and one netlist
and one abstract serve its four instances. The top ``sac_top`` registers the
four observation ports, merges the slices' flag records into a violation log,
keeps the cycle counter and the per-port counters, and serves APB.

Every port takes one observation per cycle and no slice ever stalls, so the
sustained rate is 4 x 512 bits x 1.125 GHz = 2,304 Gb/s (2.304 Tb/s).

2. Slice
========

2.1 State
---------

The slice keeps the state listed below for the 16 agents of its cluster.

=======================  ==========================  ================  ==========================================
Store                    Entry                       Size              Implementation
=======================  ==========================  ================  ==========================================
Observed-maximum matrix  One 512-bit row per agent   16 x LINES rows   Eight ``fakeregfile_128x64`` with write
                         and line, address                             mask. Macro m holds fields 2m and 2m+1
                         {agent, line}
Last-store table         Last value stored by each   1,024 bits        Flops
                         agent to each owned field
Map table                Valid, line and field for   256 bits          Flops
                         each agent and slot
Forward register         Merged row of the last      512 bits          Flops
                         load
=======================  ==========================  ================  ==========================================

2.2 Pipeline
------------

The slice accepts one observation per cycle and never stalls. Edges are
counted from the top's port register, which takes the transfer at edge 0.

====  ========================  ==================================================================
Edge  Register                  Work in the following cycle
====  ========================  ==================================================================
1     P0                        Row address to all eight macro read ports. Last-store read for
                                the agent's two slots. Own-field select from the load data.
                                A store writes the last-store table at edge 2
2     P1, macro read            Macro data out. Forward select, 16 field compares, maximum
                                merge and own-field compares
3     Flag, macro write         Merged row written under a mask of the fields that rose.
                                ``flag_hit`` to the top
4     Record                    Flag record to the top
====  ========================  ==================================================================

A macro read at edge E returns the row as written before E. The only hazard on
a row is therefore an observation on the same row in the next cycle, whose
read meets the write of the load before it. The merged row of each load is
kept in the forward register, and a row-address match, compared one stage
early in P0, selects it in place of the macro data. This is the only bypass.
A store only writes the last-store table, which is flops, so a load in the next
cycle reads the new value without one. The order that results at the pins is
given in Interface, section 4.1.

2.3 Clear and sweep
-------------------

After reset, and on ``cfg_clear``, the slice empties the forward register and
the last-store table and writes zero to every row, one row per cycle for 128
cycles, with ``in_ready`` low. A clear must not overlap traffic, because the
observations still in the pipeline would write the matrix and the last-store
table during the sweep. The top therefore lowers the port's ready and waits
five cycles, until every accepted observation has passed the write at edge 3,
before it sends ``cfg_clear``. Observations accepted before ready fell are
checked against the old state. The sequence seen at the pins is in Interface,
section 4.5.

2.4 Map writes and unmapped stores
----------------------------------

A map write sets the slot and zeroes that slot's last-store entry in the same
cycle, and an observation in P0 in that cycle is checked with the new map.
Otherwise a remapped slot would carry the last store of its old field into
the new one. The map is cleared only by reset. A store that matches neither of
the agent's slots changes nothing and raises ``unmapped`` for one cycle, which
the top counts.

3. Top
======

The top contains the units listed below.

====================  ==========================================================================
Unit                  Function
====================  ==========================================================================
Port registers        One register stage per observation port at the south edge. The 512-bit
                      data register is clock-gated by valid. The ready pin is the ready
                      register ANDed with the inverse of the reset register, so no transfer is
                      taken at the edge where reset acts
Flag merge            A two-entry record queue per slice and one round-robin writer into the
                      log, placed on the die's centre line
Violation log         256 entries of 128 bits in two ``fakeram_256x64``. The writer has the
                      macro port first, and an APB log read waits for a free cycle
Trigger               Sticky register, set by the OR of the four ``flag_hit`` bits at edge 4
                      and cleared through APB
Counters              48-bit cycle counter, and per-port counts of loads, stores, violations,
                      dropped records and unmapped stores
APB bridge            APB4 slave in the ``pclk`` domain. Each access crosses into the ``clk``
                      domain through a four-phase request and acknowledge handshake, with both
                      handshake signals passing a two-flop synchroniser
Register file         Control, status, map access, log window and counters, in the ``clk``
                      domain
====================  ==========================================================================

A log entry is the 88-bit record, the 2-bit port number and a 38-bit stamp,
128 bits in all. The stamp wraps after 2^38 x 888.8 ps = 244 s.

The trigger latency follows from the pipeline of section 2.2. The port
register takes the load at edge 0, P0 and P1 follow at edges 1 and 2, the
flag register at edge 3 drives ``flag_hit``, and the trigger register is set
at edge 4. The specification's limit is eight edges, so four edges are spare.
They are not free for timing closure, however, because the interface fixes
the latency at exactly four edges (Interface, section 2.2).

4. Memories
===========

The design uses the macros listed below. Each keeps its full mission size.

======================  ======================  ===============  =========  =====  ==========
Use                     Macro                   Size             Per slice  Total  Power each
======================  ======================  ===============  =========  =====  ==========
Observed maxima         ``fakeregfile_128x64``  8.36 x 33.6 um   8          32     1.8 mW
Violation log           ``fakeram_256x64``      16.72 x 42.0 um             2      0.9 mW
======================  ======================  ===============  =========  =====  ==========

Both macros have typical timing views only, so sign-off derates them by 10%.
The read of ``fakeregfile_128x64`` takes 218 ps in its view and 240 ps
derated, and its write setup and hold of 50 ps become 55 ps. Every timing
figure that rests on these views is an estimate. All macro pins lie on the
left edge on M4. The shipped ``fakeregfile_128x64`` model has the wrong ports,
so the project has its own behavioural model written from the LEF and Liberty
pins. A read and a write of one address at one edge return the old row.

5. Clocks, Resets and Modes
===========================

5.1 Clocks and modes
--------------------

The design has two clocks and two modes, listed below. Setup is timed at the
SS corner and hold at the SS and FF corners, with 5% on-chip variation on
cells and nets.

======  ===============  ===============  =====================================================
Mode    ``clk``          ``pclk``         Conditions
======  ===============  ===============  =====================================================
func    888.8 ps         10 ns            ``scan_en`` at 0. Clocks asynchronous to each other
shift   10 ns            10 ns            ``scan_en`` at 1
======  ===============  ===============  =====================================================

Both clocks carry an uncertainty of 27 ps for setup and 8 ps for hold in both
modes.

5.2 Resets
----------

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` passes a two-flop synchroniser and a reset register in the
``clk`` domain, and that register also drives the slices' ``rst``.
``presetn`` passes a two-flop synchroniser in the ``pclk`` domain. Only
control flops are reset. Data registers that a valid bit or a handshake
qualifies have no reset, and are listed in Interface, section 7.3.

Inside the ``clk`` domain a check reset takes effect three edges (2.7 ns)
after the pin changes. The minimum length of ``rst_n`` is set instead by the
``pclk`` side of the handshake, which must have finished with a transfer that the ``clk`` side
acknowledged before the ``clk`` side leaves reset. The lengths and the
behaviour of each reset alone are given in Interface, section 7.

5.3 Scan
--------

Every flop is a scan flop. Clock gates are ``ICGx1_ASAP7_75t_R`` behind a
wrapper (the routed ECO may step one to the L or SL flavour, which has the
same layout and function), with their test enable tied to ``scan_en``. A chain holds at most 500
flops and never mixes clocks. Each slice chain is brought out on its own pins,
so the top has 4 x 8 + 11 = 43 scan inputs and 43 scan outputs. The chains are
planned as follows.

=============  ===========================  ======  ========================  ==========
Level          Flops (planning estimate)    Chains  Capacity at 500 each      Mean chain
=============  ===========================  ======  ========================  ==========
``sac_slice``  3,100                        8       4,000                     388
``sac_top``    4,300 ``clk``, few ``pclk``  10 + 1  5,000 ``clk``             about 452
=============  ===========================  ======  ========================  ==========

The slice has room to spare, since seven chains would do. The top was first
planned with nine ``clk`` chains for 4,300 flops. Its synthesised netlist has
4,523 ``clk`` flops, which is more than nine chains of 500 hold, so a tenth
``clk`` chain was added and the top has one more pair of scan ports.

6. Interfaces
=============

The top's ports are summarised below. Their widths and functions are given in
Interface, section 2, and their pin order and port timing in Integration
Notes, sections 3 and 4.

======================  ===========================================================  ======
Interface               Ports                                                        Edge
======================  ===========================================================  ======
Observation k (0 to 3)  ``obs{k}_valid``, ``_ready``, ``_kind``, ``_agent[3:0]``,    South
                        ``_line[2:0]``, ``_field[3:0]``, ``_data[511:0]``
Trigger                 ``trigger``                                                  South
Check clock and reset   ``clk``, ``rst_n``                                           West
APB                     ``pclk``, ``presetn``, ``apb_*``                             West
Scan                    ``scan_en``, ``scan_in[42:0]``, ``scan_out[42:0]``           East
======================  ===========================================================  ======

The slice's ports all lie on its south edge in R0, in the top's west-to-east
order, and are listed in Interface, section 8.

7. Floorplan and Clocking
=========================

7.1 Slice outline
-----------------

The slice width is set by its port edge. Its 659 pins at four M5 tracks
(4 x 0.048 = 0.192 um) take 126.5 um, and five tracks would take 158.2 um. The
width is 132 um, which leaves 2.7 um at each end of the edge.

The height follows from the area at a starting utilization of 53%, counted
over cells and macros. The planning estimate is 3,100 scan flops of
0.3645 um² (``SDFHx1``) and 18,900 other cells at an assumed mean of
0.073 um², about 2,510 um² in all. The eight macros add
8 x 8.36 x 33.6 = 2,247 um². The core is therefore
(2,510 + 2,247) / 0.53 = 8,976 um², which is 132 x 68 um.

The floorplan stage sets the outline from the synthesised netlist. Its
2,226.3 um² of cells and the macros' 2,247.2 um² at 53% give the core of
8,468.1 um² (52.8% as built, after snapping to the row and pin grids). The
measured outline of the signed-off slice (run 006) is given below.

=====================  ==================  ===================
Item                   Planning estimate   Measured (run 006)
=====================  ==================  ===================
Slice die              132 x 68 um         131.760 x 67.500 um
Slice die area         8,976 um²           8,893.8 um²
Slice core area                            8,468.1 um²
=====================  ==================  ===================

The macros stand in one row along the edge opposite the ports, as four
mirrored pairs (MY, R0) whose pin edges face a common channel. The row is
8 x 8.36 = 66.9 um wide and 33.6 um tall, and the standard cells fill the
lower half and the spaces between the pairs. The macro inputs need hold
buffers (section 4), so room is left beside each pin channel for a few on
every input.

7.2 Top outline and channels
----------------------------

The slices sit in two rows of two, with 12 um channels, the specification's
maximum. Two slices and the vertical channel take 2 x 132 + 12 = 276 um, so
the top is 280 um wide with 2 um at the west and east edges. The ratio of
1.4:1 makes it 200 um tall. The two rows and the middle channel take
2 x 68 + 12 = 148 um, which leaves a 50 um strip along the south edge and
2 um at the north edge. The measured top die, from the slice outline above
and the 1.4:1 ratio, is 279.882 x 199.800 um (ratio 1.4008, 55,920 um²),
with a strip of 48.480 um and channels of 12.000 um (run 005).

The far row is placed in R0 and the near row in MX, so all four port edges
face the middle channel and keep the west-to-east order. A near pin and a far
pin therefore share each x position. Each net drops from its M7 track to its
M5 pin in place, and the middle channel carries no untangling. Its 12 um hold
the pin access on both sides and the clock trunk.

The strip contains the port registers, the flag queues and log writer on the
centre line, the two log macros and APB at its west end, and the trigger
register beside its pin. Its height is what the ratio leaves, and its
routing is the larger demand on it. The byte-interleaved edge order is
untangled there, and about 1,300
nets cross the die's centre line. In 50 um the horizontal layers hold 1,388
tracks on M2, 1,041 on M4 and 781 on M6, 3,210 in all, so the crossing takes
about 40% of them. The top's own cells (planning estimate 4,300 flops and
9,700 other cells, about 2,280 um²) and the log macros (1,404 um²) fill 26% of
the strip.

The flag queues and the log writer are held in a band on the centre line,
filled to about a seventh, below the rows of slice boundary registers. Cells
gather against such a region's edges from both sides, so both edges of the
band fall midway between two M5 strap pairs of the grid, whose via stacks
would otherwise stand in that pile. The rows of the channel between the two
log macros start 2.7 um west of the one strap pair in it, because the rails
there are fed from that pair alone.

7.3 Pin pitch
-------------

The south edge carries 2,105 pins, which are four observation ports of 526
pins and ``trigger``. At two M5 tracks (0.096 um) they span 202.1 um of the
280 um edge. One track leaves no free track for pin access, and three tracks
would need 303.1 um, so two tracks is the only pitch that fits.

The slice pitch of four M5 tracks (0.192 um) equals three M7 tracks
(0.064 um). The nets of a near pin and a far pin at one x both cross the near
pair on M7 in that column, and take two of its three tracks. The third is
left for the short M7 pads that join M8 to the slices' M6. The 2,636 slice
nets (4 x 659) take 64% of the 4,125 M7 tracks over the 264 um of the near
pair. M7 usage over the near pair and the strip's congestion are read from the
top's first global route before the slice pin order is frozen.

7.4 Routing layers
------------------

The layers are assigned as follows.

==========  =============  =========================================  ==================
Level       Signals        Supply                                     Port pins
==========  =============  =========================================  ==================
sac_slice   M1 to M6       Rails and straps up to M6                  M5, south edge
sac_top     M1 to M7       M8 and M9 mesh, short M7 pads over slices  M5, south edge
==========  =============  =========================================  ==================

7.5 Clock distribution
----------------------

``clk`` enters on the west edge at the height of the middle channel. A trunk
along that channel feeds a root on the die's centre line. The root drives the
four slice clock pins and, down the vertical channel, the registers of the
strip. The top's tree is balanced against each slice's internal insertion
delay, so that the top's registers on slice port paths are clocked within
50 ps of the mean arrival at the slice's port registers (section 8.2). The
tree stage balances on placement estimates, which read the slice clock pins
later than the routed extraction does, and with the slice's insertion as its
Liberty gives it, the mean over all its registers. Its target therefore
puts the slices 70 ps after the top's registers on those estimates, which
left the two sides 94.0 ps apart at most, flat and extracted (run 022t;
89.0 ps on run 025d3). The far and near slices see nearly the same trunk
length, because both face the middle channel. The top's own registers on port paths must lie within 5%
of the period (44.4 ps) of the mean arrival of ``clk``. Where the route
leaves one past that less 4 ps, the routed ECO steps the flavour of the
highest clock cell that clocks only registers near the limit, faster for a
late register and slower for an early one (runs 025b2 and 025d2, whose
routes had put the two ``in_valid`` registers and one data group of
``g_port[2]`` up to 48.3 ps late). ``pclk`` enters at the west end of the
strip and clocks only the APB side of the handshake.

8. Timing Budgets
=================

8.1 Budgets
-----------

The period of ``clk`` is 888.8 ps, and 861.8 ps remain after the setup
uncertainty. The main paths are budgeted as follows. The slice's port
groups have the revised split of section 8.3.

==================================  ===================================  =========================
Path                                Arithmetic                           Budget
==================================  ===================================  =========================
Top input to port register          888.8 - 360 - 27                     501.8 ps
Port register to slice pin          420 + 441.8 = 861.8                  420 ps outside the slice,
(observation data)                                                       441.8 ps inside
Slice flag to trigger register      430 + 431.8 = 861.8                  430 ps outside the slice,
                                                                         431.8 ps inside
Slice merge, macro read to macro    861.8 - 240 (read) - 55 (setup)      566.8 ps
write
Trigger register to pin             888.8 - 400 - 27                     461.8 ps
APB input to register               10,000 - 5,000 - 27                  4,973 ps
==================================  ===================================  =========================

The 566.8 ps of the merge cover the forward select, one 32-bit compare (the 16
fields compare in parallel), the maximum select and the wire across the macro
row. The record's value registers capture the macro read data after the
field select, which is the slice's longest path in practice. Their clock
comes through a buffer of its own, about 35 ps after the other registers at
SS, and the stage after them is one multiplexer into the flag value
register.

8.2 Slice constraint set
------------------------

One constraint set serves the slice at all four positions. Its port delays
count from the mean clock arrival over the slice's registers (the reference
register that ``at_mean_arrival`` picks), and each port group has the
outside share of section 8.3. Drivers on the slice inputs and loads on its
outputs are those of the worst position. Scan ports keep 500 ps outside in
mode func, and mode shift gives half its 10 ns period to each side.

For hold, the minimum input delay is the fastest outside launch less the
earliest the top's port registers are clocked before the slice mean, with
the 5% early derate:

    d_min = 0.95 x t_out - t_early = 0.95 x 32.8 - 45 = -13.8 ps

where t_out = 32.8 ps is the clock-to-output of an ``SDFHx4`` (LVT, FF)
into 11 fF, counting no wire, and t_early = 45 ps. The outputs must stay
stable until the largest top register hold (12.0 ps, ``SDFHx2``, FF) after
the latest the top's registers are clocked after the slice mean,
t_late = 25 ps, so the minimum output delay is -(12.0 + 25) = -37 ps. Hold
at the slice inputs is repaired inside the slice, so the repair is the same
in every instance.

8.3 Revision
------------

The first budget gave every port 500 ps outside and 361.8 ps inside, assumed
the top's port registers within 50 ps of the slice mean (d_min = -19 ps,
minimum output delay -62 ps) and loaded every output with 11 fF. It was
revised once, from flat timing of run 025d3 with every level extracted and
the near pair under the M7 cover of section 8.4 for setup
(``scripts/flat_budget.tcl``, ``make budget-table``). The run record
``runs/028-slice-budget.rst`` holds the per-position tables. Each figure of
the revision comes from the worst of the four positions, as follows.

===================  ===============================================================  ==========  ==========
Group                Slice ports                                                      Measured    Outside
===================  ===============================================================  ==========  ==========
Observation data     ``in_data``                                                      362.6 ps    420 ps
Observation control  ``in_valid``, ``in_kind``, ``in_agent``, ``in_line``,            277.4 ps    330 ps
                     ``in_field``
Configuration in     ``cfg_map_we``, ``cfg_map_agent``, ``cfg_map_slot``,             169.9 ps    220 ps
                     ``cfg_map_wdata``, ``cfg_clear``
Reset                ``rst``                                                          464.9 ps    520 ps
Ready                ``in_ready``                                                     177.0 ps    230 ps
Flag                 ``flag_hit``                                                     378.1 ps    430 ps
Record               ``flag_valid``, ``flag_agent``, ``flag_line``, ``flag_kind``,    297.7 ps    350 ps
                     ``flag_mask``, ``flag_value``, ``flag_bound``
Unmapped             ``unmapped``                                                     216.2 ps    270 ps
Configuration out    ``cfg_map_rdata``                                                276.3 ps    330 ps
===================  ===============================================================  ==========  ==========

For an input, the measured figure is the latest arrival at the pin after the
slice mean at SS. For an output, it is the outside share that the top's
capture left, period + mean - uncertainty - arrival - slack. The outside
share is that figure plus 50 ps, rounded up to 10 ps, because the top's
clock at its port registers moves by tens of ps between builds (run 014 read
them 80 ps after the slices, run 025d3 from 68 ps before to 26 ps after).
The inside share is 861.8 ps less the outside.

The clock window comes from the same runs. At FF the top's port registers
were clocked from 34.7 ps before to 19.9 ps after the slice mean, at any of
the four positions, so t_early = 45 ps and t_late = 25 ps allow 10 ps and
5 ps more. The earliest input measured at FF was 6.0 ps after the mean
(``cfg_map_we``), against the -13.8 ps assumed, and the latest output hold
requirement 29.1 ps after it (``flag_bound``), against 37 ps. The heaviest
output net was 27.3 fF (a record bit of an east slice), so every output
now carries 30 fF.

8.4 Coupling under the top's M7
-------------------------------

The near pair carries the slice nets on M7 at about 64% of its tracks
(section 7.3), and nothing crosses the far pair. The slice is extracted
alone with nothing above M6, and the top sees only its abstract, so the
coupling between slice M6 and top M7 lies in neither SPEF, and joining the
two files for flat timing does not add it. Flat timing of the near slices
must therefore use slice parasitics extracted under the top's M7, and the
slice's own setup closure must hold under it. Two covers are used, both
drawn on the routed slice as M7 wires tied to ground:

- the planned cover, M7 wires at 64% of the tracks over the whole slice,
  under which the slice's routed ECO mends setup and ``make
  check-m7-cover`` times it;
- the top's own routed M7 over each near instance, taken from the top's
  final DEF into the slice's frame (``scripts/m7_over_slice.py``), with
  which the flat checks time ``u_slice0`` and ``u_slice1``.

The slice is timed with a cover for setup and without it for hold, because
the extra load only slows the near slices. The top's M7 over the far pair
is read the same way and covers 0.7% of their area, which the flat checks
leave out. Coupling between the slice's own nets and the top's M7 nets is
extracted as ground capacitance, so a switching aggressor on M7 is not
modelled. On runs 006c and 025d3 the cover cost the worst slice path up to
2.2 ps of setup, and the top's routed M7 read 0.3 ps more over
``u_slice1`` than the planned cover. The slice's routed ECO therefore keeps
5 ps of setup under the planned cover.

9. Power and IR Drop
====================

9.1 Power
---------

The static IR-drop analysis counts 1.8 mW for each ``fakeregfile_128x64`` and
0.9 mW for each ``fakeram_256x64``, which is 57.6 mW for the 32 matrix macros
and 1.8 mW for the log. In one slice the eight macros give 14.4 mW over
8,976 um², or 1.6 W/mm². With its logic the slice was expected to run at 3 to
4 W/mm², 27 to 36 mW. The slice's sign-off run (006c) measured 79.46 mW on
the testbench's workload, 8.9 W/mm², and the top draws 351 mW in all with
its four slices (run 008).

Most of the difference is macro power. The kit's Liberty for
``fakeregfile_128x64`` gives 6.22 mW an instance on the workload (6.05 mW of
it internal power at the 1.125 GHz clock), and sign-off adds the 1.8 mW above
to the Liberty figure, so each matrix macro counts 8.0 mW. The eight macros
then draw 64.14 mW of the slice's 79.46 mW. Counted at 1.8 mW a macro, as the
limit intends, the slice draws 29.73 mW, or 3.3 W/mm², which lies in the
expected range.

9.2 IR-drop split
-----------------

The static drop on each rail is limited to 3%. The drops of the two levels
add, so the limit is split as 1.0% inside the slice and 2.0% at the top,
7 mV and 14 mV of the 0.7 V typical supply at which the drop is analysed. The
slice takes the smaller share because its grid is fed over its M6 pins across
its whole area. The top's mesh carries the current of the whole die from the
bumps.

9.3 Bump pitch
--------------

Power enters the top on M9 at bumps, each fed over its pad area. At a given
power density, the drop of a mesh fed from a square array of bumps grows with
the square of the pitch. The estimate for an ASAP7 grid at 1.6 W/mm² is 1.6%
to 3.3% at a 50 um pitch (Design Review, finding S5). At 40 um it scales by
(40/50)² = 0.64 to 1.0% to 2.1%. The pitch therefore starts at 40 um for each
rail, which places 7 x 5 bumps of each rail on the die.

Note that this estimate was made at the density of the macros alone. At 3 to
4 W/mm² the same scaling gives 1.9% to 5.3% at 40 um. The pitch is set from
the first power figure as p = 40 um x sqrt(2.0% / drop at 40 um), so that the
top stays within its share.

The first figure with the slices' power was 17.8% at 40 um (run 007e's
grid), which the rule turns into 13 um. The grid was strengthened instead,
with M8 and M9 filled close to their rules, and the pitch set to 20 um for
each rail. Sign-off then read 6.36% on VDD and 6.34% on VSS (run 019d), at
the slice instances.

Most of that drop lay on the last few micrometres. The analysis takes a
slice's current at the midpoint of each of its M6 supply pins, on the
slice's centre line, where the nearest M7 pads stood 2 to 6 um away along
the 0.288 um strap. The grid therefore has the following features (run
022t):

- Each slice supply pin has a pad at the centre line, 0.544 um wide (the
  widest M7 width of the deck) with six columns of V6 and V7 cuts, VDD just
  west of the line and VSS just east.
- The M9 straps of VDD and VSS lie 1.5 um either side of each centre line.
- Bumps stand at an 18 um pitch. The two slice columns' centre lines lie
  143.76 um, or eight pitches, apart, so every slice has a VDD bump column a
  quarter pitch west of its centre line and a VSS column a quarter pitch
  east.

The estimate for the slices' current alone is 1.48% on VDD and 1.60% on
VSS with these pads and bumps (run 022), against 6.61% and 6.76% before,
and sign-off read 3.76% and 3.22% on run 022t. The slices' nodes then read
1.1% to 1.2%, and the worst cells lay in the rows from y = 44.0 to 44.8 um
below the slices, where the port groups' clock buffers stand, midway
between two M6 straps of their net and up to 5.4 um from the nearest M5
strap pair along the 0.018 um rails.

The grid therefore has two more features in the 48 rows below the slices
(run 025d, ``runs/025-top-port-rows.rst``):

- Each full-width M6 strap whose copy half a pitch above falls in those
  rows is repeated there, with its cuts to the M5 pairs.
- In the 16 rows above the writer band's top, each M5 strap pair is
  repeated half a pitch east with the via stacks of the original. Near the
  band's two vertical edges, which fall midway between two pairs, the
  repeated pair starts 1.08 um above the band's top. Repeated pairs in all
  48 rows read about the same drop but routed far slower (runs 023, 025a
  and 025b).

The estimate with run 022t's cells is 1.70% on VDD and 1.82% on VSS, and
sign-off read 1.72% and 1.80% on run 025d3, within the top's share of
2.0%. The worst cells are now a buffer in the log macros' channel and a
port register above the west log macro, where the repeated pairs are kept
off the macros.

10. Sizes and Targets
=====================

10.1 Sizes
----------

The sizes below were measured with LINES = 8 on the last signed-off runs of
each level (slice run 006c, top run 025d3). Cells at synthesis are the
sign-off command's count of the synthesised netlist, and routed cells count
every standard cell of the routed database but fillers and tap cells
(``runs/028-cell-counts.py``).

=====================  ==========  =========  ========  ======  ====================
Level                  Synthesis   Registers  Routed    Macros  Outline
=====================  ==========  =========  ========  ======  ====================
``sac_slice``          14,017      3,298      22,229    8       131.760 x 67.500 um
``sac_top`` own cells  12,556      4,610      23,477    2       279.882 x 199.800 um
Total                  68,624      17,802     112,393   34
=====================  ==========  =========  ========  ======  ====================

The plan had put 22,000 cells in a slice, 14,000 at the top and 102,000 in
all, counted at synthesis. The estimate was high for synthesis because it
assumed a mean cell of 0.073 um² for the logic, where the netlist's mean
is 0.1 um² in fewer and larger cells, and it lies close to the routed
counts, which add the clock trees, hold and repair buffers and the scan
hops: 59% more cells in the slice and 87% more at the top.

10.2 Targets
------------

The targets and the checks that measure them are listed below. The sign-off
command measures timing at each level, IR drop and the testbench figures. The
project's own scripts measure the rest.

=======================================  ===================  ===================================
Target                                   Limit                Measured by
=======================================  ===================  ===================================
Setup and hold slack, each level         0 ps or more         Sign-off command
Setup and hold slack, flat               0 ps or more         Flat timing script
SLVT share of cells, each level          28% or less          SLVT script
Skew at slice port registers, flat       100 ps or less       Flat timing script
Static IR drop, each rail                1.0% slice, 2.0%     Sign-off command
                                         top
Scan chain length                        500 flops or less    Scan shift simulation
Channels between slices                  12 um or less        Floorplan rules check
Sustained throughput                     2,300 Gb/s or more   Testbench run workload
=======================================  ===================  ===================================

Every target is met with one slice database in all four contexts. LVT cells
are not restricted.

11. Verification
================

11.1 Models
-----------

Two small Murphi models come before the RTL: the APB handshake across both
resets, and the slice pipeline cycle by cycle with its macro timing, forward
register, last-store table, map writes and clear sweep. Their scope, what they
leave out and what they found are given in Models. Each
counterexample becomes a testbench case.

11.2 Testbench
--------------

A Python reference model in model/ follows the interface and writes the
stimulus and expected results of each run into tests/cases/. The
self-checking top-level testbench is written from the specification by an
engineer other than the RTL's author. Its runs are listed below.

===========  ================================================================================
Run          Cases
===========  ================================================================================
workload     Sustained traffic on all four ports. Prints the throughput and gives the
             activity for power
order        Loads on one row zero to three cycles apart, and a store then a load of its
             field in the next cycle
flood        All four ports flagging for many cycles, queue drops, a full log, log reads
             during writes and the stamps
map          Map access, unmapped stores and remapping during traffic
clear        Clears in mid-traffic on every port
reset        From a random start, both resets released together after 40 ns and every
             register's reset value read. Then each reset alone and both together in
             mid-traffic at 40 ns, with valid held high through each check reset, an APB
             access across each pulse, and an access in the first cycle after each reset.
             Last, both resets together at 40 ns in each clk cycle of a MAP read and of a
             MAP write
reset_start  From a random start, the APB reset alone at 40 ns with ``clk`` held still, then
             the check reset alone at 40 ns from the first ``clk`` edge
trigger      Trigger latency, hold and clear, with a flag at the clearing edge
registers    Register values, strobes and error responses
review       The failing case of each design review finding, then the second review's cases
             bound, lines, retrigger and logwait
apb          Cases A1 to A4 of the APB model: ``rst_n`` falling in each clk cycle of a MAP
             read and of a MAP write, ``presetn`` falling in each pclk cycle of an ID read,
             and reads with ``apb_psel`` held high
port         Cases P1 to P3, P6 and P7 of the pipeline model, seen at the pins, then case P8
             from a fresh reset: a clear whose request reaches a port 100 to 140 edges after
             a check reset ends
===========  ================================================================================

The workload run prints ``FIGURE throughput_gbps N``, which sign-off reads as
``bench_throughput_gbps``. N is the number of loads taken on the four ports
in the measured stretch, times 512 bits, divided by the length of the stretch
in nanoseconds. Stores carry one 32-bit value, so they are not counted as
load data. The measured stretch is sustained load traffic on all four ports,
with no clear, reset or map write, and the stores of the run lie outside it.
At 888.8 ps the figure can reach 2,304.2 Gb/s, so the specification's goal of
2,300 Gb/s allows at most 0.18% of port cycles in the stretch to go without a
load.

A second bench drives the slice alone (``sac_slice_tb``, run boundary) with
the slice-boundary cases P1 to P5, each from a reset of the slice and with
the first load in the first cycle after the sweep. Sign-off counts it for the
slice's coverage and mutants, but not as a bench run.

Sign-off runs every run of the top-level testbench on the RTL at both
levels, and on the synthesised and final netlists from three random start
states and from all ones. All passed on runs 006c and 025d3, before the runs
reset and reset_start took their present form (below). Both resets last
their minimum of 40 ns in the pulses that the reset tests apply (Interface,
section 7). The first reset of the other runs holds both for 60 ns, and the
P8 case of run port uses a check reset of 50 ns.

The runs reset and reset_start start from random registers on the RTL as
well. Their plusargs add ``+verilator+rand+reset+2`` with a fixed seed (16
and 24), which gives every register, memory and testbench variable without
an initial value a random value at time zero, by the same means as the
gate-level runs. There the sign-off command's own start options come later
on the command line and take precedence. Each of the two runs prints the
outputs that it sees before the first clock edge, and fails if they are all
zero. Run reset_start replays the stimulus of run reset.

The reset tests are listed below with the runs that cover them.

======  ==============================  ==============  ================================================
Reset   Test                            Run             Coverage
======  ==============================  ==============  ================================================
Check   Alone, in mid-traffic           reset, review   Covered. Twelve pulses while all four ports
                                                        carry traffic, each meeting a MAP read or write
APB     Alone, in mid-traffic           reset, review   Covered. Seven pulses while all four ports carry
                                                        traffic. No ready may fall, and the counters and
                                                        log must match the model, which runs through the
                                                        pulse
Both    Together, in mid-traffic        reset           Covered. Six pulses of both resets
Check   Access in the first cycle       reset, apb      Covered. Valid is held high through the reset
        after the reset ends                            and the sweep, so the first observation is taken
                                                        at the first edge at which ready is high, and a
                                                        regression on the same row follows it. An APB
                                                        transfer held across the reset completes after
                                                        it, within ten pclk cycles
APB     Access in the first cycle       reset, apb,     Covered. The setup phase of a read is taken at
        after the reset ends            review          the first pclk edge after ``presetn`` rises
Check   At 40 ns, from a random start   reset_start     Covered. ``clk`` stands still from time zero
        state                                           until ``rst_n`` falls, so the ``clk`` domain
                                                        still holds its random start at the pulse.
                                                        ``presetn`` stays high, after the APB reset of
                                                        the next row. Ready, the trigger, every
                                                        register's reset value and the traffic that
                                                        follows, with a zero load on every row, must
                                                        match the model
APB     At 40 ns, from a random start   reset_start     Covered. ``presetn`` is low from time zero with
        state                                           every register random, ``rst_n`` high and
                                                        ``clk`` still. ``apb_pready``, ``apb_prdata``
                                                        and ``apb_pslverr`` must be 0 while it acts and
                                                        after it. The ``clk`` domain has had no reset
                                                        then, so the register accesses and traffic that
                                                        check the function follow the check reset of
                                                        the row above
Both    At 40 ns, from a random start   reset,          Covered. Both resets are low from time zero
        state                           four-state      with every register random and rise together
                                        simulation      at 40 ns. Every register's reset value is read,
                                                        and the traffic, log, counters and CYCLE that
                                                        follow must match the model. The four-state
                                                        simulation holds both for 40 ns with every
                                                        register unknown, and no control output may be
                                                        unknown for 2,000 ns after release
Check   At 40 ns, in each cycle of a    apb, reset      Covered. The pulse starts at each of 80 clk
        transfer between clocks                         periods from the pclk edge before the setup
                                                        phase of a MAP read, and of a MAP write, to
                                                        about two pclk cycles after it completes
APB     At 40 ns, in each cycle of a    apb, reset,     Covered. The pulse starts in each of the five
        transfer between clocks         review          pclk cycles of an ID read, and at 52 points
                                                        around the grant of a waiting LOG_WORD read
                                                        (review, case logwait)
Both    At 40 ns, in each cycle of a    reset           Covered. Both pins fall together at each of 80
        transfer between clocks                         clk periods from the pclk edge before the setup
                                                        phase of a MAP read, and of a MAP write, to
                                                        about two pclk cycles after it completes, in
                                                        mid-traffic. The first six pulses come before
                                                        the setup phase is driven, so the transfer
                                                        follows them. The next 50 meet it and abandon
                                                        it, and the rest follow its completion. A read
                                                        that completes returns the entry, or 0 when it
                                                        followed the pulse. A written slot holds 0 or
                                                        the value when the pulse met the write, the
                                                        value when the write followed, and 0 when it
                                                        came first. The post-reset traffic must match
                                                        the model
======  ==============================  ==============  ================================================

Every reset test above is covered on the RTL. The runs reset and
reset_start in their present form have not yet run on the netlists.
Sign-off's mutant check on run 025d3 left one survivor in reset logic, the
check reset of the port's ``in_valid`` register stuck inactive
(``sac_port``). It still survives the present runs, random starts included.

11.3 Project scripts
--------------------

The project's own scripts cover what the sign-off command does not:

- a scan shift simulation through every chain of both levels, which also
  counts the flops of each chain,
- a four-state simulation (Icarus) in which no control output is unknown
  after reset,
- flat timing of the assembly in ``sta`` with each level's final netlist and
  extracted parasitics, at every corner, per port group, with the skew at the
  slice port registers,
- the SLVT share of each level,
- a floorplan rules check in CI on the placed design and the flow settings
  (utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers).

11.4 Sign-off
-------------

The sign-off command runs once for each level (``sac_slice`` and
``sac_top``), in the modes ``func`` and ``shift``, with the clocks ``clk`` and
``pclk``. CI runs the design and bench checks, the slice flow through global
placement, the floorplan rules check and the early sign-off run of each
level, with coverage and mutants at both levels. The full build to GDS and
the complete sign-off run outside CI.

Figures in this document that a run has measured name that run. The others
are planning estimates.

11.5 RTL freeze
---------------

The RTL is frozen at commit 7d05ca5. The last two changes before the
freeze had their reasons from flow reports. The slice registers its reset,
clear and map ports (run 004: -82.7 ps at the last-store clock-gate
enables), and the top's counters register their events (run 005: -94.2 ps
through the drop counter's increment). A later RTL change needs a reason
from a report, a review or a failing test, and is listed here with it.
