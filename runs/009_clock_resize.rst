==================================
Run 009: clock cells resized away
==================================

The first routed layout with the project's clock tree passed setup and hold at every corner, but sign-off's
electrical check failed on slew and capacitance in both modes and at every corner.

::

   fail slew/func/ss_100C_1v60: 2364 pins over; worst clkbuf_0__000554__6713/Y 6.448 ns (at most 1.498)
   fail capacitance/func/ss_100C_1v60: 88 pins over; worst clkbuf_0__000530__6653/Y 1113 fF (at most 360.7)

Every failing driver sat in a tree behind a clock gate. The tree builder had left each gate driving an inverter
pair (an inv_2 or inv_4 and then an inv_16 for the 25 registers of a derandomizer entry). The timing repair that
follows the tree, run with the tree's skew bound in force, then treated these cells as data cells. It cloned the
inv_16 into one copy for each register and kept the inv_2 as their driver, which left it 25 inv_16 inputs and a
slew of 6.4 ns. Setup and hold still passed, so only the electrical check showed it.

The clock-tree script now marks every driver of a clock net as do-not-touch as soon as the tree is built, so the
repair, the ECO and the router's repairs leave the trees as built. The trees of the next layout kept one inverter
pair per gate, and the whole sign-off run on it (run 010) found no clock pin over a limit.

====================================  ====================  ====================
Electrical at ss, functional mode     Run 009               Run 010
====================================  ====================  ====================
Pins over a slew limit                2,364                 136
Worst slew                            6.448 ns (clock)      0.916 ns (SRAM addr1)
Pins over a capacitance limit         88                    0
====================================  ====================  ====================

The 136 pins left in run 010 are SRAM address and mask inputs, whose views limit them to 0.04 ns (see run 010).
