=======================================================
Run 048: sign-off of release 3.0 with the filled clones
=======================================================

``make signoff NUM_CORES=6 SIGNOFF_CORES=8`` ran on a fresh clone of commit 7f56558 with an empty ``build/``, beside
the locked copy, with CI running beside it. It built the flow of layout 17 (run 047) from the kit set-up to the GDS
and judged it with ``signoff/tdc_evb.toml``, the own scripts and the clock slew. No record was written. The whole
run took 3,153 s (53 minutes), and the final DEF gives layout 17's figures, so the flow repeats itself. The verdict
lines (``runs/release_3_0/run_048/signoff_excerpt_verdict.txt``)::

   own-checks: 0 of 12 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF FAIL tdc_evb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off command passed but the record, which compares with release 2.0's figures of run 038:
power 103.98 mW (122.9 recorded), setup slack +2.141 ns (+1.518), synthesized cells 43,457 (48,862), and the timed
and excepted endpoints (74,401 and 53,666, for 70,157 and 47,552).

===========================================  ==========================  ==========================
Figure                                       Run 046 (commit a5b46b3)    Run 048 (commit 7f56558)
===========================================  ==========================  ==========================
Setup, functional, ``clk_core``, ss/tt/ff    +2.066 / +3.739 / +4.310    +2.402 / +3.849 / +4.352
Setup, functional, port paths, ss            +4.359 ns                   +4.478 ns
Hold, functional, ff / ss                    +0.078 / +0.331 ns          +0.073 / +0.233 ns
Setup, shift, ss                             +2.444 ns                   +2.141 ns
``clk_core`` insertion, ss (min/mean/max)    3.157 / 3.362 / 3.596 ns    3.165 / 3.399 / 3.637 ns
``clk_core`` insertion, tt (min/mean/max)    1.732 / 1.850 / 1.963 ns    1.752 / 1.863 / 1.973 ns
``clk_core`` insertion, ff (min/mean/max)    1.138 / 1.233 / 1.299 ns    1.164 / 1.238 / 1.301 ns
``clk_core`` skew, ss                        0.439 ns                    0.472 ns
Worst clock pin slew, ss / tt / ff           0.221 / 0.131 / 0.099 ns    0.244 / 0.143 / 0.099 ns
Power, workload at tt                        106.56 mW                   103.98 mW
Clock tree power                             20.36 mW                    17.67 mW
Static IR drop, worst rail                   0.32% (5.80 mV)             0.31% (5.65 mV)
Placed cells, cell area                      52,495, 632,304 um2         52,111, 622,543 um2
Decap fill                                   8.659 nF, 220,445 cells     8.690 nF, 221,235 cells
===========================================  ==========================  ==========================

The own scripts passed as in run 046: the four-state check with ID 0x7DC0_0003, the scan shift of all eight chains,
the IHP netlist's 12 of 12 runs and its streams equal to the routed netlist's (2,884 words on the workload, 7,397 with
68 DROPPED trailers on the overload run), the view check, the spare groups' reach (93 of 93) and the final netlist's
equivalence. The clock power splits into 8.10 mW for 238 ``clkbuf_16``, 3.62 mW for 195 ``clkbuf_8``, 1.83 mW for
201 ``clkbuf_4`` and 4.12 mW for the 1,492 gates and clones. This layout improves both clock figures on release
2.1's but misses the skew bound, which layout 19 (run 049) then met.
