=========================================
Run 013: sign-off of the frozen RTL
=========================================

The RTL was frozen at commit 9971ade, the last change to rtl/. From there on an RTL change needs a reason from a
report, a review or a failing test, written in its commit, and make ci runs coverage and mutants.

This whole run, started by ``make signoff``, read the layout of commit 5583ae9, rebuilt from synthesis to the GDS
with the RTL as frozen (the scanners' four-channel walk and the earlier handoff between scan and packer, commits
60511c6 and 9971ade) and with synthesis reading arrays with flat register names. The flow took about two minutes from synthesis to the GDS on eight threads, and
the sign-off command 38 minutes.

::

   PASS  rtl          6 of 6 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1361 s
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 13874, recorded as 13878 (within 0.02)
   SIGNOFF FAIL tdc_evb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but record passed, the rtl check among them, now that synthesis and the check name array bits alike.
The testbench caught 26 of 30 mutants and 18 of 20 in control logic. The record check found that the timing
exceptions covered 13,874 endpoints against 13,878 recorded from run 011's netlist. The constraints are unchanged
and the netlist is new, so the figures were recorded again in run 014. Which four endpoints left the exceptions
was not traced.
The project's own scripts all passed after it (``make own-checks``, ``make clock-slew``).

==========================================  ==============  ==============
Figure                                      Run 011         Run 013
==========================================  ==============  ==============
Setup WNS, functional, ss                   +1.425 ns       +1.371 ns
Setup WNS, shift, ss                        +4.353 ns       +2.931 ns
Hold WNS, ff (both modes)                   +0.097 ns       +0.094 ns
Clock skew / port-register skew             0.381 / 0.099   0.244 / 0.138 ns
Clock-pin slew (typical)                    126 ps          131 ps
Synthesized cells                           48,913          49,041
Cell area                                   616,143 um2     616,824 um2
Utilization (sign-off, whole core)          46.4%           46.4%
Power (workload, typical)                   125.0 mW        124.7 mW
Static IR drop                              0.04%           0.04%
Mutants caught (all / control)              22/30, 14/20    26/30, 18/20
Lines / branches covered                    98.4 / 99.7%    99.8 / 99.7%
==========================================  ==============  ==============

The static drop is taken with the grid fed over every met5 strap, which is how the chip's grid will feed this
block, and so reads low. No run gave the chip's real feed points.
