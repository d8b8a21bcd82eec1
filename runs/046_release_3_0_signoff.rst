==============================================
Run 046: sign-off of release 3.0 as it stands
==============================================

``make signoff NUM_CORES=4 SIGNOFF_CORES=6`` ran on a fresh clone of commit a5b46b3 with an empty ``build/``, in a
checkout beside the locked copy, so the lock check ran. It built the gated RTL from the kit set-up to the GDS with
the new tree of run 045, judged it with ``signoff/tdc_evb.toml``, and ran the own scripts and the clock slew beside
it. No record was written, since this layout is no release. The whole run took 4,064 s (68 minutes), with CI running
beside it for 17 of them. The final DEF is the same as layout 13 of run 045, figure for figure, so the flow repeats
itself from a clean checkout. The verdict lines (``runs/release_3_0/run_046/signoff_excerpt_verdict.txt``)::

   own-checks: 0 of 12 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF FAIL tdc_evb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off command passed but the record, in this order of finishing: lock, design, size,
structure, grid, equiv, antenna, lvs, crossings, macros, parasitics, electrical (19 of 19), slack (45 of 45),
corners, placement, coverage, bench, power, constrained, clocks, exceptions, sdc, routing, rtl, gatesim, ir,
mutants, drc and goals. The record check compares with the figures that release 2.0 wrote in run 038, and five of
its 20 items moved outside their bounds, as a new base must: power 106.56 mW (122.9 recorded), setup slack
+2.066 ns (+1.518), synthesized cells 43,457 (48,862), and the timed and excepted endpoints (75,828 and 55,664, for
70,157 and 47,552), among them the enable and test-enable pins of the 1,968 gates and clones.

Figures
=======

===========================================  ==========================  ==========================
Figure                                       Release 2.1 (run 042)       Release 3.0 in work
===========================================  ==========================  ==========================
Setup, functional, ``clk_core``, ss/tt/ff    +1.844 / +3.997 / +4.456    +2.066 / +3.739 / +4.310
Setup, functional, port paths, ss            +2.835 ns                   +4.359 ns
Hold, functional, ff / ss                    +0.075 / +0.388 ns          +0.078 / +0.331 ns
Setup, shift, ss                             +1.494 ns                   +2.444 ns (``scan_en`` to a gate)
``clk_core`` insertion, ss (min/mean/max)    4.374 / 4.549 / 4.697 ns    3.157 / 3.362 / 3.596 ns
``clk_core`` insertion, tt (min/mean/max)    2.396 / 2.500 / 2.557 ns    1.732 / 1.850 / 1.963 ns
``clk_core`` insertion, ff (min/mean/max)    1.588 / 1.658 / 1.694 ns    1.138 / 1.233 / 1.299 ns
``clk_core`` skew, ss                        0.323 ns                    0.439 ns
Worst clock pin slew, ss / tt / ff           0.241 / 0.142 / 0.103 ns    0.221 / 0.131 / 0.099 ns
Power, workload at tt                        122.85 mW                   106.56 mW
Clock tree power                             17.86 mW                    20.36 mW
Static IR drop, worst rail                   0.40% (7.29 mV)             0.32% (5.80 mV)
Synthesized cells                            48,862                      43,457
Placed cells, cell area                      56,652, 630,754 um2         52,495, 632,304 um2
Utilization placed                           46.8%                       46.6%
===========================================  ==========================  ==========================

The release 2.1 column of insertion at tt and ff is release 2.0's tree, which release 2.1 keeps (run 038). The
worst ``clk_core`` setup path runs from a derandomizer's output register into an engine's ``decide_next_expired``
(``runs/release_3_0/run_046/signoff_excerpt_setup.txt``). The register port's crossing into the read data gained 1.52 ns
over release 2.1, whose address nets carried the branches of its metal change.

Own scripts
===========

The four-state check read ID 0x7DC0_0003 and STATUS 0. The scan shift passed through all eight chains. The IHP
netlist passed 12 of 12 runs, and its streams equal the routed netlist's word for word: 2,884 words on the workload,
and 7,397 with 68 DROPPED trailers on the overload run, as in release 2.1. The final netlist, clones included, was
EQUIVALENT to the RTL in 10 s. Every spare group has a ``clk_core`` branch in reach, four of them after a move
beside one. The decap fill gives 8.659 nF in 220,445 cells. The clock report found the skew of 0.439 ns, which it
reports and does not judge against the 0.4 ns bound.

Clock power
===========

``scripts/clock_power.py`` on the final DEF and the power check's instances::

   cell          count  internal_mw  switching_mw  total_mw
   clkbuf_16       309        4.389         6.442    10.831
   clkbuf_4         98        0.355         0.356     0.711
   clkbuf_8        194        1.398         2.152     3.550
   sdlclkp_1       105        0.242         0.006     0.247
   sdlclkp_2       583        1.408         0.108     1.515
   sdlclkp_4      1280        3.181         0.326     3.507
   clock trees    2569       10.973         9.389    20.362

The power check's own clock figure is the same, 20.36 mW. Release 3.0 is not made from this layout: the skew is over
its bound and the clock power over release 2.1's, so release 2.1 stays current.
