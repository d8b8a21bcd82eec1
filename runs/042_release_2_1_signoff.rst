=========================================
Run 042: sign-off of releases 2.0 and 2.1
=========================================

``make signoff NUM_CORES=4 ECO_SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 3fd5fa4 with an empty
``build/``, in a checkout beside the locked copy, so the lock check ran for both configurations. It built release
2.0 from the kit set-up to the GDS, judged it with ``signoff/tdc_evb.toml`` and its own scripts while it built the
change (patched copy, its synthesis, the netlist patch with its proof, the change's layout, GDS, IHP netlist and
views), and then judged the change with ``signoff/tdc_evb_eco.toml`` and its own scripts. The whole run took
6,763 s (113 minutes), with CI and a partial sign-off of the patched copy's bench running beside it. The verdict
lines (``runs/release_2_1/signoff_excerpt_verdict.txt``)::

   own-checks: 0 of 11 checks failed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: release 2.0 passed
   own-checks: 0 of 13 checks failed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdc_evb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: release 2.1 passed
   signoff: sign-off command and own scripts passed on both layouts

Release 2.0 compared its figures with the record of run 038 and passed. Its final DEF has the SHA-256 of run 038's
(cf3aedfde433f60c). The run wrote the record of release 2.1's configuration in ``runs/signoff.csv``, in place of
the rows that release 1.2's configuration of the same name had left there.

Checks of release 2.1
=====================

Every check of the sign-off command passed on the change's layout, in this order of finishing: lock, design, size,
structure, frozen (11 of 11), equiv, crossings, lvs, antenna, placement, parasitics, electrical (19 of 19), slack
(45 of 45), corners, bench, constrained, clocks, exceptions, sdc, drc, coverage, grid, routing, rtl, power, macros,
ir, gatesim, mutants and goals (8 of 8).

=====================================  =========================================================================
Item                                   Result
=====================================  =========================================================================
frozen, against release 2.0's DEF      ports, placement, base_layers, pins, pin_order, outline, clock_tree and
                                       layers via3, met4, via4 and met5: 0 changes each; 59 nets rerouted
goals                                  cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0);
                                       hit stalls 0, event overhead 2, die area 5.6011e+06 um2
antenna                                passed, with no diode added
mutants                                passed; survivors 13, 23 and 93 as in release 2.0, proved equivalent on
                                       the patched copy by ``make eco-prove-mutants``
=====================================  =========================================================================

The sign-off command's equivalence check proved the change's routed netlist against the patched copy's synthesis
(49,319 cells), and its rtl check the synthesis against the patched RTL, both with ``scan_en`` at 0.

Figures
=======

==============================================  ==========================  ==========================
Figure                                          Release 2.0                 Release 2.1
==============================================  ==========================  ==========================
Setup, functional, ``clk_core``, ss / tt / ff   +1.845 / +3.995 / +4.455    +1.844 / +3.997 / +4.456
Setup, functional, port paths, ss               +3.796 ns                   +2.835 ns
Hold, functional, ff / ss                       +0.075 / +0.388 ns          +0.075 / +0.388 ns
Setup, shift, ss (``scan_en`` to reg_rdata)     +1.518 ns                   +1.494 ns
``scan_en`` to a clock gate, shift, ss          +2.158 ns                   +2.158 ns
Clock insertion ``clk_core``, ss                4.374 / 4.549 / 4.695 ns    4.374 / 4.549 / 4.697 ns
Clock skew at ss (``make clock-report``)        0.321 ns                    0.323 ns
Worst clock pin slew, ss / tt / ff              0.241 / 0.142 / 0.103 ns    0.241 / 0.142 / 0.103 ns
Power, workload at tt                           122.90 mW                   122.85 mW
Clock tree power                                17.85 mW                    17.86 mW
Static IR drop, worst rail                      0.41% (7.29 mV)             0.40% (7.29 mV)
Synthesized cells                               48,862                      49,319 (patched copy)
Placed cells, cell area                         56,652, 630,754 um2         the same cells, 630,754 um2
Wire length                                     3,047,180 um                3,054,230 um
Bench cycles                                    14,168                      14,240
==============================================  ==========================  ==========================

Release 2.0's column is this run's, and its slacks equal run 038's. The port-path group of release 2.1, the register
port's address into the core's read data under the crossing's 12.5 ns maximum delay, lost 0.96 ns at ss because the
address nets now carry branches of 353 to 426 um to the STATUS decode: ``u_reg_port.address[1]``, an sdfxtp_1,
drives 78.7 fF with a 1.154 ns slew and takes 1.49 ns, where release 2.0's worst start, ``address[3]``, drove 14.6
fF in 0.81 ns, and the slower edge costs the next buffer 0.22 ns more. The worst endpoint, ``read_data[6]``, is the
same in both releases (``runs/release_2_1/signoff_excerpt_slack.txt``). The worst ``clk_core`` setup path is the
release's, from ``u_reg_file.time_reset_value[2]`` to an engine's ``decide_stale``
(``runs/release_2_1/signoff_excerpt_setup.txt``).

Own scripts of release 2.1
==========================

``make eco-own-checks`` ran every own script of release 2.0 on the change's files, with the patched bench and the
patched copy's IHP netlist, and the clock slew and the spare census:

====================================  ====================================================================
Script                                Result
====================================  ====================================================================
xcheck                                ID 0x7DC0_0002 and STATUS 0 after reset, from X, 647 core cycles
scan-shift                            every chain shifts through
clock-report                          skew 0.323 ns at ss, 0.106 ns at ff
ihp-compare                           workload 2,884 words (44 trailers, 0 DROPPED) and overload 7,397 words
                                      (73 trailers, 68 DROPPED), identical to the patched IHP netlist's
layout-check                          0 cells or wires below met4 in the keep-out, 0 shapes off met1 to met4
ihp-bench                             12 of 12 runs pass on the patched IHP netlist
check-views                           the views of ``build/eco/handoff`` pass
count-flops                           0 constant, duplicate or unread flops
spare-clock                           a ``clk_core`` branch in reach for every group
decap-report                          8.642 nF in 221,399 cells
count-spares                          26 used spares as listed, 1,419 unused on their ties
clock-slew                            0.241 ns at ss, 0.142 ns at tt, 6 of 6 corner and mode runs pass
spare-census                          26 spares in 9 north groups used; 374 north and 952 elsewhere left
====================================  ====================================================================

The IHP netlist of the patched copy passed every run of the patched bench, and the streams equal release 2.0's
word counts and DROPPED trailers (2,884; 7,397 with 68), so the change is invisible on the output stream, as the
specification requires.

The mask list (``build/eco/handoff/mask_list.txt``, 79 s on four processes) names mcon, met1, via, met2, via2 and
met3 drawing as changed and every other layer and datatype as unchanged. The changes lie between (952.7, 1317.4) and
(1395.6, 1835.7) um. ``doc/eco_region.png`` was drawn from this run's DEFs with ``make eco-region-image``.
