================================
Run 049: skew of the new tree
================================

One more layout of the release 3.0 tree, layout 19, worked on the skew of layout 17 (run 047), in a working build of
the flow's branch on the sources of commit dfee847 (merged into main at c082b60). The figures are at ss without
derates from the project's clock report on the extracted layout. The sign-off command ran its power, slack and
clocks checks on this layout, and the own scripts that this record names. A whole sign-off was not run here.

Cause
=====

On layout 17 the north-west region came early (mean 3.315 ns, its tree of ``clkbuf_16`` nearly to the bottom) and
the south-west late (mean 3.464 ns, 96 of its 132 bottom buffers ``clkbuf_4``). One south-east ``clkbuf_4`` drove
three bottom buffers about 0.2 ns late, and gave both the latest sink (3.637 ns) and the worst clock slew (0.244 ns).
A pad or an added ``clkbuf_4`` moves a branch by about 0.24 ns at ss (run 047), more than the regions' differences,
but a buffer one size up or down moves its sinks by 0.05 to 0.1 ns by the kit's tables.

Fix
===

After the region pads, a trim step times the tree on the placement estimate. A buffer below a tap whose registers
come on their mean more than 0.05 ns from the mean of all registers takes the next size up if late, or the next
size down if early where the smaller size drives its net at the slew aim with a tenth of its load in hand. Only the
highest such buffer of a branch changes, and the tree is timed again, for three rounds at most. The rounds changed
26, 11 and 2 buffers: 26 from ``clkbuf_4`` to ``clkbuf_8``, 22 of them at the south-west region's bottom, 7 from
``clkbuf_8`` to ``clkbuf_16``, and 6 down.

=============================================  ==========================  ==========================
Figure                                         Layout 17                   Layout 19
=============================================  ==========================  ==========================
``clk_core`` insertion, min / mean / max       3.165 / 3.399 / 3.637 ns    3.193 / 3.397 / 3.553 ns
``clk_core`` skew, all sinks / registers       0.472 / 0.472 ns            0.360 / 0.352 ns
Region means, north-east / north-west /        3.435 / 3.315 / 3.372 /     3.430 / 3.331 / 3.385 /
south-east / south-west                        3.464 ns                    3.438 ns
Clock tree power (workload, tt)                17.669 mW                   17.775 mW
Total power (workload, tt)                     103.98 mW                   104.00 mW
Worst clock slew, ss / tt / ff                 0.244 / 0.143 / 0.099 ns    0.234 / 0.136 / 0.098 ns
Setup, ``func`` / ``shift``, ss                +2.402 / +2.141 ns          +2.220 / +1.951 ns
Hold, ff                                       +0.073 ns                   +0.092 ns
=============================================  ==========================  ==========================

The latest sink of layout 19 is an SRAM clock pin (the SRAM pins span 3.283 to 3.553 ns). Global routing left no
overflow and detailed routing no violation. ``make clock-slew`` passed all six runs, ``make spare-clock`` all 93
groups (four moved after the tree), and ``make equiv-final`` gave EQUIVALENT in 9 s. The sign-off command's slack
(45 of 45), clocks (16 of 16) and power (4 of 4) checks passed.

What is open
============

Layout 19 meets the insertion target, the skew bound and every other figure measured here, and its clock power is
below release 2.1's but 2.4 mW over the 15.40 mW target. It has not had one whole ``make signoff`` on a clean
checkout, which with the record of the new base and the release bars is what makes release 3.0. The north-west region
still comes about 0.1 ns before the south-west once routed, which the placement estimate does not show, and the
leaves sit 0.04 to 0.06 ns before the clones of their region. The failing cases of the clock checks were not run on
this layout, since the checks are unchanged.
