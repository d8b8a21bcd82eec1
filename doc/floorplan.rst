==============================
tdc_evb floorplan and clocking
==============================

The block is a rectangle of 1.6 to 1 with its eight SRAMs in two rows. Hit data enters on the south edge, rises
through the pairing SRAMs and the engines to the hit buffers, and leaves as events on the west edge from the north
region. The northeast corner is kept free for the chip's delay-line trim fuses. The floorplan scripts in ``flow/``
find every object by query and derive every size below from the synthesized netlist, so the figures follow the RTL.

Outline
=======

Utilization is the area of standard cells and SRAMs over the core less the keep-out. The starting utilization is
45%. With the width at 1.6 times the height H and a keep-out of side H/4, the free core is about 1.54 H\ :sup:`2`, and
the height follows from the synthesized area.

=====================================  =========================
Quantity                               Value
=====================================  =========================
Standard cells after synthesis         531,236 um\ :sup:`2` (50,895 cells, DERAND_DEPTH 32)
SRAMs (4 x 256x32, 4 x 512x32)         1,901,004 um\ :sup:`2`
Free core needed at 45%                5.40 mm\ :sup:`2`
Die                                    3012.16 x 1882.60 um
Core margin                            5 um on every side
Keep-out                               473.14 um square (H/4 is 470.65 um)
Utilization at the floorplan           45.0%
=====================================  =========================

The keep-out's south edge sits 0.5 um above a row boundary, so the square is up to one row larger than H/4. The
met1 rail on that boundary then stays clear of the routing blockage and feeds the row below it. The keep-out has
a hard placement blockage and routing blockages on li1 and met1 to met3. Rows end at its west edge. The power
straps on met4 and met5 cross it, which the fuse area allows.

A netlist under about 0.40 mm\ :sup:`2` of cells would give a die too narrow for the hit-buffer row. The floorplan
script then widens the die to fit the row, and utilization falls under 45%.

Rows of the floorplan
=====================

The data flow runs from south to north, and these rows are laid out from the south edge.

=================  ===========  ==========================================================================
Row                Height (um)  Content
=================  ===========  ==========================================================================
South strip        136.0        Hit pins, input registers, and the pairing SRAMs' read port (port 1)
Pairing row        397.5        Four 256x32 SRAMs, mirrored about the x axis (MX), one above each hit port
Middle channel     328.7        Derandomizers, engines and hit-buffer writers
Hit-buffer row     416.5        Four 512x32 SRAMs, upright (R0)
North region       592.6        Lane scanners, trigger FIFO, event sets, packer and register block
=================  ===========  ==========================================================================

The rows start from a south strip of 140 um and a middle channel of 320 um. Each SRAM row then moves by up to
five placement rows, so that its top edge lies 0.8 um above a multiple of 6.9 um. These SRAMs have routed with
their top pins at that offset and overflowed at 2.5 um and 3.6 um above one, and both rows carry pins on their top
edges.

Each pairing SRAM is centred on the hit buffer of its lane. Mirroring puts its write port (clock, data, mask and
address on the south face of the LEF) on the middle channel and its read port on the south strip. The hit buffers
keep their write port on the middle channel and their read data and clock on the north region.

The hit buffers also carry pins on their side faces. Port 0's clock, selects and part of its address are on the
west face, and part of port 1's address and its select are on the east face. The outer hit buffers therefore keep
at least 20 um from the core edges and the channels between them at least 50 um. Of the width left over, each
edge gets an eighth and each channel a quarter.

=============================================  ===========
Macro spacing                                  Value (um)
=============================================  ===========
Hit-buffer inset from each core edge           29.9
Channels between hit buffers                   69.9
Channels between pairing SRAMs                 273.2
Pairing SRAMs to the east and west core edges  131.6
Hit buffer 3 to the keep-out                   125.2
=============================================  ===========

Lane 3's scanner sits in the 125 um strip between hit buffer 3 and the keep-out, and its readout runs west under
the keep-out. Rows stop 5 um short of every SRAM. The SRAMs sit on the placement grid and are fixed.

The placer leaves the hit-buffer channels almost empty (2% of their area holds cells) and fills the pairing
channels to about 25%, against 30% in the middle channel, so no soft blockage over the channels is needed.

Pins
====

=====================================================  =======  ===================================================
Pins                                                   Edge     Place
=====================================================  =======  ===================================================
``hit0_*`` to ``hit3_*``                               South    Each port under its pairing SRAM, port 0 west
``trg_valid``, ``trg_cmd``                             North    Centre of the die
``reg_*``, ``clk_reg``, ``rst_reg_n``                  North    West of the trigger pins, clear of the keep-out
``out_valid``, ``out_data``, ``out_ready``             West     Beside the north region
``clk_core``, ``rst_core_n``                           West     At the middle channel's height
``test_mode``, ``scan_en``                             West     Below the middle channel
``scan_in[i]``, ``scan_out[i]`` (i = 0 to 6)           West     At the height of chain i's band
``scan_in[7]``, ``scan_out[7]``                        West     Near the north-west corner
=====================================================  =======  ===================================================

Pins on the north and south edges are on met2, and pins on the west edge on met3.

Power grid
==========

The grid has met1 rails along the rows, met4 straps of 1.6 um every 27.14 um over the logic and met5 straps of
1.6 um every 27.2 um over the whole core. The SRAMs bring ``vccd1`` and ``vssd1`` up on met4, and a macro grid
joins them to the met5 straps. Signals use met1 to met4 only.

Scan
====

Every flop is replaced by its scan twin after the floorplan, under its own name. After a first global placement
the flops are stitched by location into eight chains. The ``clk_core`` flops are cut into seven bands by height,
and each band is walked in eight strips that alternate east and west, so that each chain starts and ends on the
west edge beside its ports. The ``clk_reg`` flops form chain 7. No chain ends on a synchronizer's first stage.
``scan_en`` drives a tree of one buffer for each 150 um tile and one for each group of 4 x 4 tiles.

=======  ========  =========
Chain    Clock     Flops
=======  ========  =========
0 to 5   clk_core  1,791 each
6        clk_core  1,790
7        clk_reg   81
=======  ========  =========

Clocking
========

``clk_core`` enters on the west edge at the middle channel's height. Its tree is planned with a trunk running east
along the middle channel and branches north and south through the macro channels, into the south strip and the
north region. The SRAM clock pins are balanced with their capture registers. ``clk_reg`` enters on the north edge
beside the register port and clocks only the register port's 81 flops.

SRAM read data arrives after the falling edge of the clock. The SRAM views give 0.38 ns to 0.53 ns from the
falling edge, 0.58 ns with the 10% derate, so the data is valid about 6.8 ns into the cycle. Less the setup
uncertainty of 0.375 ns and a flop's setup time of about 0.3 ns, about 5 ns remain for the wire to the capture
register. The SRAM outputs also drive at most 27.6 fF, so the capture registers are placed at the macro pins.

Results
=======

These figures are at the slow corner (ss, 1.60 V, 100 C) and the fast corner (ff, 1.95 V, -40 C), with
estimated wires and ideal clocks, and with scan flops, clock gates, OCV derates and uncertainty in. The SRAMs have
typical views only, so every figure on an SRAM path is an estimate.

======================  ================  ====================
Figure                  Global placement  Detailed placement
======================  ================  ====================
Setup WNS at ss         +0.36 ns          +1.55 ns
Setup TNS at ss         0.00 ns           0.00 ns
Hold WNS at ff          +0.11 ns          +0.11 ns
Utilization             47.1%             47.1%
======================  ================  ====================

The utilization after placement counts the port buffers and the cells that timing-driven placement resized.
Detailed placement follows the flow's repair of slew, capacitance and fanout. The clock tree, routing and the
final repairs are not part of these figures.

Commands
========

=========================  ==========================================================================
Command                    Result
=========================  ==========================================================================
``make synth``             Netlist in ``build/flow/synth``
``make floorplan``         ``build/flow/tdc_evb_floorplan.odb`` and ``.def``
``make place``             ``build/flow/tdc_evb_placed.odb`` and ``.def``, chains stitched
``make legal``             Repair and detailed placement, ``build/flow/tdc_evb_legal.odb`` and ``.def``
``make timing``            Timing at both corners, ``TIMING_STAGE=legal`` for the legal placement
``make ci-flow``           Placement, then the checks of constraints, macros, supplies, floorplan and chains
=========================  ==========================================================================

Each stage reruns only when the content of its inputs changes. Runs use four threads unless you set
``NUM_CORES``.
