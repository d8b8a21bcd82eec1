========================================
Run 017: trigger overload and rated load
========================================

Design review finding A2 left the block's behaviour at high trigger rates open. With every hit port at full rate,
WIDTH 1024 and a trigger every 100 to 250 cycles, the events left more slowly than the triggers came and the hit
rings overflowed. The specification set no trigger rate. This run added a testbench run for that load, found the
cause from probe figures, and measured the highest trigger rate that drops no hit.

Overload run
============

``+test=overload`` offers a word on every hit port in every cycle (MAX_WIDTH 1024, LATENCY 512, GUARD 1100, WIDTH
1024) for 12,000 cycles with a trigger every 100 to 250 cycles, then drains. Every event is compared word for word
with the model and every register read with its counts. A hit whose ring may or may not have been full is settled
by the first complete event that holds it, and later events must agree with that. The run reads HIT_DROPS_N at the
end and prints the sum. The sign-off bench already has its limit of twelve runs, so the overflow run ends with the
overload run and prints the figure::

   overload: 5606 hits dropped at full hit rings, 0 triggers lost, 19608 hits in doubt in the model, 7467 of them settled by the events
   FIGURE overload_hit_drops 5606
   BENCH PASS

The hits still in doubt lie in no window, so no event shows whether they were kept. The overflow run takes 22,576
cycles (was 8,536), and the whole bench 5 to 6 s of simulation in sign-off (was 4.2 s) of its 40 s. The run fails if
it drops no hit, since it would then not have overloaded the block. In the overflow run it dropped 4,362 hits, and
sign-off reports that figure as bench_overload_hit_drops.

The trailer has no flag for a dropped hit. Its flags are LOST, TIME_RESET and AGED, and the overload run checks that
none of them is set. A dropped hit shows only in HIT_DROPS_N.

Cause
=====

The overload run also prints, for each queue depth at a header, the cycles since the last header and the output's
idle cycles while the event was due. ``tb/overload_probe.sh -s -j 2 -c 12000 1024:100:250 1024:420`` binds a probe
into the lane scanners and prints each lane's scans by the number of triggers in the FIFO at the scan's start. Lane 0
gave::

   probe: WIDTH 1024 gap 100 to 250: 5606 hits dropped
   probe:   lane 0: 2 in the trigger FIFO, 5 scans, 88 cycles, 75 reads (27 freed, 21 passed over, 16 in the window), 10 cycles of packer reads
   probe:   lane 0: 6 in the trigger FIFO, 20 scans, 104 cycles, 87 reads (39 freed, 21 passed over, 14 in the window), 14 cycles of packer reads
   probe:   lane 0: 8 in the trigger FIFO, 7 scans, 80 cycles, 67 reads (24 freed, 19 passed over, 13 in the window), 11 cycles of packer reads
   probe: WIDTH 1024 gap 420 to 420: 0 hits dropped
   probe:   lane 0: 1 in the trigger FIFO, 29 scans, 74 cycles, 66 reads (18 freed, 0 passed over, 32 in the window), 0 cycles of packer reads

Over all lanes and depths of the overloaded run, a scan took 70 to 150 reads and 80 to 190 cycles, with no trend in
the depth. The testbench's own figures at the headers of the same run:

=====================  ======  ===========================  ============================
Queued behind header   Events  Header to header (cycles)    Output idle while due
=====================  ======  ===========================  ============================
2                      3       188                          73 on average, 80 at most
6                      19      176                          82 on average, 123 at most
7                      25      178                          76 on average, 113 at most
8                      11      166                          73 on average, 130 at most
=====================  ======  ===========================  ============================

The suspected cause was that a scan walks each ring from a read pointer that the floor holds at the oldest pending
window, so that with k triggers queued it passes over the hits of k - 1 earlier windows. The figures do not show
that. The floor is the window start of the event being sent, and neither the scan nor the output's idle time grows
with the queue. What changes is whether a trigger waits at all. While none waits, the background passes free the
hits below the floor and a scan reads little more than its window. Once one waits, no background pass runs, so the
scan frees the older hits itself and passes over those between the event being sent and its own window, while the
packer takes the read port for that event. The next header then comes about 176 cycles after the last, slower than
the mean trigger spacing of 175 cycles, and the queue does not drain. The floor falls behind by the queued triggers'
spacing, and a channel's 32-hit ring, about 1,000 cycles of its hits at full rate, overflows at a queue of about six.

Rated load
==========

``tb/overload_probe.sh -j 4 -c 200000 512:170 512:180 512:200:400 1024:400 1024:420 1024:460:920`` built the
testbench on the RTL of commit 8024d88 and ran 200,000 cycles at each point (WIDTH:GAP, or a spacing drawn from a
range)::

   probe: WIDTH 512 gap 170 to 170: 7898 hits dropped
   probe: WIDTH 512 gap 180 to 180: 0 hits dropped
   probe: WIDTH 512 gap 200 to 400: 0 hits dropped
   probe: WIDTH 1024 gap 400 to 400: 8 hits dropped
   probe: WIDTH 1024 gap 420 to 420: 0 hits dropped
   probe: WIDTH 1024 gap 460 to 920: 0 hits dropped

Shorter runs of 60,000 cycles on the RTL of commit 9971ade placed the edges between 170 and 180 cycles and between
390 and 420 cycles. The specification now rates the block, in its section on trigger load, at about 10% below the
highest rate measured.

=======  ==================================  ====================================
WIDTH    Before                              After
=======  ==================================  ====================================
512      no rate given                       rated one trigger every 200 cycles
1024     no rate given, drops at 100-250     rated one trigger every 460 cycles
=======  ==================================  ====================================

Not checked
===========

The ratings hold for the random traffic of the testbench, where every channel of a port is equally likely. A port
whose hits crowd a few channels fills those rings sooner, and no run measured that. Nothing was changed in the RTL,
so the open row for the trigger rate in the sign-off pending list is for the project to update.
