=========================================
Run 035: one spare group through sign-off
=========================================

Before the spare groups went in at scale, one group was placed on a trial layout of the release 2.0 sources and
taken through the early sign-off and the structure, equivalence and constraint checks. The trial was built in its
own folder with ``SPARE_GROUPS=1 make place FLOW_DIR=build/probe NUM_CORES=4``, so that the group script
(``flow/spares.tcl``) stopped after its first group. The group holds 15 cells: two inv_2, buf_2, two nand2_2,
two nor2_2, a21oi_2, o21ai_2, mux2_2, xor2_1, two sdfrtp_1 (the registers' own master), clkbuf_8 and conb_1.
Every input is meant to sit on the conb_1's LO net but the flops' RESET_B, which sits on its HI net, and every
output is open.

First probe: the flops' clocks were left open
=============================================

The early run, ``signoff run signoff/tdc_evb.toml --early build/probe/tdc_evb_placed.def``, passed lock, sdc,
exceptions and placement, and failed constrained on the spare flops alone::

   FAIL  constrained  16 of 19 items passed, 70 s
           fail clock/func: 2 register clock pins have no clock: spare_00_flop_0/CLK, spare_00_flop_1/CLK
           fail clock/shift: 2 register clock pins have no clock: spare_00_flop_0/CLK, spare_00_flop_1/CLK
           fail registers: 2 registers are clocked in no mode: spare_00_flop_0/CLK, spare_00_flop_1/CLK

``--only structure,equiv,rtl,constrained,crossings`` (a copy of the configuration that points at the trial's
placed DEF and synthesized netlist) passed equiv, rtl and crossings and failed structure::

   FAIL  structure    5 of 6 items passed, 20 s
           fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": spare_00_flop_0.CLK, spare_00_flop_1.CLK

Constrained could not run there, since a whole run extracts parasitics and the placed layout has no routed net.
Both findings were true. The group script tied every pin of type SIGNAL and skipped the flops' CLK, whose type in
the LEF is CLOCK, so the clock pins had no net. An allow entry and a case analysis on the pins quietened the
checks in a trial configuration (only ``registers`` then failed), but they hid the fault rather than mending it.
The script now ties SIGNAL and CLOCK pins alike, and neither entry was kept.

Second probe: every input tied
==============================

The group was placed again with the mended script. The placement step moved it, as it moves every group short of
clk_core sinks (``flow/spares_move.tcl``), from (99.8, 106.1) to (170.7, 549.4). The flops' CLK, D, SCD and SCE and
the clkbuf_8's A are on ``spare_00_low`` and RESET_B on ``spare_00_high``.

=========================================  ====================  ================================================
Run                                        Verdict               What it said of the spares
=========================================  ====================  ================================================
early run (five checks)                    5 passed, PARTIAL     nothing; constrained 19 of 19, with the tied
                                                                 clock pins held at 0 by case analysis
structure                                  7 of 7 passed         nothing
equiv                                      6 of 6 passed         nothing; the group has no partner in the
                                                                 synthesized netlist and feeds nothing
rtl                                        6 of 6 passed         nothing
crossings                                  9 of 9 passed         nothing
=========================================  ====================  ================================================

The spares need no allow, inserted or crossing entry. Each mode's constraints hold the spare flops' clock pins at
0 by case analysis, with a comment that says why, and the name matches nothing before the floorplan, so the
constraints set it only where it matches. The crossing entry for the resets in shift mode that the configuration
gained at the same time serves the scan enable's timing, not the spares.

The equivalence check of the placed netlist against the RTL (``make equiv-placed FLOW_DIR=build/probe``) passed with
the first probe's group in place: EQUIVALENT in 12 s.

Not checked here
================

The trial layout was not routed, so routing, antennas, DRC and LVS of a spare group were first judged on the full
layouts that followed (run 036). The probe group stood in the middle channel and carried two flops, not the four
of a north group.
