==========================================
Run 019: hand-off views and their check
==========================================

``make handoff`` now writes all views of the routed block into one folder, and ``make check-views`` holds the
views against the block. This run built the layout from commit 3b994bf, exported into a clean tree, from
synthesis to the GDS on four threads (about four minutes with the IHP netlist and the views). It is the frozen
RTL with the clock-buffer trees of run 020, and the ECO's timing equals run 020's (+1.330 ns setup at ss,
+0.095 ns hold at ff).

The abstract used to obstruct every layer in use over the whole die, the keep-out included, so the chip could
place no trim fuse there. The LEF now comes from a separate session. The rest of the die stays obstructed on
nwell, pwell, li1 and met1 to met5. Over the keep-out, the 469.71 um square of the floorplan's obstruction
from (2523.91, 1401.30) um, only what the block draws there is obstructed. That is 17 VDD and 17 VSS straps
on met4 and as many on met5, with the vias between them (612 shapes a layer, merged into 34 rectangles, since
the via pads lie inside the straps). No signal wire crosses the square, and ``make layout-check`` passed on the
same DEF. The met5 straps there are also shapes of the VDD and VSS pins.

The views are written from a copy of the functional constraints whose driving cell leaves the clock ports. The
ss Liberty written from the full functional constraints, from a copy without any driving cell, and from the
views' copy were identical byte for byte, since the model's tables take the input slew. The data inputs
therefore keep their ``buf_2`` driver, and the views' constraints time the ports as the block's constraints do.

The check first compares the LEF with the routed DEF (outline, and for each signal pin its edge, its place in
the order along that edge, its layer and rectangle) and each corner's Liberty pins and directions with the
netlist's ports. It then times each port group at ss and ff, once on the routed block with the SPEF of that
corner and once on the Liberty in a wrapper of one instance, one corner per session and both from
the views' constraints. Three points decided how the two sides are compared.

- The constraints refer the port budgets to the register nearest the mean clock arrival. The wrapper has no
  register, so the block's reference arrival is set on the wrapper's clock pin as a negative latency, the
  early arrival for late paths and the late one for early paths.
- Read ahead of the parasitics, the constraints pick their reference register from arrivals without wires.
  On this layout that register lay 9 ps later than the one chosen with the SPEF (63 ps on an earlier trial
  layout), so the check reads the SPEF first.
- Where the reference register's clock path shares the trunk with a port's launching register, the block
  takes a reconvergence credit on output paths, up to 275 ps at ss. At the chip the reference is a chip
  register, whose clock leaves the chip's tree at the block's pin, so the Liberty carries no credit. The
  Liberty is compared with the block's slack without the credit, and the credit is printed.

::

   check views: every signal pin has the same layer and rectangle in both
   check views: ss_100C_1v60 Liberty: 242 pins, names and directions equal the netlist's
   check views: ss_100C_1v60 clk_core budgets refer to u_matcher.u_packer.g_set[0].g_lane[0].lane_count[55]$_DFFE_PP_/CLK, arrival 4.304 to 4.757 ns
   check views: pass
   case check-views: pins_swapped
       check views: FAIL south edge: 108 pins in the abstract, 108 in the DEF, first difference at place 1
   case check-views: setup_raised
       check views: FAIL ss_100C_1v60 hit_in setup: Liberty 1.610 ns, block 1.661 ns without the credit, -51 ps
   case check-views: failed on each bad input as it should

Every group lies within 6 ps of the block. Slacks are in ns, the credit and the difference (Liberty less the
block without its credit) in ps.

=============  ======  ======  ======  =======  ====  ======  ======  =======  ====
Group          Corner  Setup   Credit  Liberty  Diff  Hold    Credit  Liberty  Diff
=============  ======  ======  ======  =======  ====  ======  ======  =======  ====
Hit in         ss      1.661   0       1.660    -1    0.621   0       0.622    +1
Hit out        ss      3.827   151     3.671    -6    1.060   150     0.909    0
Trigger in     ss      2.391   0       2.390    -1    0.574   0       0.575    +1
Stream in      ss      2.071   0       2.071    -1    0.649   0       0.650    +1
Stream out     ss      3.933   275     3.652    -6    1.407   275     1.128    -4
Register in    ss      55.476  0       55.474   -2    0.498   0       0.499    +1
Register out   ss      57.878  52      57.825   -1    1.153   83      1.069    -1
Hit in         ff      4.934   0       4.934    0     0.180   0       0.180    0
Hit out        ff      5.659   86      5.572    0     0.292   56      0.236    0
Trigger in     ff      4.350   0       4.350    0     0.130   0       0.131    0
Stream in      ff      5.561   0       5.561    0     0.176   0       0.176    0
Stream out     ff      6.032   56      5.975    0     0.382   56      0.324    -2
Register in    ff      58.279  0       58.279   0     0.101   0       0.101    0
Register out   ff      59.053  21      59.032   -1    0.332   32      0.300    0
=============  ======  ======  ======  =======  ====  ======  ======  =======  ====

====================================  ==========================  ===========================================
Item                                  Before                      After
====================================  ==========================  ===========================================
LEF obstructions over the keep-out    every layer, whole square   17 + 17 straps on met4 and on met5 only
Driving cells in the views' SDC       none                        data inputs only
Views in the folder                   GDS, LEF, Liberty, SPEF,    also routed database and DEF, IHP netlist,
                                      netlist, both modes' SDC    wrappers, both kits' SDC, views' SDC,
                                                                  manifest
Check of the views                    none                        ``make check-views``, 28 slacks within 6 ps
====================================  ==========================  ===========================================

===================================  ===========  =========================================
View                                 Size (kB)    Content
===================================  ===========  =========================================
``tdc_evb.odb``                      243,351      Routed database
``tdc_evb.def``                      121,994      Routed DEF
``tdc_evb.gds``                      145,214      GDS with the cells and SRAMs merged
``tdc_evb.lef``                      117          Abstract
``tdc_evb_ss_100C_1v60.lib``         613          Liberty, ss
``tdc_evb_tt_025C_1v80.lib``         715          Liberty, tt
``tdc_evb_ff_n40C_1v95.lib``         721          Liberty, ff
``tdc_evb_ss_100C_1v60.spef``        110,039      Parasitics, ss
``tdc_evb_tt_025C_1v80.spef``        107,717      Parasitics, tt
``tdc_evb_ff_n40C_1v95.spef``        104,060      Parasitics, ff
``tdc_evb.v``                        10,069       Netlist with the scan chains
``tdc_evb_ihp.v``                    9,401        IHP reference netlist
``tdc_evb_views.sdc``                5.2          Constraints the views were written from
``constraints/``                     13.8         Functional, shift and IHP constraints
``rtl/sky130/``, ``rtl/ihp/``        5.6          Memory and clock-gate wrappers of each kit
===================================  ===========  =========================================

The credit matters to the chip. On outputs the Liberty gives the chip up to 275 ps less setup and hold slack
than the block's timing shows, and that is the figure the chip must meet. The Liberty's writer leaves out
exceptions with ``-through`` or ``-to``, here the clock crossings' maximum delays. The wrapper read the same
constraints, so the check does not show what a chip SDC without those exceptions would see. The tt Liberty is
checked for pins only and not timed, the SPEF files are checked only through the block's timing at ss and ff,
the shift mode has no Liberty, and the LEF was not tried in a chip-level routing run.
