==========================================
Run 018: constant and duplicate flip-flops
==========================================

Synthesis keeps every register by its source name, so that the equivalence job and the register checks of
sign-off can pair flip-flops by name. A register that is constant, or always equal to another, therefore stays in
the netlist with the logic in front of it. This run counted such flip-flops in the netlist of the last sign-off
(run 013) and removed those that serve no function at their RTL source.

Counting
========

``scripts/count_flops.py`` reads the flat synthesized netlist into Yosys with the cells' functions from the slow
Liberty of sky130_fd_sc_hd, the SRAMs as boxes. It first removes the constant flip-flops, those whose data input
is held at the reset value while the output has it (a SAT query for each flip-flop) or is their own output. It then
merges duplicates, flip-flops of the same kind whose data, clock and reset are the same nets, and repeats until
nothing changes. Each removed flip-flop is named by its instance, which synthesis takes from the RTL register bit.
The script also splits the cells by unit, as described under Size by unit.

A second synthesis of the same RTL, with registers free to be dropped or joined where they are constant or equal
from reset on, wrote a record of each register's fate. It found the same 140 bits, so no register was missed
because it is equal to another only over several cycles.

Found and removed
=================

The engines' registers are counted over the four lanes.

==========================================  ==========  =======  ==================================
Register                                    Kind        Flops    Equal to
==========================================  ==========  =======  ==================================
``u_engine.ring_wr_data[31:20]``            constant    48       0
``u_reg_file.increment``, upper bit of 8    constant    8        0
``u_engine.sweep_limit``                    duplicate   68       ``u_matcher.start_threshold``
``u_engine.pair_channel``                   duplicate   16       ``u_engine.ring_wr_addr[7:4]``
==========================================  ==========  =======  ==================================

- The ring's write data padded a 20-bit time with 12 zero bits in the register. The register now holds the time
  alone, and the SRAM's upper data pins are tied low.
- The register file registered each counter's increment in two bits, although only the edge-drop counters step
  by two. The other eight counters now register one bit.
- Each engine summed MAX_WIDTH and GUARD into its sweep limit, the sum that the matcher already registers as its
  start threshold. The lanes now take the matcher's register.
- Each engine loaded its pair channel and the upper four bits of the ring write address from the decide channel
  in the same cycle. The pair channel is now read from the write address.

Every port keeps its behaviour cycle for cycle. The bench passes on the changed RTL, and the equivalence job
proves the new netlist equal to it. The same job, given both resets, also proves the netlist of run 013 equal to
the changed RTL from a reset on. Without the resets that job ends with no answer, because the removed flip-flops
may power up unlike their twins.

The script's case copies one counter flip-flop and ties the data input of the next one low. The check then fails
on 27 flip-flops: the copy, and the tied bit with the 25 bits above it, which can no longer change.

What stays
==========

After the change the script finds no constant, duplicate or unread flip-flop. The free synthesis joins only the
lanes' hit-path probe to the trigger FIFO's age index. The probe is read by an assertion alone, so it does not
reach the netlist. The engines' head and next copies, the scanners' per-channel results and the derandomizers'
entries in flip-flops are the largest parts of the design, and each serves the function. Of the ring SRAM's read
word, only the 20 bits that are read are registered.

Results
=======

::

   count_flops: PASS, 0 flops constant, duplicates or unread      (new netlist)
   count_flops: FAIL, 27 flops are constant, duplicates or unread (tests/cases/flop_copied.py)
   PASS  bench        16 of 16 items passed                       (sign-off lock, design, bench)
   Verdict: EQUIVALENT (exit 0)                                   (equivalence job, new netlist, 9 s)
   Verdict: EQUIVALENT (exit 0)                                   (run 013 netlist from reset, about 850 s)

=========================================  ===========  ===========
Synthesis at DERAND_DEPTH 16               Run 013      Run 018
=========================================  ===========  ===========
Cells                                      49,049       48,698
Flip-flops                                 11,336       11,196
Area with the SRAMs (um\ :sup:`2`)         2,402,259    2,397,971
Standard-cell area (um\ :sup:`2`)          501,254      496,967
Estimated spare time at 12.5 ns            0.28 ns      0.28 ns
=========================================  ===========  ===========

Size by unit
============

Each flip-flop, clock gate and SRAM belongs to the unit its instance name gives. Every other cell is shared among
the units whose flip-flops, clock gates or SRAMs it feeds, in equal parts, so that the read multiplexers of the
engines' copies count under the engines and the logic that writes the copies counts under the copies.

=========================================  ========  ===========  ====================
Unit (four of each where a lane)           Cells     Flip-flops   Area (um\ :sup:`2`)
=========================================  ========  ===========  ====================
Derandomizers                              3,279     1,760        48,393
Engines, head and next copies              9,391     2,688        112,158
Engines, other                             12,281    1,436        106,242
Hit writers                                2,475     556          25,581
SRAMs with their ports                     774       216          1,909,318
Scanners                                   6,538     1,160        60,185
Packer                                     8,654     1,862        75,762
Trigger FIFO                               1,929     670          22,886
Time base                                  358       98           3,886
Matcher, other                             957       153          9,641
Register file                              1,885     512          21,245
Register port                              158       75           2,377
Resets and synchronizers                   12        10           265
Tie cells at the scan outputs              8         0            30
Total                                      48,698    11,196       2,397,971
=========================================  ========  ===========  ====================

Scan adds no cell at synthesis. Every flip-flop becomes a scan flip-flop after the floorplan, which adds about
70,000 um\ :sup:`2`, and the layout adds the scan-enable and clock buffers.

Not checked
===========

The layout was not rebuilt, so sign-off's rtl, equiv, slack and record checks have not run on the changed RTL.
The netlist of run 013 no longer matches the RTL by register name. The sweep comparison in each lane now reads
the matcher's start threshold, a register that may lie far from the lane. Synthesis still estimates 0.28 ns to
spare, but the timing of that path after placement is unchecked. ``scripts/count_flops.py`` and its case are not
yet part of the project's make targets.
