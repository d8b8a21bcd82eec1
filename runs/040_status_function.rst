==========================================
Run 040: function of release 2.1's sources
==========================================

The patched copy (``eco/status.patch`` on ``rtl/``, ``model/`` and ``tb/``, as ``make eco-src`` applies it) was
judged in a working build of commit 3fd5fa4, whose patch, hand mutants and bench are those of commit e3056aa. The
runs below are the testbench, the hand mutants of the new logic with their bad-input case, and the sign-off
command's function checks of the change's configuration. The sign-off command's own mutant check, the IHP
netlist's bench runs and the stream comparison ran in the clean sign-off of run 042.

Testbench
=========

The twelve runs of ``tb/runs.txt`` pass on the patched sources, with the RTL assertion that compares the bit with a
shadow count of pushes less trailer transfers active in every cycle. They ran once in the simulator as the first
twelve rows of the hand-mutant batch (``BENCH PASS`` on each) and again in the sign-off command's bench::

   signoff run signoff/tdc_evb_eco.toml --only lock,design,bench,coverage -j 4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 1669 s
   PASS  coverage     3 of 3 items passed, 1672 s
   figures: bench_hit_stall_cycles=0 bench_event_overhead_cycles=2 bench_cycles=14240 bench_overload_hit_drops=4473 bench_overload_dropped_events=61

The figures equal release 2.0's: STATUS and the new reads add no stall, no cycle to an event and no drop.

Hand mutants
============

``make status-mutants`` put each of the 19 mutants of ``tests/cases/status_mutants/mutants.tsv`` into one copy of
the patched sources behind a plusarg and ran the twelve runs for the sources and for each mutant from one compile
(240 runs, 81 s on four cores). All 19 were caught:

==  ==========================  ====================================================  ===========  =====  =========
No  Mutant                      Change                                                Runs failed  Bench  Assertion
==  ==========================  ====================================================  ===========  =====  =========
1   pending_without_push        the push term dropped from the OR                     12           3      12
2   pending_without_fifo        the FIFO term dropped                                 12           7      12
3   pending_without_scan        the scan term dropped                                 12           7      12
4   pending_without_packer      the packer's terms dropped                            12           7      12
5   push_from_command           the command port's trigger in place of the push       12           3      12
6   scan_unmarked_only          a marked trigger in the scan stage left out           2            2      2
7   pending_with_lane_reads     the lane scanners' reads, background passes included  12           7      12
8   packer_without_busy         busy dropped                                          2            2      2
9   packer_without_reserve      the output words dropped                              12           3      12
10  reserve_above_one           a single word left out                                12           3      12
11  occupied_above_one          a single entry left out                               12           7      12
12  occupied_when_full          the FIFO counted only when full                       12           7      12
13  status_wrong_address        STATUS decoded at 0x15                                9            9      0
14  status_bit_one              the bit in bit 1                                      9            9      0
15  status_stuck_low            the bit stuck at 0                                    9            9      0
16  status_stuck_high           the bit stuck at 1                                    12           12     0
17  status_inverted             the bit inverted                                      12           12     0
18  status_high_bits            the bit copied into bit 31                            9            9      0
19  id_unchanged                ID of release 2.0                                     12           12     0
==  ==========================  ====================================================  ===========  =====  =========

"Bench" counts the runs that the testbench's own STATUS and ID checks failed, and "Assertion" those that the RTL
assertion failed. Every term of the OR is caught by the bench's reads alone, not only by the assertion, which the
netlists do not carry. Mutants 6 and 8 are caught in two runs only, the directed reads of ``+test=registers`` and
its seed.

``make status-mutants-case`` gave the check three rewrites that change no output (a lost trigger left out of the
push term, the OR's terms reordered, ``out_valid`` in place of the reserve count, which is G8's spare-buffer form).
The check reported all three as surviving and failed, as it should.

CI
==

``.ci/run`` on a clean clone of commit 3fd5fa4 with an empty HOME gave ``9 passed, 0 failed`` in 952 s, while the
clean sign-off of run 042 ran beside it. Its lane of the patched copy (lock, design and bench of the change's
configuration, the hand mutants and their case) passed in 904 s, most of it the bench's compile.

Not run here
============

Gate-level runs and the sign-off command's mutant check of the change's configuration are part of run 042.
