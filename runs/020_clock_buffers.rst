=========================================
Run 020: clock trees of clock buffers
=========================================

The trees below the scripted root and trunk were built from data buffers. Run 014's worst setup path at ss
had ``buf_16`` and ``buf_4`` in its clock path, and the final layout of run 013 had 1,012 data buffers on
clock nets (``buf_1`` to ``buf_16``) beside the two ``clkbuf_16`` of the trunk. The tree builder was given no
buffer list, so it chose from every buffer that the kit offers.

``flow/cts.tcl`` now gives the tree builder ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, with ``clkbuf_16`` at
the root. Clock buffers have matched rise and fall delays and are the cells that the kit characterizes for
clock nets. The smaller ``clkbuf_1`` and ``clkbuf_2`` were left out, because a leaf slew of about 0.2 ns at the
slow corner against the 0.25 ns limit leaves no room for weak drivers. Clock inverters were not used, so every
branch keeps its polarity and the gated branches stay as they are.

The flow ran from synthesis to the GDS on the frozen RTL with the fixed outline (commit e055244, four
threads, about two minutes). The figures below come from ``scripts/clock_report.tcl`` on the final DEF of each
layout, with sky130A's maximum RC rules at ss and minimum rules at ff, and from the ECO's own timing.

::

   [INFO CTS-0901]  Latency 4507.9 - 4658.2 ps, skew 150.3 ps, largest slew at a register 191.7 ps
   cts: 1122 clock cells kept
   eco: after, slow setup 1.330 ns, hold 0.427 ns
   eco: after, fast setup 4.357 ns, hold 0.095 ns

==========================================  ====================  ====================
Figure                                      Run 013 (data bufs)   Run 020 (clock bufs)
==========================================  ====================  ====================
Buffers on clock nets                       1,014                 1,044
Clock gates                                 78                    78
``clk_core`` insertion, ss (min/mean/max)   3.85 / 4.14 / 4.25    4.40 / 4.63 / 4.76
``clk_core`` skew, ss (all sinks)           0.398 ns              0.359 ns
``clk_core`` clock-pin slew, ss             0.212 ns              0.214 ns
``clk_core`` insertion, ff (min/mean/max)   1.40 / 1.51 / 1.55    1.62 / 1.69 / 1.73
``clk_core`` skew, ff (all sinks)           0.153 ns              0.112 ns
``clk_core`` clock-pin slew, ff             0.102 ns              0.098 ns
``clk_reg`` insertion, ss (mean)            0.873 ns              0.977 ns
``clk_reg`` skew, ss / ff                   0.009 / 0.005 ns      0.010 / 0.005 ns
``clk_reg`` clock-pin slew, ss / ff         0.124 / 0.064 ns      0.103 / 0.049 ns
``clk_reg`` insertion, ff (mean)            0.336 ns              0.374 ns
Setup WNS at ss after the ECO (flow)        +1.371 ns (sign-off)  +1.330 ns
Hold WNS at ff after the ECO (flow)         +0.094 ns (sign-off)  +0.095 ns
==========================================  ====================  ====================

The clock buffers are slower than data buffers of the same drive, so insertion delay grew by about 0.5 ns at
ss and 0.18 ns at ff. The port budgets count from the mean arrival at the registers, so the longer insertion
does not cost port timing, and the skew fell at both corners. The clock buffers are kept.

The slew at every tree pin and the sign-off timing of this tree were not taken in this run. They come with the
whole sign-off of the rebuilt layout.
