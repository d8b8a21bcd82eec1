==================================================
Run 036: spare groups and decap fill on the layout
==================================================

The first full layouts of release 2.0 were built in one working folder (``make final NUM_CORES=4``), each from the
stage that had changed. Five of them decided something about the spare groups, the decap fill or the clock trees.

Clock gates with a straggling register
======================================

With the groups on the 200 um grid, the clock tree script stopped::

   [ERROR FLW-0041] u_matcher.u_packer.g_set\[1\].g_lane\[3\].u_gate.u_cell needs more than 6 levels of buffers

Of the 352 registers behind that clock gate, 350 lay in the middle channel and two (``lane_first`` bits of the
packer) at y = 1289 um, just above the hit buffers. The script groups a gate's registers into leaves and the leaves
under further buffers until the gate can drive them, and a leaf more than a clkbuf_16's reach from every other never
merges, so the levels never end. The script now halves such a gap with a clkbuf_16 repeater (at most eight) before
it groups again. That gate took five levels, and no other gate changed.

Tie cells and the fill
======================

The tree script and the timing repair give every conb_1 a free site on each side, since conb_1 beside some cells
breaks the kit's npc.2 rule. The groups' tie cells abutted their neighbours, and the placement check failed on all
93 of them. The group script now reserves the two sites.

The first decap fill ran in the timing repair's filler step, after routing. The filler placement must close every
gap, and decap_3 cannot close one of two sites (``DPL-0002``). With the one- and two-site fillers added, it put decap
cells against 87 conb_1 cells (``DPL-0011``). The sign-off command's notes on closing also say that decap cells
placed after routing are not clean. The fill therefore moved to its own script before detailed routing
(``flow/decap.tcl``), which fills each gap of three sites or more, keeps the conb_1 padding and leaves smaller gaps
to antenna diodes and plain fillers. Its first version read every row segment of a line against all cells of that
line, and placed 569,643 cells on top of each other and across the SRAMs. Read by segment, it placed 221,448, and
the placement check passed.

Clock reach of the groups
=========================

On the first complete layout the clock reach check found a branch with slew in hand for 50 of the 93 groups:

============================================================================  ======
Cause                                                                         Groups
============================================================================  ======
No ``clk_core`` branch within 200 um (nearest 203 to 919 um)                  30
Every branch within reach over a limit with the added load (loaded leaves)    12
Over 150 ps at tt only                                                        1
============================================================================  ======

Most of the first kind stood in the north region's upper rows and the south strip's corners, where no clk_core
logic lies. Against the count of clk_core sinks near each group on the placed layout, every group with 40 or more
sinks within 200 um had passed. The groups short of sinks now move once the first global placement shows where the
sinks lie (``flow/spares_move.tcl``): a group needs 20 sinks within 100 um and 60 within 200 um, and moves to the
nearest 40 um lattice point that has them, 120 um clear of every other group. On the next layout 57 groups moved, and
92 of 93 passed on the tree's estimate.

A loop that moved the failing groups and built placement and the tree again did not settle: each new placement
failed other groups (89, 89 and 92 of 93 in three tries). Since the spares are on no clock net, a group that the
built tree does not serve now moves into free sites beside the nearest branch that serves another group
(``flow/spares_reach.tcl``), and the check runs again. The tree stands as it was built. On the next layout four
groups moved this way (``spare_00``, ``spare_05``, ``spare_71``, ``spare_85``), and all 93 then had a branch. This
departs from the plan, which moves a group before the tree is built.

On that layout's extracted parasitics, two groups (``spare_01``, ``spare_23``) missed: their branch on the estimate,
``clknet_8_4_0``, read 0.149 ns at tt there and more after routing. Between the estimate and the extracted layout the
branches' loaded slews moved by -13 to +24 ps at ss and -11 to +8 ps at tt. Of the 55 branches within 0.24 ns at ss
and 0.145 ns at tt on the estimate, none crossed a limit after routing. The check on the estimate now keeps 4% of
each limit in hand (0.240 ns at ss, 0.144 ns at tt).

Figures of the last trial layout
================================

===============================  ===========================
Figure                           Value
===============================  ===========================
Setup, ss (timing repair's STA)  +1.797 ns
Hold, ff                         +0.090 ns
Global route, final overflow     0 horizontal, 1 vertical
Detailed route, DRC              none
Antenna violations               0
Decap cells                      221,270
Spare groups                     93, 25 north, 1,445 cells
===============================  ===========================

Its sign-off run was stopped at 23 minutes, when the clean build of run 037 began, so that one whole sign-off ran
at a time. By then lock, design, size, structure, equiv, grid, antenna, placement, crossings, parasitics,
electrical, slack and corners had passed. The own scripts passed but for the clock report, which counted the
spare flops' tied clocks as missing (it now counts them apart), and the clock reach check, which failed on the two
groups above.
