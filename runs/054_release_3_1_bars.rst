=====================================
Run 054: release bars of release 3.1
=====================================

``signoff run signoff/tdc_evb.toml --release -j 14 --out build/signoff/bars_tdc_evb`` ran on the build of run 053,
with the checkout brought to commit 1f4eff2, whose ``runs/signoff.csv`` holds run 053's record and whose testbench
runs the late pulse behind a hold on every port (commit 9483844). It took 4,011 s (67 minutes), with the
continuous-integration run of commit 3132bec beside it. The lines of the lock, goals and record checks and the
verdict (``runs/release_3_1/run_054/signoff_excerpt_verdict.txt``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``release`` true and nothing not run, so release 3.1 is made.

The mutant check caught 29 of 30 (three proved equivalent by the command, 14 among them) and 16 of 20 (one proved
equivalent). Survivor 12 of run 053 is now caught by the edges run. The survivors are 30, which ``make ring-reset``
catches, 91 and 95, which ``make prove-mutants`` proves equivalent, 93, which stays open as in release 3.0, and a new
one, 97: bit 11 of lane 2's younger lag count stuck at 0 as the counter's input. It differs from the sources only
once one generation holds 2,048 waiting cycles, where the count would fall back to 1. No run of the testbench was
seen to reach that count: in a trace of the edges run on the sources, port 1's lag passed 540 cycles in the
full-derandomizer step. It is listed open, without a test.
