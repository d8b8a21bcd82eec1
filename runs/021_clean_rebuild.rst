===========================================
Run 021: clean rebuild at the fixed outline
===========================================

``make signoff`` ran on a fresh clone of commit fdcbbd3 with an empty build folder and an empty home folder, at
four threads for the flow and six for the sign-off command. It rebuilt every stage from the kit set-up to the GDS
with the RTL that run 018 cleaned of constant and duplicate flops, the fixed outline and the clock trees of clock
buffers (run 020), and it took 38 minutes in all, of which the flow took about three.

::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 13596, recorded as 13874 (within 0.02)
   SIGNOFF FAIL tdc_evb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   own-checks: 0 of 7 checks failed
   clock-slew: 0 of 6 corner and mode runs failed

Every check but record passed, and every own script passed. The 140 flops that run 018 removed took 278
endpoints out of the reset and crossing exceptions, so the excepted endpoints fell by 2.0%, just over the record's
tolerance. The figure was renewed with ``signoff run --only exceptions --record`` on this build (commit e2ea986).
The other recorded figures stayed within their tolerance and were not renewed.

==========================================  ==============  ==============
Figure                                      Run 015         Run 021
==========================================  ==============  ==============
Synthesized cells                           49,041          48,690
Flip-flops                                  11,336          11,196
Cell area (sign-off)                        616,824 um2     614,837 um2
Utilization (sign-off, whole core)          46.4%           46.3%
Setup WNS, functional, ss                   +1.371 ns       +1.557 ns
Setup WNS, shift, ss                        +2.931 ns       +3.989 ns
Hold WNS, ff (both modes)                   +0.094 ns       +0.068 ns
Clock skew / port-register skew             0.244 / 0.138   0.279 / 0.105 ns
Clock-pin slew (typical)                    131 ps          121 ps
Worst clock-tree slew (own check)           0.194 ns        0.148 ns
Power (workload, typical)                   124.7 mW        123.9 mW
Static IR drop                              0.04%           0.38%
Mutants caught (all / control)              26/30, 18/20    26/30, 17/20
==========================================  ==============  ==============

The static drop now counts from feed points at both ends of each met5 strap, where the chip's grid joins the
block, rather than along every strap, so it reads ten times higher. The control mutant caught fewer is a new draw
over the changed RTL.
