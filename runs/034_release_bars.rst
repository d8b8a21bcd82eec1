=====================================
Run 034: release bars of release 1.2
=====================================

The working checkout of commit edfb8e4 was fresh (no uncommitted change) and its ``build/`` folder empty, linked to a
folder under ``/var/cache`` as the developer guide says. In this checkout the locked copy can be read, so the lock
check runs. Three whole sign-off runs followed, one at a time, each with its own output folder.

1. ``make signoff NUM_CORES=4`` rebuilt release 1.1 and the change from the kit set-up to both GDS files, and judged
   both layouts with the sign-off command and the project's own scripts. It took 88 minutes.
2. ``signoff run signoff/tdc_evb.toml --release -j 8 --out build/release/tdc_evb`` on that build: 37 minutes.
3. ``signoff run signoff/tdc_evb_eco.toml --release -j 8 --out build/release/tdc_evb_eco`` on that build:
   64 minutes.

The two release runs went one after the other, not side by side, so that one whole sign-off ran at a time.

Rebuild against run 033
-----------------------

The final DEF and the final netlist of each layout, and the change's synthesis netlist, have the same SHA-256 sums
as those of run 033 (clean checkout of commit 503cd74, whose code equals edfb8e4's):

=================================  ==================  =========
File                               SHA-256, first 16   Run 033
=================================  ==================  =========
build/flow/tdc_evb_final.def       6b9cd7a8583cc59f    equal
build/flow/tdc_evb_final.v         ed713d147ccd646a    equal
build/eco/synth/tdc_evb.v          93eb84a046de168f    equal
build/eco/tdc_evb_eco_final.def    3c60b647dbc47d81    equal
build/eco/tdc_evb_eco_final.v      7a22395ccc8e335b    equal
=================================  ==================  =========

The two GDS files differ from run 033's in 3,222 and 3,240 bytes. A walk over the GDS records of both pairs (a
one-off script, not kept in the project; it failed on a copy with one byte changed elsewhere) found every differing
byte inside the date fields of the library and structure headers (537 and 540 records), which hold the time of
writing. The figures of both sign-offs equal run 033's.

make signoff
------------

::

   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb_eco: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   signoff: sign-off command and own scripts passed on both layouts

With the locked copy present, the lock check passed in both (3 of 3 and 2 of 2 items), and the record comparison
passed in both (19 of 19 and 20 of 20 figures within their bounds), where run 033 had neither.

Release bars, release 1.1
-------------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  placement    4 of 4 items passed, 321 s
   PASS  bench        16 of 16 items passed, 346 s
   PASS  crossings    6 of 6 items passed, 347 s
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  antenna      1 of 1 items passed, 388 s
   PASS  grid         7 of 7 items passed, 953 s
   PASS  parasitics   3 of 3 items passed, 1071 s
   PASS  electrical   19 of 19 items passed, 1071 s
   PASS  corners      12 of 12 items passed, 1072 s
   PASS  slack        45 of 45 items passed, 1072 s
   PASS  routing      6 of 6 items passed, 1163 s
   PASS  power        4 of 4 items passed, 1219 s
   PASS  constrained  19 of 19 items passed, 1353 s
   PASS  exceptions   3 of 3 items passed, 1353 s
   PASS  clocks       16 of 16 items passed, 1353 s
   PASS  sdc          21 of 21 items passed, 1354 s
   PASS  macros       11 of 11 items passed, 1360 s
   PASS  lvs          11 of 11 items passed, 1365 s
   PASS  rtl          6 of 6 items passed, 1383 s
   PASS  gatesim      24 of 24 items passed, 1454 s
   PASS  ir           2 of 2 items passed, 1464 s
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 2192 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release bars, release 1.2
-------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 821 s
   PASS  crossings    6 of 6 items passed, 859 s
   PASS  frozen       6 of 6 items passed, 898 s
   PASS  placement    4 of 4 items passed, 912 s
   PASS  coverage     3 of 3 items passed, 1599 s
   PASS  antenna      1 of 1 items passed, 1693 s
   PASS  bench        16 of 16 items passed, 2528 s
   PASS  parasitics   3 of 3 items passed, 2604 s
   PASS  electrical   19 of 19 items passed, 2604 s
   PASS  corners      12 of 12 items passed, 2605 s
   PASS  slack        45 of 45 items passed, 2605 s
   PASS  rtl          6 of 6 items passed, 2651 s
   PASS  grid         7 of 7 items passed, 2738 s
   PASS  power        4 of 4 items passed, 2773 s
   PASS  routing      6 of 6 items passed, 2802 s
   PASS  clocks       16 of 16 items passed, 2906 s
   PASS  constrained  19 of 19 items passed, 2906 s
   PASS  exceptions   3 of 3 items passed, 2906 s
   PASS  sdc          21 of 21 items passed, 2906 s
   PASS  macros       11 of 11 items passed, 2924 s
   PASS  gatesim      24 of 24 items passed, 2926 s
   PASS  ir           2 of 2 items passed, 2930 s
   PASS  lvs          11 of 11 items passed, 3048 s
   PASS  mutants      2 of 2 items passed, 3115 s
   PASS  drc          3 of 3 items passed, 3835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb_eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs report ``release: true`` and no check left out. The figures of the bars equal run 033's: setup
slack +2.126 and +1.919 ns, hold slack +0.086 and +0.091 ns, power 122.5 and 122.8 mW on the workload.

The two rows of ``signoff/pending`` (clock insertion and clock power) are the project's own keys and excuse no
failing check: nothing failed. No ``tool:`` row was needed.
