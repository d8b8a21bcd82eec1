==============================================
Run 027: make signoff of the new trees, failed
==============================================

``make signoff`` ran on a fresh clone of commit f2a3c4c (tree c3 of run 026) with an empty build folder and an
empty home folder, each flow stage started by hand so that its time was taken. The final DEF was bit for bit that
of the working build.

==================  ===========  ===========
Stage               Run 023 (s)  Run 027 (s)
==================  ===========  ===========
Kit set-up          0            1
Synthesis           9            13
Floorplan           8            8
Global placement    13           15
Legal placement     9            9
Trees and routing   46           54
ECO                 24           28
Final and GDS       19           26
IHP reference       6            8
``make signoff``    2,279        3,046
==================  ===========  ===========

The sign-off command failed one check::

   FAIL  clocks       14 of 16 items passed, 1380 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tdc_evb (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed

The failing items were the register clock-pin slew at the typical corner in both modes: "151.25 ps (at most 150),
g_lane[0].u_lane.u_engine.ring_head[53]$_DFFE_PP0P_/CLK; 27 of 11196 pins over". The 27 pins are one leaf of
the tree builder, 27 ``sdfrtp`` registers over 92 x 98 um under one ``clkbuf_16``, 0.146 pF by the flow script's
estimate. At the slow corner the same leaf read 0.2498 ns in ``make clock-slew``, under its 0.25 ns limit, so the
project's own scripts all passed. Tree c2 had passed this check in run 026. Its builder's leaves came out
differently, since the trunk then had one repeater less.

The ``lock`` check was not applicable, since the clone stood where the locked copy cannot be read. Every other
check passed. Run 028 has the fix.
