====================================
Run 030: release bars of release 1.1
====================================

``signoff run signoff/tdc_evb.toml --release`` judged the build of run 029 from the working checkout, where the
locked copy can be read, with ``signoff/pending`` holding its three rows of the project's own keys. It took 37
minutes.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2164 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the lock and the record among them, with the figures of run 029. The rows of
``signoff/pending`` (clock insertion, clock power and the SRAM power of the IR analysis) are the project's own and
excuse no failing check.
