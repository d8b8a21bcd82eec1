==========================================
Run 047: clock power of the new tree
==========================================

Five more layouts of the release 3.0 tree worked on its clock power and skew, numbered on from run 045, in a working
build of the flow's branch on the sources of commit a5b46b3 (merged into main at 7f56558). The figures are at ss
without derates from the project's clock report on the extracted layout, and the clock power is
``scripts/clock_power.py`` on the final DEF with the sign-off power check's instances, on the workload at tt.

Cause
=====

Run 046's 20.36 mW split into 10.83 mW for 309 ``clkbuf_16``, 4.26 mW for the other buffers and 5.27 mW for the
1,968 gates and clones. Each gate cell takes about 2.45 uW on the workload whatever its size, because its clock pin
switches in every cycle, and the clones were cut from their gate's registers by count, seven at most, so 688 of them
were ``sdlclkp_1`` or ``sdlclkp_2`` on few registers. The builder's buffers were chosen for their Liberty limit and
stood at light loads, where a ``clkbuf_16`` takes twice a ``clkbuf_8``'s internal power.

Layouts
=======

=======  ==========================================================  ===========  =========  =======================  ========
Layout   Change                                                      Gate cells,  Clock      Insertion mean / min /   Skew
                                                                     leaves       power      max (ns)                 (ns)
=======  ==========================================================  ===========  =========  =======================  ========
13       Run 045's last layout                                       1,968, 187   20.36 mW   3.362 / 3.157 / 3.596    0.439
14       Each gate's registers gathered by the least added load,     1,654, 187   19.07 mW   3.495 / 3.269 / 3.681    0.412
         with the pin loads from Liberty, up to 0.0361 pF
15       Leaves gathered the same way, builder buffers sized down    1,654, 148   18.32 mW   3.450 / 3.231 / 3.642    0.412
         to the smallest at the aim, a fifth of the load in hand
16       The smallest clusters spread over the others of their gate  1,553, 136   18.00 mW   3.485 / 3.246 / 3.671    0.425
17       Clusters filled to the ``sdlclkp_4`` load at the aim        1,492, 136   17.67 mW   3.399 / 3.165 / 3.637    0.472
18       A ``clkbuf_4`` between rib and tap of a slightly early      not routed
         region
=======  ==========================================================  ===========  =========  =======================  ========

Layout 17 is the flow of commit 7f56558. Its clock power splits into 8.10 mW for 238 ``clkbuf_16``, 3.62 mW for 195
``clkbuf_8``, 1.83 mW for 201 ``clkbuf_4`` and 4.12 mW for the 1,492 gate cells. Its total power is 103.98 mW, and
every layout lowered it (106.56, 105.46, 104.72, 104.28 mW). On layout 17 the sign-off command's slack, clocks,
power and electrical checks passed, with setup +2.402 ns in ``func`` and +2.141 ns in ``shift`` at ss and hold
+0.073 ns at ff, and ``make clock-slew`` passed on all six runs, but with 0.244 ns at ss and 0.143 ns at tt on one
builder buffer's input, closer to the limits than before. Global routing left no overflow and detailed routing no
violation, every spare group has a branch in reach, four of them after a move, and ``make equiv-final`` gave
EQUIVALENT in 9 s. The flow is repeatable: the same sources gave a byte-identical final DEF.

Layout 18 tried a finer step than a pad for two regions that came 0.08 to 0.2 ns early. The ``clkbuf_4`` added
0.24 to 0.25 ns at the clock-tree stage, as much as a pad, so both regions came 0.15 ns late, and the layout was not
routed.

What is open
============

Layout 17 improves both clock figures on release 2.1's, 3.40 ns of mean insertion against 4.55 ns and 17.67 mW of
clock power against 17.86 mW, but its skew of 0.472 ns is over the 0.4 ns bound that release 2.1 meets. Within each
region the skew is 0.25 to 0.28 ns, and the regions' means differ by up to 0.15 ns in every layout, more than half
of the smallest buffer step, so balancing the regions needs a finer delay step or more regions. The clock power is
still 2.3 mW over the 15.40 mW target, most of it the gate cells that switch in every cycle and the buffers that
drive them. A layout of 16's settings gives 0.425 ns of skew, 18.00 mW and more slew margin.
