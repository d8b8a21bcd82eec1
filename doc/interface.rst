===================
tdc_evb interface
===================

tdc_evb takes edge words from the TDC front ends on four hit ports and trigger commands on a command port. It sends
each triggered window as an event on a 32-bit output stream, and it is configured and read through a request and
acknowledge register port. Every output is driven by a flip-flop, and no output depends on an input within the same
cycle. The output word formats, the register map and the behaviour of each unit are given in the specification, which
this document cites by section.

Ports
=====

=========================  =====  =====  ===============  ======  =====================================================
Port                       Dir    Width  Clock            Edge    Notes
=========================  =====  =====  ===============  ======  =====================================================
``hitN_valid`` (N = 0..3)  in     1      clk_core         south   Port N carries channels 16N to 16N+15
``hitN_data``              in     25     clk_core         south   Edge word
``hitN_ready``             out    1      clk_core         south   Registered
``trg_valid``              in     1      clk_core         north   At most one command a cycle, no back-pressure
``trg_cmd``                in     2      clk_core         north   Command code
``reg_req``                in     1      clk_reg          north   Held high until ``reg_ack`` is high
``reg_write``              in     1      clk_reg          north   1 for a write
``reg_addr``               in     8      clk_reg          north
``reg_wdata``              in     32     clk_reg          north
``reg_ack``                out    1      clk_reg          north
``reg_rdata``              out    32     clk_reg          north   Valid while ``reg_ack`` is high after a read
``out_valid``              out    1      clk_core         west
``out_data``               out    32     clk_core         west
``out_ready``              in     1      clk_core         west
``clk_core``               in     1                       west    12.5 ns, at the height of the middle channel
``rst_core_n``             in     1      asynchronous     west    Active low
``clk_reg``                in     1                       north   100 ns, asynchronous to ``clk_core``
``rst_reg_n``              in     1      asynchronous     north   Active low
``test_mode``              in     1      static           west    Low in the functional mode
``scan_en``                in     1      both clocks      west    Low in the functional mode
``scan_in``                in     8      by chain         west    Bits 0 to 6 on clk_core, bit 7 on clk_reg
``scan_out``               out    8      by chain         west    Bits 0 to 6 on clk_core, bit 7 on clk_reg
=========================  =====  =====  ===============  ======  =====================================================

The hit ports lie on the south edge in channel order, with port 0 at the west end.

Timing at the ports
-------------------

Budgets are counted from the mean arrival of the clock at the block's clock pins. An input budget is the latest time
after the clock edge at which the input settles. An output budget is the time that the receiving logic needs before
the next clock edge, so the block delivers the output within the period less the budget. The earliest input change
and the output hold are both 0 ns after the edge. Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every
output drives 20 fF.

========================  =====================================  ==========  ===========  ===========  ================
Interface                 Ports                                  Clock       Period (ns)  Input (ns)   Output (ns)
========================  =====================================  ==========  ===========  ===========  ================
Hit ports                 ``hitN_valid``, ``hitN_data``,         clk_core    12.5         5.6          5.6
                          ``hitN_ready``
Command port              ``trg_valid``, ``trg_cmd``             clk_core    12.5         6.9
Register port             ``reg_*``                              clk_reg     100          40           40
Output stream             ``out_valid``, ``out_data``,           clk_core    12.5         5.0          5.0
                          ``out_ready``
Scan (shift mode)         ``scan_in``, ``scan_out``              both        50           10           10
Scan enable (shift mode)  ``scan_en``                            both        50           40
========================  =====================================  ==========  ===========  ===========  ================

With the setup uncertainty of 0.375 ns, a hit input leaves 6.5 ns of the core period inside the block, and a trigger
input 5.2 ns. The trigger inputs come from the far side of the chip and are registered at the pins. In the shift mode
both clocks run at 50 ns and stay separate.

Hit ports
=========

A word moves in each cycle in which ``hitN_valid`` and ``hitN_ready`` are both high at the rising edge of
``clk_core``. You may raise or lower ``hitN_valid`` in any cycle, and a word offered while ``hitN_ready`` is low is
not taken, so you offer it again. The edge word is given in the specification's section "Edge word", and the rule
for ``hitN_ready`` in its section "Derandomizer".

The edges of one channel must arrive in time order. Across channels the order is free, within a lateness that GUARD
covers. The lateness of a word is counted to the first cycle in which you offer it. GUARD must be at least the lateness
plus (7 + DERAND_DEPTH) x 16 units. With DERAND_DEPTH at 16 that is the lateness plus 368 units, so the reset value of
2048 units allows a front end to be 1680 units (about 1.31 us) late. The cycles in which ``hitN_ready`` is low or a
pairing engine holds take nothing from this margin, because the start test and the sweep allow for them through the hold
lag that the specification gives in its section "Pairing engine".

When all four ports offer a word each cycle and no trailing edge is lost, ``hitN_ready`` stays high, except around
time resets. The pairing engine takes no edge in the cycle at whose end a time reset takes effect, so a port that
offers a word in every cycle keeps one more word in its derandomizer after each time reset, until a cycle without a
word drains it. Once the derandomizer is full, ``hitN_ready`` falls for a cycle at each further time reset. The
workload run of the testbench counts the cycles in which ``hitN_ready`` is low (``FIGURE hit_stall_cycles``, goal 0).

Command port
============

A command is sampled with ``trg_valid`` at a rising edge of ``clk_core``. The port has no back-pressure, and
``trg_valid`` may be high in consecutive cycles. A command sampled at the end of cycle c takes effect at the end of
cycle c+1, and a trigger takes ``now`` of cycle c+1 as its time. The codes and their effects are given in the
specification's section "Commands".

Output stream
=============

A word moves in each cycle in which ``out_valid`` and ``out_ready`` are both high at the rising edge of ``clk_core``.
Once ``out_valid`` is high, it stays high and ``out_data`` stays stable until the word is taken. Only a core reset
lowers it earlier. You may hold ``out_ready`` low for as long as you need.

An event is a header, its hit words and a trailer. The hit words come in lane order (channels 0 to 15 first), then by
channel within a lane, then in order of leading time within a channel. Every hit of the window is sent, up to the 32
that a channel's ring holds. The trailer counts the hit words of its event. While ``out_ready`` stays high an event of
N hits takes N + 2 cycles, counted from the header's transfer to the trailer's transfer, both included. The workload
run reports the largest excess over N as ``FIGURE event_overhead_cycles`` (goal 2). The word formats and the trailer
flags are given in the specification's section "Output words".

Trailer
-------

The trailer ends every event, and its flags tell you how far the event can be trusted.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - What you can conclude
   * - 31:30
     - Tag
     - 2'b11 marks the trailer.
   * - 29:28
     - Zero
     - Always 0.
   * - 27
     - DROPPED
     - A full hit ring dropped a hit whose window may be this one. The event may lack hits, or may be complete.
   * - 26
     - AGED
     - The trigger waited 2^18 units or more. The event has no hits, or was cut and lacks the rest of them.
   * - 25
     - TIME_RESET
     - A time reset discarded the window or cut the event. The event has no hits, or lacks the rest of them.
   * - 24
     - LOST
     - One or more triggers before this one were dropped at a full trigger FIFO. Their event IDs are missing from
       the stream.
   * - 23:12
     - Event ID
     - The trigger's 12-bit event ID.
   * - 11:0
     - Hit count
     - The number of hit words sent in this event.

An event with none of DROPPED, TIME_RESET and AGED holds every hit of its window that the pairing engines formed,
except a hit stamped later than ``now``, which the flag can miss. DROPPED at 1 does not prove a loss, because an
event close in time to a drop carries it even when its own window lost nothing. ``HIT_DROPS_N`` gives the number of
hits that each lane dropped. DROPPED says nothing about edges that the pairing engines drop, which only
``EDGE_DROPS_N`` counts. The exact rule is given in the specification's section "Dropped hits".

Register port
=============

The port uses a four-phase handshake on ``clk_reg``:

1. You drive ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raise ``reg_req``.
2. You hold all four until ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. It takes a request for the next access that you raise right after the
   ``clk_reg`` edge at which you first sample ``reg_ack`` low.

For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. After a write its value has no meaning.

The table below gives the sequence with the core out of reset. Edge 0 is the first ``clk_reg`` edge at which the block
samples ``reg_req`` high. The request and acknowledge each cross a two-flop synchronizer, and the core needs at most
four ``clk_core`` cycles (50 ns) to take the request, execute the access and raise its acknowledge, which is less than
one ``clk_reg`` period.

=========================  ==================================================================================
``clk_reg`` edge           Event
=========================  ==================================================================================
before 0                   You raise ``reg_req`` with the access, within 40 ns after an edge
0                          The block registers the request and loads the write flag, address and data
between 0 and 1            The core takes the request, executes the access and raises its acknowledge
A, at most 4               ``reg_ack`` rises, with ``reg_rdata`` valid for a read
L, after A                 The block samples ``reg_req`` low, which you lowered after you saw ``reg_ack`` high
L + 4 at the latest        ``reg_ack`` falls
after that                 The block may sample the next request
=========================  ==================================================================================

An access therefore takes about 8 ``clk_reg`` cycles (0.8 us). These counts follow from the depths of the
synchronizers and the core's four cycles. The project's testbench checks the handshake's order and bounds each wait
more loosely, at 64 ``clk_reg`` cycles, so wait for ``reg_ack`` rather than count cycles.

Every access is acknowledged, including one to an address that the register map does not list, which reads 0 and
ignores a write. A write to a read-only register is ignored. The registers, their reset values and the values that a
write above a field's range stores are given in the register map in the specification. A write takes effect in the
cycle after the access executes, and a read returns the value of the cycle in which it executes.

Changing the window settings
----------------------------

Change LATENCY, WIDTH, MAX_WIDTH and GUARD only while no trigger can be accepted and no event is pending. From release
2.1 on, whose ID reads 0x7DC0_0002 (0x7DC0_0003 in release 3.0, 0x7DC0_0004 from release 3.1), STATUS tells you so
in one read:

1. Write 0 to CONTROL, so that later triggers are ignored.
2. Read STATUS until it reads 0. Every event accepted before the write has then sent its trailer.
3. Write the new settings.
4. Write 1 to CONTROL.

STATUS cannot return to 1 while TRIGGER_ENABLE is 0, so one read of 0 is enough. While ``out_ready`` is held low, the
events wait and STATUS stays 1. The exact rule for the bit is given in the specification's section "Event pending".

Release 2.0 reads 0x7DC0_0001 and has no STATUS, and its address 0x14 reads 0. There you read TRIGGERS, TRIGGERS_LOST
and EVENTS in turn, and step 2 is complete when EVENTS equals TRIGGERS - TRIGGERS_LOST (mod 2^32). With
TRIGGER_ENABLE at 0 the first two no longer change, and EVENTS only rises. The counters show a trigger two cycles after
its push and a trailer three cycles after its transfer, which is far less than the time of one access.

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer inside the block, so you need no
synchronizer outside. Hold each reset low for at least 400 ns (4 ``clk_reg`` periods) with both clocks running. The
specification's section "Resets" gives what each reset clears.

While the core is in reset ``hitN_ready``, ``out_valid`` and ``reg_ack`` are low and commands are ignored. In the first
cycle in which ``hitN_ready`` is high after a core reset, ``now`` is 16, and commands are taken from the cycle before it
on. You may start a register access in the first ``clk_reg`` cycle after ``rst_reg_n`` rises.

Requests that meet
==================

The tables below give the outcome wherever two requests meet on one address or resource. Where the order is free, the
table says so. In each full test (the derandomizer aside, which has a rule of its own), the state at the start of the
cycle counts, so an entry freed in a cycle does not make room for an entry that arrives in the same cycle.

Register cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The core updates a register that the port writes
     - Cannot occur. Only the port writes the configuration registers, and only the core writes the counters, ``NOW``
       and ``ID``, which are read-only. A write to one of them is acknowledged and ignored, and a counter keeps
       counting.
   * - A counter read as it counts
     - ``reg_rdata`` holds the value of the cycle in which the access executes, all 32 bits from that cycle. A count in
       that cycle shows in the next read.
   * - Several counts of one counter in one cycle (for example an expired edge and a sweep drop in one lane)
     - The counter advances by the number of counts.
   * - A write to LATENCY or WIDTH while triggers are queued
     - A queued trigger keeps the window taken when it was accepted. A trigger that takes effect in the cycle in which
       the write executes still uses the old value.
   * - A raise of LATENCY by D units
     - The window of a trigger accepted less than D units after the write, or less than D units after an older trigger
       that is not yet fully sent, can lack its earliest hits, because they were freed under the old window start. Wait
       D units after the write before you rely on the new windows.
   * - A write to MAX_WIDTH or GUARD
     - Takes effect in the next cycle for all tests that use it, including the start test of triggers already
       queued. A decrease can start a queued trigger before its last hits are written, so change these two with
       CONTROL.TRIGGER_ENABLE at 0 and STATUS reading 0.
   * - A STATUS read as a trigger is accepted or a trailer leaves
     - STATUS holds the bit of the cycle in which the access executes. A trigger pushed into the trigger FIFO in that
       cycle reads 1, and so does a trailer transferred in that cycle. A trailer transferred in the cycle before, with
       no other event pending, reads 0.
   * - STATUS against TRIGGERS, TRIGGERS_LOST and EVENTS
     - The counters follow the bit two cycles later. Each access executes in a cycle of its own, so the counters and
       STATUS are never read from one cycle, but a counter read that executes more than three cycles after a STATUS
       read counts every trigger and trailer that the STATUS read saw.
   * - A write to STATUS
     - It is acknowledged and ignored.
   * - A write to TIME_RESET_VALUE and a time reset
     - The time reset loads the value that the register holds in the cycle in which the reset takes effect. A write
       that executes in that cycle or later is not seen.
   * - A write to CONTROL.TRIGGER_ENABLE and a trigger
     - The trigger sees the value of the cycle in which it takes effect. A trigger ignored while the bit is 0 is not
       counted and uses no event ID.

Command cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Commands on consecutive cycles
     - Each takes effect one cycle after the one before it, in the order sampled, and none is lost. Two triggers a
       cycle apart get times 16 units apart and consecutive event IDs.
   * - A trigger one cycle before or after a time reset
     - A trigger sampled one cycle before the time reset is queued under the old time base and is marked TIME_RESET.
       A trigger sampled one cycle after it takes TIME_RESET_VALUE as its time.
   * - An event-count reset with triggers queued
     - The queued triggers keep their event IDs. The next trigger accepted or dropped takes event ID 0.
   * - A trigger at a full trigger FIFO
     - The trigger is dropped, counted in TRIGGERS and TRIGGERS_LOST, and uses up its event ID. The next accepted
       trigger carries the LOST flag in its trailer. A trigger that arrives in the cycle in which the head leaves a full
       FIFO is dropped.
   * - A time reset with triggers queued
     - Each trigger in the FIFO, being scanned, or scanned and waiting for the packer is marked TIME_RESET. These are
       sent at their turn, in order, as a header and a trailer with a hit count of 0, without a start test.
   * - A time reset while an event is being sent
     - The event is cut. Its trailer follows the hit words already sent or already offered on ``out_data``, carries
       TIME_RESET, and counts the hit words sent. A word already offered is not withdrawn. An event whose trailer is
       already formed, up to four words behind ``out_data``, is sent whole without the flag.
   * - A time reset and the edges in the pairing rings and hit rings
     - The rings are emptied, and the edges and hits in them are discarded without being counted or setting
       DROPPED.
   * - A hit drop near a time reset
     - A drop that reaches the trigger FIFO in the cycle in which the time reset takes effect sets DROPPED in every
       trigger then queued, being scanned or being sent that is not yet marked, and the time reset then marks them.
       A drop still on its way is discarded. No trigger accepted after the time reset carries DROPPED for a drop
       before it.
   * - Two time resets on consecutive cycles
     - The second loads ``now`` again, and the GUARD period in which stale edges are dropped starts again from it.
   * - A reserved command
     - It is ignored and counted in CMD_RESERVED.

Hit path cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Edges of different channels, or on different ports, in any order
     - The order is free. Pairing works on each channel alone, and an event's order is set by lane, channel and
       leading time, not by arrival.
   * - A full derandomizer
     - ``hitN_ready`` is low and no word is taken. Nothing is counted, and no word is lost inside the block.
   * - A push or a trailing edge, and a sweep, on one channel in one cycle
     - The edge is handled under its own rules. The sweep never acts on a channel that the engine's select or decide
       stage holds, and leaves that channel until its next visit, so no edge is removed twice and the engine never
       reads the slot that it writes in the same cycle. The sweep also waits while a trailing edge is decided or the
       engine holds.
   * - A full pairing ring
     - The new leading edge is dropped and counted in EDGE_DROPS_N. The pending edges are kept.
   * - A full hit ring
     - The new hit is dropped and counted in HIT_DROPS_N. The hits in the ring are kept. Every event that is not
       marked TIME_RESET or AGED and whose window holds the hit's leading time carries DROPPED, unless the hit was
       stamped later than ``now``.
   * - Full hit rings in several lanes in one cycle
     - Each lane counts its own drop in HIT_DROPS_N. For DROPPED they act as one drop.
   * - An edge stamped before a time reset
     - While ``now`` is less than GUARD units past the value V that the time reset loaded, an edge whose timestamp is
       older than V or newer than ``now`` is dropped and counted in EDGE_DROPS_N. A later write to TIME_RESET_VALUE
       does not change V.
   * - An event with more than 16 hits in a lane
     - Every hit of the window is sent. A lane can send up to 16 x 32 = 512 hits, and an event up to 2048.
   * - Overlapping windows
     - Each event holds all hits of its window, so a hit can be sent in several events.
   * - The packer and a scanner on one hit buffer's read port
     - The packer goes first. The scanner waits, which can lengthen the gap between events but not an event itself.

Output cases
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``out_ready`` held low
     - ``out_data`` stays stable. Hits that a trigger not yet fully sent needs are kept, however long you wait. The
       trigger FIFO then fills and later triggers are dropped and flagged LOST, and the hit rings fill and later hits
       are dropped and counted, and the events that may lack those hits carry DROPPED.
   * - ``out_ready`` held low until a window start is 2^18 units (204.8 us) older than ``now``
     - A trigger that ages before its event starts, whether queued, being scanned or scanned and waiting, is marked
       AGED and sent as a header and a trailer with a hit count of 0. An event being sent when its trigger ages is cut
       as for a time reset, with AGED in its trailer, and as there an event whose trailer is already formed is sent
       whole without the flag.

Reset cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A register access during a core reset
     - The access waits, with ``reg_ack`` low, and is executed once the core is out of reset. An access whose request
       is still high when the core reset ends is executed after it, even if it had been executed before, so a write
       survives the reset. A read then returns the value after the reset.
   * - A register access during a register-port reset
     - ``reg_ack`` is held low. An access whose request had not reached the core may be executed or not, but never in
       part, because the write, address and data flops have no reset and change only with a new request. An access
       already executed is not undone. Repeat the access after the reset, which is harmless since no register has a
       side effect on read.
   * - Both resets together
     - Each acts as it does alone. No access is executed in part, and the configuration registers return to their reset
       values. If you hold ``reg_req`` high through both resets, the access is executed once after them.
   * - An access in the first ``clk_reg`` cycle after a reset ends
     - It is taken once the reset synchronizer releases the port and is acknowledged as usual, up to 2 ``clk_reg``
       cycles later than the sequence above. After a core reset it waits until the core is out of reset.
   * - A core reset while an event is being sent
     - ``out_valid`` falls at once and the event ends without a trailer. Discard the partial event.
   * - Commands and hit words during a core reset
     - Commands are ignored and not counted. ``hitN_ready`` is low, so no hit word is taken.
