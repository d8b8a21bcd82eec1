===========================================
Run 029: make signoff of release 1.1
===========================================

``make signoff`` ran on a fresh clone of commit 21764e2 with an empty build folder and an empty home folder. Every
stage from the kit set-up to the GDS was rebuilt, each started by hand so that its time was taken, with four
threads for the flow and eight for the sign-off command. This is the run that signs the block off for release
1.1. The final DEF is bit for bit that of the working build of run 028, and the synthesized netlist and the legal
placement are bit for bit those of run 023, so every change lies in the clock trees and what follows them.

==================  ===========  ===========
Stage               Run 023 (s)  Run 029 (s)
==================  ===========  ===========
Kit set-up          0            1
Synthesis           9            14
Floorplan           8            9
Global placement    13           17
Legal placement     9            10
Trees and routing   46           57
ECO                 24           34
Final and GDS       19           24
IHP reference       6            7
``make signoff``    2,279        3,405
==================  ===========  ===========

``make signoff`` took longer than in run 023 because the project's CI ran beside it on the same machine.

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   signoff: sign-off command and own scripts passed

The lock check had nothing to compare, since the clone stood where the locked copy cannot be read. Run 030 judged
the same build from the working checkout, where it can. The verdict lines, the worst slack of each path group and
the worst ``clk_core`` setup path are in ``runs/signoff_excerpt_verdict.txt``, ``runs/signoff_excerpt_slack.txt``
and ``runs/signoff_excerpt_setup.txt``, written by ``scripts/report_excerpts.py``.

===============================================  ========================  ========================
Figure                                           Run 023                   Run 029
===============================================  ========================  ========================
Setup WNS, functional, ss / tt / ff              +1.557 / +3.742 /         +2.126 / +3.831 /
                                                 +4.304 ns                 +4.355 ns
Setup WNS, shift, ss                             +3.989 ns                 +4.128 ns
Hold WNS, ff / ss                                +0.068 / +0.274 ns        +0.086 / +0.270 ns
``clk_core`` insertion, ss (min / mean / max)    4.362 / 4.558 / 4.645 ns  4.010 / 4.182 / 4.296 ns
``clk_core`` insertion, tt (min / mean / max)    2.419 / 2.517 / 2.565 ns  2.207 / 2.307 / 2.379 ns
``clk_core`` insertion, ff (min / mean / max)    1.605 / 1.677 / 1.710 ns  1.470 / 1.536 / 1.583 ns
``clk_core`` skew, ss / tt / ff                  0.284 / 0.146 / 0.105 ns  0.286 / 0.172 / 0.113 ns
Stages from ``clk_core`` to a register           15                        12
Clock buffers (``clkbuf_16`` / 8 / 4)            1,041 (242 / 741 / 58)    679 (469 / 128 / 82)
Clock gates (``sdlclkp_1`` / 2 / 4)              78 (41 / 26 / 11)         78 (1 / 0 / 77)
Worst clock slew, ss tree pin / tt register      not read with wire        0.231 / 0.146 ns
Clock tree power (``scripts/clock_power.py``)    18.12 mW                  16.61 mW
Total power (workload, typical)                  123.9 mW                  122.5 mW
Static IR drop, worst rail                       0.38% (6.87 mV)           0.38% (6.80 mV)
Placed cells / cell area                         55,096 / 614,837 um2      54,779 / 613,162 um2
Antenna diodes in the final DEF                  101                       30
Largest reconvergence credit on an output        339 ps                    265 ps (stream out, ss)
Liberty views against block slack less credit    within 6 ps               within 8 ps
Mutants caught (all / control)                   28/30, 19/20              28/30, 19/20
Lines / branches covered                         99.8 / 99.7%              99.8 / 99.7%
IHP netlist testbench runs                       12 of 12                  12 of 12
Workload stream, sky130 against IHP              2,884 words identical     2,884 words identical
===============================================  ========================  ========================

The clock tree power is the sum of the sign-off power check's per-instance figures over the drivers of clock nets,
and equals the check's own clock power figure (16.61 mW). The worst register clock slew at tt, 0.146 ns, is under
sign-off's 150 ps, and the worst tree pin at ss, 0.231 ns, under the 0.25 ns of the constraints. Two targets of
the trees are missed, mean insertion (4.18 ns against 3.5 ns) and clock power (8.3% below release 1.0 against
15%), and stand in ``signoff/pending``.

The project's CI (``.ci/run``) ran on a clean clone of the same commit with an empty home folder: 5 passed, 0
failed, in 18 minutes beside this run.
