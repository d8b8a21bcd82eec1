=====================
tdc_evb integration
=====================

tdc_evb is delivered as a hard block in sky130 (sky130_fd_sc_hd cells with eight SRAM macros), placed once on the
chip. Its signals use met1 to met4, and its power grid uses met4 and met5. The ports, their timing budgets and their
behaviour are given in "tdc_evb interface", and the block's function in the specification.

Instantiation
=============

You instantiate the block by its module name. The hand-off views are of the block built with DERAND_DEPTH at 16.

.. code-block:: systemverilog

   tdc_evb u_tdc_evb (
       .clk_core   (clk_core),
       .rst_core_n (rst_core_n),
       .clk_reg    (clk_reg),
       .rst_reg_n  (rst_reg_n),
       .hit0_valid (hit_valid[0]),
       .hit0_ready (hit_ready[0]),
       .hit0_data  (hit_data[0]),
       .hit1_valid (hit_valid[1]),
       .hit1_ready (hit_ready[1]),
       .hit1_data  (hit_data[1]),
       .hit2_valid (hit_valid[2]),
       .hit2_ready (hit_ready[2]),
       .hit2_data  (hit_data[2]),
       .hit3_valid (hit_valid[3]),
       .hit3_ready (hit_ready[3]),
       .hit3_data  (hit_data[3]),
       .trg_valid  (trg_valid),
       .trg_cmd    (trg_cmd),
       .reg_req    (reg_req),
       .reg_write  (reg_write),
       .reg_addr   (reg_addr),
       .reg_wdata  (reg_wdata),
       .reg_ack    (reg_ack),
       .reg_rdata  (reg_rdata),
       .out_valid  (out_valid),
       .out_data   (out_data),
       .out_ready  (out_ready),
       .test_mode  (test_mode),
       .scan_en    (scan_en),
       .scan_in    (scan_in),
       .scan_out   (scan_out)
   );

Clocks and resets
=================

``clk_core`` is the experiment's 40 MHz machine clock doubled to 80 MHz. ``clk_reg`` is 10 MHz and needs no phase
relation to ``clk_core``. The block builds its own clock trees from the two pins.

``rst_core_n`` and ``rst_reg_n`` are active low, and each takes effect as soon as it is asserted. Each is released
inside the block through a two-flop synchronizer on its clock, and the core reset is also synchronized into
``clk_reg``, so you need no synchronizer of your own. Hold each reset low for at least 400 ns (4 ``clk_reg``
periods) with both clocks running. You may assert and release the two resets in any order.

A core reset returns the configuration registers to their reset values, so you must configure the block again after
it. The block is ready for hit words and commands from the first cycle in which ``hitN_ready`` is high.

Register access
===============

An access is a four-phase handshake on ``clk_reg``. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, hold them until ``reg_ack`` is high, lower ``reg_req``, and wait for ``reg_ack`` to fall before the next
access. An access takes about 8 ``clk_reg`` cycles. The cycle sequence is given in "tdc_evb interface", section
"Register port", and the register map in the specification.

A typical start-up sequence is the following:

1. Release both resets and read ID (0x00), which returns 0x7DC0_0001.
2. Write 0 to CONTROL to stop triggers while you change the window.
3. Write MAX_WIDTH, LATENCY, WIDTH and GUARD. GUARD must cover the front ends' lateness plus 368 units.
4. Write TIME_RESET_VALUE and send a time reset command to align ``now`` with the front ends' counters.
5. Write 1 to CONTROL to accept triggers.

Test mode and scan
==================

Tie ``test_mode`` and ``scan_en`` low in the functional mode. For scan test, ``test_mode`` high bypasses the reset
synchronizers, so that the reset pins act on the flip-flops directly. ``scan_en`` high selects the scan path of all
flip-flops and enables all clock gates.

Scan is full, with eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold the ``clk_core``
flip-flops and chain 7 the ``clk_reg`` flip-flops. The chains are stitched by location after placement, so their
order and lengths are those of the hand-off netlist. Shift runs at 20 MHz on both clocks, which stay separate, with
10 ns budgets on the scan ports. In the RTL ``scan_out`` is tied low, so scan test runs on the netlist only.

Floorplan and pins
==================

The block is a rectangle with a width-to-height ratio of 1.6:1, about 2.94 mm by 1.84 mm. The LEF gives the exact
size.

A square at the northeast corner, with a side of a quarter of the block's height (about 460 um), is reserved for the
chip's delay-line trim fuses. The block puts no cells or macros in it and no routing on li1 or met1 to met3. Its met4
routing and met5 power straps may cross the square.

======  ==========================================================================================================
Edge    Pins
======  ==========================================================================================================
South   ``hit0_*`` to ``hit3_*`` in channel order, port 0 at the west end
North   ``trg_*``, ``reg_*``, ``clk_reg``, ``rst_reg_n``, west of the keep-out
West    ``out_*``, ``clk_core`` and ``rst_core_n`` at the height of the middle channel, ``test_mode``,
        ``scan_en``, ``scan_in``, ``scan_out``
East    None
======  ==========================================================================================================

Power
=====

The block has met1 rails, met4 straps over its logic and met5 straps over the whole core, which also feed the SRAM
macros. You connect the chip's grid to the met5 straps. The block's static IR drop is held within 3% per rail (54 mV
of 1.8 V), counted from the met5 straps, with 4 mW for each SRAM macro and the activity of the testbench's workload
run for the logic. The drop of your grid up to the straps adds to this, so the chip's IR-drop limit must be split
between the two levels.

Hand-off views
==============

``make handoff`` builds the views below from the routed block and writes them to ``build/handoff/``.

===========  ============================================================================  ====================
View         Content                                                                       Use
===========  ============================================================================  ====================
GDS          Routed layout, with the standard cells and SRAM macros merged in              Chip assembly, DRC
LEF          Outline, pins, obstructions and the keep-out                                  Floorplan, routing
Liberty      Timing model of the block                                                     Chip timing
Netlist      Gate-level Verilog of the routed block, with the scan chains stitched         LVS, simulation
SPEF         Parasitics extracted from the routed block                                    Chip timing
SDC          Constraints of the functional and shift modes                                 Chip timing
===========  ============================================================================  ====================

The sky130 SRAM macros have typical views only, so their timing carries a 10% derate at every corner, and timing
figures that rest on them are estimates.

IHP reference netlist
=====================

IHP SG13G2 is the first source. Its build of the block stops at synthesis, and the netlist serves as the reference.
It runs the top-level testbench, and on the sustained workload the sky130 routed netlist's output stream is compared
with it word for word. It has no layout behind it and no part in the sky130 build. The two builds differ only in the
memory and clock-gate wrappers, and the table that maps each IHP memory and clock-gate cell to its sky130 counterpart
is given in the specification's section "Memories and wrappers".
