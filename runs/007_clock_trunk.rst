=============================
Run 007: the clk_core trunk
=============================

The plan roots the ``clk_core`` tree at the west pin, with a trunk along the middle channel and branches north and
south through the macro channels. Three ways of building that trunk were tried on the legal placement of the
committed RTL at DERAND_DEPTH 16, each followed by the tree builder with a skew bound. The figures are at the slow
corner with estimated wires, before timing repair.

The first trunk had four levels of buffers placed by script: a root at the pin, a buffer at the centre of the
middle channel, one between each pair of lanes and one at each lane's column, which drove a branch buffer for the
south strip, the middle channel and the north region of its lane. Built with the tree builder below the twelve
branch nets and the 78 gated nets, the gated branches were not balanced with the rest. The registers of the
register file's gates were clocked 5.78 ns after the engines' at 3.51 ns. Built from the clock source with the
same buffers kept, the tree was balanced, but the deepest branch set the latency of all at 5.4 ns and the timer
put the registers 816 ps apart.

The trunk that was kept has two buffers only. The root buffer stands at the west pin and drives the trunk east
along the middle channel to a buffer at the centre of the die, and the tree builder branches from there. Its
latency came within 0.3 ns of a tree built from the pin alone.

::

   [INFO CTS-0901]  Latency 3203.6 - 3328.5 ps, skew 124.9 ps, largest slew at a register 165.3 ps, wire 168065 um
   [WARNING CTS-0928] By the timer the registers of clk_core lie 451.5 ps apart, over all ways and edges, derates included.

==========================================  ==============  ==============  ==============  ==============
Figure                                      Four levels,    Four levels,    Two buffers     No trunk
                                            branch nets     from source
==========================================  ==============  ==============  ==============  ==============
Latency at the registers                    3.5 to 5.8 ns   5.37 to 5.63    3.20 to 3.33    2.82 to 2.93
Register spread by the timer, with derates  2.66 ns         0.82 ns         0.45 ns         not reported
Setup WNS before repair                     -0.17 ns        not taken       +1.08 ns        +1.08 ns
Hold WNS before repair                      -0.83 ns        not taken       +0.04 ns        +0.06 ns
==========================================  ==============  ==============  ==============  ==============

The repair after the tree then resized clock cells, which the sign-off run of this layout found (run 009). The
SRAM clock pins are balanced with their capture registers by the same tree, and ``clk_reg`` gets a tree of its own
of 3 levels for its 81 registers.
