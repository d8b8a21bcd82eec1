=========================================================
Run 037: first clean sign-off of release 2.0 and its tree
=========================================================

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit a14f764 with an empty
``build/``. The whole run took 52 minutes, most of it the sign-off command::

   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts passed 11 of 11, among them the clock reach of all 93 spare groups on the extracted
layout and the decap report (221,333 cells, 8.642 nF). Twelve groups had moved beside a serving branch once the tree
was built. The clock slew check failed at ss in both modes::

   clock slew: FAIL u_reg_file.g_gate[5].u_gate.u_cell/GCLK 0.274 ns over 0.25 ns
   clock slew: FAIL u_reg_file.g_gate[5].u_gate.u_cell_leaf_12/A 0.274 ns over 0.25 ns

so the run is not the release's sign-off, and its record was not kept.

Clock gate with a far last buffer
=================================

One of the 20 registers behind that gate lay at (773, 1100) um, between the hit buffers, 450 um from the gate.
The repeaters of run 036 brought it into a leaf, and the grouping ended with a single buffer 280 um from the gate,
which the gate's loop took as done because one item was left. The loop now runs while the gate's load is over its
reach, however few items are left, and a last buffer too far for the gate is brought halfway to it. The first
version of that step left the new repeater's input open when the loop ended right after it, and the clock report
found the 20 registers without a clock. The repeater's input now starts on the gated net, as every leaf's does.

Slew aim and the trunk
======================

Three more layouts from the same placement, each judged by the clock slew check and the clock report:

=========================================  ===============  ===============  ================================
Tree                                       Worst, ss (ns)   Worst, tt (ns)   Where
=========================================  ===============  ===============  ================================
Aim 0.22 ns, gate step mended              0.242            0.153            a leaf of 31 registers, tt
Aim 0.20 ns                                0.234            0.140            clkbuf_leaf_382 input
Aim 0.20 ns, repeater input mended         0.253            0.149            level-2 buffer inputs on the trunk
=========================================  ===============  ===============  ================================

At an aim of 0.22 ns a compact leaf (79 by 95 um) behind a parent at 0.242 ns at ss reached 153 ps at tt at its
registers, over sign-off's 150 ps, so the aim is now 0.20 ns. In the last layout the trunk drove the four level-2
buffers itself, since the script removes the builder's single buffer below the trunk, and one of them stood 380 um
north of the trunk. The removal now happens only where the trunk can drive the level-2 buffers by the register
leaves' wire figure. Here that load came to 0.145 pF against the trunk's 0.121 pF, so the builder's buffer stays.
Run 038 gives the figures of the tree so built.
