=========================
tdc_evb specification
=========================

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. It pairs the leading and
trailing edges that the TDC front ends measure into hits, keeps the hits for the trigger latency, and sends the hits of
each triggered window as one event on a 32-bit stream to the serializer. There is one instance on each chip.

IHP SG13G2 is the first source. This document specifies the block as it is built for both kits. The sky130 build
(sky130_fd_sc_hd with the kit's 1RW+1R SRAM macros) is closed at 80 MHz and signed off. The IHP build stops at synthesis
and serves as the reference netlist. The two builds share all RTL except the memory and clock-gate wrappers.

Clocks and modes
================

=============  ==========  ======================================================================
Clock          Period      Use
=============  ==========  ======================================================================
``clk_core``   12.5 ns     All logic except the clk_reg side of the register port
``clk_reg``    100 ns      Register port, asynchronous to ``clk_core``
=============  ==========  ======================================================================

The core clock is the experiment's 40 MHz machine clock doubled. In the ``shift`` mode both clocks run at 20 MHz (50 ns)
and stay separate. The ``func`` mode has ``test_mode`` and ``scan_en`` low.

Clock gating
------------

Most registers of the core load in few cycles. From release 3.0 every register group of 8 or more flip-flops that
loads in fewer than a quarter of the ``clk_core`` cycles on the sustained workload sits behind a clock gate of its own
(``tdc_clock_gate``, with ``scan_en`` as its test enable). A group is the registers of one channel, lane or unit.
The gate's enable is the group's own load condition, so the register loads its next value on the gated clock and
needs no hold path. Each enable comes from flip-flops through a few levels of logic, never from SRAM read data, which
arrives after the falling edge. Where the registers of a group load under different conditions, the enable is their
OR and the registers keep their own conditions behind it. Registers with an asynchronous reset keep it, and their
gates also open while the core reset is asserted, so that a start with the reset already low still clears them.
Groups that load in most cycles, such as the valid-qualified pipeline registers, run on the free clock.

The clock-enable report (``make clock-enable``, whose table is kept in ``doc/clock_enable.txt``) simulates the
sustained workload and gives every group with its flip-flops and the share of cycles in which its gate's enable is
high. The table below sums it by gate. Of the 11,558 flip-flops of the RTL, 9,071 (78.5%) sit behind the 432 gates.

.. list-table::
   :header-rows: 1
   :widths: 44 7 15 16 18

   * - Gate (``[*]`` is a lane, channel, context or entry)
     - Gates
     - Flip-flops, each / total
     - Enable share, mean (max)
     - Registers
   * - ``g_lane[*].u_lane.u_derand.g_entry[*].u_gate``
     - 64
     - 25 / 1,600
     - 5.35%
     - Derandomizer entry
   * - ``g_lane[*].u_lane.u_engine.g_channel[*].u_head_gate``
     - 64
     - 21 / 1,344
     - 5.36% (5.88%)
     - Head copy and its valid bit
   * - ``g_lane[*].u_lane.u_engine.g_channel[*].u_next_gate``
     - 64
     - 21 / 1,344
     - 2.68% (2.94%)
     - Next copy and its valid bit
   * - ``g_lane[*].u_lane.u_engine.g_channel[*].u_ring_gate``
     - 64
     - 9 / 576
     - 5.36% (5.88%)
     - Ring count and head
   * - ``g_lane[*].u_lane.u_engine.u_filter_gate``
     - 4
     - 34 / 136
     - 0.01%
     - Time-reset filter
   * - ``g_lane[*].u_lane.u_lag_gate``
     - 4
     - 24 / 96
     - 3.85%
     - Hold lag counts
   * - ``g_lane[*].u_lane.u_writer.g_pointer[*].u_pointer_gate``
     - 64
     - 6 / 384
     - 2.68% (2.94%)
     - Hit ring pointer
   * - ``g_lane[*].u_lane.u_ring_ram.u_read_gate``
     - 4
     - 32 / 128
     - 0.00%
     - Ring read data
   * - ``u_matcher.g_lane[*].u_scanner.g_context[*].u_entry_gate``
     - 16
     - 10 / 160
     - 6.63% (6.90%)
     - Context channel and ring end
   * - ``u_matcher.g_lane[*].u_scanner.g_slot[*].u_slot_gate``
     - 16
     - 11 / 176
     - 25.88% (26.45%)
     - Context read pointer and first slot
   * - ``u_matcher.g_lane[*].u_scanner.g_result[*].u_result_gate``
     - 16
     - 8 / 128
     - 18.43% (18.90%)
     - Context decision
   * - ``u_matcher.u_trigger_fifo.g_entry[*].u_gate``
     - 8
     - 69 / 552
     - 0.04%
     - Trigger entry
   * - ``u_matcher.u_trigger_fifo.u_valid_gate``, ``u_time_reset_gate``, ``u_aged_gate``, ``u_dropped_gate``
     - 4
     - 8 / 32
     - 0.32% to 0.63%
     - Entry marks
   * - ``u_matcher.u_timebase.u_trigger_gate``, ``u_number_gate``
     - 2
     - 61 and 12
     - 0.31%
     - Staged trigger and event ID
   * - ``u_matcher.u_scan_gate``
     - 1
     - 69
     - 0.31%
     - Scanned trigger
   * - ``u_matcher.u_packer.g_set[*].g_lane[*].u_gate``
     - 8
     - 176 / 1,408
     - 2.62% (2.68%)
     - Scan result sets
   * - ``u_matcher.u_packer.u_event_gate``
     - 1
     - 49
     - 0.31%
     - Event fields
   * - ``u_matcher.u_packer.g_buffer[*].u_gate``
     - 4
     - 32 / 128
     - 0.00%
     - Output buffer
   * - ``u_matcher.u_packer.u_remaining_gate``, ``u_pick_gate``
     - 2
     - 64 / 128
     - 14.81%
     - Hit selection
   * - ``u_matcher.u_packer.u_entry_gate``
     - 1
     - 17
     - 14.81%
     - Selected entry
   * - ``u_matcher.u_packer.u_output_gate``
     - 1
     - 32
     - 20.32%
     - ``out_data``
   * - ``u_reg_file.g_counter[*].u_gate``
     - 12
     - 32 / 384
     - 0.06% (0.32%)
     - Counters
   * - ``u_reg_file.u_increment_gate``
     - 1
     - 16
     - 1.25%
     - Counter increments
   * - ``u_reg_file.g_gate[*].u_gate``
     - 6
     - 1 to 20 / 79
     - 0.01% (0.02%)
     - Configuration
   * - ``u_reg_file.u_read_gate``
     - 1
     - 32
     - 0.15%
     - Read data

The slot gates open in 25.9% of cycles, because the two registers behind each load under different conditions.
Their groups load in 24.9% to 30% of cycles by value, and are gated as one group of 11. The trigger FIFO's marks are
gated as vectors of 8, one gate for each kind of mark, since each entry holds only four. The layout splits each gate
into clones at its placed registers ("tdc_evb floorplan", section "Clocking"), and the clones keep the gate's name.

Ports
=====

=========================  =====  =====  =========  ======  ===============================================
Port                       Dir    Width  Clock      Edge    Use
=========================  =====  =====  =========  ======  ===============================================
``hitN_valid`` (N = 0..3)  in     1      clk_core   south   Edge word offered
``hitN_ready``             out    1      clk_core   south   Derandomizer can take a word
``hitN_data``              in     25     clk_core   south   Edge word of channels 16N to 16N+15
``trg_valid``              in     1      clk_core   north   Command strobe, one command a cycle at most
``trg_cmd``                in     2      clk_core   north   Command code
``reg_req``                in     1      clk_reg    north   Request, held until ``reg_ack`` is high
``reg_write``              in     1      clk_reg    north   1 for a write
``reg_addr``               in     8      clk_reg    north   Register address
``reg_wdata``              in     32     clk_reg    north   Write data
``reg_ack``                out    1      clk_reg    north   Acknowledge
``reg_rdata``              out    32     clk_reg    north   Read data, valid while ``reg_ack`` is high
``out_valid``              out    1      clk_core   west    Output word offered
``out_data``               out    32     clk_core   west    Output word
``out_ready``              in     1      clk_core   west    Serializer takes the word
``clk_core``               in     1                 west    Core clock, at the middle channel's height
``rst_core_n``             in     1                 west    Core reset, active low, asynchronous assertion
``clk_reg``                in     1                 north   Register clock
``rst_reg_n``              in     1                 north   Register-port reset, active low
``test_mode``              in     1                 west    Reset synchronizer bypass for test
``scan_en``                in     1                 west    Scan shift enable, also the clock gates' test enable
``scan_in``                in     8                 west    Scan chain inputs
``scan_out``               out    8                 west    Scan chain outputs, tied low in the RTL
=========================  =====  =====  =========  ======  ===============================================

The hit ports lie on the south edge in channel order with port 0 at the west end. Every valid/ready port transfers a word
in each cycle in which both signals are high at the rising edge of ``clk_core``.

Time base and words
===================

A timestamp counts units of 781.25 ps (a 40 MHz coarse count with 5 fine bits) in 20 bits, so it rolls over every
819.2 us. The block keeps its own time ``now``, which is 0 while the core is in reset and advances by 16 in every core
cycle after it. In the first cycle in which ``hitN_ready`` is high after a core reset, ``now`` is 16.

Every test of order compares a signed 20-bit difference. "A is older than B" means that (A - B) mod 2^20, read as a
signed number, is negative. The comparisons stay valid within 409.6 us, and the block discards any hit and any trigger
older than 2^18 units (204.8 us) so that no comparison leaves that range.

Edge word
---------

========  =======================================================
Bits      Field
========  =======================================================
[24:21]   Channel within the port's group of 16
[20]      Edge, 1 for a leading edge and 0 for a trailing edge
[19:0]    Timestamp
========  =======================================================

Within one channel edges arrive in time order. Across channels the order is free, and a front end may deliver an edge
late by a bounded time, which GUARD must cover.

Output words
------------

The top bits of an output word give its kind.

=========  ============================================================================================
Word       Bits
=========  ============================================================================================
Header     [31:30] = 2'b10, [29:28] = 0, [27:16] event ID, [15:0] trigger time bits [19:4]
Hit        [31] = 0, [30:25] channel (16 x port + channel in group), [24:12] time relative to the
           window start, [11:0] width
Trailer    [31:30] = 2'b11, [29:24] flags, [23:12] event ID, [11:0] number of hit words in the event
=========  ============================================================================================

The header carries only bits [19:4] of the trigger time because ``now`` advances by 16 a cycle. Its low four bits are
those of TIME_RESET_VALUE at the last time reset.

=============  ===========  ====================================================================================
Trailer flag   Name         Set when
=============  ===========  ====================================================================================
bit 24         LOST         A trigger was dropped at a full trigger FIFO since the previous accepted trigger
bit 25         TIME_RESET   A time reset discarded this event's window, or cut the event while it was being sent
bit 26         AGED         The trigger waited 2^18 units or more, so its window was discarded or cut
bit 27         DROPPED      A full hit ring dropped a hit that may belong to this window (section "Dropped hits")
bits 29:28     (zero)
=============  ===========  ====================================================================================

Commands
--------

``trg_cmd`` is sampled with ``trg_valid`` at a rising edge and registered at the port. A command sampled at the end of
cycle c takes effect at the end of cycle c+1.

=====  ==================  ========================================================================================
Code   Command             Effect
=====  ==================  ========================================================================================
0      Trigger             Takes ``now`` of cycle c+1 as its time t and the next event ID, when CONTROL.TRIGGER_ENABLE is 1
1      Time reset          ``now`` is TIME_RESET_VALUE in cycle c+2, and the block empties as described below
2      Event-count reset   The next trigger takes event ID 0
3      Reserved            Ignored and counted in CMD_RESERVED
=====  ==================  ========================================================================================

Event IDs are 12 bits and wrap. A trigger dropped at a full trigger FIFO still uses up its event ID.

Normal operation
================

Each hit port feeds its own lane: a derandomizer, a pairing engine and a hit buffer. The four lanes meet at the trigger
matcher, whose four lane scanners find each trigger's hits in the hit buffers. The packer then streams the event from the
hit buffers to the output.

Derandomizer
------------

Each port has a FIFO of DERAND_DEPTH entries of 25 bits (16 to 48, set to 16) in clock-gated flip-flops. ``hitN_ready``
is registered. It is high in a cycle exactly when the FIFO had two or more free entries after the previous clock edge,
and it is low while the core is in reset. A word offered while ``hitN_ready`` is low is not taken.

Pairing engine
--------------

The engine takes one edge a cycle from its derandomizer. Each of its 16 channels holds up to 16 pending leading edges in
a ring in the lane's 256x32 SRAM (address {channel, slot}). The ring's pointers, its count and copies of the timestamps
of its two oldest entries (head and next) are held in flip-flops.

For each edge, in arrival order within its channel:

- A leading edge is added to the ring. If the ring already holds 16 edges, the new edge is dropped and counted.
- A trailing edge at time T is paired with the oldest pending leading edge L. The width is (T - L) mod 2^20. While the
  oldest edge gives a width above MAX_WIDTH, that edge is dropped as expired and counted, and the next one is tried. A
  trailing edge that finds no pending leading edge is dropped and counted.
- A sweep visits one channel a cycle and drops the oldest pending edge L when (now - L) mod 2^20 exceeds
  MAX_WIDTH + GUARD + 16 x LAG, and counts it. It drops at most one edge a visit. It waits in each cycle in which a
  trailing edge is decided or the engine holds, and a hold includes each cycle in which the held edge is replayed.

A paired hit is the leading time L and the 12-bit width. The engine holds its input only when both copies are expired
or a needed copy is still being fetched from the SRAM, which takes two lost trailing edges on one channel. In traffic
without lost edges it never holds, and it takes an edge in every cycle but the one at whose end a time reset takes
effect. A trailing edge accepted at a port in cycle c, when the derandomizer was empty, reaches the hit buffer by the
end of cycle c+7.

Missing copies are read through port 1, one a cycle, for the lowest channel that misses a copy and has no read in
flight. A copy can be used four cycles after its read is chosen, and a channel's next copy is read once its head copy
has arrived. While the engine holds, it takes no edge and the sweep waits, so no channel loses a copy during a hold.
A hold therefore lasts at most 2 + 4r + m cycles. Here r is the number of copies of its own channel that the trailing
edge waits for in turn, at most the larger of 1 and d - 1 when it drops d expired edges, and m is the number of reads
chosen ahead of those for lower channels of the lane, at most two for each. The longest hold, a trailing edge behind
a ring of 16 expired edges while the 15 other channels miss both copies, is 2 + 4 x 15 + 30 = 92 cycles. At full rate
``hitN_ready`` is low for no longer than a hold, and for as long once the derandomizer has filled.

LAG is the lane's hold lag in cycles, which the sweep and the trigger matcher's start test add to their thresholds.
A waiting cycle is one in which the engine holds, a word waits at the derandomizer's output without being taken, or a
word waits at the hit port (``hitN_valid`` high and ``hitN_ready`` low). The lane counts waiting cycles in two
generations. A generation closes once DERAND_DEPTH + 10 cycles without a wait have passed since the next one opened,
by which time every edge offered before that has been written, and the next one then becomes the older. LAG is the
older generation's count, which stops at 4095. In traffic without lost edges or time resets it stays 0.

An edge stamped later than ``now``, by less than 2^18 units, is taken like any other. Since the sweep's age is unsigned,
a leading edge stamped later than ``now`` reads as expired there, and the sweep drops and counts it at its first visit
once it is the oldest pending edge of its channel. A trailing edge taken on the same port in the next cycle is
decided before that visit and pairs with it. The hit keeps its leading time. The scanners neither free it nor treat it
as aged while it is newer than ``now``, so it waits in its ring and is sent in every window that holds it, like any
other hit.

The engine never reads an SRAM address through port 1 in the cycle in which port 0 writes that address, because the
kits differ there. Such a read is never issued, and an assertion in the RTL checks it.

Hit buffer
----------

Each lane's 512x32 SRAM holds a ring of 32 hits for each channel (address {channel, slot}). An entry is {L[19:0],
width[11:0]}. The engine side owns the write pointers, and the matcher side owns the read pointers. A hit that finds its
ring full is dropped and counted in HIT_DROPS. Within a ring the hits are in order of their leading times. The matcher never reads a slot at or past a ring's write
pointer, so no read meets a write on one address in the hit buffers either.

Trigger matcher
---------------

An accepted trigger at time t has the window [ws, we) with ws = t - LATENCY and we = ws + WIDTH, taken from the
registers in cycle c+1. A hit belongs to the window when L is not older than ws and is older than we. LATENCY may be
smaller than WIDTH, so a window may reach past t.

Triggers enter an 8-entry trigger FIFO. A trigger that finds it full is dropped and counted in TRIGGERS_LOST, and the
next accepted trigger carries the LOST flag. The start test of the trigger at the FIFO's head holds when (now - we),
signed, is at least MAX_WIDTH + GUARD + 16 x LAG, with LAG the largest of the four lanes' hold lags (section "Pairing
engine") and the register values of that cycle. The head leaves the FIFO to be scanned 2 cycles after the first cycle
in which its test holds, no sooner than 3 cycles after it reached the head, and only in a cycle in which the scan
stage is free or hands its trigger to the packer. By then every hit of the window has been paired and written,
because a hit is written after its trailing edge, which comes at most MAX_WIDTH after L. GUARD must cover the front
ends' lateness plus (7 + DERAND_DEPTH) cycles, that is (7 + DERAND_DEPTH) x 16 units. The lateness of a word is counted
to the first cycle in which it is offered at its port. The cycles that holds add to the wait of later words are
covered by 16 x LAG and take nothing from GUARD.

The four lane scanners work in parallel on one trigger and skip empty channels. Each scanner walks four channels at
once and takes turns on its read port, so the cycles in which a read waits for its data carry reads of other channels. For each channel a scanner reads the
ring from its read pointer. It frees hits older than the floor F (below), passes over hits that are not older than F but
older than ws, counts the hits in the window and records the slot of the first, and stops at the first hit that is not
older than we or at the write pointer. The floor F is the window start of the oldest trigger that is not yet
sent, whether queued, being scanned or being sent. An event counts as sent once the packer has formed its trailer.

With ``out_ready`` high, the header of a trigger leaves at most 20 + H cycles after its start condition, or after the
trailer of the event before it if that comes later. H is the largest number of hits that one lane's rings hold from
their read pointers when the scan starts. A scanner reads one hit a cycle, and its four contexts cover the three cycles
in which a read waits for its decision, so a lane of channels that hold one hit each is read at that rate too. The 20
cycles cover the start test, a background pass that yields to the scan, the end of the scan and the packer's first
reads. Measured, the header comes 17 or 18 cycles over H for H from 16 to 48, and 6 cycles after the start condition
for empty rings, so the bound leaves two cycles.

While no trigger is being scanned or waiting for the packer, each scanner visits the channels in turn and frees the
oldest hit of a channel when that hit is older than F, or, with no trigger pending, older than (now - LATENCY - MAX_WIDTH - GUARD). A hit
that is 2^18 units or more older than ``now`` is always freed. A hit that a queued trigger still needs is therefore
never freed, however long the serializer holds ``out_ready`` low.

Packer
------

The results of a scan (first slot and count for each channel) are kept in two sets. The lanes fill one set for trigger
k+1 while the packer sends event k from the other, so scanning overlaps output. The packer's output stage is the output
register and a buffer of four words. The packer starts an event when every lane has finished its scan and the stage has
room for the header, and for the trailer of the event before it as well when that trailer is formed in the same cycle.
It sends the header, the hits of lane 0 to lane 3, each lane's channels in increasing order and each channel's hits in
ring order, and the trailer, back to back. It forms the trailer, and pushes it into the stage, once it has read the last
hit and the stage has room. It reads the hits from the hit buffers' read port, which it takes ahead of the scanners, and
issues the reads ahead of the header so that no cycle is lost. An event of N hits therefore takes N + 2 cycles from its
header to its trailer while ``out_ready`` stays high. Every hit in the window is sent, up to the 32 that a channel's
ring holds.

The relative time of a hit word is (L - ws) mod 2^20, which is below WIDTH and fits 13 bits. ``out_data`` stays stable
while ``out_valid`` is high and ``out_ready`` is low.

Trigger load
------------

The specification sets no trigger rate, but the block has a rated load. With a word offered on every hit port in every
cycle, MAX_WIDTH 1024, LATENCY 512 and GUARD 1100, it drops no hit up to the rates below. The words were spread over the
16 channels of each port in random order, with pulses up to 1000 units wide, front ends up to 300 units late and no lost
edge. One busy channel fills its ring of 32 hits at far lower rates. The measured rates are the highest at which 200,000
cycles of triggers at a fixed spacing dropped no hit, and the rated ones keep about 10% below them. A rated load holds
for any spacing that never falls below it, and runs with spacings drawn between the rated one and twice it dropped no
hit either.

=======  ==============================  ========================================
WIDTH    Highest measured rate           Rated load
=======  ==============================  ========================================
512      one trigger every 180 cycles    one trigger every 200 cycles (2.5 us)
1024     one trigger every 420 cycles    one trigger every 460 cycles (5.75 us)
=======  ==============================  ========================================

Above the rated load the block still works as specified, but drops hits at full hit rings. Each dropped hit is
counted in HIT_DROPS_N, and each event holds every hit of its window that the rings kept. DROPPED marks the events
whose windows may have lost a hit (section "Dropped hits"), so the counters give the number of hits lost in each lane
and the trailers show which events may lack them.

The limit is the cost of a scan once triggers queue. While no trigger waits, the background passes free the hits
below the floor, and a scan reads little more than its window. At WIDTH 1024 with a trigger every 420 cycles a scan
takes about 66 reads and 74 cycles a lane. Once a trigger waits behind the event being sent, no background pass runs and
the floor stays at that event's window start. The scan then frees the older hits itself and passes over the hits
between that window and its own, while the packer takes the read port for the event's hits. With a trigger every 100
to 250 cycles at WIDTH 1024 a scan takes 70 to 150 reads a lane, 30 to 70 of them freed and 15 to 40 passed over, in
80 to 190 cycles. The next header then comes about 176 cycles after the last, with the output idle for about 75 of
them, whether 1 or 8 triggers are queued. The scan does not grow with the queue, but at that cost the queue no longer
drains at a mean spacing of 175 cycles. The floor then falls behind ``now`` by the spacing of the queued triggers, and the 32 hits of a channel's ring,
about 1,000 cycles of that channel's hits at full rate, overflow once about six triggers are queued.

Time reset
----------

A time reset aligns ``now`` with the front ends' counters. At the end of cycle c+1:

- ``now`` is loaded with TIME_RESET_VALUE.
- Every pairing ring and every hit ring is emptied, and the edges and hits inside the engines are discarded.
- Every trigger in the FIFO or being scanned is marked TIME_RESET. It skips the start test and the scan, and is sent at
  its turn, in order, as a header and a trailer with no hits.
- An event being sent is cut. Its trailer follows the hit words already sent or already in the output register, carries
  TIME_RESET, and counts the hit words sent. An event whose trailer is already formed, up to four words behind
  ``out_data``, is sent whole without the flag.

For GUARD units after a time reset to the value V, while (now - V) is below GUARD, an edge that the engine takes whose
timestamp is older than V or newer than ``now`` is dropped and counted. V is the value that the time reset loaded into
``now``, and a later write to TIME_RESET_VALUE does not change it. This discards the edges that were stamped before
the reset and were still in a derandomizer or late at a front end.

Aged triggers
-------------

A trigger whose window start is 2^18 units or more older than ``now`` is marked AGED. A queued trigger marked so is sent
as a header and a trailer with no hits. An event being sent when its trigger ages is cut as for a time reset, with AGED
in its trailer, and as there an event whose trailer is already formed is sent whole without the flag. A trigger or
event marked AGED is also marked TIME_RESET by a later time reset, and one marked TIME_RESET never ages.

Dropped hits
------------

The trailer's bit 27, DROPPED, tells you that the event may lack hits that a full hit ring dropped. No register
enables or reads the flag.

The flag follows each hit writer's drop pulse, the same pulse that HIT_DROPS_N counts. The OR of the four lanes' pulses
passes two register stages, the first in the matcher and the second at the trigger FIFO. A drop is taken to arrive in
the cycle in which the second stage holds it, two cycles after the hit writer's pulse, and every cycle named below is
an arrival cycle. A time reset clears both stages. A drop that is in the hit writer's register or in the first stage
in the cycle at whose end the time reset takes effect is therefore discarded.

Let ws be an event's window start and p the cycle in which its trigger is accepted into the trigger FIFO. The event
carries DROPPED exactly when a drop arrives in a cycle c that meets all of these conditions:

- ``now`` in cycle c less ws, as a signed 20-bit difference, is not negative. Since ``now`` - ws is LATENCY + 16 in
  cycle p, this holds for the 1 + LATENCY/16 cycles before p, with LATENCY/16 rounded down, and from p on for every
  event that is not marked.
- c is no later than the cycle in which the packer pushes the event's trailer.
- If the event is marked TIME_RESET or AGED, c is no later than the cycle at whose end the mark is set.
- If c is before p, no time reset takes effect at the end of any cycle from c to p - 1.

The trigger FIFO keeps a record of the last drop: a valid bit and the drop's age, the number of cycles since its
arrival cycle, in a 15-bit count that stops at 2^14. Let D be ``now`` in the arrival cycle. Since ``now`` advances
by 16 units a cycle and a time reset clears the record, ``now`` - D is 16 times the age while the record is valid.
A time reset clears the valid bit. Otherwise an arriving drop sets it and starts the age at 1 in the next cycle, and
the bit is cleared in the cycle in which the age reaches 2^14, when D is 2^18 units older than ``now``. A trigger
accepted in cycle p starts with DROPPED set when the record is valid and D is not older than ws, which holds while
the age less one is at most LATENCY/16 rounded down, or when a drop arrives in cycle p. Such a drop always meets the
first condition, because ``now`` - ws is then at least 16. The test takes LATENCY as it stands in cycle p, which is
the LATENCY of the trigger's window, since LATENCY may only be written with triggers disabled.

From then on, every arriving drop sets the flag of each trigger in the FIFO, of the trigger being scanned or waiting
for the packer, and of the event in the packer, unless that trigger is marked. A trigger that moves from the FIFO to
the scan, or from the scan to the packer, in the cycle of an arrival takes the drop with it, as it takes a time reset.
Bit 27 of the trailer is the event's flag, which a drop arriving in the cycle in which the trailer is pushed also
sets unless the event is marked.

The ageing of the record never removes a drop that counts for a trigger being accepted, because ``now`` - ws is then
LATENCY + 16, below 2^18. It keeps an old drop from aliasing across the 2^20 wrap, where a drop 2^19 + 2^17 units old
would read as newer than ws in a signed 20-bit test of the two times.

DROPPED is independent of the other flags. A trigger dropped at a full trigger FIFO has no event, and the next accepted
trigger, which carries LOST, can carry DROPPED too. An event cut by a time reset or by ageing carries DROPPED beside
TIME_RESET or AGED when a drop met the rule up to the cut, and so can a marked trigger that is sent with no hits.

Every event that is not marked TIME_RESET or AGED, and whose window holds the leading time L of a hit dropped since the
last time reset, carries DROPPED, provided that the hit was not stamped later than ``now``. The hit is dropped at its
write, which comes after its trailing edge and before the scan of any window that holds it starts. Its drop therefore
arrives with ``now`` not older than L, and so not older than ws, and before the trailer. The flag is conservative. An
event close in time to a burst of drops may carry DROPPED although its own window lost nothing. A hit stamped later than
``now`` can be dropped before ``now`` reaches the start of a window that holds it, and that event may then lack the
flag. A marked event has lost its window or the rest of it anyway, which its TIME_RESET or AGED flag tells you. Edges
that the pairing engines drop, counted in EDGE_DROPS_N, never set DROPPED.

The flag takes 28 flip-flops: the two stages, the age and its valid bit, a flag in each of the eight FIFO entries,
and the flags of the scan stage and the packer.

Register block
==============

The register port is synchronous to ``clk_reg`` with a four-phase handshake. You raise ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, hold them until ``reg_ack`` is high, then lower ``reg_req``. The block lowers
``reg_ack`` after it sees ``reg_req`` low, and you may raise ``reg_req`` for the next access once you have sampled
``reg_ack`` low. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.

Every register-port input is registered on ``clk_reg`` at the port. The request flop is reset by the synchronized
``rst_reg_n``. The write, address and data flops have no reset, are loaded only when a new request is taken, and hold
their values through a register-port reset, so that an access executes intact or not at all. The registered request
crosses to ``clk_core`` through a two-flop synchronizer. On its rising edge the core samples the write flag, address and
data, which are stable, executes the access in that cycle, and raises its acknowledge, which crosses back through a
two-flop synchronizer into ``clk_reg`` and drives ``reg_ack`` from a flop. The core lowers its acknowledge when it sees
the request low.

The registers live in the core domain. None has a side effect on read, so an access repeated after a core reset is
harmless. A write takes effect in the cycle after the access executes. A counter read returns its value in the cycle in
which the access executes. Addresses not listed read 0 and ignore writes, and every access is acknowledged.

=======  =================  ======  ============  =====================================================================
Address  Register           Access  Reset         Content
=======  =================  ======  ============  =====================================================================
0x00     ID                 RO      0x7DC0_0004   Identification. Releases 2.0 to 3.0 read 0x7DC0_0001 to 0x7DC0_0003
0x01     CONTROL            RW      0x0000_0001   [0] TRIGGER_ENABLE. With 0, trigger commands are ignored and not counted
0x02     MAX_WIDTH          RW      1024          [11:0] Longest paired width in units. A write above 4095 stores 4095
0x03     LATENCY            RW      4096          [16:0] Trigger latency in units. A write above 131071 stores 131071
0x04     WIDTH              RW      2048          [12:0] Window width in units. A write above 8191 stores 8191
0x05     GUARD              RW      2048          [15:0] Guard time in units. A write above 65535 stores 65535
0x06     TIME_RESET_VALUE   RW      0             [19:0] Value loaded by a time reset. Bits [31:20] are ignored
0x07     NOW                RO      0             [19:0] ``now``
0x08+N   EDGE_DROPS_N       RO      0             Edges dropped by lane N's pairing engine (N = 0..3)
0x0C+N   HIT_DROPS_N        RO      0             Hits dropped at a full hit ring of lane N (N = 0..3)
0x10     TRIGGERS           RO      0             Trigger commands accepted or dropped
0x11     TRIGGERS_LOST      RO      0             Triggers dropped at a full trigger FIFO
0x12     EVENTS             RO      0             Trailers sent
0x13     CMD_RESERVED       RO      0             Reserved commands received
0x14     STATUS             RO      0             [0] EVENT_PENDING (section "Event pending"). Release 2.0 reads 0 here
=======  =================  ======  ============  =====================================================================

Counters are 32 bits, wrap, and are cleared only by a core reset. Unused bits read 0. Keep
LATENCY + MAX_WIDTH + GUARD below 2^18, which the field limits guarantee.

Queued triggers keep the window taken at their acceptance, but the start test, the floor F and the expiry tests use the
current values. Change LATENCY, WIDTH, MAX_WIDTH and GUARD only while CONTROL.TRIGGER_ENABLE is 0 and STATUS reads 0,
because a trigger accepted soon after LATENCY is raised, or a queued trigger after MAX_WIDTH or GUARD is lowered, can miss
hits. Triggers ignored while TRIGGER_ENABLE is 0 use no event ID.

Event pending
-------------

Release 2.1 added the STATUS register, and its ID reads 0x7DC0_0002, so that software can tell whether STATUS is
there. Releases 3.0 and 3.1 keep it and read 0x7DC0_0003 and 0x7DC0_0004. Every other register, the word formats
and the timing of every port are as in release 2.0.

EVENT_PENDING, STATUS bit 0, is 1 in a cycle exactly when a trigger has been accepted and its event has not yet left
the block. An event is pending from the cycle in which its trigger is pushed into the trigger FIFO, its acceptance
cycle, up to and including the cycle in which its trailer is transferred on the output stream. A trigger command
sampled at the end of cycle c takes effect at the end of cycle c+1 and is pushed in cycle c+2, so STATUS is 1 from cycle
c+2. If the trailer is transferred in cycle u and no other event is pending, STATUS is 0 from cycle u+1. A core reset
clears it with the events.

A read of STATUS returns the bit of the cycle in which the access executes. Bits 31:1 read 0, and a write is
acknowledged and ignored.

The bit follows the triggers and the trailers alone:

- A trigger ignored while TRIGGER_ENABLE is 0 is never pending.
- A trigger dropped at a full trigger FIFO is never pending. The FIFO is full in that cycle, so the bit is 1 anyway.
- An event whose window a time reset discards, an event that a time reset or ageing cuts, and an aged trigger are
  pending until their trailer is transferred, since each is sent as a header and a trailer with its flag.
- Hits arriving, the pairing engines and the scanners' background passes never set it.
- With ``out_ready`` held low, an event stays pending until its trailer is taken.

With TRIGGER_ENABLE at 0 no trigger can be accepted, so a read of 0 then holds until TRIGGER_ENABLE is set again.

In the logic, the bit is the OR of the push into the trigger FIFO, the FIFO's count not zero, the trigger in the scan
stage (``scan_valid``), and the packer's event in progress (``busy``) or its words not yet transferred (``reserve`` not
zero). The lane scanners' channel contexts are not part of it. STATUS is decoded from the registered address, as every
read is, and adds no flip-flop.

TRIGGERS, TRIGGERS_LOST and EVENTS follow the bit two cycles later, because their increments are registered before
the counters. A trigger pushed or dropped in cycle p is counted in TRIGGERS, and a dropped one in TRIGGERS_LOST, from
cycle p+2. A trailer transferred in cycle u is counted in EVENTS from cycle u+3, two cycles after the bit falls. In
every cycle t, TRIGGERS - TRIGGERS_LOST - EVENTS (mod 2^32) is therefore the number of events pending in cycle t-2.
The difference agrees with the bit when no trigger was pushed in cycles t-1 and t and no trailer was transferred in
cycles t-2 and t-1. Release 2.0 has no STATUS, and there you read the three counters in turn and compare them.

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock. ``rst_core_n`` is
also synchronized into ``clk_reg``. With ``test_mode`` high the synchronizers are bypassed and the reset pins act
directly.

A core reset alone clears every core register, counter and FIFO, empties the rings, returns the configuration registers
to their reset values, sets ``now`` to 0, and holds ``hitN_ready`` and ``out_valid`` low. Inside ``clk_reg`` it clears the
acknowledge synchronizer and ``reg_ack``, so no acknowledge leaves the block while the core is in reset. A register
access that is pending during a core reset waits, and is executed once the core is out of reset.

A register-port reset alone clears the request flop, the acknowledge synchronizer and ``reg_ack``, and holds
``reg_ack`` low. The core sees the request fall and lowers its acknowledge without executing anything more. An access
whose request had not reached the core may be executed or not, but never in part.

Both resets must be held low for at least 4 ``clk_reg`` periods (400 ns), which covers every synchronizer and both
halves of the handshake. Both resets together act as each alone. An access may start in the first ``clk_reg`` cycle
after ``rst_reg_n`` rises. A port is never ready while the logic behind it is in reset.

Reset of the acknowledge path
-----------------------------

The acknowledge synchronizer and ``reg_ack`` are cleared while either reset is asserted, through the AND of the
synchronized ``rst_reg_n`` and the copy of ``rst_core_n`` synchronized into ``clk_reg``. Synthesis warns that this
clear may see a pulse when its two inputs change on one ``clk_reg`` edge. No such pulse can clear these flops or
release them wrongly, for the reasons below.

Both inputs come from reset synchronizers clocked by ``clk_reg``. Each falls as soon as its pin falls, but rises only
at a ``clk_reg`` edge, two edges after its pin rises. Either input therefore stays low for more than one ``clk_reg``
period, so the clear never sees a short low pulse. Every clear of these flops is a real reset and acts as described
above. When both inputs rise at the same edge, the clear rises once. The netlist builds the AND as one gate behind
the two bypass multiplexers, so a change of one input alone cannot make it pulse either.

The only pulse comes when one input rises at a ``clk_reg`` edge and the other pin falls a few nanoseconds later. The
clear then rises briefly between two low states. This is a short release, never a short clear. It begins just after
the edge and ends when the second reset asserts, well before the next edge 100 ns later, so no clock edge reaches the
flops while it lasts. They load nothing and are still at 0 when the clear falls again. Even a clock edge inside the
pulse could not set ``reg_ack`` or the second synchronizer stage, because each of them loads a flop that the same
clear holds at 0. Only the first stage samples the core's acknowledge, and the clear resets it again before the next
edge can pass it on.

The release of the clear follows a ``clk_reg`` edge through the synchronizer's last flop and that gate, so it is
timed for recovery and removal like any other ``clk_reg`` path. In the sign-off timing of release 1.0 both checks on
these three flops have positive slack at every corner, the smallest being 0.09 ns of removal at the fast corner.

After any of these cases the handshake continues from the reset that is still asserted. Each reset is held for at
least 400 ns, and in that time the core lowers any acknowledge that it has raised, because it is either in reset or
sees the request low. The acknowledge path is therefore released with the core's acknowledge low, or high only for an
access that the core executed after its own reset.

With ``test_mode`` high the reset pins reach the clear directly, so its release is no longer tied to a ``clk_reg``
edge. A pin pulse that spans an edge then lets the first stage load the acknowledge until the clear returns. Scan
patterns should therefore never release one reset pin while they assert the other.

Test
====

Scan is full. Every flip-flop becomes a scan flip-flop, stitched by location after placement into eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``. The ``clk_reg`` flip-flops form a chain of their own, and no chain ends on a
synchronizer's first stage. Every clock gate (section "Clock gating") takes ``scan_en`` as its test enable, so
every gated flip-flop is clocked while the chains shift.

Memories and wrappers
=====================

The wrappers give one write port 0 and one read port 1, both registered at the rising edge. Read data is registered in
the wrapper at the next rising edge, so a read requested in cycle c returns data in cycle c+2. Port 0's read data is
not used.

===============================  ================================  ===================================
Function                         IHP SG13G2                        sky130
===============================  ================================  ===================================
Pairing ring, 256x32             RM_IHPSG13_2P_256x32_c2_bm_bist   sky130_sram_1kbyte_1rw1r_32x256_8
Hit buffer, 512x32               RM_IHPSG13_2P_512x32_c2_bm_bist   sky130_sram_2kbyte_1rw1r_32x512_8
Clock gate with test enable      sg13g2_slgcp_1                    sky130_fd_sc_hd__sdlclkp_2
===============================  ================================  ===================================

The sky130 macros give read data after the falling edge and have typical views only, so they are timed with a 10%
derate at every corner. The IHP macros' DLY pins are tied high and their BIST ports are held inactive.

Size
====

At DERAND_DEPTH 16 the sky130 build of releases 3.1 and 3.2 synthesizes to 44,825 cells and eight SRAMs, of which 11,503
are flip-flops and 432 clock gates. The standard cells take 0.47 mm\ :sup:`2` and the SRAMs 1.90 mm\ :sup:`2`. The
first estimate of about 36,000 cells left out three parts that the function needs: the engines' head and next copies
of each channel's two oldest timestamps, the scanners' per-channel results, and the derandomizers, which hold their
entries in flip-flops. The planned size was therefore about 49,000 cells, and release 2.1's sources synthesized to
48,870. The clock gating of release 3.0 takes the hold muxes off the gated flip-flops, so about 5,400 cells fewer,
and release 3.1's hold lags add 116 flip-flops in about 540 cells. No flip-flop of the netlist is constant or a copy
of another (``make count-flops``). Scan adds no cells at synthesis, because every flip-flop is replaced by its scan
twin after the floorplan.

==============================================  =========  ===========
Unit                                            Cells      Flip-flops
==============================================  =========  ===========
Derandomizers (4)                               3,456      1,760
Pairing engines (4), head and next copies       4,799      2,688
Pairing engines (4), other                      13,733     1,572
Hit writers (4)                                 2,273      556
SRAM ports (8 SRAMs)                            692        216
Hold lags (4)                                   537        116
Scanners (4)                                    6,383      1,160
Packer                                          7,975      1,863
Trigger FIFO, time base and matcher             2,936      975
Register file and port                          2,021      587
Resets, synchronizers and ports                 20         10
Total                                           44,825     11,503
==============================================  =========  ===========

A cell that is not a flip-flop, clock gate or SRAM counts toward the units whose registers it feeds, shared equally
where it feeds several, so the rows add up to the total. A clock gate counts toward the unit of its registers. The
16-to-1 selection of the head and next copies is counted under the engines' other logic. The flip-flops of the
DROPPED flag are counted under the trigger FIFO and matcher, except the packer's own flag.

Floorplan and clocking
======================

The outline, the keep-out, the rows of SRAMs, the pin edges, the power grid and the clock trees are given in the
floorplan guide, "tdc_evb floorplan and clocking". The outline was derived there from the netlist at RTL freeze and
is now fixed.
