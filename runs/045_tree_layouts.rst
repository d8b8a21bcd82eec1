==================================
Run 045: layouts of the new tree
==================================

Thirteen layouts built the release 3.0 tree, from synthesis or the floorplan to the final DEF, in a working build of
the flow's branch (merged into main at 8b827af). Layouts 1 to 3 ran on the folded sources with release 2.1's 78
gates, layouts 4 to 11 on the first gated RTL (571a537, 408 gates) and layouts 12 and 13 on the final gated RTL
(9cd59ee, 428 gates). Each tree was judged at the clock-tree stage and at global route before it was routed. The
figures are at ss without derates, from the project's clock report on the extracted layout, unless a line says
otherwise. The sign-off command ran only its slack, electrical, clocks and power checks on these layouts.

What changed and why
====================

The pin moved to the south edge below the channel between pairing SRAMs 1 and 2, and the root drives the trunk
buffer in one 701 um net, so both repeaters went (layout 1). The gates are split into clones of at most seven
registers at their clusters, and each region of the die has a rib and a tap, with the tree builder below the tap.

=======  =================================================================  ======================================
Layout   Change                                                             Result
=======  =================================================================  ======================================
1        Pin, clones, root, trunk, four ribs and taps, builder below        8 stages, mean 3.05 ns routed; two
                                                                            SRAM pins at 0.29 ns behind clkbuf_4
2        SRAM chain buffers sized with 1.5 times the load in hand           Setup +1.20 ns routed, under +1.5
3        Repairs keep 1.6 ns of setup in hand (SETUP_SLACK_MARGIN)          Mean 3.07, skew 0.36 ns, setup +2.32,
                                                                            clock power 20.1 mW (17.86 in 2.1)
4        Gated RTL: 1,313 clones                                            5 builder levels below three taps,
                                                                            skew 0.96 ns at the clock-tree stage
5        Each region kept with the setting of fewest levels; pads below     Overflow 19 at the middle channel;
         early taps; the flow makes the free registers' leaves              skew 0.59 ns routed
6        Builder buffers held to 11% of their Liberty limit                 Overflow 52 at the central channel
7        North ribs above the hit-buffer row                                Overflow 1, skew 0.51 ns
8        Clusters keep a tenth of the load in hand; a late region's tap     Overflow 0, skew 0.41 ns, every
         takes a clkbuf_16                                                  slew within its limit
9, 10    SRAM chains timed with 0.05 ns and 0.08 ns a mm in hand            Skew 0.40 and 0.30 ns; shift setup
                                                                            -1.83 ns: up to 26 clones on one
                                                                            gate's test enable net
11       Each clone takes its test enable from its tile's scan_en buffer    Shift setup +1.67 ns; mean 3.35,
                                                                            skew 0.31 ns
12       Final gated RTL, 1,540 clones                                      A rebuild came out a level deeper,
                                                                            every region padded to it: mean 3.8
                                                                            at the clock-tree stage, not routed
13       A region is built again until the builder repeats its fewest       The figures below
         levels
=======  =================================================================  ======================================

Layout 13
=========

=========================================  ========================================
Figure                                     Layout 13
=========================================  ========================================
Stages from the pin                        9 (10 in the north-east region, with two
                                           pads); SRAM pins 10 to 12
``clk_core`` insertion, ss                 3.157 / 3.362 / 3.596 ns (min / mean / max)
``clk_core`` insertion, tt                 1.749 / 1.850 / 1.963 ns
``clk_core`` insertion, ff, mean           1.233 ns
``clk_core`` skew, ss                      0.439 ns (registers; SRAM pins 3.208 to 3.524 ns)
``clk_reg`` insertion, ss, mean            0.897 ns
Clock slew (``make clock-slew``)           0 of 6 runs failed: 0.221 ns ss, 0.131 ns tt, 0.099 ns ff
Setup, func, ss / tt / ff                  +2.066 / +3.739 / +4.310 ns
Setup, shift, ss                           +2.444 ns
Hold, ff                                   +0.078 ns
Global-route overflow, routing DRC         0, 0
Spare groups with a branch in reach        93 of 93, four moved after the tree
Clock tree power (workload, tt)            20.36 mW
Total power (workload, tt)                 106.56 mW
Equivalence of the final netlist           EQUIVALENT in 9 s (``make equiv-final``)
=========================================  ========================================

The clock power splits into 10.83 mW for 309 ``clkbuf_16``, 3.55 mW for 194 ``clkbuf_8``, 0.71 mW for 98
``clkbuf_4`` and 5.27 mW for the 1,968 gates and clones, 4.8 mW of it their internal power. The gating took the
clock pins of 8,895 flip-flops off the free clock and the total power fell by 16.3 mW, but every clone's clock pin
switches in every cycle, at about 2.45 uW a cell whatever its size, and the tree needs one more level than before
the gating.

The equivalence checker gave no answer on the netlists with clones under the job of the placed netlist
(INCONCLUSIVE, "no relation between the registers was found", also on the netlist right after cloning). With the
registers paired by name and each clone taken as a copy of its gate it gave EQUIVALENT in 9 s, and the placed
netlist, without clones, stays EQUIVALENT under the first job in 11 s. With one register moved to another gate's
clone the checker gives no answer either (``make equiv-final-case``), so the check fails on that input, but it
does not name the difference.

What is open
============

The mean insertion meets its target, with 0.14 ns in hand. The skew is 0.039 ns over its bound, because the
builder's region trees differ by a level and each balancing pad adds about 0.24 ns. The builder does not repeat
itself exactly, so the skew moved between 0.30 and 0.44 ns over layouts with the same flow. The clock power is
2.5 mW over release 2.1's and 5.0 mW over the target, set by the number of clones and the light-loaded
``clkbuf_16`` levels. The plan's eight stages and three builder levels below a tap held only before the gating.
