=====================================
Run 000: size at the first synthesis
=====================================

The first synthesis of the full RTL on sky130 at 12.5 ns gave 50,895 cells with DERAND_DEPTH at the planned 32,
against the plan's estimate of about 36,000. The same RTL was then synthesized at each accepted depth, with the
settings of run 003 (adder cells barred, every register kept by name).

=============  =========  =========  =========  =========
DERAND_DEPTH   16         24         32         48
=============  =========  =========  =========  =========
Cells          47,935     49,722     50,895     54,987
Flip-flops     11,005     11,813     12,617     14,225
=============  =========  =========  =========  =========

Each entry costs about 48 cells in each lane, so 8 entries move about 1,500 cells over the four lanes. No depth in
the accepted range comes near 36,000, and 16 comes nearest, so DERAND_DEPTH is set to 16. GUARD must then cover the
front ends' lateness plus 368 units.

Most of the excess is multiplexing rather than storage. The pairing engines hold 16 x 40 bits of head and next copies
in each lane and select among them in one stage, and the four engines come to about 26,000 cells in a generic
synthesis. The scanners, packer, trigger FIFO and register file come to about 16,700. The standard-cell area at
depth 32 was 531,236 um\ :sup:`2`, close to the plan's 0.43 mm\ :sup:`2` estimate plus scan, because sky130's
multiplexer cells are small.

The IHP reference at depth 32 synthesized to 59,117 cells, of which 4,090 are buffers, with 12,593 registers and
142 clock gates.

The locked ceiling of 72,000 cells is not at risk. The size target of about 36,000 is missed by about a third and
stays listed as a miss with this cause.
