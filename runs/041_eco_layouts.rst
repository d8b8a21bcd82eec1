=================================================
Run 041: the spare-cell change on release 2.0
=================================================

The change was built on the routed database of release 2.0 (the build of run 038, whose final DEF make rebuilds
bit for bit) with ``make eco-final NUM_CORES=4``, from the edit list of ``make eco-patch``, in working builds of
commits c1a0581 to ba22a58. Each layout below was judged by the
change's own checks and, where it got that far, by ``signoff run signoff/tdc_evb_eco.toml --only`` with the layout
groups, equivalence and timing. The routing session of each takes about 20 s and the whole stage, to the GDS, under
a minute.

Routing with the release's wires held
=====================================

The router of the flow rips up and routes again whatever lies in its way, the clock trunks included, and the
obvious recipe (reconnect the spares, destroy the touched nets' wires, route them incrementally) takes every tapped
net off its via3 and met4. The change's routing session therefore reads the release DEF and makes every net that
the change does not reroute a special net, with each wire, via and patch of it as a fixed special shape. Only the
new nets, the tie nets of the groups used and the changed flops' old D nets are left to the router. The tapped nets
took five layouts to get right:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tapped nets as
     - Result
   * - Held, with a branch net from the pin nearest the new loads
     - ``DRT-0073``: no access point on the anchor pins, which the net's own held vias cover. With the held shapes
       over the pin left out, the router reached the pins, but on ``_029553_`` its via stack on the pin shorted
       the met2 of ``_030415_`` after 16 rounds, and the joined layout had four overlap faults where a branch ran
       over the left-out wires.
   * - Block pins made of the net's whole wire
     - 524 violations: the router took the pieces of the pin as apart from each other, and the held via3 and met4
       shapes as another net's.
   * - Plain nets with their wires, router up to met3
     - The router routes again any wire above its top layer: ``_029553_`` and ``trigger_valid`` lost their met4.
   * - Plain nets, router up to met4, met4 and via3 blocked around their shapes
     - With a gap of one met4 spacing the router moved the tapped met4 wires; with two it added a via3 onto
       ``_029553_``'s met4 until via3 was blocked too. That layout of the 22-cell patch was clean, but the next
       patch saw ``net524``'s wires moved out of the way of other nets, since plain wires can be moved.
   * - Held, with a branch from the segment nearest the new loads
     - Clean. The segment on met1 to met3 nearest to the new loads is the pin of a branch net in the session and
       every other wire of the net stays fixed. The splice appends the branch to the net, less any wire the
       router ran over the segment itself (two nets had one).

The detailed router also cured antennas on its own with three diodes; ``-bridge_antennas`` now limits it to metal
bridges. The splice takes none of the router's violations but those between a branch and its own tapped net and
the minimum-area marks of a tapped net's pieces beside its segment, which are whole again in the patched DEF. It
fails on any held wire of a tapped net that is not found whole in the result and on any new shape above met3.

Loads on the tapped nets
========================

The first clean layout, with the 22-cell patch, passed frozen (11 of 11, via3 to met5 unchanged), routing,
antenna, equivalence, structure and slack (45 of 45), and failed the electrical check::

   fail capacitance/func/ss_100C_1v60: 2 pins over; worst _039050_/Y 80.33 fF (at most 29.31), _067131_/Y 30.21 fF (at most 26.56)
   fail slew/func/ss_100C_1v60: 6 pins over; worst _039050_/Y 3.761 ns (at most 1.473), spare_86_nand2_1/B 3.761 ns (at most 1.5)

The patch had reused ``_001451_`` (``~(a7 | a6 | a5)``), which a nor3_1 by the register port drives, 416 um from
its spare, and it read read_data[0]'s D net, driven by an o21ai_0 167 um from the nearest north group. The patch
script now estimates each tapped net's load from its routed length in the release and 1.1 times the new branch's
Manhattan span at 0.17 fF a micron, and holds it to the driver's limit at ss. Calibrated on that layout, the
estimate read 4 to 12 fF above the extracted loads of the tapped address nets (61 to 87 fF against 102.5 fF). A net
over its limit is not tapped again: a reused part is rebuilt from the registers, a source register is read from a
buffered copy, and a changed flop's D net is read through its driver's function of its inputs, here the o21ai_0's
``_029540_``, ``_029542_`` and ``net3918`` (a buf_2). The patch grew from 22 to 26 cells, and the proof of the
edited netlist against the patched synthesis passed at all 18,285 points.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 22-cell patch
     - 26-cell patch
   * - Spares used (nand2, nor2, inv, a21oi, o21ai)
     - 8, 9, 3, 1, 1
     - 8, 11, 4, 1, 2
   * - Groups used
     - 8
     - 9
   * - Tapped nets
     - 20
     - 22
   * - Electrical check
     - 8 of 19 items failed
     - 19 of 19 passed
   * - Frozen, routing, antenna, equivalence, slack
     - passed
     - passed

The layout that decided
=======================

The clean sign-off of run 042 (commit 3fd5fa4) rebuilt the 26-cell patch and its layout from the locked sources,
with the release's final DEF equal to run 038's (SHA-256 cf3aedfde433f60c), in under a minute from the edit list to
the GDS::

   eco route: 26 spares, 26 new nets, 22 tapped nets, 11 nets rerouted
   eco route: 55792 nets held as 1134788 special shapes
   eco route: 22 tapped nets branch from one of their segments
   splice: no violation on the routed nets; 55 between branches and their own tapped nets
   splice: 11 nets rerouted, 22 tapped nets, 26 new nets, 0 vias added, 390 wires and vias added to the tapped nets
   eco layout: no wiring fault, routing violation or antenna violation

The 11 rerouted nets are the tie nets of the nine groups used and two nets that the patch cut
(``_029561_``, ``_029577_``), none of which had a shape on via3 or above. The proof of the edited netlist against the
patched copy's synthesis gave ``EQUIVALENT at all 18285 points``, and the cone search between the two synthesized
netlists found two points that differ, ``u_reg_file.read_data[0]`` and ``[1]``, with clock pins left out and
``scan_en`` held at 0 (finding G7: the search skips ``spare_*``).

The added wire lies in a box from (952.7, 1317.4) to (1395.6, 1835.7) um, in the north region west of the centre.
The longest branches are those of the register port's address bits (353 to 426 um each) and of ``net524`` (428 um),
which run from the register port's address flops at the box's northwest corner (x 956 to 999 um) to the decode
gates. Their extracted loads passed the electrical check at ss.

DRC, LVS, power, IR drop and the own scripts of this layout are in run 042.
