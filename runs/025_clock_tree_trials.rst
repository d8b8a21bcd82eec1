=======================================
Run 025: clock tree trials at the tree
=======================================

The release 1.0 tree had 15 stages from ``clk_core`` to a register: a buffer of the tree builder on the 10 um net
from the pin to the root buffer, two more on the net from the root to the trunk, and ten levels below the trunk
with leaves of 13 to 14 registers. Trees were tried on the legal placement of the release netlist and judged at
the clock-tree stage, at the slow corner, with parasitics estimated from placement. The clock power column is the
clock network group of the timer's power report at the slow corner, with the default activity, so it only ranks
the trials.

=====  ===============================================  ==================  ===================  =====  ========
Trial  Tree                                             Buffers             Insertion (ns)       Skew   Clock
                                                        (16 / 8 / 4)        min / mean / max     (ns)   power
=====  ===============================================  ==================  ===================  =====  ========
base   Release 1.0 script                               242 / 741 / 58      4.70 / 4.78 / 4.86   0.15   14.8 mW
t3     Builder below the trunk only, gated nets         521 / 235 / 945     4.02 / 4.42 / 5.58   1.56
       listed, 30 sinks and 80 um a leaf, 0.2 ns slew
t7     Own leaves of 30 registers, builder above them   540 / 79 / 71       5.10 / 5.27 / 5.36   0.26
u4     Own levels, groups halved to the load, sized     441 / 379 / 0       3.41 / 3.99 / 4.76   1.35   15.9 mW
n2     Own levels, groups of equal count, sized for     545 / 142 / 94      4.43 / 4.80 / 5.92   1.49   16.4 mW
       the slew aim
v1     Own leaves behind the gates, builder below the   254 / 628 / 49      4.48 / 4.58 / 4.69   0.22   14.4 mW
       trunk with its own clustering
v5     v1 with a slew aim of 0.22 ns                    236 / 563 / 67      4.14 / 4.28 / 4.40   0.26   13.8 mW
v6     v1 with 36 sinks and 180 um a leaf, 0.22 ns      463 / 131 / 77      4.86 / 4.99 / 5.05   0.19   13.7 mW
v8     v1 with a slew aim of 0.24 ns                    261 / 505 / 33      4.21 / 4.42 / 4.55   0.34   13.5 mW
f2     v5 with the trunk at the registers' centre       230 / 553 / 55      4.18 / 4.33 / 4.42   0.24   13.7 mW
f3     v5 with buffer levels behind the gates until     469 / 135 / 58      4.07 / 4.19 / 4.29   0.22   13.7 mW
       the gate drives them, one trunk repeater
=====  ===============================================  ==================  ===================  =====  ========

The tree builder's own clustering settings (t3, v6) and slew aims (v5, v8) moved the depth little: it halves the
sinks at each level, so about 450 to 750 leaves always took seven to ten levels. The trees built level by level by
the flow script (u4, n2) had six to eight levels and the lowest insertion, but stage delays from 0.25 ns to 0.9 ns
left 1.0 to 1.8 ns of skew. Their ``clkbuf_16`` leaves also cost more power than the builder's mixed sizes. The
builder's ``-clustering`` and ``-distance_between_buffers`` settings built trees of 14 to 17 stages.

f3 was taken: the flow script builds the trunk and the levels behind the gates, and the tree builder builds the
rest with a slew aim of 0.22 ns. Run 026 routed it, and the clock-slew check, once it read the extracted wiring,
found the trunk buffer's input at 0.252 ns over the 0.25 ns limit. The trunk then took the tree's 0.21 ns aim and
a second repeater. A slew aim of 0.21 ns below the trunk gave 1,013 clock cells and 4.41 ns, so 0.22 ns was kept.

Not checked in these trials: timing repair, routing and sign-off, which run 026 and run 027 cover for the tree
that was taken.
