=====================================
Run 056: release bars of release 3.2
=====================================

``signoff run signoff/tdc_evb.toml --release -j 14 --out build/signoff/bars_tdc_evb`` ran on the build of run 055,
with the checkout brought to commit e9df56e, whose ``runs/signoff.csv`` holds run 055's record. It took 4,076 s
(68 minutes). The lines of the lock, goals and record checks and the verdict
(``runs/release_3_2/run_056/signoff_excerpt_verdict.txt``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``release`` true and nothing not run, so release 3.2 is made. Its mutant check caught 28 of 30
and 16 of 20, proved two and one equivalent itself, and names survivors 14, 30, 91, 93, 95 and 97. Survivor 14 is
the one that run 054 proved equivalent by the command and ``make prove-mutants`` proves equivalent with ``scan_en``
held at 0 (``formal/mutants/13.patch``); the other five are release 3.1's.
