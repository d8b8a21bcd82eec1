========================================================
Run 033: make signoff of release 1.2 on a clean checkout
========================================================

One ``make signoff ECO_SIGNOFF_ARGS=--record`` ran on a clean clone of commit 503cd74, with empty build and home
folders and 4 threads for the flow. It rebuilt release 1.1 from the kit set-up to the GDS, judged it with the
sign-off command and the project's own scripts, and meanwhile built the change of release 1.2 on that database
(patched copy, synthesis, cones, layout, views, IHP netlist); then it judged the change's layout the same way. The
change's configuration had no record yet, so this first run wrote it (``runs/signoff.csv``, rows ``tdc_evb_eco``),
and the rows were committed from the clone. It took 94 minutes.

Release 1.1 came out bit for bit as in run 029: the final DEF and netlist have the same checksums, and every figure
of its sign-off equals run 029's. The change's final DEF equals the one of run 032's last layout.

Release 1.1::

   SIGNOFF PASS tdc_evb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed

Release 1.2::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [the locked copy], so nothing was compared
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  frozen       6 of 6 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 721 s
   PASS  crossings    6 of 6 items passed, 743 s
   PASS  antenna      1 of 1 items passed, 777 s
   PASS  grid         7 of 7 items passed, 914 s
   PASS  placement    4 of 4 items passed, 992 s
   PASS  parasitics   3 of 3 items passed, 1664 s
   PASS  electrical   19 of 19 items passed, 1664 s
   PASS  corners      12 of 12 items passed, 1664 s
   PASS  slack        45 of 45 items passed, 1665 s
   PASS  lvs          11 of 11 items passed, 2086 s
   PASS  routing      6 of 6 items passed, 2383 s
   PASS  coverage     3 of 3 items passed, 2388 s
   PASS  bench        16 of 16 items passed, 2389 s
   PASS  macros       11 of 11 items passed, 2391 s
   PASS  rtl          6 of 6 items passed, 2393 s
   PASS  power        4 of 4 items passed, 2437 s
   PASS  exceptions   3 of 3 items passed, 2442 s
   PASS  constrained  19 of 19 items passed, 2442 s
   PASS  clocks       16 of 16 items passed, 2442 s
   PASS  sdc          21 of 21 items passed, 2442 s
   PASS  gatesim      24 of 24 items passed, 2508 s
   PASS  ir           2 of 2 items passed, 2563 s
   PASS  mutants      2 of 2 items passed, 2686 s
   PASS  drc          3 of 3 items passed, 3492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdc_evb_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed

===========================================  ======================  ======================
Figure                                       Release 1.1             Release 1.2
===========================================  ======================  ======================
Setup WNS, functional, ss / tt / ff (ns)     +2.126 / +3.831 /       +1.919 / +3.834 /
                                             +4.355                  +4.356
Hold WNS, ff / ss (ns)                       +0.086 / +0.270         +0.091 / +0.278
Setup WNS, shift, ss (ns)                    +4.128                  +4.091
Clock skew / worst clock slew at ss (ns)     0.286 / 0.231           0.287 / 0.231
Worst clock slew at tt (ns)                  0.146                   0.146
Total power, workload (mW)                   122.5                   122.8 mW
Static IR drop, worst rail                   0.38%                   0.38%
Placed cells                                 54,779                  55,068
Cells added / removed / moved                                        293 / 8 / 0
Words compared with IHP, workload            2,884                   2,884
Words compared with IHP, overload                                    7,397 (68 DROPPED)
===========================================  ======================  ======================

The new flip-flops joined scan chain 4, which now holds 1,616 flops, and the scan shift passed through all eight
chains. The CI run on a clean clone of the same commit, beside this run, gave ``6 passed, 0 failed`` in 25 minutes;
its step for the patched copy took 12 of them on the loaded machine.

Not run: the release bars (``signoff run --release``) on either layout. The change's record was first written by
this run, and the session's time ended before a release run of 40 minutes could follow. Release 1.1's bars passed in
run 030 on the same database, before the locked copy gained the RTL and testbench. They ran in run 034.
