=====================================
Run 015: make signoff
=====================================

``make signoff`` ran on the layout of runs 013 and 014 (commit 5583ae9), which its stages found up to date, so it
ran the sign-off command with the figures that run 014 recorded, then the project's own scripts and the clock-slew
check.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 0 of 6 checks failed
   clock slew: worst 0.194 ns at clkbuf_8_1_0_clk_core_trunk_net/X, limit 0.25 ns, 0 pins over, 0 unread
   clock-slew: 0 of 6 corner and mode runs failed
   signoff: sign-off command and own scripts passed

This is the run that signs the design off: one ``make signoff`` gave SIGNOFF PASS and every own script passed.
The figures equal run 014's.

==================================  ======================================================
Own script                          Result
==================================  ======================================================
xcheck                              no control output unknown after both resets
scan-shift                          eight chains (7 x about 1,608 and 81 flops) shift at 50 ns
clock-report                        skew and latency by clock at ss and ff
ihp-compare                         2,884 output words of the workload identical
layout-check                        keep-out free of cells and of wires below met4
ihp-bench                           12 of 12 runs pass on the IHP netlist
clock-slew                          worst 0.194 ns against 0.25 ns, six corner and mode runs
==================================  ======================================================
