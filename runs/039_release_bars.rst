====================================
Run 039: release bars of release 2.0
====================================

``signoff run signoff/tdc_evb.toml --release -j 8 --out build/release/tdc_evb`` ran on the build of run 038 (a clean
clone of commit 666e49f), with the checkout brought to commit db1ee50, whose record (``runs/signoff.csv``) is the
one that run 038 wrote. The commits between change CI, documents, records and checks outside the layout flow, so
nothing was rebuilt. The checkout stands beside the locked copy, so the lock check ran. It took 59 minutes, with no
other whole sign-off beside it::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``release`` true and leaves nothing out. The figures equal run 038's (setup +1.518 ns,
hold +0.075 ns, 122.9 mW).

CI on a clean clone of db1ee50 with an empty HOME (``.ci/run``) gave ``8 passed, 0 failed`` in 962 s.
