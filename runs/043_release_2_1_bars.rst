===============================================
Run 043: release bars of releases 2.0 and 2.1
===============================================

``signoff run --release -j 8`` ran on the build of run 042 (a clean clone of commit 3fd5fa4), first with
``signoff/tdc_evb.toml`` and then with ``signoff/tdc_evb_eco.toml``, each with its own ``--out``
(``build/signoff/bars_tdc_evb`` and ``build/signoff/bars_tdc_evb_eco``) and never two at once. The checkout was
brought to commit 018cf3d, whose ``runs/signoff.csv`` holds the record that run 042 wrote for release 2.1. The commit
between changes the record alone, so nothing was rebuilt. The checkout stands beside the locked copy, so the lock
check ran.

Release 2.0
===========

It took 2,751 s, with CI running beside it for 15 of them::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``release`` true and nothing not run. The figures equal run 038's (setup +1.518 ns, hold
+0.075 ns, 122.9 mW).

Release 2.1
===========

It took 3,240 s, with no other run beside it but short working-build checks::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       11 of 11 items passed, 255 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb_eco: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` gives ``release`` true and nothing not run. The record comparison passed against run 042's record,
and the figures equal run 042's (setup +1.494 ns, hold +0.075 ns, 122.85 mW). The mutant check passed with the
same three survivors.

Failing cases and proofs of release 2.1
=======================================

A working build of commit c81f7df rebuilt both layouts with the same final DEFs as run 042 (SHA-256
cf3aedfde433f60c and d2633b30d01b18fa). On it, each of the change's own checks was seen to fail on its bad input:

=============================  ==========================================================================  =======
Target                         Bad input and result                                                        Seconds
=============================  ==========================================================================  =======
``eco-patch-case``             edit list with ``scan_valid`` dropped from the pending OR: the proof fails   64
                               at ``read_data[0]``
``eco-layout-case``            one via of the spliced DEF moved: the layout check fails (FLW-0080)         125
``eco-spare-census-case``      a listed spare missing from the layout, a tie cell listed: both fail        8
``eco-spare-cases``            an unlisted used spare, an unused spare rewired, a listed spare still tied  14
                               and a wrong master: each fails
``eco-mask-list-case``         one standard cell moved: fails; one met2 wire added: lists met2 alone       138
``eco-equiv-case``             release 2.0's routed netlist against the patched sources: NOT-EQUIVALENT    28
=============================  ==========================================================================  =======

``eco-layout-case`` took 125 s because a mistaken run just before it, the equivalence job with ``RTL_FILES``
overridden on the command line, had resynthesized the release from the patched sources; the case's own make
rebuilt the release layout from the right sources first, to the same final DEF. ``EQUIV_RTL_FILES`` now names the
reference's sources, so that the release's synthesis inputs stay untouched.

On the same build, ``make eco-equiv`` proved the change's routed netlist equivalent to the patched sources in 8 s
with ``scan_en`` at 0, and ``make eco-prove-mutants`` proved the three survivors of the sign-off command's mutant
check (13, 23 and 93, the same as release 2.0's) equivalent on the patched copy in 4, 16 and 44 s.

CI
==

``.ci/run`` on a clean clone of commit ec96691 with an empty HOME gave ``10 passed, 0 failed`` in 908 s (15
minutes), with the release 2.0 bars running beside it. The lane of the patched copy took 849 s and the mutant
proofs of both releases' sources, with their failing cases, 194 s in one lane. On commit 7963d87, which adds
records and documents alone, a clean clone gave ``10 passed, 0 failed`` in 852 s (14 minutes) with nothing else
running; the patched copy's lane took 786 s.
