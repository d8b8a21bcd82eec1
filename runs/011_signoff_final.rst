=================================
Run 011: sign-off of the layout
=================================

This whole sign-off run read the layout of commit fb7164a: the two-buffer trunk with its tree built to the
0.25 ns clock-path limit and kept through the repairs, port buffers put back after the tree, global routing with
no overflow behind the channel blockages, and the ECO, which added or resized 228 cells for hold at the fast
corner. The SRAM address and mask pins were listed for sign-off after run 010. A whole run of the layout before
this one was stopped early, because a quick run of that layout showed a port without a buffer (hit2_valid). The
flow now puts back port buffers, and the layout was rebuilt before this run.

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: hit2_valid
   SIGNOFF FAIL tdc_evb (not signed off): 27 passed; failed: mutants, rtl

Every check of the layout passed: placement, grid, antennas, static drop, power, macros, routing (0 violations),
DRC and LVS, parasitics, electrical, setup and hold in both modes at the three corners, clocks, constraints and
exceptions. The two failures lie outside the layout. Mutants concern the bench. The rtl check could not pair the
pairing engines' 2,560 head and next copy registers with the RTL, because synthesis names the bits of a
two-dimensional array by element (``head_time[0][0]``) where the check counts over the whole array
(``head_time[156]``). The 360 registers that it then reports as different are all fed by those copies. The
equivalence check, which pairs them by its own hints, passed.

==========================================  ==============  ==============
Figure                                      Run 010         Run 011
==========================================  ==============  ==============
Setup WNS, functional, ss                   +1.834 ns       +1.425 ns
Setup WNS, shift, ss                        +4.680 ns       +4.353 ns
Hold WNS, ff (both modes)                   +0.095 ns       +0.097 ns
Hold WNS, ss                                +0.315 ns       +0.318 ns
Clock latency, mean                         3.28 ns         4.26 ns
Clock skew / port-register skew             0.254 / 0.118   0.381 / 0.099
Clock-pin slew (typical)                    117.6 ps        126.2 ps
Worst clock-tree slew at ss (own check)     not run         0.169 ns
Electrical items passed                     13 of 19        19 of 19
Global-route overflow / router violations   0 / 0           0 / 0
Cell area                                   601,813 um2     616,143 um2
Utilization (whole core)                    not recorded    46.4%
Power (workload, typical)                   122.6 mW        125.0 mW
Static drop                                 pass            0.04%
==========================================  ==============  ==============

The tree built to the clock-path limit is about 1 ns longer than the one of run 010, and setup lost 0.4 ns of its
margin. The static drop was computed with the grid fed over all its top straps, which is sign-off's default and
reads low, since the configuration names no bumps. The figures of this run are recorded in ``runs/signoff.csv``.
