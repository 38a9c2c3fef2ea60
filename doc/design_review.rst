.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the architecture review and their coverage
.. ----------------------------------------------------------------------------

==============================================
Store-Atomicity Witness Checker: Design Review
==============================================

1. Review
=========

The specification was reviewed before design work, with the requirements as
the only other input. Concrete cases were worked through it in ordinary
operation, at limits, errors and mode changes, and against its area, pin,
timing, clock and power budgets. Only faults shown by a failing case were
kept. Every finding has been fixed in the specification and, where it
concerns the pins, in the interface.

A later change to the architecture is reviewed in the same way, and its
findings are added to the table below.

2. Findings
===========

The findings are listed below with the test or run that covers each and its
result. A testbench result is that of the sign-off runs on the slice (run
006c) and the top (run 025d3), which run the same testbench. A flow figure
names its run, and a project check names the run it was made on.

====  ========  ====================================  ==================================  ============================
No.   Severity  Failing case                          Fix                                 Test or run
====  ========  ====================================  ==================================  ============================
S1    Serious   A clear arrives in mid-traffic.       The top lowers ready and waits      Testbench runs clear and
                Ready is registered, so transfers at  five cycles, until every accepted   review (passing, sign-off of
                the clear edge and the next are       observation has passed the write    runs 006c and 025d3).
                still taken, and the four             stage, before it sends the clear.   Pipeline model with the
                observations in the pipeline write    The clear empties the forward       clear sequence (``make
                the matrix and the last-store table   register and the last-store table   model``, no error).
                during the sweep. A store of 1,000    and starts the sweep
                taken at the clear lands after the    (Specification, section 2.3).
                table was cleared, and the agent's
                next load of 3 is flagged falsely.

S2    Serious   A transfer arrives at the edge where  The ready pin is the ready          Testbench runs reset and
                reset acts. The ready register was    register ANDed with the inverse of  review, with valid held high
                loaded in the cycle before, so a      the reset register.                 through every check reset,
                valid observation is taken into a                                         alone and with the APB reset
                port register that the same edge                                          (passing, runs 006c and
                clears, and it is lost.                                                   025d3).

S3    Serious   A slot is remapped during traffic.    A map write zeroes the slot's       Testbench runs map and
                Agent 3's slot 0 moves from a field   last-store entry in the same        review (passing, runs 006c
                whose last store was 1,000 to a       cycle, and P0 in that cycle uses    and 025d3). Pipeline model
                field now at 5, and the next load is  the new map.                        with map writes (``make
                flagged as an own regression. An                                          model``, no error).
                observation in P0 in the cycle of
                the map write has no defined map.

S4    Serious   An APB read meets a check reset. The  The ``clk``-side read-data          APB handshake model with
                ``clk`` side has acknowledged the     register has no reset, and a        both resets (``make model``,
                read when reset clears the            transfer acknowledged before the    no error). Testbench run
                acknowledge and the read-data         reset completes with the value      apb, with rst_n at its
                register. The ``pclk`` side may       read then. ``rst_n`` lasts at       minimum of 40 ns falling in
                catch the short acknowledge and       least four ``pclk`` periods.        each clk cycle of a MAP read
                return 0, or miss it and repeat the                                       and of a MAP write (passing,
                read while the word is rewritten.                                         runs 006c and 025d3).

S5    Serious   A slice runs at 3 to 4 W/mm², its     The 3% is split as 1.0% in the      Sign-off IR check at both
                macros alone at 1.6 W/mm². Estimates  slice and 2.0% at the top. Bumps    levels, with the bump feed
                for ASAP7 grids at 1.6 W/mm² put the  are fed over their pad area and     points in the top's
                top's drop at 1.6% to 3.3% with a 50  start at a 40 um pitch for each     configuration: slice 0.88%
                um bump pitch, above an even split    rail, and the pitch is set from     VDD, 0.62% VSS (passing, run
                of 1.5% for each level, while the     the first power figure              006c); top 1.72% VDD, 1.80%
                slice's own drop is small.            (Specification, section 9.3).       VSS with 18 um bumps
                                                                                          (passing, run 025d3). The
                                                                                          top failed from run 007e
                                                                                          (6.42% VDD) to run 022t
                                                                                          (3.76% VDD).

S6    Serious   With both slice rows facing the       Slice pins are spread over the      Record in runs/ of the top's
                middle channel, about 2,600 slice     whole port edge at four M5 tracks   first global route, with M7
                nets cross the near pair on M7,       or more, which gives three M7       usage over the near pair and
                where power straps take further       tracks to each pin column. M8       overflow (run 003b: 41.9%,
                tracks. A near and a far pin at one   reaches the slices' M6 through      overflow 14,134). Global
                x would each need a track in the      short M7 pads, not full straps.     route of run 025d, which run
                same column.                          The top is global-routed on its     025d3 carries: 58.4%, no
                                                      first floorplan before the slice    overflow. Router: 0
                                                      pin order is frozen.                violations (sign-off, run
                                                                                          025d3).

M1    Minor     The log has one port, so an APB log   The log keeps the first 256         Testbench run flood
                read and the writer cannot share a    records that reach the writer, the  (passing, runs 006c and
                cycle. With four slices flagging for  writer has the port first, and      025d3).
                three cycles, some records are        every drop is counted (Interface,
                dropped while the log still has       section 5).
                room.

M2    Minor     A 90-bit record with its port number  The entry holds a 38-bit stamp of   Testbench run flood, which
                and a 48-bit time do not fit a        the cycle in which the load was     checks every stamp (passing,
                128-bit entry.                        taken.                              runs 006c and 025d3).

M3    Minor     The top counts stores to unmapped     The slice has a registered one-bit  Testbench runs map and
                fields, but only the slice holds the  ``unmapped`` output.                review (passing, runs 006c
                map.                                                                      and 025d3).

M4    Minor     The first boundary budget has no      The slice constraint set bounds     Flat timing per port group
                term for clock skew or derate. A      the top's clock to a window about   and slice position
                slice clocked up to 100 ps after the  the slice's mean, and its minimum   (``make budget-table``).
                top's registers fails hold on its     delays subtract that and the 5%     Before the revision (run
                inputs while both levels pass alone.  derate. The window was revised      025d3 with slice run 006c):
                                                      once from flat timing to 45 ps      worst setup +134.6 ps, worst
                                                      before and 25 ps after the mean at  hold +27.9 ps over all
                                                      FF (Specification, sections 8.2     groups and positions, the
                                                      and 8.3).                           top's port registers 34.7 ps
                                                                                          before to 19.9 ps after the
                                                                                          slice mean at FF
                                                                                          (``runs/028-slice-budget.rst``).
                                                                                          After: not yet run, since
                                                                                          neither level has been
                                                                                          rebuilt on the revision.

M5    Minor     The 12 um middle channel cannot       The untangling is done in the       Record in runs/ of the top's
                carry the untangling of the pin       south strip on M2, M4 and M6, with  first global route, with the
                order, since about 1,300 nets cross   the flag queues and the log writer  strip's congestion (run
                the centre line.                      on the centre line.                 003b: 592 of 1,091 M2, 588
                                                                                          of 1,021 M4 and 423 of 722
                                                                                          M6 tracks on the centre
                                                                                          line). Global route of run
                                                                                          025d, which run 025d3
                                                                                          carries: 543, 538 and 498 of
                                                                                          1,091, 1,021 and 708, no
                                                                                          overflow.

M6    Minor     A data register clock-gated by valid  Only control flops are reset. The   Four-state simulation
                never sees reset, so a rule that      registers without reset are listed  (``make check-reset-x``,
                every flop resets cannot hold, and    in Interface, section 7.3.          checks on run 025d3): 0
                resetting data registers wastes                                           unknown of 2,452 samples of
                cells.                                                                    seven control outputs for
                                                                                          2,000 ns after a 40 ns reset
                                                                                          (passing).
====  ========  ====================================  ==================================  ============================

3. Second Review
================

A second review of the specification worked five further cases through it.
They are listed below with the test or run that covers each and its result,
on the same runs as in section 2. The four testbench cases run at the end of the review run,
each from its own case file and a fresh reset. No change to the design
followed from cases R1, R2, R4 and R5, because the specification and the RTL
already give the required result.

====  =============  ====================================  ==================================  ============================
No.   Severity       Failing case                          Fix or reason for none              Test or run
====  =============  ====================================  ==================================  ============================
R1    Serious        A LOG_WORD read waits for the log     None needed. The ``clk`` side       APB handshake model with the
                     port while four ports flag at every   drops a waiting log read when its   log wait, and the variant
                     cycle, and ``presetn`` is pulsed for  synchronised request falls          broken-log-wait-kept, which
                     its minimum of 40 ns. The ``pclk``    (``sac_apb_target``). A grant that  gives its counterexample
                     side raises the request of a MAP      comes before the ``clk`` side sees  (``make model``). Testbench
                     write about 70 ns after the pulse     the request low ends in an          run review, case logwait,
                     began. If the ``clk`` side then       acknowledge that falls inside the   with the pulse at 52 points
                     finishes the old read, its            APB reset (Models, section 5.1).    before, across and after the
                     acknowledge completes the MAP write,                                      grant (passing, runs 006c
                     which is lost.                                                            and 025d3).

R2    Minor          A TRIGGER write of 1 meets a flag.    None needed. Interface, section     Testbench run review, case
                     The APB crossing has no fixed         6.2, lets a flag at the clearing    retrigger, with the flag one
                     latency, so a test cannot tell        edge set the trigger again, and     edge before, at and after
                     whether a flag reached the trigger    ``sac_trigger`` gives the flag      the clearing edge on every
                     register before, at or after the      priority.                           port (passing, runs 006c and
                     clearing edge.                                                            025d3).

R3    Serious        About 2,600 top nets cross the near   The slice is extracted with M7      ``make check-m7-cover`` on
                     pair on M7 at about 64% of its        wires over its whole area at 64%    the routed slice of run
                     tracks, and none cross the far pair.  of the tracks, tied to ground, and  006c, in the checks on run
                     Each level is extracted alone, so     timed for setup with them           025d3 (failing). The cover
                     the M6 to M7 coupling is in neither   (Specification, section 8.4).       fills 1,317 of 2,059 M7
                     SPEF, and flat timing of the near     Hold is timed without the cover.    tracks, adds 0.5% to the
                     slices reads too fast.                Flat timing still joins the two     slice's wire capacitance and
                                                           levels' own files.                  takes 1.9 ps of setup slack,
                                                                                               from +1.0 to -0.9 ps. The
                                                                                               miss is listed in
                                                                                               ``signoff/pending``.

R4    Minor          Agent 3 owns field 5, loads 10 from   None needed. Interface, section     Testbench run review, case
                     it, stores 20 to it and then loads    3.4, sets the mask bit for either   bound, also with the row
                     8. The field fails both checks, with  reason, kind 1 for an own           maximum as the larger bound
                     a row bound of 10 and an own bound    regression and the larger bound,    (30) (passing, runs 006c and
                     of 20.                                so the record reads value 8, bound  025d3). Reference model
                                                           20, kind 1 and mask bit 5.          self-test (passing, outside
                                                                                               ``make ci``).

R5    Minor          Line numbers 4 to 7 would alias 0 to  None needed. LINES is 8 in          Testbench run review, case
                     3 if fewer lines were tracked.        ``sac_pkg``, so every line number   lines, with regressions and
                                                           has its own rows.                   own fields on lines 4 to 7
                                                                                               against lines 0 to 3
                                                                                               (passing, runs 006c and
                                                                                               025d3).
====  =============  ====================================  ==================================  ============================
