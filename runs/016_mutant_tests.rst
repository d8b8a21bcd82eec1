========================================
Run 016: tests for the surviving mutants
========================================

The mutant run of run 014 left six survivors. Two are equivalent by reading. The other four change only timing or a
case that the specification left open: a scanner context never freed in lane 2, the fetch and fetch-wait channel
matches of lane 3's engine, and the inverted upper bound of lane 2's scanner age test. Each got a bound or an
outcome in the specification, taken from the RTL's structure and measured in simulation, and a testbench check.

Bounds and outcome
==================

=================================  ==============================================  ==================  ===========
Behaviour                          Specified                                       Measured            Check
=================================  ==============================================  ==================  ===========
Start condition to header, with    at most 20 + H cycles, H the most hits that     H + 17 or H + 18    20 + H
the output free                    one lane's rings hold when the scan starts      (H = 16 to 48),
                                                                                   6 with empty rings
Engine hold after lost trailing    at most 2 + 4r + m cycles, 92 at worst          18 in the test      19 in the
edges                                                                                                  test, 92 in
                                                                                                       every run
Leading edge stamped after now     dropped by the sweep, unless its trailing edge  hit sent with its   hit in the
                                   follows in the next cycle, whose hit waits in   window              event
                                   its ring for its window
=================================  ==============================================  ==================  ===========

The scan bound follows from the scanner reading one hit a cycle. Its four contexts cover the three cycles in which a
read waits for its decision, so even a lane of single-hit channels is read at that rate, and the 20 cycles leave two
over the measured overhead. The window run sends triggers over rings of 16, 32 and 48 hits a lane, in one channel,
four or sixteen, and empty. With one context never freed, a lane of single-hit channels issues three reads in four
cycles, and the first case came 38 cycles after its start condition against a limit of 36.

A hold lasts 2 cycles and 4 for each copy of its own channel that the trailing edge waits for, plus one for each read
chosen ahead for a lower channel. The edges run fills every derandomizer with a chain of expired edges on channel 14,
then lets channels 0 to 13 each lose both copies, and then makes channel 15 drop two expired edges and wait for its
head copy. By the fetch order 12 reads go ahead of it, so the hold is 2 + 4 + 12 = 18 cycles, and hitN_ready stays
low as long on every port. The check allows 19. A duplicate fetch of one lower channel, which either mutant causes,
adds two reads ahead of channel 15. Every run also fails if hitN_ready stays low for more than the 92-cycle worst
hold.

A leading edge stamped later than now reads as expired at the sweep, whose age is unsigned, so the sweep drops it at
its first visit. A trailing edge taken right after it on the same port is decided first and pairs with it, and the
hit waits in its ring until a window holds it. The edges run stamps leading edges 4000 units ahead on channel 9 of
every port with the trailing edge in the next cycle, and on channel 10 with the trailing edge after the sweep, and
then sends the trigger whose window holds them. The model takes such a leading edge as swept from two cycles after it
is taken, unless the trailing edge comes in the next cycle.

The two equivalent survivors keep their argument, which rests on reading, since their proofs did not finish. The age
test of the trigger FIFO compares a 20-bit difference with 2^18, which reads only bits 19 and 18, so bit 3 stuck at 0
changes nothing. In land_here a pop of the same channel overrides every landed copy but next_time, and next_time is
read only while next_valid is set and is rewritten when it is, so decide_pops_here[13] stuck at 0 is not seen.

Each check seen to fail
=======================

The bench was built on the mutated netlist of run 014's draw, saved from its build folder, and run with each
survivor switched on. Each new check failed on its mutant and every run passed with no mutant::

   mutant 19  (scanner context, lane 2)      window: BENCH FAIL event 20 (header at cycle 15252, trailer at 15317): header 38 cycles after the trigger could start
   mutant 21  (fetch_channel match, lane 3)  edges:  BENCH FAIL hit3_ready low for 20 cycles in a row behind the fetches of lower channels
   mutant 97  (fetch_wait match, lane 3)     edges:  BENCH FAIL hit3_ready low for 20 cycles in a row behind the fetches of lower channels
   mutant 108 (age test bound, lane 2)       edges:  BENCH FAIL event 35 (header at cycle 11797, trailer at 11882): hit word 52 is 0x563b703d, expected 0x52440030

Mutant run
==========

``signoff run signoff/tdc_evb.toml --only mutants -j 6`` ran on commit 9bf3ad2, whose RTL is that of commit
8024d88, after the removal of constant and duplicate flip-flops. The draw kept its numbers, and only the line
numbers of the engine moved::

   PASS  mutants      2 of 2 items passed, 429 s
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 19 was caught by the window run, and 21, 97 and 108 by the edges run. The survivors are the
two equivalent ones and control mutant 92, 'state == IDLE' stuck at 1 in pass_start of lane 1's scanner, which run
014's proof had shown equivalent. This time its proof reached its 20-second CPU limit without an answer. By reading,
the stuck term only lets a channel be entered while a pass yields to a scan or drains, and the drain clears every
context and reloads the pending channels before the next pass, so no port sees it.

=========  ================================  ================================
Draw       Run 014                           This run
=========  ================================  ================================
all        26 of 30 caught, 4 survivors      28 of 30 caught, 2 survivors
control    18 of 20 caught, 2 survivors      19 of 20 caught, 1 survivor
=========  ================================  ================================

The function checks (lock, design, bench, coverage) passed on the same commit. Lines stay at 99.79% and branches at
99.74%, and the runs take 5 to 6 s of simulation (was 4.2 s) of the 40 s that the bench may take. An earlier mutant
run on commit 394aa35, before the overload run's check for a drop, gave the same verdicts.

Not checked
===========

The hold check covers one arrangement of fetches, in which channels 0 to 13 fetch ahead of channel 15. A duplicate
fetch on channel 14 or 15 would not show there. The scan bound is checked only where the bench knows H, on rings
that it filled after emptying them. The future-stamped leading edges are 4000 units ahead, well inside the 2^18 units
that the specification allows, and each is the only pending edge of its channel.
