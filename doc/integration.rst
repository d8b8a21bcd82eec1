=====================
tdc_evb integration
=====================

tdc_evb is the digital back end of the readout chip, delivered as a hard block in sky130 and placed once on the
chip. It is built from sky130_fd_sc_hd cells and eight SRAM macros, with full scan. Its signals use met1 to met4,
and its power grid uses met4 and met5. You instantiate it by its module name, ``tdc_evb``, and every view is of the
block built with DERAND_DEPTH at 16. The block's function is given in "tdc_evb specification" and the behaviour at
its ports in "tdc_evb interface". This guide gives what you need to place, clock, power and test it on the chip.

Each figure below names the run that it comes from.

Release 3.2
===========

This guide describes release 3.2, the current release. Its views build from commit ee1af60 and later; those of
release 3.1 build from commit f388cfe, those of release 3.0 from commit d6a5376, and those of releases 2.0 and 2.1
from commit 7963d87. Release 3.2 is release 3.1's block routed anew so that no net into an SRAM breaks the antenna
rule, which release 3.1 broke on three SRAM address nets in its GDS. Plan for these changes against release 3.1:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 3.2
   * - Function, ID, ports
     - Release 3.1's RTL and netlist: the ID reads 0x7DC0_0004, as in release 3.1. Software cannot tell the two
       releases apart, and need not.
   * - Antennas
     - Every net of the GDS, the SRAMs' own metal and gates included, is within the technology LEF's antenna rules
       on every layer (``make antenna-gds``, run 055). The worst net into an SRAM reads 222.2 of 400 on met3.
   * - Clock insertion, ``clk_core``
     - Mean 3.383 ns at ss, 1.858 ns at tt and 1.236 ns at ff (3.384, 1.859 and 1.236 ns in release 3.1). The tree
       is release 3.1's; only its wires were routed anew. Balance your tree to the table in section "Clocks".
   * - Masks
     - The metal and via masks change, and the cell masks where the antenna repair added diodes, repeaters and
       load gates or the ECO resized cells. A wafer of release 3.1 cannot take it.
   * - Views
     - Every view is new, since the wiring changed: take them all again. The outline, supply straps, keep-out and
       every pin are release 3.1's, so a chip floorplan built on release 3.1 takes release 3.2 unchanged.

Release 3.1
===========

This section is kept for chips that still take release 3.1, whose views build from commit 1a4bc64 to f388cfe.
Release 3.1 mends
four faults of release 3.0 that lost hits or broke the event framing in legal input, and is placed and routed anew
from its RTL with release 3.0's floorplan, pins and clock tree. Plan for these changes against release 3.0:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 3.1
   * - Function
     - Hits are no longer lost when two triggers come on consecutive cycles, when a trailing edge waits behind a hold
       of the pairing engine, or when TIME_RESET_VALUE is written during a GUARD period, and no header is written
       over a waiting word at a slow serializer. With lost trailing edges a trigger now waits for the cycles that the
       holds add ("tdc_evb specification", section "Pairing engine"), so set the GUARD of the interface's rule and no
       more.
   * - ID
     - 0x7DC0_0004. STATUS and every other register, the word formats and the port timing are release 3.0's.
   * - Clock insertion, ``clk_core``
     - Mean 3.384 ns at ss, 1.859 ns at tt and 1.236 ns at ff (3.397, 1.862 and 1.237 ns in release 3.0). Balance
       your tree to the table in section "Clocks".
   * - Masks
     - Every mask changes, since every cell is placed and routed anew. A wafer of release 3.0 cannot take it.
   * - Views
     - Every view is new: take them all again. The outline, supply straps, keep-out and every pin are release 3.0's,
       so a chip floorplan built on release 3.0 takes release 3.1 unchanged.

Release 3.0
===========

This section is kept for chips that still take release 3.0. Release 3.0 is placed and routed anew from the RTL,
with 428 clock gates, against release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 3.0
   * - ``clk_core`` pin
     - South edge, met2, centred at x = 1497.07 um, between the pins of hit ports 1 and 2, below the channel between
       pairing SRAMs 1 and 2 (on the west edge at y = 708.22 um in release 2.1). ``rst_core_n`` stays on the west
       edge at y = 698.02 um, and every other pin keeps its place and order.
   * - Clock insertion, ``clk_core``
     - Mean 3.397 ns at ss, 1.862 ns at tt and 1.237 ns at ff (4.549, 2.500 and 1.658 ns in release 2.1). Balance
       your tree to the table in section "Clocks".
   * - ID
     - 0x7DC0_0003. STATUS and every other register are release 2.1's.
   * - Masks
     - Every mask changes, since every cell is placed and routed anew. A wafer of release 2.0 or 2.1 cannot take it.
   * - Views
     - Every view is new: take them all again. The outline, supply straps, keep-out and every pin but ``clk_core``
       are release 2.1's, so a chip floorplan built on release 2.1 needs only the clock pin moved.

Release 2.1
===========

This section is kept for chips that still take release 2.1. Release 2.1 adds the STATUS register and reads ID 0x7DC0_0002. It is a metal-only change on the routed layout of
release 2.0: 26 spare cells of the north groups are rewired in mcon, met1, via, met2, via2 and met3, and every cell,
the base layers, the pins and the via3, met4, via4 and met5 masks are those of release 2.0. The two releases have the
same outline, pins, pin order, supply straps, ports, port budgets and constraints, so a chip floorplan built on
release 2.0 takes release 2.1 unchanged.

Wafers
------

A wafer of release 2.0 can take the change only while it is held after li1, before mcon is made. The used spares'
outputs were open and have no contact in release 2.0, so mcon is among the changed masks (the design review's
finding G5). ``make handoff`` writes the mask list, the layer-by-layer XOR of the two GDS files, as
``mask_list.txt`` among the views of release 2.1, and the release notes give it.

Software
--------

Read ID first. Where it reads 0x7DC0_0004 (release 3.1), 0x7DC0_0003 (release 3.0) or 0x7DC0_0002 (release 2.1),
STATUS bit 0 (EVENT_PENDING) tells whether any accepted event has not yet
sent its trailer, and a change of LATENCY, WIDTH, MAX_WIDTH or GUARD follows "tdc_evb interface", section
"Changing the window settings": write 0 to CONTROL, read STATUS until it reads 0, write the settings, write 1 to
CONTROL. Where ID reads 0x7DC0_0001 (release 2.0), address 0x14 reads 0 and is no status, and you compare the
counters as that section gives. The bit's exact cycles and its lag against TRIGGERS and EVENTS are in
"tdc_evb specification", section "Event pending".

Views
-----

At commit 7963d87, ``make handoff`` writes the views of both releases: release 2.0's in ``build/handoff`` and
release 2.1's in ``build/eco/handoff``, with the same file names and the mask list added. The LEF of release 2.1
holds the same lines as release 2.0's, with the supply pins listed first (run 042). The change uses no spare
flip-flop, so the case analysis on the spare flops' clock pins stands as it is in both constraint files.

Hand-off views
==============

``make handoff`` builds the views below from the final routed layout into ``build/handoff``, with a manifest that
lists every file and its size. Release 3.2 keeps the outline, supply straps, keep-out and every pin of release 3.1,
and release 3.1's those of release 3.0. Release 3.2's nets were routed anew, so take every view again (run 055).

=============================  ==================================================================================
View                           Content
=============================  ==================================================================================
Routed database and DEF        The final layout, for chip assembly in the router and for the chip's own checks
GDS                            The routed layout with the standard cells and SRAM macros merged in
LEF                            Outline, pins, supply straps and obstructions, with the keep-out open below met4
Liberty                        Timing model of the block at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
SPEF                           Parasitics extracted from the routed block, one file per corner
Netlist                        Gate-level Verilog of the routed block, with the scan chains stitched
SDC                            Constraints of the functional and shift modes
IHP reference netlist          The block synthesized in IHP SG13G2, with no layout behind it
Wrappers                       The memory and clock-gate wrappers of each kit
IHP constraints                The functional constraints of the IHP reference
=============================  ==================================================================================

Each Liberty view and SPEF is written in a session that loads its corner alone. The Liberty views are written with
propagated clocks, so their arcs include the block's clock trees.

=============================  ==================================================================================
View                           File in ``build/handoff``
=============================  ==================================================================================
Routed database and DEF        ``tdc_evb.odb``, ``tdc_evb.def``
GDS                            ``tdc_evb.gds``
LEF                            ``tdc_evb.lef``
Liberty                        ``tdc_evb_<corner>.lib``, for example ``tdc_evb_tt_025C_1v80.lib``
SPEF                           ``tdc_evb_<corner>.spef``
Netlist                        ``tdc_evb.v``
SDC                            ``constraints/tdc_evb_func.sdc``, ``constraints/tdc_evb_shift.sdc``
IHP reference netlist          ``tdc_evb_ihp.v``
Wrappers                       ``rtl/sky130/*.sv``, ``rtl/ihp/*.sv``
IHP constraints                ``constraints/ihp/tdc_evb_ihp.sdc``
List of files                  ``manifest.txt``
=============================  ==================================================================================

Outline and pins
================

The block is a rectangle of 1.6 to 1. A square at the northeast corner is kept out for the chip's delay-line trim
fuses (see Keep-out).

=================================  =====================================================
Outline (layout of run 023)        Value
=================================  =====================================================
Die                                2993.62 x 1871.01 um
Core                               From (5.06, 5.44) to (2988.62, 1865.92) um
Keep-out                           From (2523.91, 1401.30) to (2993.62, 1871.01) um
=================================  =====================================================

The pins lie on three edges, and the east edge has none. Pins on the south and north edges are on met2, and pins on
the west edge on met3. The table gives each group in order along its edge, with the positions of its first and
last pin in the layout of run 055, counted from the die's southwest corner. The pins of one group are about 6 um
apart, and buses run from bit 0 upward. The LEF is the reference for every pin's shape and position.

.. list-table::
   :header-rows: 1
   :widths: 10 48 20 22

   * - Edge
     - Pins, in order
     - Axis
     - First to last (um)
   * - South
     - ``hit0_valid``, ``hit0_data[0:24]``, ``hit0_ready``
     - x, west to east
     - 296.01 to 452.41
   * - South
     - ``hit1_valid``, ``hit1_data[0:24]``, ``hit1_ready``
     - x, west to east
     - 1044.43 to 1200.83
   * - South
     - ``clk_core``
     - x
     - 1497.07
   * - South
     - ``hit2_valid``, ``hit2_data[0:24]``, ``hit2_ready``
     - x, west to east
     - 1792.85 to 1949.25
   * - South
     - ``hit3_valid``, ``hit3_data[0:24]``, ``hit3_ready``
     - x, west to east
     - 2541.27 to 2697.67
   * - North
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr[0:7]``, ``reg_wdata[0:31]``,
       ``reg_ack``, ``reg_rdata[0:31]``
     - x, west to east
     - 868.71 to 1325.03
   * - North
     - ``trg_valid``, ``trg_cmd[0:1]``
     - x, west to east
     - 1490.63 to 1502.59
   * - West
     - ``scan_in[0]``, ``scan_out[0]``
     - y, south to north
     - 135.66 to 141.10
   * - West
     - ``scan_in[1]``, ``scan_out[1]``
     - y, south to north
     - 400.86 to 406.98
   * - West
     - ``test_mode``, ``scan_en``
     - y, south to north
     - 638.18 to 648.38
   * - West
     - ``scan_in[2]``, ``scan_out[2]``
     - y, south to north
     - 666.74 to 672.86
   * - West
     - ``rst_core_n``
     - y
     - 698.02
   * - West
     - ``scan_in[3]``, ``scan_out[3]``
     - y, south to north
     - 932.62 to 938.74
   * - West
     - ``scan_in[4]``, ``scan_out[4]``
     - y, south to north
     - 1198.50 to 1204.62
   * - West
     - ``scan_in[5]``, ``scan_out[5]``
     - y, south to north
     - 1464.38 to 1470.50
   * - West
     - ``out_valid``, ``out_data[0:31]``, ``out_ready``
     - y, south to north
     - 1478.66 to 1676.54
   * - West
     - ``scan_in[6]``, ``scan_out[6]``
     - y, south to north
     - 1730.26 to 1735.70
   * - West
     - ``scan_in[7]``, ``scan_out[7]``
     - y, south to north
     - 1828.18 to 1834.30

Each hit port sits under its lane's pairing SRAM, port 0 at the west end. ``clk_core`` enters at the centre of the
south edge, below the channel between pairing SRAMs 1 and 2, where the core clock's root buffer drives the trunk
in the middle channel. ``rst_core_n`` enters on the west edge at the height of the middle channel, and each scan
chain's pins sit at the height of its band of flops. The supplies are not edge pins (see Power grid).

Clocks
======

``clk_core`` runs at 12.5 ns (80 MHz) and ``clk_reg`` at 100 ns (10 MHz), with no phase relation between them.
The block builds its own clock tree from each clock pin, so you deliver each clock to its pin only.

Every port budget below counts from the mean arrival of the clock at the block's registers, not from the pin. To
clock the block's registers together with those of the chip that exchange data with them, give your clock-tree
builder the block's clock pins with the mean insertion delay of the table as their latency. ``clk_core`` is the
one to balance. ``clk_reg`` needs balancing only against the chip's register master, and its budgets are wide.

The table gives the arrival at the block's register and SRAM clock pins after the clock pin, without OCV derates,
on the layout of release 3.2 (run 055) extracted with the kit's maximum RC rules at ss, nominal rules at tt and
minimum rules at ff, as the project's clock report (``make clock-report``) gives them. The tree is release 3.1's
with its wires routed anew, and its figures are within 2 ps of release 3.1's (run 053). Balance your tree to these
figures and not to those of release 3.0 (3.397 ns of mean insertion at ss, 1.862 ns at tt and 1.237 ns at ff in
run 050).

==============  ======  ============  ============  ============  ============
Clock           Corner  Min (ns)      Mean (ns)     Max (ns)      Skew (ns)
==============  ======  ============  ============  ============  ============
``clk_core``    ss      3.194         3.383         3.524         0.330
``clk_core``    tt      1.744         1.858         1.931         0.187
``clk_core``    ff      1.159         1.236         1.292         0.132
``clk_reg``     ss      1.212         1.227         1.245         0.033
``clk_reg``     tt      0.676         0.685         0.694         0.018
``clk_reg``     ff      0.459         0.464         0.470         0.011
==============  ======  ============  ============  ============  ============

``clk_core`` reaches 11,438 sinks (11,422 registers and 16 SRAM clock pins) through 9 stages of buffers and clock
gates (10 for 1,578 sinks, 11 for 12 and 12 for one), and ``clk_reg`` reaches 81 registers. The registers behind the
432 clock gates of the RTL are reached through its 1,455 gate cells and clones, which stand at their registers. The
spare flip-flops are on no clock net.

Port budgets
============

An input budget is the latest time after the clock edge at which the input settles. An output budget is the time
that your receiving logic needs before the next edge, so the block delivers the output within the period less the
budget. The table gives the budgets in ns. The earliest input change and the output hold are 0 ns after the edge
on every port. The budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF on each output. The
setup uncertainty is 0.375 ns and the hold uncertainty 0.05 ns on both clocks in both modes.

In the functional mode ``test_mode`` and ``scan_en`` are low. In the shift mode ``test_mode`` is high, both clocks
run at 50 ns (20 MHz) as two separate clocks, and ``scan_en`` switches between shift and capture. The functional
ports carry no data while the chains shift, but they keep their functional budgets against the shift clocks, so the
chip's paths to them stay timed.

========================================================  =========  ========  ========  ========  =========
Ports                                                     Clock      Func in   Func out  Shift in  Shift out
========================================================  =========  ========  ========  ========  =========
``hitN_valid``, ``hitN_data``                             clk_core   5.6                 5.6
``hitN_ready``                                            clk_core             5.6                 5.6
``trg_valid``, ``trg_cmd``                                clk_core   6.9                 6.9
``out_ready``                                             clk_core   5.0                 5.0
``out_valid``, ``out_data``                               clk_core             5.0                 5.0
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``   clk_reg    40                  40
``reg_ack``, ``reg_rdata``                                clk_reg              40                  40
``scan_in[6:0]``, ``scan_out[6:0]``                       clk_core   5.0       5.0       10        10
``scan_in[7]``, ``scan_out[7]``                           clk_reg    5.0       5.0       10        10
``scan_en``                                               both                           40
========================================================  =========  ========  ========  ========  =========

``scan_en`` has its shift budget against each clock, so it must settle 40 ns after an edge of either (see Scan
enable and test mode).

The Liberty views are written from the functional constraints alone, in which ``scan_en`` and ``test_mode`` are held
at 0, so their arcs carry the functional budgets only and they have no arc at ``scan_en``. Time the shift mode flat from
the netlist, the SPEF and the shift constraints. On outputs the views give you less setup and hold slack than the
block's own sign-off shows (up to 0.27 ns in release 1.1; ``make check-views`` bounds it and passes in run 055). The block's analysis takes a clock reconvergence
credit where the launching register and the reference register share part of the tree, and your analysis, whose
capturing clock leaves your tree at the block's pin, cannot take it.

The reset pins have no clock. Each is bounded to the reset synchronizers' clear pins by 12.5 ns in the functional
mode and 25 ns in the shift mode, and carries no hold check. ``test_mode`` is held by case analysis in each mode,
so no path from it is timed.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low and take effect as soon as they are asserted. Each is released
inside the block through a two-flop synchronizer on its own clock, and the core reset is also synchronized into
``clk_reg``, so you need no synchronizer of your own.

==================================  ==========================================================================
Rule                                Value
==================================  ==========================================================================
Length of each reset                At least 400 ns (4 ``clk_reg`` periods), with both clocks running
Order                               Free. Both resets together act as each alone.
First register access               In the first ``clk_reg`` cycle after ``rst_reg_n`` rises
First hit word or command           In the first cycle in which ``hitN_ready`` is high
==================================  ==========================================================================

A core reset returns the configuration registers to their reset values, so you must write them again after it.
A register access that is pending during a core reset waits and is executed once the core is out of reset. What
each reset clears is given in the specification's section "Resets".

Scan
====

Scan is full. Every flip-flop is a scan flip-flop, stitched by location after placement into eight chains from
``scan_in[i]`` to ``scan_out[i]``. No chain inverts its data. The chains are built in the layout flow, so
``scan_out`` is tied low in the RTL and scan test runs on the netlist.

============  ==========  ===================================
Chain         Clock       Flip-flops (releases 3.1, 3.2)
============  ==========  ===================================
0 to 5        clk_core    1,632 each
6             clk_core    1,630
7             clk_reg     81
============  ==========  ===================================

The spare flip-flops are in no chain (see Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - Functional
     - 0
     - 0
     - The reset synchronizers drive the flops, and the clock gates follow their enables
   * - Shift
     - 1
     - 1
     - Every flop takes its scan input, and every clock gate is open
   * - Capture
     - 1
     - 0
     - The flops take functional data, and the reset pins act on the flops directly

Shift runs at up to 20 MHz on both clocks, which stay separate, so a load of the longest chain takes 1,592 cycles
(79.6 us at 50 ns). Keep both reset pins high while the chains shift, and change them only while both clocks are
stopped. In run 055 the shift simulation through every chain at 50 ns passed (``make scan-shift``).

Scan enable and test mode
-------------------------

``test_mode`` is a static signal. Set it before a test starts and hold it until the test ends. The constraints
hold it by case analysis in each mode, so no change of it is timed.

``scan_en`` switches between shift and capture while the clocks run, and the shift constraints time it. It has an
input delay of 40 ns (0 ns at hold) against the mean arrival of each shift clock, so the block's ``scan_en`` tree
has the scan ports' 10 ns before the next edge. The timing covers all 12,958 loads of ``scan_en`` (11,422 scan
flops and the 1,455 clock gate cells and clones in ``clk_core`` and 81 flops in ``clk_reg``), setup and hold at every
corner, and the capture paths at 50 ns. The worst ``scan_en`` path ends at a scan enable of the register port's
read data flops in ``clk_reg``, under the bound of one shift period that the constraints set between the clocks.
The clocks stay asynchronous in shift, so each clock's delay is bounded to the other clock's scan selects by one
shift period.

The chip's tester must keep to this rule:

* Change ``scan_en`` only while both clocks are low, and at least 10 ns before the next rising edge of either.
* If the low phases of the two clocks do not overlap for that long, stop both clocks low first.

=============================================  ==========  ============
Figure (shift mode)                            Value       Run
=============================================  ==========  ============
Worst ``scan_en`` setup slack, ss              +0.409 ns   055
Worst ``scan_en`` slack to a clock gate, ss    +1.842 ns   055
Worst hold slack of the mode, every corner     +0.061 ns   055
=============================================  ==========  ============

Keep-out
========

The square at the northeast corner (see Outline and pins) is reserved for the chip's delay-line trim fuses. The
block puts no cells or macros in it and no wiring below met4. Its rows end at the square's west edge.

==============  ================================================================  ==============================
Layer           The block's shapes in the square (layout of run 023)              What you may place there
==============  ================================================================  ==============================
li1 to met3     None                                                              The fuses and their wiring
met4            17 VDD and 17 VSS straps, 1.6 um wide, north to south             Wiring between the straps
met5            17 VDD and 17 VSS straps, 1.6 um wide, west to east               Wiring between the straps
==============  ================================================================  ==============================

The block may also route signals on met4 over the square, although run 023 has none there. The LEF leaves
the square open on li1 to met3 and obstructs on met4 and met5 exactly the shapes that the block draws there, so
take the free tracks from the LEF of the release rather than from this table.

Power grid
==========

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. Its grid has met1 rails along the rows, met4 straps
over the logic and met5 straps over the whole core, which also feed the SRAM macros through the macros' met4 supply
pins. The
met5 straps are the block's supply pins, and you connect the chip's grid to them.

=====================================  ===================================================================
Supply pins (layout of run 023)        Value
=====================================  ===================================================================
Layer                                  met5, the kit's top metal
Straps per rail                        68, 1.6 um wide, at a pitch of 27.2 um
Position                               Centres of ``VSS`` at y = 19.04 um and ``VDD`` at 32.64 um, then every 27.2 um
Length                                 From x = 5.06 um to x = 2988.62 um, the width of the core
=====================================  ===================================================================

sky130 has no metal above met5, so your grid must join every met5 strap of both rails at both ends, on the west
and east edges of the core. The block's static drop is taken from exactly those feed points, 136 on each rail.

The specification holds the block's static IR drop within 3% per rail (54 mV of 1.8 V). In the chip the drop of
your grid from the pads to the strap ends adds to the block's drop at every cell, so the chip's budget is shared.
The block claims 1% per rail (18 mV) of it, which leaves room above its measured drop for the estimated SRAM
power, and your grid may take the chip's own limit less 1%.

=====================================  ==========================  ===============
Figure                                 Value                       Source
=====================================  ==========================  ===============
Block's limit per rail                 3% (54 mV)                  Specification
Block's share of the chip's budget     1% (18 mV)                  This guide
SRAM view's power, each 256x32         3.08 mW                     Run 038
SRAM view's power, each 512x32         4.45 to 4.46 mW             Run 038
SRAM power added per macro             4 mW                        Sign-off limits
SRAM power, all eight                  62.2 mW                     Run 055
Static drop, worst rail                0.31% (5.54 mV)             Run 055
Power on the workload (tt)             103.2 mW                    Run 055
=====================================  ==========================  ===============

The drop was taken at tt with the activity of the testbench's workload run, with each rail held at its supply at
the 136 strap ends and nowhere else. Each SRAM draws its view's power plus the added 4 mW through its own supply
pins. The eight macros thus carry about twice the 32 mW of 4 mW per macro alone, and the drop errs high. Release
3.1 gave 0.31% (5.54 mV) in run 053, release 3.0 0.31% (5.65 mV) in run 050, and release 2.1 0.40% (7.29 mV) in run 042. If your grid feeds only one end of
the straps, the drop along them grows about fourfold. Take it again with your own feed points under ``[power]`` in the sign-off configuration.

Decap fill
==========

The free sites of the rows carry decap cells, so the block brings its own decoupling capacitance between ``VDD``
and ``VSS``. Every row gap of three sites or more is filled with decap_12, decap_8, decap_6, decap_4 and decap_3,
widest first, before detailed routing. Gaps under three sites are left for antenna diodes and plain fillers, and
the site beside each tie cell stays free. The timing repair after routing clears the decaps within 20 um of any
cell that it adds or resizes, and plain fillers close what is left.

The capacitance is that of each cell's own transistors, simulated from the kit's cell views at tt, 1.80 V and
25 C (``make decap-report``). Well junctions and wiring are not counted, so the figures are an estimate. The decaps
do not change the static IR drop.

=====================================  ===================  ===============
Figure                                 Value                Source
=====================================  ===================  ===============
Decap capacitance, whole block         8.652 nF             Run 055
=====================================  ===================  ===============

The distribution over the regions is given in "tdc_evb floorplan and clocking", section "Decap fill".

Metal fill
==========

The block carries no metal density fill. The block's sign-off rules read no density, so fill was left out of the
block, and you add it at chip level on the merged GDS, where the fill tool sees the block together with the
chip's shapes around it and in the fuse area.

Spare cells
===========

The block carries 93 groups of spare cells for later metal-only changes. They are placed and fixed in the layout,
after synthesis, so the synthesized netlist and its cell count leave them out. Every input of a spare cell is tied
inactive by its group's tie cell, every output is open, and no spare flop is in a scan chain or on a clock net.

==============  =============================  ====================================================
Cell            In each group                  Names in group GG
==============  =============================  ====================================================
``inv_2``       2                              ``spare_GG_inv_0``, ``spare_GG_inv_1``
``buf_2``       1                              ``spare_GG_buf_0``
``nand2_2``     2                              ``spare_GG_nand2_0``, ``spare_GG_nand2_1``
``nor2_2``      2                              ``spare_GG_nor2_0``, ``spare_GG_nor2_1``
``a21oi_2``     1                              ``spare_GG_a21oi_0``
``o21ai_2``     1                              ``spare_GG_o21ai_0``
``mux2_2``      1                              ``spare_GG_mux2_0``
``xor2_1``      1                              ``spare_GG_xor2_0``
``sdfrtp_1``    2, or 4 in the north region    ``spare_GG_flop_0`` to ``spare_GG_flop_3``
``clkbuf_8``    1                              ``spare_GG_clkbuf_0``
``conb_1``      1                              ``spare_GG_tie_0``
==============  =============================  ====================================================

The tie cell drives two nets of its own. ``spare_GG_high`` (its HI output) holds the flops' RESET_B inactive, and
``spare_GG_low`` (its LO output) holds every other input low, the flops' CLK, D, SCD and SCE and the clkbuf_8's A
included. Each mode's constraints hold the spare flops' clock pins at 0 by case analysis
(``set_case_analysis 0`` on ``spare_*_flop_*/CLK``).

The groups stand on a grid of 15 x 9 tiles over the core, one group at the free spot nearest the centre of each
tile that has room. The 41 groups of the north region, above the hit-buffer SRAMs, carry four flops, since a
functional change is most likely among the trigger FIFO, packer and register block. A group whose spot has too few
``clk_core`` sinks nearby was moved toward them, so the groups do not form a regular lattice. Take each group's
place from the DEF. The rules of the grid and the moves are given in "tdc_evb floorplan and clocking", section
"Spare cells".

==================================  ===============================
Figure (releases 3.1 and 3.2)       Value
==================================  ===============================
Groups                              93 (41 in the north region)
Cells                               1,477
Spare flip-flops                    268
Cell area                           16,994 um\ :sup:`2`
==================================  ===============================

Clock reach table
-----------------

A metal-only change can neither add nor resize a clock buffer, so a spare flop can only be clocked through its
group's clkbuf_8 from an existing ``clk_core`` branch. ``make spare-clock`` names such a branch for every group on
the final layout and writes the table to ``build/checks/spare_clock/spare_clock.txt``. It fails on any group
without one. On the layout of release 3.1 every one of the 93 groups has a branch once the tree is built, and no
group had to move after it (runs 053 and 055).

A branch qualifies for a group when:

* it is a ``clk_core`` net driven by a clock buffer, not behind a clock gate or an odd number of inverters,
* its nearest pin lies within 200 um of the group's clkbuf_8 input (Manhattan distance),
* its pins stay within 0.25 ns of slew at ss_100C_1v60 and 150 ps at tt_025C_1v80 with one more clkbuf_8 input
  at the end of 200 um of wire.

The added load is the clkbuf_8's input capacitance from its Liberty view (0.0042 pF) behind 200 um of wire
(0.0430 pF and 178.6 ohm, the larger of the platform's met2 and met3 values), joined to the branch's extracted
parasitics as two RC sections. The slew at the far end is taken from the branch's worst pin slew and the Elmore
delay of that wire. Each row of the table gives the group, the branch net, its driver, the distance and the slew at
both corners.

Using a group
-------------

To use a group in a metal-only change:

1. Connect the clkbuf_8's A pin from ``spare_GG_low`` to the branch that the clock reach table names for the
   group.
2. Connect the CLK pins of the spare flops that you use from ``spare_GG_low`` to the clkbuf_8's output.
3. Connect the gates' and flops' inputs from the tie nets to the logic, and connect the outputs that you need.
4. Remove the used flops from the case analysis on ``spare_*_flop_*/CLK`` in both ``constraints/tdc_evb_func.sdc``
   and ``constraints/tdc_evb_shift.sdc``.
5. Judge the change with sign-off's ``[frozen]`` check, with ``keep`` set to ``base_layers`` and an except list.

A used spare flop keeps SCE on the low tie unless the change stitches it, so it stays outside the scan chains.
Use a group of the north region where a change needs more than two flops, because its four flops share one
clkbuf_8.

Estimates from typical SRAM views
=================================

The sky130 SRAM macros have typical views only. Every figure that rests on them is an estimate.

=========================================  =====================================================================
Figure                                     How it rests on the SRAM views
=========================================  =====================================================================
Timing of every path through an SRAM       Typical view at every corner, which the constraints derate by 10%
                                           in place of the cells' 5%
Liberty arcs through an SRAM               The same typical views at every corner
Power                                      The SRAM views' typical power on the workload (30.1 mW for the eight)
                                           plus 4 mW per macro (32 mW), 62.2 of 103.2 mW in run 055
Static IR drop                             Taken at that power
=========================================  =====================================================================

Trigger load and overload
=========================

When triggers come faster than events leave the block, triggers wait in the trigger FIFO and the hits of their
windows wait in the hit buffers. The events stay well formed under any load. Each event is a header, its hit words
and a trailer whose count equals the hit words sent, and the loss is counted as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 26 20 26

   * - Where the load overflows
     - What is lost
     - Counted in
     - Trailer
   * - Hit ring full (32 hits a channel)
     - The new hit
     - ``HIT_DROPS_N``
     - DROPPED on every event whose window may have lost a hit
   * - Trigger FIFO full (8 triggers)
     - The new trigger and its event ID
     - ``TRIGGERS_LOST``
     - LOST on the next accepted trigger's trailer
   * - Window start 2^18 units (204.8 us) older than ``now``
     - The window, or the rest of its event
     - Not counted
     - AGED

Every event whose window may have lost a hit to a full ring carries DROPPED (trailer bit 27), and an event near a
burst of drops may carry it without having lost a hit (specification, section "Dropped hits"). The rated trigger
load, the highest trigger rate at which no hit is dropped with every hit port at full rate, is given for each
window width in the specification's section "Trigger load". It is one trigger every 200 cycles at WIDTH 512 and
every 460 cycles at WIDTH 1024. Keep the chip's trigger rate within it.

IHP reference
=============

IHP SG13G2 is the first source. Its build of the block stops at synthesis, and its netlist serves as the reference
for the sky130 block. The two builds differ only in the memory and clock-gate wrappers. The table that maps each
IHP memory and clock-gate cell to its sky130 counterpart is in the specification's section "Memories and
wrappers". The IHP constraints time the functional mode only, with ``sg13g2_buf_2`` driving the inputs, and leave
the scan ports untimed, because the reference netlist has no scan chains.

=====================================================================  ==========================  ======
Result                                                                 Value                       Run
=====================================================================  ==========================  ======
IHP netlist on the top-level testbench                                 12 of 12 runs pass          055
sky130 routed netlist's stream against the IHP netlist's, workload     2,884 words (44 trailers,   055
                                                                       0 DROPPED), identical
sky130 routed netlist's stream against the IHP netlist's, overload     7,397 words (73 trailers,   055
                                                                       68 DROPPED), identical
=====================================================================  ==========================  ======

The overload run is the testbench's ``+test=overload`` with ``+overload_width=1024`` and
``+overload_cycles=12000``. It drops hits, so its trailers carry DROPPED, and the word-for-word comparison holds
the flag's exact value, which the testbench checks only by bounds. ``make own-checks`` runs both comparisons.

The IHP build has no layout, so the kit's TopMetal2 spacing rule (5 um between TopMetal2 lines that are wider than
5 um and run side by side for over 50 um, power straps and rings included) has nothing to apply to. It must be met
when the block is laid out in that kit.
