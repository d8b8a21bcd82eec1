================================
Run 038: sign-off of release 2.0
================================

``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 666e49f with an empty ``build/``,
in a checkout beside the locked copy, so the lock check ran. The layout took 3 minutes from the kit set-up to the
GDS, and the whole run 51 minutes::

   own-checks: 0 of 11 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off command and own scripts passed

The run wrote the record (``runs/signoff.csv``), and ``runs/signoff_excerpt_*.txt`` hold the verdict lines, the
slack of each path group and the worst setup path. The synthesized netlist has the same SHA-256 as release 1.2's
synthesis of its patched copy in run 034 (93eb84a046de168f), so the sources fold the change exactly. The final DEF
(cf3aedfde433f60c) equals the one that the working build of run 037's last trial gave from the same files, and
``make layout-image`` drew ``doc/layout.png`` from it.

Figures
=======

==============================================  =============================================
Figure                                          Run 038
==============================================  =============================================
Setup, functional, ss / tt / ff                 +1.845 / +3.995 / +4.455 ns
Hold, functional, ff / ss                       +0.075 / +0.388 ns
Setup, shift, ss (``scan_en`` to reg_rdata)     +1.518 ns; +2.158 ns in ``clk_core`` (a clock gate)
Hold, shift, ff / ss                            +0.075 / +0.388 ns
Clock insertion ``clk_core``, ss                4.374 / 4.549 / 4.695 ns, skew 0.321 ns
Worst clock pin slew, ss / tt / ff              0.241 / 0.142 / 0.103 ns (``make clock-slew``)
Power, workload at tt                           122.9 mW, of it 17.85 mW clock and 62.1 mW SRAMs
Static IR drop, worst rail                      0.41% (7.29 mV)
Placed cells, cell area                         56,652 cells, 630,754 um2
Decap fill                                      221,399 cells, 8.642 nF
Spare groups                                    93 (25 north), 1,445 cells, 236 flops, 15,993 um2
DRC, LVS, antennas, routing                     passed, 0 DRC violations
==============================================  =============================================

Global routing ended with one met2 edge over its capacity, which detailed routing cleared (no violation)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            819645        111338           13.58%             0 /  0 /  0
   met2            790522        159101           20.13%             0 /  1 /  1
   met3            616959        116438           18.87%             0 /  0 /  0
   met4            471765         45481            9.64%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1393.8, 1297.2) (1421.4, 1324.8) um: 112% of what detailed routing can fill;
   0.5% of the die is above 100%.

The tightest area lies just above the hit buffers, west of the centre channel, about 120 um east of the three
groups that moved beside ``clknet_7_11_0`` (spare_54, spare_56, spare_69). Release 1.1 and 1.2 had no global
route overflow. The congestion map and the picture around the groups were read after routing, not before it.

The placement moved 57 of the 93 spare groups toward the ``clk_core`` sinks, and six groups (spare_54, spare_55,
spare_56, spare_67, spare_69 and spare_71) had no branch in reach on the tree's estimate, with 4% of each limit in
hand, and moved beside a serving branch before routing. The timing repair on the routed database changed no cell.

Clock reach of the spare groups
===============================

``make spare-clock`` on the final layout, with extracted parasitics, named a branch for every group. The slews are
those of the branch's worst pin with one more clkbuf_8 input at the end of 200 um of wire (limits 0.25 ns at ss,
0.150 ns at tt)::

   group  branch                              driver                              um   ss_100C_1v60 ns  tt_025C_1v80 ns  verdict
   00     clknet_8_14__f_clk_core_trunk_net   clkbuf_8_14__f_clk_core_trunk_net   148  0.213            0.134            PASS
   01     clknet_8_14__f_clk_core_trunk_net   clkbuf_8_14__f_clk_core_trunk_net   36   0.213            0.134            PASS
   02     clknet_leaf_32_clk_core_trunk_net   clkbuf_leaf_32_clk_core_trunk_net   5    0.222            0.144            PASS
   03     clknet_leaf_30_clk_core_trunk_net   clkbuf_leaf_30_clk_core_trunk_net   74   0.228            0.148            PASS
   04     clknet_8_0__f_clk_core_trunk_net    clkbuf_8_0__f_clk_core_trunk_net    29   0.224            0.141            PASS
   05     clknet_8_76__f_clk_core_trunk_net   clkbuf_8_76__f_clk_core_trunk_net   11   0.228            0.145            PASS
   06     clknet_7_24_0_clk_core_trunk_net    clkbuf_7_24_0_clk_core_trunk_net    32   0.237            0.142            PASS
   07     clknet_leaf_335_clk_core_trunk_net  clkbuf_leaf_335_clk_core_trunk_net  15   0.184            0.120            PASS
   08     clknet_leaf_327_clk_core_trunk_net  clkbuf_leaf_327_clk_core_trunk_net  14   0.216            0.139            PASS
   09     clknet_7_24_0_clk_core_trunk_net    clkbuf_7_24_0_clk_core_trunk_net    28   0.237            0.142            PASS
   10     clknet_leaf_15_clk_core_trunk_net   clkbuf_leaf_15_clk_core_trunk_net   30   0.189            0.120            PASS
   11     clknet_leaf_15_clk_core_trunk_net   clkbuf_leaf_15_clk_core_trunk_net   107  0.189            0.120            PASS
   12     clknet_8_54__f_clk_core_trunk_net   clkbuf_8_54__f_clk_core_trunk_net   111  0.219            0.138            PASS
   13     clknet_7_21_0_clk_core_trunk_net    clkbuf_7_21_0_clk_core_trunk_net    79   0.208            0.133            PASS
   14     clknet_8_60__f_clk_core_trunk_net   clkbuf_8_60__f_clk_core_trunk_net   44   0.221            0.138            PASS
   15     clknet_6_1_0_clk_core_trunk_net     clkbuf_6_1_0_clk_core_trunk_net     82   0.210            0.131            PASS
   16     clknet_leaf_29_clk_core_trunk_net   clkbuf_leaf_29_clk_core_trunk_net   14   0.205            0.131            PASS
   17     clknet_8_0__f_clk_core_trunk_net    clkbuf_8_0__f_clk_core_trunk_net    18   0.224            0.141            PASS
   18     clknet_8_82__f_clk_core_trunk_net   clkbuf_8_82__f_clk_core_trunk_net   52   0.198            0.124            PASS
   19     clknet_7_14_0_clk_core_trunk_net    clkbuf_7_14_0_clk_core_trunk_net    59   0.222            0.137            PASS
   20     clknet_7_13_0_clk_core_trunk_net    clkbuf_7_13_0_clk_core_trunk_net    18   0.222            0.138            PASS
   21     clknet_7_22_0_clk_core_trunk_net    clkbuf_7_22_0_clk_core_trunk_net    23   0.227            0.141            PASS
   22     clknet_8_12__f_clk_core_trunk_net   clkbuf_8_12__f_clk_core_trunk_net   107  0.226            0.142            PASS
   23     clknet_8_14__f_clk_core_trunk_net   clkbuf_8_14__f_clk_core_trunk_net   25   0.213            0.134            PASS
   24     clknet_8_14__f_clk_core_trunk_net   clkbuf_8_14__f_clk_core_trunk_net   62   0.213            0.134            PASS
   25     clknet_8_7__f_clk_core_trunk_net    clkbuf_8_7__f_clk_core_trunk_net    18   0.204            0.129            PASS
   26     clknet_8_103__f_clk_core_trunk_net  clkbuf_8_103__f_clk_core_trunk_net  82   0.227            0.141            PASS
   27     clknet_8_108__f_clk_core_trunk_net  clkbuf_8_108__f_clk_core_trunk_net  17   0.215            0.136            PASS
   28     clknet_7_32_0_clk_core_trunk_net    clkbuf_7_32_0_clk_core_trunk_net    101  0.217            0.136            PASS
   29     clknet_leaf_389_clk_core_trunk_net  clkbuf_leaf_389_clk_core_trunk_net  6    0.228            0.148            PASS
   30     clknet_8_87__f_clk_core_trunk_net   clkbuf_8_87__f_clk_core_trunk_net   33   0.229            0.144            PASS
   31     clknet_8_86__f_clk_core_trunk_net   clkbuf_8_86__f_clk_core_trunk_net   116  0.240            0.149            PASS
   32     clknet_8_91__f_clk_core_trunk_net   clkbuf_8_91__f_clk_core_trunk_net   11   0.234            0.148            PASS
   33     clknet_7_13_0_clk_core_trunk_net    clkbuf_7_13_0_clk_core_trunk_net    44   0.222            0.138            PASS
   34     clknet_7_21_0_clk_core_trunk_net    clkbuf_7_21_0_clk_core_trunk_net    92   0.208            0.133            PASS
   35     clknet_8_54__f_clk_core_trunk_net   clkbuf_8_54__f_clk_core_trunk_net   38   0.219            0.138            PASS
   36     clknet_8_65__f_clk_core_trunk_net   clkbuf_8_65__f_clk_core_trunk_net   29   0.208            0.131            PASS
   37     clknet_8_12__f_clk_core_trunk_net   clkbuf_8_12__f_clk_core_trunk_net   44   0.226            0.142            PASS
   38     clknet_6_1_0_clk_core_trunk_net     clkbuf_6_1_0_clk_core_trunk_net     44   0.210            0.131            PASS
   39     clknet_8_25__f_clk_core_trunk_net   clkbuf_8_25__f_clk_core_trunk_net   31   0.203            0.127            PASS
   40     clknet_6_2_0_clk_core_trunk_net     clkbuf_6_2_0_clk_core_trunk_net     41   0.205            0.128            PASS
   41     clknet_8_103__f_clk_core_trunk_net  clkbuf_8_103__f_clk_core_trunk_net  39   0.227            0.141            PASS
   42     clknet_8_108__f_clk_core_trunk_net  clkbuf_8_108__f_clk_core_trunk_net  45   0.215            0.136            PASS
   43     clknet_7_33_0_clk_core_trunk_net    clkbuf_7_33_0_clk_core_trunk_net    17   0.236            0.147            PASS
   44     clknet_8_110__f_clk_core_trunk_net  clkbuf_8_110__f_clk_core_trunk_net  25   0.234            0.146            PASS
   45     clknet_3_3_0_clk_core_trunk_net     clkbuf_3_3_0_clk_core_trunk_net     24   0.236            0.142            PASS
   46     clknet_7_28_0_clk_core_trunk_net    clkbuf_7_28_0_clk_core_trunk_net    50   0.207            0.130            PASS
   47     clknet_7_29_0_clk_core_trunk_net    clkbuf_7_29_0_clk_core_trunk_net    72   0.228            0.142            PASS
   48     clknet_3_2_0_clk_core_trunk_net     clkbuf_3_2_0_clk_core_trunk_net     47   0.225            0.136            PASS
   49     clknet_7_17_0_clk_core_trunk_net    clkbuf_7_17_0_clk_core_trunk_net    55   0.191            0.119            PASS
   50     clknet_8_55__f_clk_core_trunk_net   clkbuf_8_55__f_clk_core_trunk_net   45   0.240            0.150            PASS
   51     clknet_5_5_0_clk_core_trunk_net     clkbuf_5_5_0_clk_core_trunk_net     137  0.223            0.138            PASS
   52     clknet_8_12__f_clk_core_trunk_net   clkbuf_8_12__f_clk_core_trunk_net   29   0.226            0.142            PASS
   53     clknet_8_24__f_clk_core_trunk_net   clkbuf_8_24__f_clk_core_trunk_net   13   0.202            0.126            PASS
   54     clknet_7_11_0_clk_core_trunk_net    clkbuf_7_11_0_clk_core_trunk_net    42   0.226            0.141            PASS
   55     clknet_7_11_0_clk_core_trunk_net    clkbuf_7_11_0_clk_core_trunk_net    40   0.226            0.141            PASS
   56     clknet_8_39__f_clk_core_trunk_net   clkbuf_8_39__f_clk_core_trunk_net   34   0.234            0.147            PASS
   57     clknet_6_5__f_clk_core_trunk_net    clkbuf_6_5__f_clk_core_trunk_net    73   0.241            0.145            PASS
   58     clknet_7_11_0_clk_core_trunk_net    clkbuf_7_11_0_clk_core_trunk_net    43   0.226            0.141            PASS
   59     clknet_8_28__f_clk_core_trunk_net   clkbuf_8_28__f_clk_core_trunk_net   10   0.236            0.148            PASS
   60     clknet_8_28__f_clk_core_trunk_net   clkbuf_8_28__f_clk_core_trunk_net   71   0.236            0.148            PASS
   61     clknet_7_28_0_clk_core_trunk_net    clkbuf_7_28_0_clk_core_trunk_net    84   0.207            0.130            PASS
   62     clknet_7_29_0_clk_core_trunk_net    clkbuf_7_29_0_clk_core_trunk_net    37   0.228            0.142            PASS
   63     clknet_7_29_0_clk_core_trunk_net    clkbuf_7_29_0_clk_core_trunk_net    82   0.228            0.142            PASS
   64     clknet_7_28_0_clk_core_trunk_net    clkbuf_7_28_0_clk_core_trunk_net    93   0.207            0.130            PASS
   65     clknet_4_4__f_clk_core_trunk_net    clkbuf_4_4__f_clk_core_trunk_net    98   0.227            0.137            PASS
   66     clknet_3_1__f_clk_core_trunk_net    clkbuf_3_1__f_clk_core_trunk_net    31   0.241            0.145            PASS
   67     clknet_3_1__f_clk_core_trunk_net    clkbuf_3_1__f_clk_core_trunk_net    52   0.241            0.145            PASS
   68     clknet_8_25__f_clk_core_trunk_net   clkbuf_8_25__f_clk_core_trunk_net   15   0.203            0.127            PASS
   69     clknet_6_5__f_clk_core_trunk_net    clkbuf_6_5__f_clk_core_trunk_net    37   0.241            0.145            PASS
   70     clknet_7_9__f_clk_core_trunk_net    clkbuf_7_9__f_clk_core_trunk_net    16   0.238            0.149            PASS
   71     clknet_3_1__f_clk_core_trunk_net    clkbuf_3_1__f_clk_core_trunk_net    58   0.241            0.145            PASS
   72     clknet_3_1__f_clk_core_trunk_net    clkbuf_3_1__f_clk_core_trunk_net    74   0.241            0.145            PASS
   73     clknet_8_37__f_clk_core_trunk_net   clkbuf_8_37__f_clk_core_trunk_net   12   0.213            0.134            PASS
   74     clknet_7_7_0_clk_core_trunk_net     clkbuf_7_7_0_clk_core_trunk_net     36   0.239            0.148            PASS
   75     clknet_7_7_0_clk_core_trunk_net     clkbuf_7_7_0_clk_core_trunk_net     86   0.239            0.148            PASS
   76     clknet_8_37__f_clk_core_trunk_net   clkbuf_8_37__f_clk_core_trunk_net   16   0.213            0.134            PASS
   77     clknet_8_28__f_clk_core_trunk_net   clkbuf_8_28__f_clk_core_trunk_net   52   0.236            0.148            PASS
   78     clknet_8_37__f_clk_core_trunk_net   clkbuf_8_37__f_clk_core_trunk_net   63   0.213            0.134            PASS
   79     clknet_7_7_0_clk_core_trunk_net     clkbuf_7_7_0_clk_core_trunk_net     144  0.239            0.148            PASS
   80     clknet_7_9__f_clk_core_trunk_net    clkbuf_7_9__f_clk_core_trunk_net    54   0.238            0.149            PASS
   81     clknet_8_26__f_clk_core_trunk_net   clkbuf_8_26__f_clk_core_trunk_net   49   0.207            0.131            PASS
   82     clknet_6_5__f_clk_core_trunk_net    clkbuf_6_5__f_clk_core_trunk_net    85   0.241            0.145            PASS
   83     clknet_8_39__f_clk_core_trunk_net   clkbuf_8_39__f_clk_core_trunk_net   26   0.234            0.147            PASS
   84     clknet_8_39__f_clk_core_trunk_net   clkbuf_8_39__f_clk_core_trunk_net   66   0.234            0.147            PASS
   85     clknet_7_30_0_clk_core_trunk_net    clkbuf_7_30_0_clk_core_trunk_net    33   0.231            0.143            PASS
   86     clknet_8_36__f_clk_core_trunk_net   clkbuf_8_36__f_clk_core_trunk_net   89   0.199            0.126            PASS
   87     clknet_7_33_0_clk_core_trunk_net    clkbuf_7_33_0_clk_core_trunk_net    48   0.236            0.147            PASS
   88     clknet_leaf_409_clk_core_trunk_net  clkbuf_leaf_409_clk_core_trunk_net  76   0.162            0.103            PASS
   89     clknet_3_4_0_clk_core_trunk_net     clkbuf_3_4_0_clk_core_trunk_net     11   0.227            0.137            PASS
   90     clknet_8_91__f_clk_core_trunk_net   clkbuf_8_91__f_clk_core_trunk_net   48   0.234            0.148            PASS
   91     clknet_8_91__f_clk_core_trunk_net   clkbuf_8_91__f_clk_core_trunk_net   52   0.234            0.148            PASS
   92     clknet_4_3__f_clk_core_trunk_net    clkbuf_4_3__f_clk_core_trunk_net    47   0.211            0.130            PASS

Not checked
===========

The record comparison did not run, since this run wrote the record. ``signoff run --release`` on this build follows
in run 039. The sign-off command's mutant check counts the three mutants proved equivalent by ``make prove-mutants``
as survivors (28 of 30 and 19 of 20 caught).
