==========================================================
Run 055: sign-off of release 3.2 with the record written
==========================================================

``make signoff NUM_CORES=4 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ee1af60 with an
empty ``build/``. It built the layout from the kit set-up to the GDS and judged it, and wrote the record of release
3.2 into ``runs/signoff.csv``. The whole run took 4,218 (70 min) s; the continuous-integration run of commit e4fccf4 ran
beside it for 32 minutes. The final DEF is byte for byte the one that a layout of the same flow gave in
a build folder of its own before the run. The verdict lines (``runs/release_3_2/run_055/signoff_excerpt_verdict.txt``)::

   own-checks: 0 of 13 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off command and own scripts passed

The layout is release 3.1's up to global routing: the same netlist, floorplan, placement, scan chains and clock
tree. The SRAM views now give every input pin 0.06 um2 of antenna gate area, so the router's antenna repair after
global routing found 225 nets over its 30% margin (178 in release 3.1) and added 88 diodes, 20 repeaters and 5 load
gates (36, 22 and 2), and after detailed routing it added 673 metal jumpers on 558 nets (665 on 544). The final
layout has 67 antenna diodes (18). The ECO's clock trim sized one buffer, as in run 053.

GDS antenna check
-----------------

``make antenna-gds`` (508 s with four KLayout processes beside the sign-off command) judged 3,326 gate shapes on
997 nets above half a limit and found none over. Its report is ``build/checks/antenna_gds/report.txt``.

==============================================  ==========================  ==========================
Figure                                          Release 3.1 (run 053 GDS)   Release 3.2 (run 055)
==============================================  ==========================  ==========================
Nets over their limit                           3                           0
Worst net into an SRAM, met3                    493.4 of 400                222.2 of 400
                                                (lane 3 ring SRAM,
                                                ``addr0[6]``)
Other release 3.1 nets over 400                 463.9 (lane 0 ring SRAM,    --
                                                ``addr0[2]``), 454.7
                                                (lane 3, ``addr0[5]``)
Worst net of all                                493.4 (met3)                399.4 of 400 (met3, a
                                                                            standard-cell net)
==============================================  ==========================  ==========================

The release 3.1 column was measured on the GDS that release 3.1's flow gives from commit f388cfe, which is run
053's layout. The report that found those nets gave 497, 471 and 462; the check reads them 0.7 to 1.6% lower.

Figures
-------

==============================================  ==========================  ==========================
Figure                                          Release 3.1 (run 053)       Release 3.2 (run 055)
==============================================  ==========================  ==========================
``clk_core`` insertion at ss (min/mean/max)     3.196 / 3.384 / 3.527 ns    3.194 / 3.383 / 3.524 ns
``clk_core`` skew at ss                         0.331 ns                    0.330 ns
Setup at ss, ``func`` / ``shift``               +1.982 / +0.399 ns          +1.964 / +0.409 ns
Hold at ff                                      +0.061 ns                   +0.061 ns
Total power / clock tree power (workload, tt)   103.15 / 17.49 mW           103.20 / 17.49 mW
Static IR drop                                  0.31%                       0.31%
Placed cells, cell area                         52,964, 631,641 um2         53,141, 632,537 um2
==============================================  ==========================  ==========================

The clock tree power comes from ``scripts/clock_power.py`` on the final DEF with the power check's instances:
13.48 mW for the 562 clock buffers and 4.02 mW for the 1,455 gate cells and clones, as in run 053. The sign-off
power check gives 103.20 mW in all: 53.44 mW internal, 17.65 mW switching and 0.11 mW leakage, of which the eight
SRAMs take 62.17 mW. The worst hold path and the worst functional setup path are release 3.1's
(``runs/release_3_2/run_055/signoff_excerpt_slack.txt``).

The mutant check passed with 29 of 30 and 16 of 20 caught, three and one mutants proved equivalent by the command,
and survivors 30, 91, 93, 95 and 97, the same draw and survivors as run 054 on the same RTL. The check took 4,007 s.
