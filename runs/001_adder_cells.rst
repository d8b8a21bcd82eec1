========================================
Run 001: ripple carries from adder cells
========================================

The first placement of the full design (DERAND_DEPTH 32, 50,972 cells) missed the clock by 4.4 ns at the slow
corner, although synthesis had estimated the clock as met with 0.07 ns to spare. The worst paths ran from the
configuration registers to the sweep limits of the engines and the matcher's start threshold, through a chain of
twelve full-adder cells.

::

   u_reg_file.max_width[0]$_DFF_PP0_/Q (sdfrtp_1)        1.04    1.04
   _065860_/COUT (fa_2)                                  0.96    2.58
   _065861_/COUT (fa_2)                                  1.18    3.75
   ...
   _065870_/COUT (fa_2)                                  0.92   14.13
   g_lane[2].u_lane.u_engine.sweep_limit[15]/D                  16.17
   slack (VIOLATED)                                             -4.36

Each full-adder carry costs about 1 ns at ss 1.60 V 100 C, so a 16-bit sum built as a ripple chain cannot fit in
12.5 ns. Synthesis was given the full and half adder cells as barred cells, so that it builds sums from gates with
a carry network sized by timing.

=====================  ===========  ===========
Figure                 Run 001      Run 003
=====================  ===========  ===========
Cells                  50,972       50,895
Setup WNS at ss        -4.42 ns     +0.60 ns
Setup TNS at ss        -141.5 ns    0.00 ns
Hold WNS at ff         +0.12 ns     +0.11 ns
=====================  ===========  ===========

Both runs are at global placement, with estimated wires and ideal clocks. The clock tree and routing were not run.
