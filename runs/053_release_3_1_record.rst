=========================================================
Run 053: sign-off of release 3.1 with the record written
=========================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 1a4bc64 with an
empty ``build/``. It built the layout from the kit set-up to the GDS, judged it, and wrote the record of release
3.1's base into ``runs/signoff.csv``. The whole run took 8,067 s (2 h 14 min), against 3,576 s for run 050: the
sign-off command's mutant check took 7,486 s, since each of its testbench builds in Verilator now takes about 20
minutes, and the continuous-integration run of commit 1ecf36f ran beside it. The final DEF is the one that the last
layout of run 052 gave for the same netlist and flow. The verdict lines (``runs/release_3_1/run_053/signoff_excerpt_verdict.txt``)::

   own-checks: 0 of 12 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off command and own scripts passed

==============================================  ==========================  ==========================
Figure                                          Release 3.0 (run 050)       Release 3.1 (run 053)
==============================================  ==========================  ==========================
``clk_core`` insertion at ss (min/mean/max)     3.193 / 3.397 / 3.553 ns    3.196 / 3.384 / 3.527 ns
``clk_core`` skew at ss                         0.360 ns                    0.331 ns
Setup at ss, ``func`` / ``shift``               +2.220 / +1.951 ns          +1.982 / +0.399 ns
Hold at ff                                      +0.092 ns                   +0.061 ns
Total power / clock tree power (workload, tt)   104.00 / 17.78 mW           103.15 / 17.49 mW
Static IR drop                                  0.31%                       0.31%
Placed cells, cell area                         52,095, 620,912 um2         52,964, 631,641 um2
==============================================  ==========================  ==========================

The clock tree power comes from ``scripts/clock_power.py`` on the final DEF with the power check's instances:
13.48 mW for 562 clock buffers and 4.02 mW for the 1,455 gate cells and clones. Every spare group has a clock branch
in reach once the tree is built, and none moved after it. The ECO's clock trim sized one buffer. The shift mode's
worst setup path runs from ``scan_en`` through 5.3 ns of buffers and repair chains to the scan enable of
``u_reg_port.reg_rdata[28]`` in ``clk_reg``, under the bound of one shift period between the clocks, where run 050
had +2.207 ns on that bound.

The mutant check passed with 27 of 30 and 16 of 20 caught, three mutants proved equivalent by the command, and
survivors 12, 14, 30, 91, 93 and 95. Survivor 12 takes the engine's hold and its waiting input word out of lane 2's
hold lag, and lived because the testbench's late pulse behind a hold ran on port 0 alone. Commit 9483844 runs that
step on every port, and with the same mutation planted in lane 2 of the sources the edges run fails at port 2's
event (event 40 without its hit), where the sources pass. Survivors 14 and 30 are release 3.0's 13 and 29, which
``make prove-mutants`` and ``make ring-reset`` cover. On the sources of 9483844, ``make status-mutants`` caught 19
of 19 hand mutants of the pending bit.

The record holds the figures of this build. The release bars (``signoff run --release``) are run 054, on this
build with the checkout brought to the commit that holds the record.
