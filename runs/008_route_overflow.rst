================================
Run 008: global-route overflow
================================

The first routed layout of the project's clock tree overflowed 218 gcell edges in global routing, against 24 in
the routing trial of run 006. The run used layer adjustments of 0.45, 0.35, 0.2 and 0.1 on met1 to met4, which had
served another block with SRAMs. Detailed routing still ended with no violation.

::

   [INFO GRT-9010] 218 gcell edges exceed the adjusted capacity by 226 tracks; all have free tracks.

Each overflowed edge was one track short, at the north faces of the hit buffers (y about 1,284 um to 1,311 um,
where the read data and port 1 clock leave) and at the top corners of the pairing SRAMs (y about 524 um to 538 um).
Several sets of adjustments were routed globally on the same tree, without timing, and then in the flow with it.

=====================================  ============  ==================
met1, met2, met3, met4 adjustments     Rounds        Overflowed edges
=====================================  ============  ==================
0.45, 0.35, 0.2, 0.1 (flow)            30            218
0.2 on every layer                     30            12
0.25, 0.2, 0.1, 0.05                   30 and 150    4
0.3, 0.15, 0, 0                        150           1
0.2, 0.1, 0, 0 (flow)                  30            3
0.2, 0.1, 0, 0 (flow)                  150           0
=====================================  ============  ==================

The flow now sets 0.2, 0.1, 0 and 0 in its global-route hook and gives the router 150 rounds. The following
layout routed globally with no overflow, and detailed routing ended with no violation.

The next tree, built to the clock-path slew limit, moved cells enough to bring back 3 overflowed edges, all at
the mouths of the channel between hit buffers 1 and 2 (x about 1,449 um to 1,511 um, y about 1,270 um to
1,304 um). That channel carries the tree's branches north from the trunk's centre buffer. The macro placement
now puts a soft placement blockage over each channel between hit buffers, 20 um beyond the macros' north and
south edges, and the same layout then routed globally with no overflow.

=====================================  ==================
Layout                                 Overflowed edges
=====================================  ==================
Tree to the slew limit                 3
Same, with channel blockages           0
=====================================  ==================
