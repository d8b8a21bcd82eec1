=========================
tdc_evb release notes
=========================

Release 3.2
===========

Release 3.2 protects the nets into the SRAMs against the antenna rule, which release 3.1 broke on three address
nets in its GDS. Its RTL, netlist, ID (0x7DC0_0004), floorplan, placement and clock tree are release 3.1's; from
global routing on, which reads the SRAM pins' antenna gate areas, the layout differs: the global routes, the timing
repair on them, the antenna repair, the detailed routing and the ECO. One ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit ee1af60 built it from the kit set-up to the GDS and gave
SIGNOFF PASS with every own script passing, the new GDS antenna check among them, and wrote its record (run 055).
On that build, with the checkout brought to commit e9df56e, whose ``runs/signoff.csv`` holds that record,
``signoff run --release`` gave SIGNOFF PASS with nothing open (run 056). Release 3.1 builds from commit f388cfe, release 3.0 from commit d6a5376, and releases 2.0 and 2.1 from
commit 7963d87.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - SRAM views
     - The run-time LEF copies give every SRAM input pin an antenna gate area of 0.06 um2, in place of the gate
       area that it reaches in the kit's netlist (0.600 um2 on data, address, mask and select pins, 0.222 um2 on
       clocks). The router sees a macro only through its LEF, not the macro's own met3 on the pin's net, and with
       the true areas it left met3 on three address nets that, with the macro's met3, broke the met3 rule of 400 in
       the GDS. The traced areas are still tabled beside each copy ("tdc_evb floorplan and clocking", section
       "Routing and finishing").
   * - Antenna repair
     - The same flow repairs more: after global routing with its 30% margin it finds 225 nets (178 in release 3.1)
       and adds 88 diodes, 20 repeaters and 5 load gates (36, 22 and 2); after detailed routing it adds 673 metal
       jumpers on 558 nets (665 on 544). The final layout has 67 antenna diodes (18).
   * - GDS antenna check
     - ``make antenna-gds``, among the own scripts of ``make signoff``, measures the antenna ratios on the final
       GDS with the SRAMs' own metal and gates, layer by layer, by the technology LEF's rules, and fails on any net
       over its limit. On release 3.1's GDS it finds the three address nets, at 493.4, 463.9 and 454.7 on met3
       against 400. ``make antenna-gds-case``, which CI runs, shows it failing on a gate with 100 um of met3 and
       on a missing GDS.
   * - Function and views
     - Unchanged in function. Every view is new, since the wiring changed; the outline, supply straps, keep-out and
       every pin are release 3.1's.

Masks that change
-----------------

The masks of met1 to met4 and of the vias between them and to the cells change, and the cell masks change where
diodes, repeaters and load gates were added and the ECO resized cells. A wafer of release 3.1 cannot take release
3.2.

Figures
-------

The release 3.1 column comes from run 053 (commit 1a4bc64) and the release 3.2 column from run 055 (commit ee1af60),
each one clean ``make signoff``.

============================================  ======================  ======================
Figure                                        Release 3.1             Release 3.2
============================================  ======================  ======================
Worst antenna ratio on the GDS, SRAM nets     493.4 of 400 (met3)     222.2 of 400 (met3)
Worst antenna ratio on the GDS, other nets    398.4 of 400 (met3)     399.4 of 400 (met3)
Antenna diodes                                18                      67
Setup WNS, functional, ss / tt / ff           +1.982 / +3.732 /       +1.964 / +3.713 /
                                              +4.322 ns               +4.312 ns
Setup, register port into the read data, ss   +4.184 ns               +4.130 ns
Hold WNS, ff / ss                             +0.061 / +0.289 ns      +0.061 / +0.303 ns
Setup WNS, shift, ss                          +0.399 ns               +0.409 ns
``clk_core`` mean insertion at ss             3.384 ns                3.383 ns
Clock skew at ss (clock report)               0.331 ns                0.330 ns
Worst clock pin slew, ss / tt                 0.243 / 0.139 ns        0.242 / 0.139 ns
Total power, workload                         103.15 mW               103.20 mW
Internal / switching / leakage power          53.43 / 17.62 /         53.44 / 17.65 /
                                              0.11 mW                 0.11 mW
Clock tree power                              17.49 mW                17.49 mW
Static IR drop, worst rail                    0.31% (5.54 mV)         0.31% (5.54 mV)
Placed cells                                  52,964                  53,141
Cell area                                     631,641 um2             632,537 um2
Decap capacitance                             8.655 nF                8.652 nF
============================================  ======================  ======================

The worst nets of the GDS antenna check that go into no SRAM are standard-cell nets that the router's own check
repaired to just under its limit; that check and the GDS check agree on them within a fraction of a percent.

Sign-off
--------

The verdict lines of run 055 (``runs/release_3_2/run_055/signoff_excerpt_verdict.txt``)::

   PASS antenna-gds (508 s, build/checks/antenna-gds.log)
   own-checks: 0 of 13 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off command and own scripts passed

The sign-off command's own antenna check passed with the LEF copies' 0.06 um2. Its mutant check caught 29 of 30
and 16 of 20, with the survivors of release 3.1 (30, 91, 93, 95 and 97), the same draw on the same RTL.

The release bars of run 056 (``runs/056_release_3_2_bars.rst``), with the lock and the record comparison against
run 055's record::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``release`` true and nothing not run. Its mutant check caught 28 of 30 and 16 of 20, with
survivor 14 among them, which ``make prove-mutants`` proves equivalent.

Open items
----------

Those of release 3.1 stand. The GDS antenna check reads the three nets of release 3.1 0.7 to 1.6% lower than the
report that found them (497, 471 and 462). That report named no standard-cell net of release 3.1, whose worst the
check read at 398.4, so the difference appears to lie in the SRAMs' part of those nets; this was reasoned from the
two sets of figures and not measured. The worst net into an SRAM of release 3.2, at 222.2, has room for it.

Release 3.1
===========

Release 3.1 mends four faults of release 3.0 that lost hits without a flag or broke the event framing in legal
input, and reads ID 0x7DC0_0004. It is a full build from the RTL with release 3.0's flow, floorplan, pins and tree,
and a clock trim in the ECO. One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 1a4bc64 built
it from the kit set-up to the GDS and gave SIGNOFF PASS with every own script passing, and wrote its record (run
053). On that build, with the checkout brought to commit 1f4eff2, whose ``runs/signoff.csv`` holds that record,
``signoff run --release`` gave SIGNOFF PASS with nothing open (run 054). Release 3.0 builds from commit d6a5376,
and releases 2.0 and 2.1 from commit 7963d87.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - Floor
     - Two triggers on consecutive cycles no longer free the first window's oldest hits: in the cycle after a push
       the floor takes the pushed entry's window start (design review, J1).
   * - Holds
     - The sweep waits through every cycle of a hold, and the sweep and the start test add 16 x LAG to
       MAX_WIDTH + GUARD, where LAG counts the cycles that holds and waiting words added ("tdc_evb
       specification", sections "Pairing engine" and "Trigger matcher"). The GUARD rule of the interface now holds
       with lost trailing edges, and a trigger waits for as long as a hold delays its hits (J2).
   * - Time reset
     - The filter compares with the value that the time reset loaded, not with TIME_RESET_VALUE as it stands (J3).
   * - Packer
     - A start in the cycle of the previous trailer's push needs room for both words, so no header is written over a
       waiting word (J4).
   * - ID
     - Reads 0x7DC0_0004. STATUS and every other register, the word formats and the port timing are release 3.0's.
   * - Sources
     - Four clock gates more, for the lanes' lag counts: 432 gates over 9,071 of 11,558 flip-flops of the RTL.
       Synthesis gives 44,825 cells and 11,503 flip-flops (43,465 and 11,224 before).
   * - Testbench
     - Directed steps for each fault in the window, backpressure, edges and time_reset runs, each failing on
       release 3.0's sources. ``tb/runs.txt`` and the locked files are unchanged.
   * - Layout
     - The ECO trims the routed tree on the extraction, one buffer size at a time above the earliest and the latest
       register (one buffer in run 053). Everything else is release 3.0's flow.
   * - Documents
     - The specification and interface give the hold lag, when the head leaves the trigger FIFO, when an event
       counts as sent, the formed trailer that a cut spares, the sweep's rate, the filter's value, the marks'
       order, the measured load pattern, the register port's next request and the ``scan_en`` budget. The
       integration guide and README say that the Liberty views carry the functional budgets only.

Masks that change
-----------------

Every mask changes, since every cell is placed and routed anew. A wafer of release 3.0 cannot take release 3.1.

Figures
-------

The release 3.0 column comes from run 050 (commit c082b60) and the release 3.1 column from run 053 (commit 1a4bc64),
each one clean ``make signoff``.

============================================  ======================  ======================
Figure                                        Release 3.0             Release 3.1
============================================  ======================  ======================
Setup WNS, functional, ss / tt / ff           +2.220 / +3.765 /       +1.982 / +3.732 /
                                              +4.300 ns               +4.322 ns
Setup, register port into the read data, ss   +4.317 ns               +4.184 ns
Hold WNS, ff / ss                             +0.092 / +0.320 ns      +0.061 / +0.289 ns
Setup WNS, shift, ss                          +1.951 ns               +0.399 ns
``clk_core`` mean insertion at ss             3.397 ns                3.384 ns
Clock skew at ss (clock report)               0.360 ns                0.331 ns
Worst clock pin slew, ss / tt                 0.234 / 0.136 ns        0.243 / 0.139 ns
Total power, workload                         104.00 mW               103.15 mW
Internal / switching / leakage power          53.27 / 18.62 /         53.43 / 17.62 /
                                              0.11 mW                 0.11 mW
Clock tree power                              17.78 mW                17.49 mW
Static IR drop, worst rail                    0.31%                   0.31%
Synthesized cells                             43,465                  44,825
Placed cells                                  52,095                  52,964
Cell area                                     620,912 um2             631,641 um2
Spare groups with a branch in reach           93 of 93 (4 moved)      93 of 93 (none moved)
Decap capacitance                             8.696 nF                8.655 nF
IHP stream, workload / overload               2,884 / 7,397 words,    2,884 / 7,397 words,
                                              68 DROPPED, identical   68 DROPPED, identical
IHP netlist, twelve runs                      12 of 12 (49,414        12 of 12 (51,083 cells,
                                              cells)                  432 ``sg13g2_slgcp_1``)
============================================  ======================  ======================

The shift mode's worst setup path runs from ``scan_en`` to the scan enable of the register port's read data flops
in ``clk_reg``, under the bound of one shift period between the clocks. Its ``scan_en`` branch reaches those flops
through long repair chains in the new placement (+2.207 ns in release 3.0). The clock tree's figures beside
releases 2.1 and 3.0 are in "tdc_evb floorplan and clocking", section "Tree figures".

Sign-off
--------

The verdict lines of run 053 (``runs/release_3_1/run_053/signoff_excerpt_verdict.txt``)::

   own-checks: 0 of 12 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off command and own scripts passed

The release bars of run 054 (``runs/054_release_3_1_bars.rst``), with the lock and the record comparison against
run 053's record::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``release`` true and nothing not run. Its mutant check caught 29 of 30 and 16 of 20, proved 14
equivalent itself, and names survivors 30, 91, 93, 95 and 97.

Own scripts
-----------

The own scripts of release 3.0 run as before on the one layout. These are changed.

====================================  ====================================================================  ========
Script                                Result                                                                Run
====================================  ====================================================================  ========
Clock-enable report (clock-enable)    No group that loads in under a quarter of the cycles without a        053, CI
                                      gate; 9,071 of 11,558 flip-flops gated
Four-state check (xcheck)             ID 0x7DC0_0004 and STATUS read with no unknown bit                    053
Flop count (count-flops)              No constant, duplicate or unread flop; the lanes' lag registers are   053
                                      a unit of their own
Hand mutants (status-mutants)         19 of 19 caught on release 3.1's sources                              053
ECO clock trim (in the flow)          One buffer sized on the extraction                                    053
====================================  ====================================================================  ========

Open items
----------

The clock-tree power of 17.49 mW misses the 15.40 mW target, as in every release before (``signoff/pending``, row
``clock_power``), and release 3.1 made no attempt of its own at it. The plan's eight stages are not met: most sinks
are nine stages from the pin and 1,578 are ten. Which arrangement the global placer gives the matcher follows the
netlist: one set of the mended sources put the packer's event sets into the middle channel and gave 0.524 ns of skew,
and no placement region held the matcher north without making the tree worse (run 052). Survivor 93 of the mutant
check stays open as in release 3.0. Survivor 97, bit 11 of lane 2's younger lag count stuck at 0 as the counter's
input, differs from the sources only once one generation holds 2,048 waiting cycles, which no run was seen to
reach, and is open without a test. The proof of the final netlist holds with the registers paired by name. The
estimates and limitations of release 3.0 still hold.

Release 3.0
===========

Release 3.0 is a full build of the block from the RTL on the locked outline. It folds release 2.1's STATUS
register into the sources, reads ID 0x7DC0_0003, and recovers clock insertion and clock power with 428 clock gates
in the RTL, gates split into clones at their registers, ``clk_core`` on the south edge at the trunk, and a tree of
root, trunk, ribs and taps that follows the floorplan. One ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit c082b60 built it from the kit set-up to the GDS and gave SIGNOFF PASS with every own script
passing, and wrote its record (run 050). On that build, with the checkout brought to commit 75be979, whose
``runs/signoff.csv`` holds that record, ``signoff run --release`` gave SIGNOFF PASS with nothing open (run 051).
Releases 2.0 and 2.1 build from commit 7963d87.

It meets the clock insertion target (3.397 ns of mean insertion at ss against 3.5 ns; 4.549 ns in release 2.1) and
lowers the clock-tree power from 17.86 to 17.78 mW, which still misses the 15.40 mW target. No other target is
worse than in release 2.1: the skew rose from 0.323 to 0.360 ns, within its 0.4 ns bound, and every other figure of
the table below is met and equal or better.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - Function
     - ID reads 0x7DC0_0003. STATUS (0x14, bit 0 EVENT_PENDING), every other register, the output stream and the
       port timing are release 2.1's.
   * - Sources
     - Release 2.1's patch is part of ``rtl/``, ``model/`` and ``tb/``, and ``tb/`` equals the locked testbench.
       The change flow of release 2.1 and its sign-off configuration are gone from the tree.
   * - Clock gating
     - 428 clock gates through ``tdc_clock_gate``, with ``scan_en`` as test enable and each register group's own
       load condition as enable, over 8,895 of the 11,224 flip-flops (78 gates before). Every group of 8 or more
       flip-flops that loads in fewer than a quarter of the cycles of the sustained workload is gated, and no
       enable comes from SRAM read data. The clock-enable report gives each group's flop count and load share
       (``make clock-enable``, ``doc/clock_enable.txt``), and the specification lists each gate ("tdc_evb
       specification", section "Clock gating"). Synthesis gives 43,465 cells (48,870 before), since the gates take
       the hold muxes off the gated flip-flops.
   * - Clock pin
     - ``clk_core`` on the south edge, met2, at x = 1497.07 um, between the pins of hit ports 1 and 2 (west edge
       before). Its root buffer drives the trunk buffer directly, and the two repeaters are gone. ``rst_core_n``
       stays on the west edge, and every other pin keeps its place.
   * - Gate clones
     - Before the tree, each gate is split into clones by placed cluster of its registers, each clone at its
       cluster with no buffer behind it and named after its gate, the clusters filled up to an ``sdlclkp_4``'s
       load at the slew aim: 1,064 clones, 1,492 gate cells in all.
   * - Tree
     - Trunk in the middle channel, four ribs through the macro channels, four taps each driving a region of about
       750 x 470 um, the tree builder below each tap, the builder's buffers sized down to their loads, and a trim
       step that moves the highest buffer of an early or late branch one size ("tdc_evb floorplan and clocking",
       section "Clocking").
   * - Equivalence
     - ``make equiv-final`` proves the final netlist, gate clones included, equal to the RTL, with the registers
       paired by name and each clone taken as a copy of its gate.
   * - Mutants
     - The sign-off command's mutant check passes (29 of 30 and 17 of 20 caught) and names survivors 29, 91, 93
       and 95; it proves 13 equivalent itself (runs 050 and 051). ``make prove-mutants``
       proves 13, 91 and 95 equivalent, ``make ring-reset`` catches 29, and 93 stays open (see Open items).
   * - Views
     - Every view is new. The outline, supply straps, keep-out and every pin but ``clk_core`` are release 2.1's.

Masks that change
-----------------

Every mask changes, since every cell is placed and routed anew. A wafer of release 2.0 or 2.1 cannot take release
3.0.

Figures
-------

The release 2.1 column comes from run 042 (commit 3fd5fa4) and the release 3.0 column from run 050 (commit
c082b60), each one clean ``make signoff``.

============================================  ======================  ======================
Figure                                        Release 2.1             Release 3.0
============================================  ======================  ======================
Setup WNS, functional, ss / tt / ff           +1.844 / +3.997 /       +2.220 / +3.765 /
                                              +4.456 ns               +4.300 ns
Setup, register port into the read data, ss   +2.835 ns               +4.317 ns
Hold WNS, ff / ss                             +0.075 / +0.388 ns      +0.092 / +0.320 ns
Setup WNS, shift, ss                          +1.494 ns               +1.951 ns
Clock skew at ss (clock report)               0.323 ns                0.360 ns
Worst clock pin slew, ss / tt                 0.241 / 0.142 ns        0.234 / 0.136 ns
Total power, workload                         122.85 mW               104.00 mW
Internal / switching / leakage power          69.88 / 20.86 /         53.27 / 18.62 /
                                              0.11 mW                 0.11 mW
Clock tree power                              17.86 mW                17.78 mW
Static IR drop, worst rail                    0.40%                   0.31%
Synthesized cells                             48,870                  43,465
Placed cells                                  56,652                  52,095
Cell area                                     630,754 um2             620,912 um2
Spare groups with a branch in reach           93 of 93                93 of 93 (4 moved)
Decap capacitance                             8.642 nF                8.696 nF
IHP stream, workload / overload               2,884 / 7,397 words,    2,884 / 7,397 words,
                                              68 DROPPED, identical   68 DROPPED, identical
IHP netlist, twelve runs                      12 of 12 (57,306        12 of 12 (49,414 cells,
                                              cells)                  428 ``sg13g2_slgcp_1``)
============================================  ======================  ======================

Clock tree
----------

=============================================  ==============================  ==============================
Figure                                         Release 2.1 (run 042)           Release 3.0 (run 050)
=============================================  ==============================  ==============================
Stages from the pin to a sink                  13 (14 or 15 for 42 registers   9 for 8,871 sinks, 10 for
                                               behind far repeaters)           2,273, 11 or 12 for 15 SRAM pins
``clk_core`` insertion at ss (min/mean/max)    4.374 / 4.549 / 4.697 ns        3.193 / 3.397 / 3.553 ns
``clk_core`` insertion at tt (min/mean/max)    2.396 / 2.500 / 2.558 ns        1.754 / 1.862 / 1.937 ns
``clk_core`` insertion at ff (min/mean/max)    1.588 / 1.658 / 1.694 ns        1.163 / 1.237 / 1.290 ns
``clk_core`` skew at ss / tt / ff              0.323 / 0.162 / 0.106 ns        0.360 / 0.183 / 0.127 ns
Clock buffers (``clkbuf_16`` / 8 / 4)          914 (316 / 510 / 88)            634 (241 / 216 / 177)
Clock gates of the RTL                         78                              428
Gate cells (``sdlclkp_1`` / 2 / 4)             78 (1 / 0 / 77)                 1,492 (106 / 161 / 1,225)
Gate clones                                    none                            1,064
Clock tree power (workload, tt)                17.86 mW                        17.78 mW
Of it, buffers / gate cells                    17.63 / 0.22 mW                 13.66 / 4.12 mW
Total power (workload, tt)                     122.85 mW                       104.00 mW
=============================================  ==============================  ==============================

Sign-off
--------

The verdict lines of run 050 (``runs/release_3_0/run_050/signoff_excerpt_verdict.txt``)::

   own-checks: 0 of 12 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off command and own scripts passed

The release bars of run 051 (``runs/051_release_3_0_bars.rst``), with the lock and the record comparison
against run 050's record::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``release`` true and nothing not run.

Own scripts
-----------

The own scripts of release 2.0 run as before on the one layout. These are new or changed.

====================================  ====================================================================  ========
Script                                Result                                                                Run
====================================  ====================================================================  ========
Clock-enable report (clock-enable)    Flop count and load share of each register group on the sustained     044, CI
                                      workload; the case with a cut dump and a missing group fails
Four-state check (xcheck)             ID 0x7DC0_0003 and STATUS read with no unknown bit                    050
Final netlist proof (equiv-final)     EQUIVALENT with the 1,064 gate clones; a moved register gives no      050, CI
                                      answer, which fails the check
Mutant proofs (prove-mutants)         13, 91 and 95 equivalent with ``scan_en`` held at 0; two              CI
                                      non-equivalent mutations refuted
Time reset over pending edges         Passes on the RTL and fails on survivor 29                            CI
(ring-reset)
Hand mutants (status-mutants)         19 of 19 caught on the sources                                        CI
Clock slew (clock-slew)               0.234 ns worst at ss, 0.136 ns at tt, at 15,492 pins of 2,128 clock   050
                                      nets at every corner and mode
====================================  ====================================================================  ========

Open items
----------

The clock-tree power of 17.78 mW misses the 15.40 mW target; three attempts have missed it (``signoff/pending``,
row ``clock_power``). The buffers take 4.0 mW less than in release 2.1, but every gate and clone has a clock pin
that switches in every cycle, about 2.45 uW on the workload at tt whatever its size, 4.1 mW for the 1,492 of them.
The best layout of the third attempt gave 17.67 mW (run 048), with 0.472 ns of skew.

The plan's eight stages from the pin to the farthest sink are not met: most sinks are nine stages from the pin and
2,273 are ten, since the clones and the free registers' leaves need four builder levels below a tap ("tdc_evb
floorplan and clocking", section "Tree derivation"). The mean insertion meets its target all the same. The clocking
sections of the specification and the floorplan document were rewritten after the first thirteen layouts (run 045),
not before them as the plan asked.

Survivor 93 of the mutant check, the age test's upper bound, is neither proved nor caught: it is refuted at the
trigger FIFO, where ``now`` is a free input, and undecided at the matcher in 1,000 s. Its argument stands in
``formal/open/93.patch``. The proof of the final netlist holds with the registers paired by name, and on a netlist
with one register moved to another gate's clone it gives no answer rather than naming the difference. Four spare
groups had no clock branch in reach once the tree was built and moved beside the nearest branch that serves another
group (spare_14, spare_22, spare_23 and spare_37). The estimates and limitations of release 2.1 still hold.

Release 2.1
===========

Release 2.1 adds the STATUS register, whose bit 0 (EVENT_PENDING) says whether any accepted event has not yet sent
its trailer, and reads ID 0x7DC0_0002. It is a metal-only change on the routed database of release 2.0 made with the
spare cells of the north groups. One ``make signoff`` on a clean checkout of commit 3fd5fa4 built release 2.0 and
the change on its database, and both configurations gave SIGNOFF PASS, with every own script passing on both
layouts (run 042). On that build ``signoff run --release`` gave SIGNOFF PASS on both configurations with nothing
open (run 043).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - Function
     - STATUS at 0x14, read only, bit 0 EVENT_PENDING: 1 from the cycle in which a trigger is pushed into the
       trigger FIFO up to and including the cycle in which its trailer is transferred. Ignored and lost triggers are
       never pending, and discarded, cut and aged events are pending until their trailer goes. A write is ignored.
       ID reads 0x7DC0_0002. Every other register, the output stream and the port timing are release 2.0's
       ("tdc_evb specification", section "Event pending").
   * - Software
     - The interface's rule for changing LATENCY, WIDTH, MAX_WIDTH and GUARD now waits for STATUS to read 0 after
       TRIGGER_ENABLE is cleared ("tdc_evb interface", section "Changing the window settings").
   * - Sources
     - One patch, ``eco/status.patch``, to a copy of ``rtl/``, ``model/`` and ``tb/``, applied by ``make eco-src``.
       The pending bit is the OR of the FIFO push, the FIFO's count not zero, the matcher's ``scan_valid``, and the
       packer's ``busy`` or ``reserve`` not zero; the lane scanners' contexts are not in it. An RTL assertion
       compares it in every cycle with a shadow count of pushes less trailer transfers. No flip-flop is added.
   * - Testbench
     - Every STATUS read is checked against the pushes and trailer transfers seen between request and acknowledge,
       ID is read, and reads are placed in chosen cycles around a push, a trailer, a scan over empty rings, a
       TIME_RESET-marked trigger and a cut event. Directed cases: ``out_ready`` held low, a time reset that discards
       a window, a full trigger FIFO with a lost trigger, aged triggers and TRIGGER_ENABLE at 0 while events drain
       with hits at full rate. The twelve runs pass, and 19 hand mutants of the new logic, each term of the OR
       dropped among them, are all caught (run 040).
   * - Layout
     - The changed cone, found by proof between the two synthesized netlists with ``spare_*`` skipped, is
       ``read_data[0]`` and ``[1]``. Its new logic is mapped onto 26 spare gates, each the nearest free spare of its
       type in the north groups, rewired from its ties. Every wire of release 2.0 is held: each of the 22 tapped nets
       gains a branch from one of its own met1 to met3 segments, and only the 26 new nets, the nine used groups' tie
       nets and two cut nets are routed, on met1 to met3. No cell is added, removed, moved or resized, no diode is
       inserted, and the router mends antennas with metal alone (``make eco-final``, under a minute; run 041).
   * - Sign-off
     - ``signoff/tdc_evb_eco.toml``: the locked limits, the patched copy's synthesis as its synthesis netlist, and a
       frozen table against release 2.0's DEF that keeps ports, placement, base layers, pins, pin order, outline and
       clock tree and holds via3, met4, via4 and met5, with goals of no cell added, removed, moved or resized.
   * - Views
     - ``make handoff`` writes release 2.1's views to ``build/eco/handoff`` beside release 2.0's, with the mask list.

Masks that change
-----------------

``make eco-mask-list`` XORs the GDS files of the two releases on every layer and datatype (run 042):

=========================  ===============  ================  =================
Layer                      XOR area (um2)   XOR polygons      Status
=========================  ===============  ================  =================
mcon.drawing (67/44)       4.680            328               changed
met1.drawing (68/20)       63.899           2,470             changed
via.drawing (68/44)        5.197            231               changed
met2.drawing (69/20)       521.139          1,715             changed
via2.drawing (69/44)       9.840            246               changed
met3.drawing (70/20)       1,190.785        462               changed
every other layer          0                0                 unchanged
=========================  ===============  ================  =================

Six masks change: mcon, met1, via, met2, via2 and met3. The base layers up to li1 and the via3, met4, via4 and met5
masks are release 2.0's, so wafers of release 2.0 held after li1 can take the change. The changes lie between
(952.7, 1317.4) and (1395.6, 1835.7) um.

Spares used and left
--------------------

``make spare-census`` on the final DEF (run 042), with the north region above the hit buffers (y = 1284.22 um):

============  ==========  ==========  ==========  =========  ===========
Type          Master      North used  North left  Rest left  Left in all
============  ==========  ==========  ==========  =========  ===========
inv           inv_2       4           46          136        182
buf           buf_2       0           25          68         93
nand2         nand2_2     8           42          136        178
nor2          nor2_2      11          39          136        175
a21oi         a21oi_2     1           24          68         92
o21ai         o21ai_2     2           23          68         91
mux2          mux2_2      0           25          68         93
xor2          xor2_1      0           25          68         93
flop          sdfrtp_1    0           100         136        236
clkbuf        clkbuf_8    0           25          68         93
All but ties              26          374         952        1,326
Groups                    9           16          68         84
============  ==========  ==========  ==========  =========  ===========

The used spares lie in groups 56, 69, 70, 72, 73, 78, 80, 83 and 86, all north. No spare flip-flop or clock buffer
is used, so the case analysis on the spare flops' clock pins stands in both constraint files.

Figures
-------

Both columns come from run 042; release 2.0's equal run 038.

============================================  ======================  ======================
Figure                                        Release 2.0             Release 2.1
============================================  ======================  ======================
Setup WNS, functional, ss / tt / ff           +1.845 / +3.995 /       +1.844 / +3.997 /
                                              +4.455 ns               +4.456 ns
Setup, register port into the read data, ss   +3.796 ns               +2.835 ns
Hold WNS, ff / ss                             +0.075 / +0.388 ns      +0.075 / +0.388 ns
Setup WNS, shift, ss                          +1.518 ns               +1.494 ns
Clock insertion, ss, min / mean / max         4.374 / 4.549 / 4.695   4.374 / 4.549 / 4.697
Clock skew at ss (clock report)               0.321 ns                0.323 ns
Worst clock pin slew, ss / tt                 0.241 / 0.142 ns        0.241 / 0.142 ns
Total power, workload                         122.9 mW                122.85 mW
Clock tree power                              17.85 mW                17.86 mW
Static IR drop, worst rail                    0.41%                   0.40%
Placed cells                                  56,652                  56,652
Spares used                                   0                       26 in 9 groups
IHP stream, workload / overload               2,884 / 7,397 words,    2,884 / 7,397 words,
                                              68 DROPPED, identical   68 DROPPED, identical
============================================  ======================  ======================

Sign-off
--------

The verdict lines of run 042 (``runs/release_2_1/signoff_excerpt_verdict.txt``)::

   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: release 2.0 passed
   own-checks: 0 of 13 checks failed
   SIGNOFF PASS tdc_evb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: release 2.1 passed
   signoff: sign-off command and own scripts passed on both layouts

Own scripts
-----------

Every own script of release 2.0 runs on the change's layout (``make eco-own-checks``), with the patched bench, the
patched copy's IHP netlist and the used spares taken from the patch's list: the flop count and spare count hold
every unused spare to its ties and fail on a used spare that is not listed. These are new:

====================================  ====================================================================  ========
Script                                Result                                                                Run
====================================  ====================================================================  ========
Hand mutants (status-mutants)         19 of 19 caught; three rewrites that change no output reported as     040
                                      surviving by the case
Netlist patch proof (eco-patch)       EQUIVALENT at all 18,285 points; the case with ``scan_valid``         042, 043
                                      dropped fails at ``read_data[0]``
Change's layout (eco-layout)          no wiring fault, routing violation or antenna violation; the case     042, 043
                                      with one via moved fails
Routed netlist against the patched    EQUIVALENT; release 2.0's netlist against the same sources is         043
sources (eco-equiv)                   NOT-EQUIVALENT (the case)
Spare census (spare-census)           the table above; fails on a listed spare missing or a tie cell        042, 043
Spare use (count-spares)              26 listed spares used, the rest on their ties; fails on an unlisted   042, 043
                                      use, a rewired unused spare, a listed spare still tied or a wrong
                                      master
Mask list (eco-mask-list)             six masks from mcon to met3; fails on a moved cell and names met2     042, 043
                                      alone for an added met2 wire
Mutant proofs (eco-prove-mutants)     3 of 3 equivalent on the patched copy                                 043, CI
====================================  ====================================================================  ========

Run 042 gave the results, and run 043 the failing cases, on a working build whose final DEFs equal run 042's.

Open items
----------

The two rows of ``signoff/pending`` (clock insertion and clock power) stand for release 2.1 as for release 2.0: the
change touches no clock net. The register port's address nets carry the new branches, which cost the crossing
into the read data 0.96 ns at ss; it keeps +2.835 ns against its 12.5 ns maximum delay. The estimates and
limitations of release 2.0 still hold.

Release 2.0
===========

Release 2.0 is the next full build of the sky130 block from the RTL, on the locked outline. Its function and
testbench are those of release 1.2, since ``rtl/``, ``model/`` and ``tb/`` now hold release 1.1 with the DROPPED
change applied (commit b6e17d0). The layout adds spare-cell groups for later metal-only changes and a decap fill,
and the shift constraints now time the scan enable. One ``make signoff`` on a clean checkout of commit 666e49f
built and judged it in run 038: SIGNOFF PASS, with every own script passing. On that build ``signoff run --release``
gave SIGNOFF PASS with 30 checks passed and nothing open (run 039).

Release 1.2 is no longer built from this tree. Its patch, its layout scripts, its sign-off configuration and its
make targets were taken out, and the release is rebuilt from its own commit, edfb8e4.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - Sources
     - The DROPPED change is part of the RTL, the model and the testbench, which equal release 1.2's patched copy
       byte for byte. Synthesis gives 48,870 cells with 11,224 flip-flops, as the specification's section "Size"
       states. The lock holds these sources.
   * - Spare cells
     - 93 groups placed and fixed after the power grid, before global placement, one for each tile of a 15 x 9
       grid that has room. A group holds 15 cells, or 17 in the north region where it carries four spare
       flip-flops in place of two. Every input is tied by the group's conb_1 and every output is open. The groups
       are in no scan chain and on no clock net ("tdc_evb floorplan and clocking", section "Spare cells").
   * - Spare clock reach
     - A group with too few ``clk_core`` sinks nearby moves after the first global placement. Once the tree is
       built, the clock reach check runs in the route step, and a group without a branch in reach moves beside
       the nearest branch that serves another group. ``make spare-clock`` names each group's branch on the final
       layout.
   * - Decap fill
     - Every row gap of three sites or more gets decap cells before detailed routing, widest first. Plain fillers
       close what is left after routing. ``make decap-report`` gives the capacitance from the kit's cell views.
   * - Scan enable
     - ``scan_en`` is no longer held by case analysis in shift mode. It has an input delay against each shift
       clock, and its paths to every scan select and clock-gate test enable are timed at every corner, with the
       capture paths at 50 ns. One crossing entry of the sign-off configuration covers the resets' bypass in
       shift. ``test_mode`` stays held at 1 and is called static in the constraints.
   * - Mutant proofs
     - The three mutants that survive the testbench are proved equivalent to the RTL (``make prove-mutants``).
       Mutant 13 (the ageing test's bit 3 in the trigger FIFO) and control mutant 93 (the scanner's
       ``state == IDLE`` stuck at 1, numbered 92 in run 033) are proved by the equivalence checker, sequentially
       from reset with each design golden once, in 7 s and 76 s. Mutant 23 (an engine's pop test) is proved by
       one-step induction on the engine with its hit writer, with invariants that are proved themselves, in 29 s.
       On the engine alone its outputs do differ. CI runs the proofs with two non-equivalent mutations that they
       must refute.
   * - IHP reference
     - Synthesized from the same sources. ``make own-checks`` compares its stream with the sky130 routed netlist's
       on the workload and on the overload run.
   * - Views
     - ``make handoff`` writes the views of the one layout to ``build/handoff``.
   * - Sign-off
     - ``make signoff`` judges one layout with one configuration. ``SIGNOFF_ARGS=--record`` writes the record on
       the first run of a clean checkout.

Figures
-------

The release 1.2 column comes from run 033 and the release 2.0 column from run 038.

============================================  ======================  ======================
Figure                                        Release 1.2             Release 2.0
============================================  ======================  ======================
Setup WNS, functional, ss / tt / ff           +1.919 / +3.834 /       +1.845 / +3.995 /
                                              +4.356 ns               +4.455 ns
Hold WNS, ff / ss                             +0.091 / +0.278 ns      +0.075 / +0.388 ns
Setup WNS, shift, ss                          +4.091 ns               +1.518 ns
``scan_en`` setup slack, ss                   not timed               +2.158 / +1.518 ns
Clock insertion, ss, min / mean / max         4.010 / 4.185 / 4.297   4.374 / 4.549 / 4.695
Clock skew at ss (clock report)               0.287 ns                0.321 ns
Worst clock pin slew, ss / tt                 0.231 / 0.146 ns        0.241 / 0.142 ns
Total power, workload                         122.8 mW                122.9 mW
Static IR drop, worst rail                    0.38%                   0.41%
Synthesized cells                             48,870                  48,870
Placed cells                                  55,068                  56,652
Spare groups / cells / flip-flops                                     93 / 1,445 / 236
Spare groups with a branch in reach                                   93 of 93
Decap capacitance                                                     8.642 nF
DROPPED trailers, overload comparison         68 of 73, identical in  68 of 73, identical in
                                              both netlists           both netlists
============================================  ======================  ======================

Sign-off
--------

The verdict lines of the sign-off command and the own scripts in run 038::

   own-checks: 0 of 11 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off command and own scripts passed

Own scripts
-----------

The own scripts of release 1.2 run as before, on the one layout. These are new or changed.

====================================  ====================================================================  ========
Script                                Result                                                                Run
====================================  ====================================================================  ========
IHP stream (ihp-compare)              Workload 2,884 words (44 trailers, 0 DROPPED) and overload 7,397      038
                                      words (73 trailers, 68 DROPPED) identical to the IHP netlist's
Spare clock reach (spare-clock)       A ``clk_core`` branch in reach with slew in hand for each group       038
Decap capacitance (decap-report)      8.642 nF in all, by cell size and region                              038
Spare count (count-spares)            93 groups (25 north), 1,445 cells, 236 flops, inputs tied, outputs    038
                                      open
Mutant proofs (prove-mutants)         3 of 3 equivalent, two non-equivalent mutations refuted               CI
====================================  ====================================================================  ========

``make check-cases`` now also breaks the spare rules (a spare flop in a chain or on a clock net, an output on a
net, a group of three flops), tightens the clock-path limit for ``spare-clock`` and removes decap_8 from the cell
views for ``decap-report``. Each check fails on its bad input.

Open items
----------

Two rows stand in ``signoff/pending``, both of the project's own keys. They hold the mean clock insertion of
``clk_core`` at ss (4.55 ns against 3.5 ns) and the power of the clock trees (17.85 mW against 15.40 mW). The
slew aim of the trees is now 0.20 ns, lowered from 0.22 ns after a leaf reached 153 ps at tt on a trial layout,
and the builder's buffer below the trunk stays where the trunk could not drive the level below (run 037). Both
add to the insertion and the power.

Six groups had no clock branch in reach once the tree was built, and moved beside the nearest branch that serves
another group (spare_54, spare_55, spare_56, spare_67, spare_69 and spare_71). The plan moves such groups before
the tree is built. The spares are on no clock net, so the tree stands as built and the check runs again after the
move.

The decap capacitance counts the cells' own transistors only, without well junctions or wiring. The sign-off
command's mutant check still counts the three proved mutants as survivors (28 of 30 and 19 of 20 caught). The IHP
reference has 57,372 cells, as in release 1.2, for which 57,300 was given in error. The limitations and estimates
of release 1.2 still hold, except two of release 1.0. ``scan_en`` is now timed in shift mode, and the three
surviving mutants are proved equivalent.

Release 1.2
===========

Release 1.2 is the sky130 block of release 1.1 with the DROPPED trailer flag, made as a functional ECO on the routed
database of release 1.1 (commit 2dd5a1d). Release 1.2 is signed off: one ``make signoff`` on a clean checkout of commit 503cd74 rebuilt release 1.1 and the change on its database, and both layouts gave SIGNOFF PASS with every one of the project's own scripts passing (run 033). On commit edfb8e4, ``make signoff`` rebuilt both layouts with the same final DEFs and netlists as run 033, and both passed the release bars (``signoff run --release``), with the lock check and the record comparison passing (run 034).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - Function
     - Trailer bit 27 is DROPPED: set on every event whose window may have lost a hit at a full hit ring, with the
       rule, its limits and its interaction with LOST, TIME_RESET and AGED in the specification's section "Dropped
       hits". Bits 29:28 stay zero, and no register changes.
   * - Sources
     - One patch, ``eco/dropped.patch``, to a copy of the RTL, model and testbench. The locked RTL and testbench of
       release 1.1 are unchanged. The flag takes 28 flip-flops: two drop stages, the last drop's age and valid bit,
       a flag in each of the eight trigger FIFO entries, and the scan stage's and packer's flags.
   * - Testbench
     - DROPPED is checked by bounds on every event of every run (required, forbidden or free), and eight directed
       drop cases run inside the twelve runs of release 1.1. The overload run prints the events that carried the
       flag (61 of 67). In the patched model, an event may now go unmarked by a time reset when the ``out_ready``
       history shows that its trailer could have been pushed before the reset (a case that the packer-stage drop
       test holds), and the model no longer forgets a new time base's hits for about 60 cycles after a time reset,
       which had miscounted a ring filled just after a reset.
   * - Layout
     - ``flow/eco_dropped.tcl`` on the release 1.1 database: 185 gates and 28 flip-flops from the patched netlist,
       found by proof (``flow/eco_cones.py``), placed beside their fan-in and fan-out with every release cell
       locked; eight release gates removed; three clkbuf_16 leaves of their own on branches with slew in hand; the
       new flops in scan chain 4; repair, routing, antenna repair and fill. No release cell moved.
   * - Views
     - ``make handoff`` writes the views of release 1.2 to ``build/eco/handoff`` beside those of release 1.1.
   * - Sign-off
     - Its own configuration, ``signoff/tdc_evb_eco.toml``, with the same locked limits, the patched netlist as the
       synthesis netlist, a frozen table against the release 1.1 layout and the change's targets as goals.

Figures
-------

Both columns come from run 033, one ``make signoff`` on a clean checkout of commit 503cd74.

============================================  ======================  ======================
Figure                                        Release 1.1             Release 1.2
============================================  ======================  ======================
Setup WNS, functional, ss / tt / ff           +2.126 / +3.831 /       +1.919 / +3.834 /
                                              +4.355 ns               +4.356 ns
Hold WNS, ff / ss                             +0.086 / +0.270 ns      +0.091 / +0.278 ns
Setup WNS, shift, ss                          +4.128 ns               +4.091 ns
Clock insertion, ss, min / mean / max         4.010 / 4.182 / 4.296   4.010 / 4.185 / 4.297
Clock skew at ss (clock report)               0.286 ns                0.287 ns
Worst clock pin slew, ss / tt                 0.231 / 0.146 ns        0.231 / 0.146 ns
Total power, workload                         122.5 mW                122.8 mW
Static IR drop, worst rail                    0.38%                   0.38%
Placed cells                                  54,779                  55,068
Cells added / removed / moved                                         293 / 8 / 0
Nets rerouted                                                         992
DROPPED trailers, overload comparison                                 68 of 73, identical in
                                                                      both netlists
============================================  ======================  ======================

Sign-off
--------

The verdict lines of the change's sign-off and own scripts in run 033::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [the locked copy], so nothing was compared
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  frozen       6 of 6 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 721 s
   PASS  crossings    6 of 6 items passed, 743 s
   PASS  antenna      1 of 1 items passed, 777 s
   PASS  grid         7 of 7 items passed, 914 s
   PASS  placement    4 of 4 items passed, 992 s
   PASS  parasitics   3 of 3 items passed, 1664 s
   PASS  electrical   19 of 19 items passed, 1664 s
   PASS  corners      12 of 12 items passed, 1664 s
   PASS  slack        45 of 45 items passed, 1665 s
   PASS  lvs          11 of 11 items passed, 2086 s
   PASS  routing      6 of 6 items passed, 2383 s
   PASS  coverage     3 of 3 items passed, 2388 s
   PASS  bench        16 of 16 items passed, 2389 s
   PASS  macros       11 of 11 items passed, 2391 s
   PASS  rtl          6 of 6 items passed, 2393 s
   PASS  power        4 of 4 items passed, 2437 s
   PASS  exceptions   3 of 3 items passed, 2442 s
   PASS  constrained  19 of 19 items passed, 2442 s
   PASS  clocks       16 of 16 items passed, 2442 s
   PASS  sdc          21 of 21 items passed, 2442 s
   PASS  gatesim      24 of 24 items passed, 2508 s
   PASS  ir           2 of 2 items passed, 2563 s
   PASS  mutants      2 of 2 items passed, 2686 s
   PASS  drc          3 of 3 items passed, 3492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdc_evb_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed

Release bars
------------

Run 034 built commit edfb8e4 with ``make signoff`` in a checkout where the locked copy can be read. The final DEFs
and netlists of both layouts have the same checksums as in run 033 (the GDS files differ only in the date fields of
their headers), both layouts gave SIGNOFF PASS again with the lock check and the record comparison passing, and every
own script passed. On that build, ``signoff run signoff/tdc_evb.toml --release`` gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``signoff run signoff/tdc_evb_eco.toml --release`` gave::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 821 s
   PASS  crossings    6 of 6 items passed, 859 s
   PASS  frozen       6 of 6 items passed, 898 s
   PASS  placement    4 of 4 items passed, 912 s
   PASS  coverage     3 of 3 items passed, 1599 s
   PASS  antenna      1 of 1 items passed, 1693 s
   PASS  bench        16 of 16 items passed, 2528 s
   PASS  parasitics   3 of 3 items passed, 2604 s
   PASS  electrical   19 of 19 items passed, 2604 s
   PASS  corners      12 of 12 items passed, 2605 s
   PASS  slack        45 of 45 items passed, 2605 s
   PASS  rtl          6 of 6 items passed, 2651 s
   PASS  grid         7 of 7 items passed, 2738 s
   PASS  power        4 of 4 items passed, 2773 s
   PASS  routing      6 of 6 items passed, 2802 s
   PASS  clocks       16 of 16 items passed, 2906 s
   PASS  constrained  19 of 19 items passed, 2906 s
   PASS  exceptions   3 of 3 items passed, 2906 s
   PASS  sdc          21 of 21 items passed, 2906 s
   PASS  macros       11 of 11 items passed, 2924 s
   PASS  gatesim      24 of 24 items passed, 2926 s
   PASS  ir           2 of 2 items passed, 2930 s
   PASS  lvs          11 of 11 items passed, 3048 s
   PASS  mutants      2 of 2 items passed, 3115 s
   PASS  drc          3 of 3 items passed, 3835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs took 101 minutes one after the other. Nothing failed, so the rows of ``signoff/pending`` excused nothing.

Open items
----------

Two rows stand in ``signoff/pending``, both of the project's own keys, carried over from release 1.1: the mean
clock insertion of ``clk_core`` at ss (4.18 ns against 3.5 ns) and the power of the clock trees (8.3% below
release 1.0 against 15%). The row on the SRAM power of the IR analysis was taken off: the locked 4 mW per SRAM is
added to each macro's own power on purpose, so the analysis takes at least the specified power.

The flag's guarantee holds for hits not stamped later than ``now``, and an event near a burst of drops may carry the
flag although its own window lost nothing. The testbench checks the flag by bounds, since the model leaves the
engines' lag and the background freeing open; the exact value rests on the directed cases and on the word-for-word
comparison of the sky130 and IHP netlists on an overload run. The limitations and estimates of release 1.1 still
hold.

Release 1.1
===========

Release 1.1 is the sky130 block of commit 21764e2, built and signed off by one ``make signoff`` on a clean checkout
of that commit (run 029) and judged with the release bars on that build (run 030). The RTL, the testbench and the
locked limits are those of release 1.0 (commit bd708ff, runs 023 and 024). The release commit adds only documents,
run records and the script that writes the records' report excerpts to 21764e2.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - Clock trees
     - The flow script builds the ``clk_core`` trunk with two repeaters and the levels behind the clock gates. The
       tree builder builds only below the trunk, with a slew aim of 0.22 ns and leaves of at most 140 um. 12 stages
       from the pin to a register in place of 15, 679 clock buffers in place of 1,041 ("tdc_evb floorplan and
       clocking", section "Clocking").
   * - ECO
     - Slew and capacitance are repaired with 10% in hand, with ``scan_en`` freed so that its tree is repaired too.
   * - SRAM views
     - Each SRAM input pin carries the antenna gate area that it reaches in the kit's SRAM netlist (0.600 um2 on data,
       address, mask and select pins, 0.222 um2 on clocks), in place of an assumed 0.06 um2.
   * - Clock-slew check
     - Reads the extracted wiring through a SPEF file. Release 1.0's figure of 0.148 ns was read without the wire.
   * - Documents
     - The reset of the acknowledge path (specification, section "Resets"), how sign-off counts SRAM power, and the
       clock tree derivation.

Figures
-------

============================================  ======================  ======================
Figure                                        Release 1.0 (run 023)   Release 1.1 (run 029)
============================================  ======================  ======================
Setup WNS, functional, ss / tt / ff           +1.557 / +3.742 /       +2.126 / +3.831 /
                                              +4.304 ns               +4.355 ns
Hold WNS, ff / ss                             +0.068 / +0.274 ns      +0.086 / +0.270 ns
Setup WNS, shift, ss                          +3.989 ns               +4.128 ns
``clk_core`` insertion, mean, ss / tt / ff    4.558 / 2.517 /         4.182 / 2.307 /
                                              1.677 ns                1.536 ns
``clk_core`` skew, ss                         0.284 ns                0.286 ns
Clock buffers (``clkbuf_16`` / 8 / 4)         1,041 (242 / 741 / 58)  679 (469 / 128 / 82)
Clock tree power, workload                    18.12 mW                16.61 mW
Total power, workload                         123.9 mW                122.5 mW
Static IR drop, worst rail                    0.38%                   0.38%
Placed cells                                  55,096                  54,779
Antenna diodes                                101                     30
Largest reconvergence credit on an output     339 ps                  265 ps
Liberty views against the block, less credit  within 6 ps             within 8 ps
============================================  ======================  ======================

Sign-off
--------

The sign-off command's verdict lines of run 029::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no [the locked copy], so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  bench        16 of 16 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 806 s
   PASS  crossings    6 of 6 items passed, 811 s
   PASS  placement    4 of 4 items passed, 982 s
   PASS  grid         7 of 7 items passed, 992 s
   PASS  parasitics   3 of 3 items passed, 1092 s
   PASS  electrical   19 of 19 items passed, 1092 s
   PASS  corners      12 of 12 items passed, 1093 s
   PASS  slack        45 of 45 items passed, 1094 s
   PASS  antenna      1 of 1 items passed, 1130 s
   PASS  power        4 of 4 items passed, 1204 s
   PASS  macros       11 of 11 items passed, 1297 s
   PASS  rtl          6 of 6 items passed, 1301 s
   PASS  ir           2 of 2 items passed, 1337 s
   PASS  routing      6 of 6 items passed, 1371 s
   PASS  gatesim      24 of 24 items passed, 1447 s
   PASS  exceptions   3 of 3 items passed, 1518 s
   PASS  constrained  19 of 19 items passed, 1518 s
   PASS  clocks       16 of 16 items passed, 1518 s
   PASS  sdc          21 of 21 items passed, 1518 s
   PASS  lvs          11 of 11 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 2508 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS xcheck (3 s, build/checks/xcheck.log)
   PASS scan-shift (5 s, build/checks/scan-shift.log)
   PASS clock-report (27 s, build/checks/clock-report.log)
   PASS ihp-compare (7 s, build/checks/ihp-compare.log)
   PASS layout-check (4 s, build/checks/layout-check.log)
   PASS ihp-bench (37 s, build/checks/ihp-bench.log)
   PASS check-views (99 s, build/checks/check-views.log)
   PASS count-flops (618 s, build/checks/count-flops.log)
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   signoff: sign-off command and own scripts passed

The same build, judged with the release bars (``signoff run signoff/tdc_evb.toml --release``, run 030)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  crossings    6 of 6 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 254 s
   PASS  grid         7 of 7 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  placement    4 of 4 items passed, 392 s
   PASS  bench        16 of 16 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  electrical   19 of 19 items passed, 444 s
   PASS  corners      12 of 12 items passed, 444 s
   PASS  slack        45 of 45 items passed, 448 s
   PASS  macros       11 of 11 items passed, 482 s
   PASS  coverage     3 of 3 items passed, 490 s
   PASS  routing      6 of 6 items passed, 620 s
   PASS  power        4 of 4 items passed, 790 s
   PASS  rtl          6 of 6 items passed, 793 s
   PASS  gatesim      24 of 24 items passed, 803 s
   PASS  exceptions   3 of 3 items passed, 847 s
   PASS  constrained  19 of 19 items passed, 847 s
   PASS  clocks       16 of 16 items passed, 847 s
   PASS  sdc          21 of 21 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  lvs          11 of 11 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 2164 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Open items
----------

Three rows stand in ``signoff/pending``, all of the project's own keys. No sign-off check fails under them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row
     - State
   * - ``clock_insertion``
     - 4.18 ns of mean insertion at ss against the target of 3.5 ns. Twelve stages of clock buffers, 0.26 ns to
       0.30 ns each at ss without load, cannot reach it. The derivation predicted 4.3 ns.
   * - ``clock_power``
     - 16.61 mW against the target of 15.40 mW, 8.3% below release 1.0. The switching of the clock nets, 10.55 mW,
       follows the registers' clock pins and the leaves' wire.
   * - ``sram_power_ir``
     - Sign-off adds the locked 4 mW to each SRAM's Liberty power, so the IR analysis carries about 7.1 mW and
       8.5 mW per SRAM where the requirement gives 4 mW. The drop passes with the larger power.

The limitations and estimates of release 1.0 below still hold. The Liberty views' deviation from the block's own
slack on outputs is now up to 0.27 ns, where release 1.0 gave 0.34 ns.

Release 1.0
===========

Release 1.0 is the sky130 block of commit 87fe155, built and signed off by one ``make signoff`` on a clean checkout
of that commit (run 023). The release commit adds only documents and run records to it. ``make signoff`` and
``make handoff`` on a clean checkout rebuild the same layout and views.

The block is built with DERAND_DEPTH 16 at the fixed outline of 2993.62 x 1871.01 um. It has 48,690 cells after
synthesis and eight SRAMs, full scan in eight chains, and clock trees of the kit's clock buffers.

Views
=====

``make handoff`` writes every view to ``build/handoff`` with a manifest. None of them is committed.

=======================================  ================================================  ============
View                                     File                                                     Bytes
=======================================  ================================================  ============
Routed database                          ``tdc_evb.odb``                                    243,212,477
Routed DEF                               ``tdc_evb.def``                                    121,670,994
GDS, SRAMs and cells merged              ``tdc_evb.gds``                                    144,615,280
LEF, keep-out open below met4            ``tdc_evb.lef``                                        115,524
Liberty, ss 1.60 V 100 C                 ``tdc_evb_ss_100C_1v60.lib``                           609,953
Liberty, tt 1.80 V 25 C                  ``tdc_evb_tt_025C_1v80.lib``                           710,119
Liberty, ff 1.95 V -40 C                 ``tdc_evb_ff_n40C_1v95.lib``                           715,025
SPEF, ss                                 ``tdc_evb_ss_100C_1v60.spef``                      108,438,868
SPEF, tt                                 ``tdc_evb_tt_025C_1v80.spef``                      106,180,469
SPEF, ff                                 ``tdc_evb_ff_n40C_1v95.spef``                      102,652,449
Netlist with scan chains                 ``tdc_evb.v``                                       10,024,947
Constraints of both modes                ``constraints/tdc_evb_func.sdc``, ``_shift.sdc``        10,227
Constraints the views were written from  ``tdc_evb_views.sdc``                                    5,198
IHP reference netlist                    ``tdc_evb_ihp.v``                                    9,368,948
IHP constraints                          ``constraints/ihp/tdc_evb_ihp.sdc``                      3,609
Wrappers of both kits                    ``rtl/sky130/*.sv``, ``rtl/ihp/*.sv``                    5,642
=======================================  ================================================  ============

``make check-views`` holds the views against the routed block (run 023):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - LEF against the routed DEF
     - Outline 2993.62 x 1871.01 um in both, pins in the same order on the north (80), south (108) and west (54)
       edges, with the same layers and shapes
   * - Liberty pins against the netlist's ports
     - 242 pins with equal names and directions at each of the three corners
   * - Port slack of the Liberty in a wrapper against the routed block, at ss and ff
     - Within 6 ps of the block's own slack less its reconvergence credit, for every port group (28 figures)

Sign-off
========

The sign-off command's verdict lines of run 023::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  placement    4 of 4 items passed, 320 s
   PASS  antenna      1 of 1 items passed, 352 s
   PASS  crossings    6 of 6 items passed, 582 s
   PASS  bench        16 of 16 items passed, 1126 s
   PASS  grid         7 of 7 items passed, 1177 s
   PASS  rtl          6 of 6 items passed, 1190 s
   PASS  parasitics   3 of 3 items passed, 1218 s
   PASS  electrical   19 of 19 items passed, 1218 s
   PASS  corners      12 of 12 items passed, 1219 s
   PASS  slack        45 of 45 items passed, 1219 s
   PASS  coverage     3 of 3 items passed, 1280 s
   PASS  lvs          11 of 11 items passed, 1293 s
   PASS  exceptions   3 of 3 items passed, 1447 s
   PASS  clocks       16 of 16 items passed, 1447 s
   PASS  constrained  19 of 19 items passed, 1447 s
   PASS  sdc          21 of 21 items passed, 1447 s
   PASS  power        4 of 4 items passed, 1451 s
   PASS  routing      6 of 6 items passed, 1455 s
   PASS  macros       11 of 11 items passed, 1464 s
   PASS  gatesim      24 of 24 items passed, 1528 s
   PASS  ir           2 of 2 items passed, 1546 s
   PASS  drc          3 of 3 items passed, 1620 s
   PASS  mutants      2 of 2 items passed, 1704 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS xcheck (1 s, build/checks/xcheck.log)
   PASS scan-shift (4 s, build/checks/scan-shift.log)
   PASS clock-report (17 s, build/checks/clock-report.log)
   PASS ihp-compare (4 s, build/checks/ihp-compare.log)
   PASS layout-check (2 s, build/checks/layout-check.log)
   PASS ihp-bench (25 s, build/checks/ihp-bench.log)
   PASS check-views (70 s, build/checks/check-views.log)
   PASS count-flops (390 s, build/checks/count-flops.log)
   own-checks: 0 of 8 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   signoff: sign-off command and own scripts passed

The same build, judged with the release bars (``signoff run signoff/tdc_evb.toml --release``, run 024)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  crossings    6 of 6 items passed, 363 s
   PASS  antenna      1 of 1 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 600 s
   PASS  placement    4 of 4 items passed, 602 s
   PASS  grid         7 of 7 items passed, 604 s
   PASS  power        4 of 4 items passed, 844 s
   PASS  bench        16 of 16 items passed, 904 s
   PASS  parasitics   3 of 3 items passed, 994 s
   PASS  electrical   19 of 19 items passed, 994 s
   PASS  corners      12 of 12 items passed, 994 s
   PASS  slack        45 of 45 items passed, 995 s
   PASS  rtl          6 of 6 items passed, 1071 s
   PASS  macros       11 of 11 items passed, 1078 s
   PASS  lvs          11 of 11 items passed, 1116 s
   PASS  exceptions   3 of 3 items passed, 1144 s
   PASS  constrained  19 of 19 items passed, 1145 s
   PASS  clocks       16 of 16 items passed, 1145 s
   PASS  sdc          21 of 21 items passed, 1145 s
   PASS  routing      6 of 6 items passed, 1201 s
   PASS  ir           2 of 2 items passed, 1204 s
   PASS  gatesim      24 of 24 items passed, 1226 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1838 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own scripts
===========

====================================  ====================================================================  ========
Script                                Result                                                                Run
====================================  ====================================================================  ========
Four-state reset check (xcheck)       No control output unknown after both resets                           023
Scan shift (scan-shift)               Eight chains (1,588 x 6, 1,587 and 81 flops) shift at 50 ns           023
Clock report (clock-report)           Insertion and skew by clock at ss, tt and ff                          023
IHP stream (ihp-compare)              2,884 output words of the workload identical to the IHP netlist's     023
Keep-out and layers (layout-check)    Keep-out free of cells and of wires below met4                        023
IHP testbench (ihp-bench)             12 of 12 testbench runs pass on the IHP netlist                       023
Hand-off views (check-views)          Abstract, Liberty pins and port slack as above                        023
Flop count (count-flops)              0 flops constant, duplicate or unread                                 023
Clock-tree slew (clock-slew)          Worst 0.148 ns against 0.25 ns in 6 corner and mode runs              023
====================================  ====================================================================  ========

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Limitation
     - Where it is given
   * - Above one trigger every 200 cycles at WIDTH 512, or every 460 at WIDTH 1024, with every port at full rate,
       the hit rings overflow and hits are dropped. The trailer has no flag for a dropped hit.
     - Specification, section "Trigger load" (run 017). Dropped hits are counted in HIT_DROPS_N.
   * - The Liberty views give the chip up to 0.34 ns less slack on output ports than the block's own timing.
     - Runs 019 and 023. The block's own timing takes a clock reconvergence credit on these paths, which a
       chip-level analysis cannot.
   * - The constraints hold ``scan_en`` and ``test_mode`` constant in each mode, so no path times a change of
       either.
     - "tdc_evb integration", section "Scan". Change them with both clocks stopped.
   * - Metal density fill is not applied.
     - The sign-off rules read no density. Fill is left to the chip.
   * - Three drawn mutants survive. They are equivalent by reading, and their proofs did not finish.
     - Runs 014, 016 and 022. One of them was proved equivalent in run 014's draw.
   * - The IHP build stops at synthesis.
     - "tdc_evb integration", section "IHP reference". The kit's TopMetal2 spacing rule has no layout to apply to.

Estimates
=========

.. list-table::
   :header-rows: 1
   :widths: 35 55 10

   * - Figure
     - Why it is an estimate
     - Run
   * - Setup and hold on SRAM pins
     - Typical SRAM views only, with a 10% derate
     - 023
   * - Power, 123.9 mW on the workload
     - SRAM power is the 4 mW per macro of the specification, and glitches are left out (corrected below)
     - 023
   * - Static IR drop, 0.38% on the worst rail
     - The SRAM power above, and feed points assumed at both ends of every met5 strap
     - 023
   * - IHP slack, +0.045 ns at synthesis
     - Not placed, wires estimated
     - 023

Correction to the 1.0 notes
===========================

The estimate of power above misstates how run 023 counted the SRAMs. Sign-off adds the 4 mW per macro of the locked
sign-off limits to the power that each SRAM's typical view gives on the workload, so the 4 mW is not the SRAM
power but an addition to it. The limits set that figure for the IR analysis, and "tdc_evb specification" gives no
SRAM power.

=====================================  ============
Power in run 023 (workload, tt)        mW
=====================================  ============
SRAM views, all eight                  30.2
Added, 4 mW for each of eight SRAMs    32.0
SRAMs in all (macro power)             62.2
Standard cells                         61.7
Total                                  123.9
=====================================  ============

The static drop of 0.38% was taken at this total, with each SRAM drawing its view's power plus 4 mW (7.08 mW for a
256x32 and about 8.47 mW for a 512x32). With 4 mW per macro alone the total would be about 93.7 mW, so the power and
the drop of release 1.0 lie above that reading. The drop was not taken again at the lower power. The figures of run
023 stand as printed.
