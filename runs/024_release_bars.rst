=====================================
Run 024: sign-off with release bars
=====================================

``signoff run signoff/tdc_evb.toml --release -j 8`` ran once on the build of run 023 (a clean clone of commit
87fe155), after that run's ``make signoff``. A release run takes every check and lets no item stay open.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the record among them, with the same 30 passes as run 023. Frozen, rebuilt, levels and
faults had nothing to judge: the configuration freezes no netlist, commits no view, has no hardened block inside
it and plants no fault of its own. The project has no signoff/pending file, so nothing was open. The run took 31
minutes.
