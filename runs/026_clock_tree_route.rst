=======================================
Run 026: the new clock trees, routed
=======================================

The tree taken in run 025 was routed and checked on the working build, one change at a time, with ``make final``
(about 100 s from the legal placement), ``make clock-report``, ``make clock-slew`` and sign-off's slack,
electrical, clock and power checks (``signoff run --only``, 3 to 7 minutes).

==========================================  ============  ============  ============  ============
Figure (slow corner unless named)           Run 023       c1            c2            c3
==========================================  ============  ============  ============  ============
Trunk repeaters                             2 (builder)   1             1             2
Levels behind the clock gates               builder       one           up to three   up to three
Clock buffers                               1,041         838           662           663
``clk_core`` insertion, mean                4.558 ns      4.119 ns      4.021 ns      4.214 ns
``clk_core`` skew                           0.284 ns      0.317 ns      0.272 ns      0.261 ns
Worst tree-pin slew, clock-slew check       0.148 ns      0.318 ns      0.252 ns      0.250 ns
Setup WNS (sign-off)                        +1.557 ns                   +2.123 ns     +2.002 ns
Hold WNS (sign-off)                         +0.068 ns                   +0.092 ns     +0.092 ns
Clock tree power (sign-off, typical)        18.12 mW                    16.69 mW      16.70 mW
Total power (sign-off)                      123.9 mW                    122.5 mW      122.6 mW
==========================================  ============  ============  ============  ============

c1 put one leaf level behind each gate and left the gate to drive it. Gates with eight or nine leaves reached
0.318 ns, over the 0.25 ns limit (73 pins), so c2 adds buffer levels behind a gate until the gate can drive them.
Its first build did not end: a single buffer far from its gate was grouped again on every pass, and the loop now
stops at one buffer and at six levels.

The clock-slew check had read its slews without the wire. It extracted the layout but passed nothing to the timer,
which sees extraction only through a SPEF file, as the clock report's comment says. With the SPEF written and read
again, the check found c2's trunk buffer input at 0.252 ns, so c3 gives the trunk the tree's 0.21 ns aim and a
second repeater. Run 023's figure of 0.148 ns was read the same way and is therefore low. The clock report, which
did read the SPEF, gave 0.206 ns at run 023's register pins.

c3 went to the clean run 027. Its worst pin is 0.2498 ns, 28 register pins lie above 0.24 ns, all on leaves of
the tree builder at its 0.22 ns aim. An aim of 0.21 ns gave 1,013 clock cells and 4.41 ns (run 025), so the margin
was left at that. The sign-off figures of c3 were recorded with ``signoff run --only ... --record``. Run 027 found
that one of those leaves breaks sign-off's 150 ps at tt, and run 028 changed the leaves.

Not run here: the whole sign-off and the project's other scripts, which run 027 covers.
