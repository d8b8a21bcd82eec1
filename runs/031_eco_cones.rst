==========================================
Run 031: finding the changed cones
==========================================

The trailer flag change was made on the routed database of release 1.1. The patched copy of the sources was
synthesized with the release's script and settings, and its netlist was set against the release's final netlist to
find what to copy into the layout. The register names match between the two. Gate and net names do not. The trials
below ran on the first form of the patch (48,913 cells, 33 new flip-flops); the patch that was kept ages the drop
record by a count of cycles (run 032) and synthesizes to 48,870 cells with 28 new flip-flops.

Three ways were tried, in this order.

Structural matching. Gates of the new netlist were matched forward from the registers and ports to gates of the
release netlist with the same function and the same inputs, looking through buffers and inverter pairs. Only
16,768 of 48,913 gates matched. A second synthesis of the release sources matched the first no better (17,208),
so synthesis maps the whole design differently after a small change, and this would have copied most of it.

Random signatures. Both netlists were simulated from the same random values on the ports, register outputs and
SRAM outputs, 16,384 patterns in blocks of different bias, and nets with equal values were paired. This found the
33 new registers' cones (125 gates) but no changed register input. Bit 27 of ``out_data`` differs only in a trailer
cycle, which needs a 64-bit all-zero test and a busy packer together, and no random pattern reached it. Pairs
taken from signatures alone were therefore unsafe as cut points.

Proof. Both netlists are written as combinational modules, with registers, SRAMs and clock gates cut out: their
outputs become shared inputs and their inputs become outputs, so Yosys's equivalence passes prove each register
and SRAM input from the shared inputs alone. The 18,239 inputs are proved in four parts side by side. Five differ,
and they are the ones that the RTL change touches::

   eco cones: 18239 register and macro inputs compared, 5 changed
     u_matcher.u_packer.buffer_word[123]$_DFFE_PP_/D
     u_matcher.u_packer.buffer_word[27]$_DFFE_PP_/D
     u_matcher.u_packer.buffer_word[59]$_DFFE_PP_/D
     u_matcher.u_packer.buffer_word[91]$_DFFE_PP_/D
     u_matcher.u_packer.out_data[27]$_DFFE_PP0P_/D

The cones of these inputs and of the new registers held 409 nets. 190 of them had a release net of equal
signature, and 182 of those were proved equal, each from the shared inputs alone. The walk back from the changed
and new inputs stops at the proved nets, so the patch was 145 gates and 33 registers, and nine release gates were
left without loads. With the patch that was kept, the same five inputs differ, 148 of 160 candidates are proved,
and the patch is 185 gates and 28 registers, with eight release gates removed.

===============================  ==================  =================  ==============
Way                              Gates copied        Changed inputs     Sound
===============================  ==================  =================  ==============
Structural matching              32,145              8,770              no
Random signatures                125                 0                  no
Proof (``flow/eco_cones.py``)    145 (185 as kept)   5                  yes
===============================  ==================  =================  ==============

The first layout of the patch failed sign-off's structure check: one copied gate's input was undriven, because
the release gate that drove the proved net it reads had been counted among the gates left without loads. Nets
that the copied cones read are now kept with their drivers, and ten removed gates became nine.

The step takes about six minutes. Equivalence of the whole patched layout with the new netlist is sign-off's own
check (run 032), which this step does not replace.
