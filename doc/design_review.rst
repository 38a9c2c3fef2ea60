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

The findings are listed below with the test or run that covers each, marked
passing where it passes at this revision, planned where it has not been made,
and with its record where it is a flow run.

====  ========  ====================================  ==================================  ============================
No.   Severity  Failing case                          Fix                                 Test or run
====  ========  ====================================  ==================================  ============================
S1    Serious   A clear arrives in mid-traffic.       The top lowers ready and waits      Testbench runs clear and
                Ready is registered, so transfers at  five cycles, until every accepted   review (passing). Pipeline
                the clear edge and the next are       observation has passed the write    model with the clear
                still taken, and the four             stage, before it sends the clear.   sequence (passing).
                observations in the pipeline write    The clear empties the forward
                the matrix and the last-store table   register and the last-store table
                during the sweep. A store of 1,000    and starts the sweep
                taken at the clear lands after the    (Specification, section 2.3).
                table was cleared, and the agent's
                next load of 3 is flagged falsely.

S2    Serious   A transfer arrives at the edge where  The ready pin is the ready          Testbench runs reset and
                reset acts. The ready register was    register ANDed with the inverse of  review, with valid held high
                loaded in the cycle before, so a      the reset register.                 through each reset alone and
                valid observation is taken into a                                         both together (passing).
                port register that the same edge
                clears, and it is lost.

S3    Serious   A slot is remapped during traffic.    A map write zeroes the slot's       Testbench runs map and
                Agent 3's slot 0 moves from a field   last-store entry in the same        review (passing). Pipeline
                whose last store was 1,000 to a       cycle, and P0 in that cycle uses    model with map writes
                field now at 5, and the next load is  the new map.                        (passing).
                flagged as an own regression. An
                observation in P0 in the cycle of
                the map write has no defined map.

S4    Serious   An APB read meets a check reset. The  The ``clk``-side read-data          APB handshake model with
                ``clk`` side has acknowledged the     register has no reset, and a        both resets (passing).
                read when reset clears the            transfer acknowledged before the    Testbench run reset with
                acknowledge and the read-data         reset completes with the value      ``rst_n`` at its minimum
                register. The ``pclk`` side may       read then. ``rst_n`` lasts at       length in each cycle of an
                catch the short acknowledge and       least four ``pclk`` periods.        APB transfer (passing).
                return 0, or miss it and repeat the
                read while the word is rewritten.

S5    Serious   A slice runs at 3 to 4 W/mm², its     The 3% is split as 1.0% in the      Sign-off IR check at both
                macros alone at 1.6 W/mm². Estimates  slice and 2.0% at the top. Bumps    levels in the first full
                for ASAP7 grids at 1.6 W/mm² put the  are fed over their pad area and     sign-off run, with the bump
                top's drop at 1.6% to 3.3% with a 50  start at a 40 um pitch for each     feed points in the top's
                um bump pitch, above an even split    rail, and the pitch is set from     configuration: slice 0.88%
                of 1.5% for each level, while the     the first power figure              (passing, run 006c); top
                slice's own drop is small.            (Specification, section 9.3).       6.42% VDD, 4.75% VSS
                                                                                          (failing, run 007e);
                                                                                          6.36% VDD, 6.34% VSS
                                                                                          with the slices' power
                                                                                          on the new grid
                                                                                          (failing, run 014).

S6    Serious   With both slice rows facing the       Slice pins are spread over the      Record in runs/ of the top's
                middle channel, about 2,600 slice     whole port edge at four M5 tracks   first global route on the
                nets cross the near pair on M7,       or more, which gives three M7       trial netlist, with M7 usage
                where power straps take further       tracks to each pin column. M8       over the near pair and
                tracks. A near and a far pin at one   reaches the slices' M6 through      overflow (run 003).
                x would each need a track in the      short M7 pads, not full straps.
                same column.                          The top is global-routed on its
                                                      first floorplan before the slice
                                                      pin order is frozen.

M1    Minor     The log has one port, so an APB log   The log keeps the first 256         Testbench run flood
                read and the writer cannot share a    records that reach the writer, the  (passing).
                cycle. With four slices flagging for  writer has the port first, and
                three cycles, some records are        every drop is counted (Interface,
                dropped while the log still has       section 5).
                room.

M2    Minor     A 90-bit record with its port number  The entry holds a 38-bit stamp of   Testbench run flood, which
                and a 48-bit time do not fit a        the cycle in which the load was     checks every stamp
                128-bit entry.                        taken.                              (passing).

M3    Minor     The top counts stores to unmapped     The slice has a registered one-bit  Testbench runs map and
                fields, but only the slice holds the  ``unmapped`` output.                review (passing).
                map.

M4    Minor     The first boundary budget has no      The slice constraint set bounds     Flat timing script at the FF
                term for clock skew or derate. A      the top's clock to within 50 ps of  corner per port group, in
                slice clocked up to 100 ps after the  the slice's mean, and its minimum   the record in runs/ of the
                top's registers fails hold on its     input delay subtracts that and the  budget revision: "before"
                inputs while both levels pass alone.  5% derate (Specification, section   figure with every level
                                                      8.2).                               annotated: run 014f top to
                                                                                          slice hold +86.7 ps, slice
                                                                                          to top hold +3.2 ps, top to
                                                                                          slice setup +3.5 ps
                                                                                          (passing; the earlier -19.4
                                                                                          ps read one slice's
                                                                                          parasitics); run 019b top to
                                                                                          slice hold +81.8 ps, slice
                                                                                          to top hold +9.3 ps, top to
                                                                                          slice setup -4.5 ps
                                                                                          (failing, u_slice3). The
                                                                                          revision is not made.

M5    Minor     The 12 um middle channel cannot       The untangling is done in the       Record in runs/ of the top's
                carry the untangling of the pin       south strip on M2, M4 and M6, with  first global route, with the
                order, since about 1,300 nets cross   the flag queues and the log writer  strip's congestion
                the centre line.                      on the centre line.                 (run 003).

M6    Minor     A data register clock-gated by valid  Only control flops are reset. The   Four-state simulation in
                never sees reset, so a rule that      registers without reset are listed  which no control output is
                every flop resets cannot hold, and    in Interface, section 7.3.          unknown after reset
                resetting data registers wastes                                           (passing).
                cells.
====  ========  ====================================  ==================================  ============================

3. Second Review
================

A second review of the specification worked five further cases through it.
They are listed below with the test or run that covers each and its result
at this revision. The four testbench cases run at the end of the review run,
each from its own case file and a fresh reset. No change to the design
followed from cases R1, R2, R4 and R5, because the specification and the RTL
already give the required result.

====  =============  ====================================  ==================================  ============================
No.   Severity       Failing case                          Fix or reason for none              Test or run
====  =============  ====================================  ==================================  ============================
R1    Serious        A LOG_WORD read waits for the log     None needed. The ``clk`` side       APB handshake model with the
                     port while four ports flag at every   drops a waiting log read when its   log wait and the variant
                     cycle, and ``presetn`` is pulsed for  synchronised request falls          broken-log-wait-kept
                     its minimum of 40 ns. The ``pclk``    (``sac_apb_target``). A grant that  (passing). Testbench run
                     side raises the request of a MAP      comes before the ``clk`` side sees  review, case logwait, with
                     write about 70 ns after the pulse     the request low ends in an          the pulse at 52 points
                     began. If the ``clk`` side then       acknowledge that falls inside the   before, across and after the
                     finishes the old read, its            APB reset (Models, section 5.1).    grant (passing).
                     acknowledge completes the MAP write,
                     which is lost.

R2    Minor          A TRIGGER write of 1 meets a flag.    None needed. Interface, section     Testbench run review, case
                     The APB crossing has no fixed         6.2, lets a flag at the clearing    retrigger, with the flag one
                     latency, so a test cannot tell        edge set the trigger again, and     edge before, at and after
                     whether a flag reached the trigger    ``sac_trigger`` gives the flag      the clearing edge on every
                     register before, at or after the      priority.                           port (passing).
                     clearing edge.

R3    Serious        About 2,600 top nets cross the near   The slice is extracted with M7      ``make check-m7-cover`` on
                     pair on M7 at about 64% of its        wires over its whole area at 64%    the routed slice of run 006c
                     tracks, and none cross the far pair.  of the tracks, tied to ground, and  (failing). The cover adds
                     Each level is extracted alone, so     timed for setup with them           0.5% of the slice's wire
                     the M6 to M7 coupling is in neither   (Specification, section 8.4).       capacitance and takes 1.9 ps
                     SPEF, and flat timing of the near     Hold is timed without the cover.    of setup slack, from +1.0 to
                     slices reads too fast.                Flat timing still joins the two     -0.9 ps. The miss is listed
                                                           levels' own files.                  in signoff/pending.

R4    Minor          Agent 3 owns field 5, loads 10 from   None needed. Interface, section     Testbench run review, case
                     it, stores 20 to it and then loads    3.4, sets the mask bit for either   bound, also with the row
                     8. The field fails both checks, with  reason, kind 1 for an own           maximum as the larger bound
                     a row bound of 10 and an own bound    regression and the larger bound,    (30), and the reference
                     of 20.                                so the record reads value 8, bound  model self-test (passing).
                                                           20, kind 1 and mask bit 5.

R5    Minor          Line numbers 4 to 7 would alias 0 to  None needed. LINES is 8 in          Testbench run review, case
                     3 if fewer lines were tracked.        ``sac_pkg``, so every line number   lines, with regressions and
                                                           has its own rows.                   own fields on lines 4 to 7
                                                                                               against lines 0 to 3
                                                                                               (passing).
====  =============  ====================================  ==================================  ============================
