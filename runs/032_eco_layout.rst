==============================================
Run 032: the trailer flag change on the layout
==============================================

``flow/eco_dropped.tcl`` makes the change on the final database of release 1.1: it applies the edit list of run
031, places the new cells beside their fan-in and fan-out with every start cell locked, joins the new flops to a
scan chain, gives them clock buffers of their own, repairs, routes, repairs on the routed wiring, routes again,
checks antennas and fills. It saves the database after each step. Each layout below was judged by the project's
own checks and by sign-off runs of the change's configuration, whole or in part, on the build folder of the
working checkout.

=====  ==========================================================  ==================================================
Try    Layout                                                      What failed
=====  ==========================================================  ==================================================
1      One clkbuf_8 for all 33 new flops, at their centre          structure: a copied gate's input undriven (run 031)
2      As 1, with the removal fixed                                the new flops 0.8 ns late at ss (5.087 ns against
                                                                   4.296 ns for the latest release register)
3      Flops in groups of at most 12 within 120 um, a clkbuf_8     clock slew 0.260 ns at ss on a branch that took
       each on the branch above the nearest leaf, at the group's   two new buffers, against 0.25 ns
       centre
4      One new buffer a branch, beside that branch's leaf          0.257 ns: that branch stood at 0.231 ns before
5      Only branches at 0.22 ns or less at ss, measured on the     sign-off: 84 nets with partial parasitics, 29 pins
       release layout as the clock slew check does; a placement    over the slew limit, setup -1.55 ns at ss into
       repair with the start cells held                            ``drop_valid``
6      New registers named with escaped brackets, as the           setup +0.16 ns before OCV only, after 191 more
       database keeps the start cells; a second repair on the      cells
       routed wiring
7      The drop record aged by a cycle count in the RTL, in        117 hold buffers on release paths that sign-off
       place of a stored time and two 20-bit subtractions          passes, from a hold margin of 0.05 ns
8      Hold repaired only where it fails                           clock slew 0.270 ns at ss on twelve new flops
9      clkbuf_16 for each group, as the tree's leaves have         (kept)
=====  ==========================================================  ==================================================

The partial parasitics came from names. The database keeps the brackets of the start cells' names escaped, as
the netlist reader stores them, and the new registers had been created without the escapes. The DEF then gave
their names as bus bits, and the extraction lost their pins. The 1.55 ns came from the path from ``now`` through
the record's ageing test, a 20-bit subtraction with the new cells spread over up to 188 um, and from the
acceptance test, a second subtraction 0.07 ns from failing. Since ``now`` advances by 16 units a cycle and a time
reset clears the record, a count of the cycles since the last drop gives the same ageing and the same acceptance
test, so the patch was changed to count (28 flip-flops in place of 33, bench unchanged: 4,478 hits dropped and 61
events with DROPPED on the overload run, as before). With the counter the new cells lie 7.3 um from their estimated
places on average and 59.5 um at most (33.4 um and 188 um before).

Layout 9::

   eco: 213 cells added, 28 of them registers, 8 removed, 5 register inputs rewired, 8 empty nets removed
   eco: new cells legalized 7.3 um from their estimates on average, 59.5 um at most
   eco: clkbuf_16 0 for 12 flops on clknet_8_9__f_clk_core_trunk_net (0.154 ns at ss before) beside leaf clkbuf_leaf_55_clk_core_trunk_net, 30 um from the flops
   eco: clkbuf_16 1 for 12 flops on clknet_8_8__f_clk_core_trunk_net (0.157 ns at ss before) beside leaf clkbuf_leaf_51_clk_core_trunk_net, 40 um from the flops
   eco: clkbuf_16 2 for 4 flops on clknet_8_16__f_clk_core_trunk_net (0.152 ns at ss before) beside leaf clkbuf_leaf_79_clk_core_trunk_net, 78 um from the flops
   eco: repair added 7 cells; placement estimate: setup 1.784 ns, hold 0.065 ns
   eco: routed, before the second repair: setup 1.655 ns, hold 0.059 ns
   eco: second repair added 79 cells; setup 1.655 ns, hold 0.076 ns on the routed wiring
   clock slew: worst 0.231 ns at g_lane[0].u_lane.u_ring_ram.rd_data[4]$_DFFE_PP_/CLK, limit 0.25 ns, 0 pins over, 0 unread
   clock slew: worst 0.146 ns at g_lane[1].u_lane.u_engine.next_time[19]$_DFFE_PP0P_/CLK, limit 0.25 ns, 0 pins over, 0 unread

The second repair's cells are mostly the antenna diodes of the first routing's repair, counted with it. The worst
clock pins at every corner are those of release 1.1, so the new buffers took no leaf's headroom. A sign-off run of
this layout limited to equivalence, structure, frozen, placement, routing, antennas, parasitics, electrical rules,
corners, slack and the timing checks passed all 14 of them, with setup +1.919 ns at ss and hold +0.091 ns at ff
(``cells_added`` 293, ``cells_removed`` 8, ``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 992). The
placement keep of sign-off counts no filler cell, and an except entry that matches no change fails, so the except
list names the eight removed gates alone; the 711 filler cells whose sites the new cells took are listed in
``build/eco/layout/fillers_taken.txt``.

.. image:: release_1_2/eco_region.png

The picture (``make eco-region-image`` at commit edfb8e4, release 1.2) shows the middle 80% of the added cells, about 197 um by 169 um in the
north region beside the trigger FIFO: added cells red, release cells grey, free sites and filler cells white.

Not checked here: the whole sign-off of layout 9 runs in run 033.
