===============================================
Run 022: clean rebuild with the final testbench
===============================================

``make signoff`` ran on a fresh clone of commit 9bf3ad2 with an empty build folder, at four threads for the flow
and six for the sign-off command, each stage started by hand so that its time was taken. The commit has the
testbench of runs 016 and 017 and the record of run 021.

==================  =========
Stage               Time (s)
==================  =========
Kit set-up          1
Synthesis           10
Floorplan           9
Global placement    13
Legal placement     9
Trees and routing   50
ECO                 24
Final and GDS       22
IHP reference       7
``make signoff``    2,417
==================  =========

::

   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_overload_hit_drops
   SIGNOFF FAIL tdc_evb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed

Every check but record passed, and every own script passed, count-flops among them (0 flops constant, duplicate or
unread). The overload run gave the bench a new figure, which the record did not hold. It was written with
``--only bench --record``, and the figures of the size, placement, slack, power, routing and constraint checks were
renewed from this build at the same time, so that the record holds the rebuilt block (commit 87fe155).

The final DEF and the synthesized netlist of this run are bit for bit those of run 021, which ran the same flow on
another clean clone, so the flow repeats exactly at four threads. The testbench of runs 016 and 017 caught 28 of
30 mutants and 19 of 20 in control logic. The survivors are mutants 13 and 23, equivalent by reading (run 014),
and mutant 92 (``state == IDLE`` stuck at 1 in lane 1's scanner), whose proof ran out of time here although run
014's draw proved it equivalent.

==========================================  ================  ================
Figure                                      Run 021           Run 022
==========================================  ================  ================
Setup WNS, functional / shift, ss           +1.557 / +3.989   +1.557 / +3.989
Hold WNS, ff                                +0.068 ns         +0.068 ns
Mutants caught (all / control)              26/30, 17/20      28/30, 19/20
Hits dropped in the overload run            not run           4,362
Bench cycles (workload)                     14,168            14,168
==========================================  ================  ================
