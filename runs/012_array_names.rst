====================================
Run 012: register names of arrays
====================================

Sign-off's rtl check failed in runs 010 and 011 on the pairing engines. It could not pair 2,560 registers of the
RTL with the netlist and then found 360 registers whose next states differ, all fed by the unpaired ones.

::

   fail registers: 360 of 8785 registers' next states differ from the RTL: g_lane[0].u_lane.u_engine.decide_head_valid, ...
   note: 2560 registers of the RTL have no partner: g_lane[0].u_lane.u_engine.head_time[156], ...
   note: 2560 registers of the final netlist have no partner: g_lane[0].u_lane.u_engine.head_time[0][0], ...

Synthesis names the bits of a two-dimensional array by element and bit (``head_time[0][0]``), while the check
counts over the whole array (``head_time[156]``). Synthesis has a setting that names them the check's way, which
the tools README describes. A trial layout was built through the final stage from commit
05e14c7 with that setting and checked. The setting was then taken out again, because the project's own equivalence
job writes its reference with the element names and could no longer relate the registers.

==========================================  ==================  ==================
Check on the trial layout                   Element names       Whole-array names
==========================================  ==================  ==================
Sign-off rtl                                5 of 6 (run 011)    6 of 6
Sign-off equiv                              6 of 6 (run 011)    6 of 6
Project equivalence job (placed netlist)    pass                no answer (exit 2)
Setup WNS at ss after the ECO, own extract  +1.196 ns           +1.077 ns
Global-route overflow                       0                   0
==========================================  ==================  ==================

The rtl check passes once synthesis and the equivalence job's reference both use whole-array names. Both now do:
the reference is written with the same naming, and the equivalence job proved the synthesized netlist equal to the
RTL in 13 s with it.
