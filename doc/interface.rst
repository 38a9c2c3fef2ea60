.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering rules of the checker
.. ----------------------------------------------------------------------------

==========================================
Store-Atomicity Witness Checker: Interface
==========================================

1. Overview
===========

The checker (``sac_top``) receives four observation streams, one from each
cluster trace fabric, and flags every load that shows a shared counter running
backwards. Port k serves cluster k, whose agents are numbered 0 to 15 on the
port (global agent 16k + a). All observable behaviour is defined at the pins of
``sac_top``. The hardened slice (``sac_slice``) is described in section 8 for
integration.

Every number that verification needs is given in this document once. Unsigned
32-bit comparison is used throughout.

2. Top-Level Ports
==================

2.1 Observation ports
---------------------

Each observation port k (0 to 3) has the following signals. All are
synchronous to ``clk``.

=====================  =====  =====  =================================================
Port                   Dir    Width  Function
=====================  =====  =====  =================================================
``obs{k}_valid``       in     1      Observation present
``obs{k}_ready``       out    1      Port accepts an observation at the next edge
``obs{k}_kind``        in     1      0 load, 1 store
``obs{k}_agent``       in     4      Agent on the port (0 to 15)
``obs{k}_line``        in     3      Line number (0 to 7)
``obs{k}_field``       in     4      Store: field within the line. Load: ignored
``obs{k}_data``        in     512    Load: line data, field f in bits 32f+31 to 32f.
                                     Store: value in bits 31 to 0, the rest ignored
=====================  =====  =====  =================================================

The observation ports and ``trigger`` lie on the south edge in the frozen
fabric order. From west to east, it runs through data byte b of ports 0, 1, 2
and 3 for b = 0 to 63, then the control group of each port in port order
(valid, kind, agent, line, field, ready), then ``trigger``. Within a byte or a
bus, the least significant bit is furthest west.

A transfer is taken at a rising edge of ``clk`` at which ``obs{k}_valid`` and
``obs{k}_ready`` are both high. The port takes one transfer per cycle and never
holds ready low because of traffic. Ready is low only in the cases of section
4.4.

2.2 Trigger
-----------

``trigger`` is a sticky output, synchronous to ``clk``. It rises exactly four
``clk`` edges after the edge that took a flagged load, on any port, and stays
high until it is cleared through the TRIGGER register. The limit is eight
edges.

2.3 Clocks, resets and scan
---------------------------

The following table lists the remaining ports.

================  =====  =====  ====================================================
Port              Dir    Width  Function
================  =====  =====  ====================================================
``clk``           in     1      Check clock, 888.8 ps
``rst_n``         in     1      Check reset, active low, asynchronous to ``clk``
``pclk``          in     1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``       in     1      APB reset, active low, asynchronous to ``pclk``
``scan_en``       in     1      Scan shift enable. Held at 0 in functional mode
``scan_in``       in     43     Scan chain inputs
``scan_out``      out    43     Scan chain outputs
================  =====  =====  ====================================================

Scan chain c of slice k runs from ``scan_in[8k+c]`` to ``scan_out[8k+c]``.
Chains 32 to 41 hold the top's own ``clk`` flops, and chain 42 its ``pclk``
flops. In functional mode ``scan_en`` is 0 and ``scan_out`` carries no
functional meaning.

2.4 APB
-------

The APB4 slave runs on ``pclk``. It has ``apb_paddr[11:0]``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``,
``apb_pprot[2:0]`` (ignored), ``apb_pready``, ``apb_prdata[31:0]`` and
``apb_pslverr``. Every transfer has at least one wait state, because each
access crosses into the ``clk`` domain through a four-phase request and
acknowledge handshake. ``apb_pready`` rises at most 10 ``pclk`` cycles after
the setup phase, or after the end of a check reset that the transfer meets,
provided the ``clk`` side performs the access within 24 ``clk`` cycles (a
LOG_WORD read waits longer only while the log writer keeps the macro busy).
``apb_pslverr`` is 1 for an address that no register
decodes, and for a write whose ``apb_pstrb`` is not 4'b1111. Such a write
changes nothing, and such a read returns 0.

3. Checking Rules
=================

3.1 State
---------

Each port keeps the following state for its 16 agents.

=====================  ==========================================================
State                  Meaning
=====================  ==========================================================
Row R[a][L]            Per field f, the maximum that agent a has loaded from
                       field f of line L. Zero after reset and after a clear.
Map M[a][s]            Slot s (0 or 1) of agent a: valid, line and field of an
                       owned field. Cleared by reset only.
Last store S[a][s]     The last value that agent a stored to the field of slot s.
                       Zero after reset, after a clear, and after a map write
                       to that slot.
=====================  ==========================================================

3.2 Loads
---------

A load by agent a on line L with fields d[0] to d[15] is checked against the
state left by every earlier observation on the same port.

- Field f fails by row regression when d[f] < R[a][L][f].
- Field f fails by own regression when a valid slot s of agent a holds line L
  and field f, and d[f] < S[a][s].
- The load is flagged when any field fails.

After the check, R[a][L][f] becomes the larger of R[a][L][f] and d[f] for every
field, whether or not the load was flagged.

3.3 Stores
----------

A store by agent a to line L, field f, with value v sets S[a][s] = v for every
valid slot s of agent a that holds line L and field f. A store that matches no
slot changes nothing and is counted in UNMAPPED. A store never changes a row
and is never flagged.

3.4 Flag record
---------------

Each flagged load gives one record of 88 bits. The log adds the port number
and a time stamp (section 5.3).

========  =======  ==================================================================
Bits      Field    Content
========  =======  ==================================================================
31:0      value    d[f] of the lowest failing field f
63:32     bound    The largest of R[a][L][f] and S[a][s] over every valid slot s of
                   agent a that holds line L and field f, for the same field f
79:64     mask     Bit f set when field f fails for either reason
80        kind     1 when some field fails by own regression, else 0
83:81     line     L
87:84     agent    a, the agent number on the port
========  =======  ==================================================================

4. Ordering and Collisions
==========================

4.1 One port
------------

Observations on one port take effect in the order in which they were taken,
whatever the spacing. A load sees the rows and last stores as left by every
observation taken before it, including one taken at the edge just before. This
holds for back-to-back loads on one row, loads one, two and three cycles apart
on one row, and a store followed by a load of that field in the next cycle.

4.2 Between ports
-----------------

Ports share no checking state. Their relative order matters only for the log
(section 5) and the trigger.

4.3 Map write during traffic
----------------------------

A map write through APB takes effect at one ``clk`` edge. Every observation
taken after the write is checked with the new slot and with S[a][s] = 0. Because
the APB access crosses clock domains, the edge is not fixed relative to the
port traffic, and a test must not depend on which observation is the first to
see the new map. An observation checked with the old map sees the old S[a][s].
A store checked with the new map and matching it sets S[a][s] to its value.

4.4 Ready
---------

``obs{k}_ready`` is low in the following cases and high otherwise.

- While the check reset acts, which starts at the third ``clk`` edge that
  samples ``rst_n`` low (section 7.1). No transfer is taken while the logic is
  in reset.
- For 128 to 192 cycles after the check reset ends, while the slice zeroes its
  rows. The first transfer after the reset may be taken at the first edge at
  which ready is high.
- From the edge after a CLEAR write for port k reaches the ``clk`` domain until
  the clear has ended (section 4.5). A clear requested while the sweep after
  reset still runs is sent when that sweep ends, so ready stays low until both
  sweeps have ended, 132 cycles more than that sweep alone.

4.5 Clear
---------

A clear of port k sets every row and every last store of that port to zero. It
leaves the map unchanged. The sequence is as follows.

1. Ready falls. Observations taken before ready fell are checked against the
   state before the clear, and their flags and records are delivered.
2. Five cycles later the rows and last stores are cleared, and the slice
   spends 128 cycles zeroing its rows.
3. Ready rises. Every observation taken after that sees the cleared state.
   Ready is low for 137 cycles.

CONTROL.CLEAR[k] reads 1 from the write until ready rises. A CLEAR write to a
port already clearing restarts nothing and is harmless.

5. Violation Log
================

5.1 Queues and writer
---------------------

Each port has a two-entry record queue. A single writer takes at most one
record per cycle from the queues into the log. At each ``clk`` edge the writer
picks the first non-empty queue in the cyclic order that starts at its
pointer, removes its head, and sets the pointer to the next port. The pointer
is 0 after reset. A record arriving from a port at that edge enters its queue
if the queue, after the writer's removal at that edge, holds fewer than two
records, and is otherwise dropped.

5.2 Filling
-----------

The log has 256 entries. The writer fills entries 0 to 255 in order and then
stops, so the log keeps the first 256 records that reach the writer. A record
that the writer removes while the log is full is discarded. Every record that
is dropped at a full queue or discarded at a full log counts in DROPPED of its
port, so VIOLATIONS equals DROPPED plus the records logged for each port.
CONTROL.LOG_RESTART sets the entry count to zero.

5.3 Entry
---------

A log entry has 128 bits, read as four 32-bit words (word w holds bits 32w+31
to 32w).

========  =======  ==================================================================
Bits      Field    Content
========  =======  ==================================================================
87:0      record   The flag record of section 3.4
89:88     port     The port that took the load
127:90    stamp    Bits 37:0 of CYCLE in the cycle before the edge that took the load
========  =======  ==================================================================

The difference of two stamps is the number of ``clk`` edges between the edges
that took the two loads.

5.4 Reading during writes
-------------------------

An APB read of a LOG_WORD register waits for a cycle in which the writer does
not write, and returns the entry that LOG_INDEX selects at that time. Entries
at or above LOG_COUNT hold undefined data.

6. Registers
============

6.1 Map
-------

The following table lists the registers. Addresses are byte offsets; every
register is 32 bits wide and accessed as a whole word. Bits not named read 0.

=======  ===============  ======  ===========================================================
Offset   Name             Access  Content
=======  ===============  ======  ===========================================================
0x000    ID               RO      0x5AC0_0008 (bits 7:0 hold the number of lines)
0x004    CONTROL          RW      [3:0] CLEAR: write 1 to clear port k, reads 1 while
                                  clearing. [8] LOG_RESTART and [9] COUNT_CLEAR: write 1
                                  to act, read 0
0x008    STATUS           RO      [3:0] ready of each port, [4] trigger, [5] log full,
                                  [16:8] LOG_COUNT (0 to 256)
0x00C    TRIGGER          RW1C    [0] trigger. Writing 1 clears it
0x020    LOG_INDEX        RW      [7:0] entry to read
0x030    LOG_WORD0 to 3   RO      Words 0 to 3 of the selected entry, at 0x030, 0x034,
                                  0x038 and 0x03C
0x040    CYCLE_LO         RO      CYCLE bits 31:0
0x044    CYCLE_HI         RO      [15:0] CYCLE bits 47:32
0x100    LOADS k          RO      Loads taken on port k, at 0x100 + 0x20k
0x104    STORES k         RO      Stores taken on port k
0x108    VIOLATIONS k     RO      Flagged loads of port k
0x10C    DROPPED k        RO      Records of port k not logged
0x110    UNMAPPED k       RO      Stores of port k that matched no slot
0x400    MAP g, s         RW      Slot s of global agent g at 0x400 + 8g + 4s (g 0 to 63):
                                  [3:0] field, [6:4] line, [7] valid
=======  ===============  ======  ===========================================================

Counters are 32 bits wide and wrap. CYCLE is 48 bits wide, zero while the
check reset acts and after the third ``clk`` edge that samples ``rst_n`` high,
and increments at every ``clk`` edge after that. The two halves are read by
separate transfers, and nothing is latched between them. After the check reset,
LOG_INDEX is 0 and every MAP slot reads 0. A counter
value that is read while traffic flows may lag the pins by up to 17 cycles,
because a record discarded at a full log is counted when the writer removes
it from its queue, and every event is registered for one cycle before it is
counted. Read counters after the traffic has drained.

6.2 Side effects
----------------

Every register access can be repeated with the same result. A MAP write sets
the slot and zeroes its last store. A TRIGGER write of 1 clears the trigger,
but a flag that reaches the trigger register at the same edge sets it again.
COUNT_CLEAR zeroes all five counters of every port. An event that meets
COUNT_CLEAR at the same edge is not counted. A record that the writer takes at
the edge where LOG_RESTART acts is written at the old entry index, and the
count then restarts at zero, so that entry is overwritten later. A write to a
read-only register changes nothing and gives no error, and a LOG_WORD write
still waits for a free log cycle like a read. An address that is not word
aligned, or that falls in a gap of the map (0x114, for example), gives
``apb_pslverr``.

7. Resets
=========

At power-up, ``rst_n`` must not rise until ``presetn`` has been low for 40 ns.
Until the APB reset acts, the ``pclk`` side's request, its address, data and
direction, and ``apb_pready`` hold random values, and the ``clk`` side performs
any request that it sees once its own reset has ended.

7.1 Check reset
---------------

``rst_n`` low resets the ``clk`` domain only. It passes a two-flop synchroniser
and a reset register, so the logic sees it three ``clk`` edges after the pin
changes, in both directions. Its minimum length is 40 ns, four ``pclk``
periods. A shorter pulse must not be applied. ``trigger`` is cleared at the
fourth ``clk`` edge that samples ``rst_n`` low, one edge after ready falls.

After the check reset, every row and last store is zero, every map slot is
invalid, the counters, CYCLE, LOG_COUNT and the trigger are zero, and the
queues are empty. Each port then zeroes its rows with ready low, as in section
4.4.

An APB transfer that meets a check reset waits with ``apb_pready`` low until the
reset ends, and is then performed. A transfer that the ``clk`` side had already
performed before the reset completes with the value read then. Because every
access can be repeated, a transfer is performed once, and once more for every
check reset that meets it. A write (MAP, LOG_INDEX or CONTROL) can therefore
take effect after the reset, so a register written by a transfer that met a
check reset holds either its reset value or the written value.

7.2 APB reset
-------------

``presetn`` low resets the ``pclk`` domain only. Its minimum length is 40 ns,
four ``pclk`` periods. It acts at every ``pclk`` edge from the third that
samples ``presetn`` low to the second that samples it high. While it acts,
``apb_pready`` is low and ``apb_prdata`` and ``apb_pslverr`` are 0. A
transfer under way when it is applied is abandoned, although its access may
still be performed in the ``clk`` domain. The first transfer after the APB reset ends can wait until the ``clk`` side has
finished the abandoned handshake, and still completes within the bound of
section 2.4. The checking logic keeps running throughout.

7.3 Registers without reset
---------------------------

The following registers have no reset, because a valid bit qualifies them or
their value is never used before it is written.

=================================  ================================================
Register                           Qualified by
=================================  ================================================
Port data and field registers      The port's valid register
Slice pipeline data (P0, P1)       The stage's valid bit
Slice forward register             The forward match bit, cleared by reset
Slice last-store values            The entry valid bit, cleared by reset, clear
                                   and map write, and read as zero while clear
Slice record fields                The record valid bit
Slice output capture registers     The captured record valid bit
Queue entries                      The queue count
Slice map command registers        The map write enable
Log macro address and write data   The log write enable
APB request fields, both sides     The request of the handshake
``clk``-side APB read data         The acknowledge of the handshake
Log macros                         LOG_COUNT
=================================  ================================================

8. Slice Boundary
=================

The slice ``sac_slice`` is instantiated once per port. Its ports, in the
west-to-east order of its port edge, are listed below. All are synchronous to
``clk``.

=======================  =====  =====  ==============================================
Port                     Dir    Width  Function
=======================  =====  =====  ==============================================
``in_data``              in     512    From the top's port register
``in_valid``             in     1      Transfer taken at the edge before
``in_kind``              in     1      0 load, 1 store
``in_agent``             in     4
``in_line``              in     3
``in_field``             in     4
``in_ready``             out    1      Registered. Low during reset and the sweep
``flag_hit``             out    1      Registered one edge before the record
``flag_valid``           out    1      Record valid
``flag_agent``           out    4      Record fields, as in section 3.4
``flag_line``            out    3
``flag_kind``            out    1
``flag_mask``            out    16
``flag_value``           out    32
``flag_bound``           out    32
``unmapped``             out    1      One cycle per store that matched no slot
``cfg_map_we``           in     1      Map write, registered in the slice
``cfg_map_agent``        in     4      Map entry agent, for write and read
``cfg_map_slot``         in     1      Map entry slot, for write and read
``cfg_map_wdata``        in     8      [3:0] field, [6:4] line, [7] valid
``cfg_map_rdata``        out    8      Entry at cfg_map_agent and cfg_map_slot,
                                       two edges later. A write to that entry
                                       at the same pins returns the old entry
``cfg_clear``            in     1      One-cycle clear command, registered
``clk``                  in     1
``rst``                  in     1      Synchronous reset, active high, registered
                                       in the slice
``scan_en``              in     1
``scan_in``              in     8
``scan_out``             out    8
=======================  =====  =====  ==============================================

The pins are placed in this order, least significant bit first, except
``clk``, which is placed at the centre of the edge. An observation that the
top's port register holds at edge 0 is in the slice's
P0 register at edge 1, in P1 at edge 2, and gives ``flag_hit`` at edge 3 and
the record at edge 4. The top registers the OR of the four ``flag_hit`` bits
into ``trigger`` at edge 4. The top drives ``in_valid`` only while
``in_ready`` is high, and sends ``cfg_clear`` only after its port has been
idle for five cycles.

The slice registers ``rst``, ``cfg_clear`` and the four map write and
address ports at its edge before they reach any logic. A value at these
pins before edge n therefore acts at edge n + 1. A map write that the pins
hold before edge n is seen by the observation in P0 between edges n and
n + 1, which the top's port register took at edge n - 1. The slice enters and
leaves reset one edge after its ``rst`` pin, and ``in_ready`` falls two
edges after ``cfg_clear``. The top waits for ``in_ready`` in both cases, so
these delays are not seen at the top's pins.
