=======================================
Run 023: make signoff of the release
=======================================

``make signoff`` ran on a fresh clone of commit 87fe155 with an empty build folder and an empty home folder. Every
stage from the kit set-up to the GDS was rebuilt, each started by hand so that its time was taken, with four
threads for the flow and six for the sign-off command. This is the run that signs the block off for release 1.0.

==================  =========
Stage               Time (s)
==================  =========
Kit set-up          0
Synthesis           9
Floorplan           8
Global placement    13
Legal placement     9
Trees and routing   46
ECO                 24
Final and GDS       19
IHP reference       6
``make signoff``    2,279
==================  =========

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   signoff: sign-off command and own scripts passed

The sign-off command gave SIGNOFF PASS, the record included, and every own script passed. The final DEF and the
hand-off views are bit for bit those of run 022, and every sign-off figure but the simulator's run time equals run
022's. The verdict lines, the worst slack of each path group and the worst setup path are in
``runs/signoff_excerpt_verdict.txt``, ``runs/signoff_excerpt_slack.txt`` and ``runs/signoff_excerpt_setup.txt``.

==========================================  ==================  ============================
Figure                                      Run 015             Run 023
==========================================  ==================  ============================
Synthesized cells                           49,041              48,690
Placed cells                                not taken           55,096
Cell area (sign-off)                        616,824 um2         614,837 um2
Utilization (floorplan / placed / routed)   45.0 / 46.9 /       44.9 / 46.8 /
                                            46.4%               46.3%
Setup WNS, functional, ss / tt / ff         +1.371 ns           +1.557 / +3.742 / +4.304 ns
Setup WNS, shift, ss                        +2.931 ns           +3.989 ns
Hold WNS, ff / ss                           +0.094 / +0.380     +0.068 / +0.274 ns
Clock skew / port-register skew             0.244 / 0.138       0.279 / 0.105 ns
``clk_core`` insertion, ss / tt / ff        4.14 / - / 1.51     4.56 / 2.52 / 1.68 ns (mean)
Worst clock-tree slew (own check)           0.194 ns            0.148 ns
Power (workload, typical)                   124.7 mW            123.9 mW
Static IR drop, worst rail                  0.04%               0.38%
IR feed points                              every met5          both ends of
                                            strap               each met5 strap
Mutants caught (all / control)              26/30, 18/20        28/30, 19/20
Lines / branches covered                    99.8 / 99.7%        99.8 / 99.7%
IHP netlist testbench runs                  12 of 12            12 of 12
Workload stream, sky130 against IHP         2,884 words         2,884 words
                                            identical           identical
==========================================  ==================  ============================

The views of ``make handoff`` passed the view check (``make check-views``). Their port slack lies within 6 ps of the
block's own slack less its clock reconvergence credit, which reaches 339 ps on the hit outputs' hold at ss. The
Liberty cannot carry that credit, so a chip-level analysis sees up to 0.34 ns less slack on outputs than this run.
