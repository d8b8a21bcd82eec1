========================================
Run 028: leaf span and the scan enable
========================================

Run 027 failed sign-off's 150 ps limit on register clock pins at tt by 1.25 ps on one leaf of 27 registers over
190 um. Three fixes were tried on the working build, each routed and checked with ``make clock-slew``, ``make
clock-report`` and ``signoff run --only``.

=========================================  ============  ============  ============  ============
Figure                                     c3 (run 027)  c4            c5            c6
=========================================  ============  ============  ============  ============
Clock buffers                              663           681           662           679
``clk_core`` insertion, mean, ss           4.214 ns      4.215 ns      4.016 ns      4.182 ns
``clk_core`` skew, ss                      0.261 ns      0.325 ns      0.258 ns      0.286 ns
Worst tree-pin slew, ss                    0.250 ns      0.370 ns      0.252 ns      0.231 ns
Worst register clock slew, tt              0.151 ns      0.151 ns      0.153 ns      0.146 ns
=========================================  ============  ============  ============  ============

c4 split the 18 heaviest leaves after the tree builder had run, but the new leaf buffers overloaded the branches
above them (0.370 ns). c5 went back to one trunk repeater and gave the trunk's nets twice the wire spacing, which
left the trunk hop at 0.252 ns: the slew at its far end comes from the wire's resistance, not its coupling. c6
keeps two repeaters and gives the tree builder a leaf span of at most 140 um. It was taken.

Sign-off's electrical check then failed on c6 (``slew/func/ss_100C_1v60``: "worst scan_en_region_buffer_13/A 1.593
ns (at most 1.5)", four pins). The ECO had repaired nothing there, because the functional constraints hold scan_en
at 0 and the timer then gives its nets no slew. A margin of 10% on slew and capacitance alone did not find it. The
ECO now frees scan_en for its design-rule repair, which found one slew and one capacitance violation and put in
three buffers. The figures of c6 were recorded with ``signoff run --only size,placement,slack,power,routing,
exceptions,constrained,clocks,electrical --record``: all nine checks passed, setup +2.126 ns, hold +0.086 ns, power
122.48 mW, clock trees 16.61 mW.

Not run here: the whole sign-off, which run 029 covers on a clean checkout.
