====================================
Run 044: clock gating of release 3.0
====================================

The release 2.1 patch was folded into ``rtl/``, ``model/`` and ``tb/`` (commit 8eafdcc), so that the testbench equals
the locked copy, and ID reads 0x7DC0_0003. The clock-enable report then gave each register group's load share on the
sustained workload, and every group of 8 or more flip-flops under a quarter of the cycles got a clock gate (commits
571a537 and 9cd59ee). These runs judged the gated RTL in a working build of commit 9cd59ee.

Clock-enable report
===================

``make clock-enable`` lists the flip-flops of the RTL by structure, runs ``+test=workload`` with a dump of the design,
and writes ``doc/clock_enable.txt``. Its flop total is checked against the synthesized netlist (11,279 listed against
11,224 synthesized, 0.49% apart, since synthesis drops 55 bits that nothing reads), and each instance must have at
least as many flops in the list as in the netlist. ``make clock-enable-case`` shows it failing on a dump cut short
(8,101 clock edges where the run took 14,240 cycles) and on a list without one engine channel's 51 flops.

===========================================  ==============  ==============
Figure                                       Release 2.1     Release 3.0
===========================================  ==============  ==============
Clock gates                                  78              428
Flip-flops behind a gate                     3,087 (27.3%)   8,895 (78.9%)
Groups of 8 or more under 25% left ungated   112 (4,972)     0
Synthesized cells                            48,862          43,465
Flip-flops in the netlist                    11,224          11,224
Synthesis's own slack estimate               +0.36 ns        +0.04 ns
IHP netlist, cells                           57,372          49,414
===========================================  ==============  ==============

The report's release 2.1 column comes from the same script on commit 8eafdcc, the folded sources before gating. The
gated registers lose their hold muxes, which takes 5,400 cells out. Synthesis now reports only 0.04 ns in hand
by its own layout estimate, where it had 0.36 ns, because it trades spare time for area. The worst path is the same,
the engine's replay into the copy select and width compare, and the layout's repairs recover the margin (run 045).

Function
========

The sign-off command's function checks passed on the gated RTL::

   signoff run signoff/tdc_evb.toml --only lock,design,bench
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 942 s
   figures: bench_hit_stall_cycles=0 bench_event_overhead_cycles=2 bench_cycles=14240 bench_overload_hit_drops=4473 bench_overload_dropped_events=61

The figures equal release 2.1's. The IHP netlist of the gated sources, with ``sg13g2_slgcp_1`` in every gate, passed
all twelve runs (``make ihp-bench``: 0 of 12 runs failed). A bench that ran the gated RTL and release 2.1's RTL side
by side on random traffic with time resets, count resets, back-pressure, configuration writes and register reads
found no output difference over 60 seeds and 4 random starts, and found the difference of a planted one-line timing
change. That bench was a probe and is not in the repository.

Mutants
=======

The sign-off command's mutant check passed (``--only mutants -j 4``): 28 of 30 caught in the whole draw (at least 85%
needed), 17 of 20 in the control logic (at least 70%), with three others proved equivalent by the command itself.

=========  ======================================================================  ===============================
Survivor   Mutation                                                                State
=========  ======================================================================  ===============================
13         Bit 3 of ``now - stamp`` stuck at 0 in the trigger FIFO's age test      As in release 2.x
29         ``!rst_n || time_reset`` dropped from one ring gate's enable            Not equivalent: a time reset
                                                                                   leaves that channel's count set
91         The scanner's ``context_freeing_flag`` never reset                      New, by the gating
93         The age test's upper bound stuck at 1                                   New in this draw
95         ``state == IDLE`` stuck at 1 in the scanner's ``pass_start``            Release 2.x's survivor 93
=========  ======================================================================  ===============================

Release 2.x's survivor 23 is now proved equivalent by the sign-off command, and no longer survives. Survivor 29 is a
real gap of the locked testbench, which issues no time reset while leading edges wait on every channel. A stale count
then pairs old leading edges with new trailing edges and miscounts EDGE_DROPS_N. The test for it stands outside the
locked testbench (``make ring-reset``), which passes on the RTL and fails on the mutant (``make
ring-reset-case``: one hit word paired from a stale leading edge, and EDGE_DROPS_1 short by one).

``make prove-mutants`` proves 13, 91 and 95 equivalent in about five minutes, with ``scan_en`` held at 0. With it
free the checker refuted 91 on traces in which ``scan_en`` toggled. Survivors 91 and 95 gave no answer on the gated
modules within the budget, so their proofs go through copies whose gates are rewritten as load enables, in three
steps each checked both ways. Survivor 93 is refuted at the trigger FIFO, where ``now`` is a free input that can jump
past an entry's window, and undecided at the matcher, where the time base drives it (1,000 s). Its entries are
tested every 8 cycles while ``now`` advances 16 units a cycle, so an entry is marked aged within 128 units of 2^18,
long before it could reach 2^19, and no test can tell the mutant apart while that holds. It stays listed, with that
argument, in ``formal/open/93.patch``.
