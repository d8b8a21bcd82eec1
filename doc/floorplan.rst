==============================
tdc_evb floorplan and clocking
==============================

The block is a rectangle of 1.6 to 1 with its eight SRAMs in two rows. Hit data enters on the south edge, rises
through the pairing SRAMs and the engines to the hit buffers, and leaves as events on the west edge from the north
region. The northeast corner is kept free for the chip's delay-line trim fuses. The outline is fixed, and the
floorplan scripts in ``flow/`` find every other object by query and place it from the data flow.

Outline
=======

Utilization is the area of standard cells and SRAMs over the core less the keep-out. The starting utilization is
45%. With the width at 1.6 times the height H and a keep-out of side H/4, the free core is about 1.54 H\ :sup:`2`.
The outline was derived this way from the netlist at RTL freeze and then fixed, so the flow takes it as set in
``flow/config.mk`` and only reports the utilization of the netlist that it places.

=====================================  ===================================================
Quantity                               Value
=====================================  ===================================================
Standard cells at RTL freeze           501,254 um\ :sup:`2` (49,041 cells, DERAND_DEPTH 16)
SRAMs (4 x 256x32, 4 x 512x32)         1,901,004 um\ :sup:`2`
Free core needed at 45%                5.34 mm\ :sup:`2`
Die                                    2993.62 x 1871.01 um
Core                                   2983.56 x 1860.48 um, from (5.06, 5.44) um
Keep-out                               469.71 um square (H/4 is 467.75 um)
Utilization at the floorplan           45.0% (44.9% for the release netlist)
=====================================  ===================================================

The keep-out's south edge sits 0.5 um above a row boundary, so the square is one row larger than H/4 less 0.76 um.
The met1 rail on that boundary then stays clear of the routing blockage and feeds the row below it. The keep-out
has a hard placement blockage and routing blockages on li1 and met1 to met3. Rows end at its west edge. The power
straps on met4 and met5 cross it, which the fuse area allows.

The floorplan check (``make check-floorplan``, run in CI on the placed design) fails when the die differs from the
fixed outline, and when the placed netlist is more than 3 points from 45%. Scan flops and port buffers add about
two points between the floorplan and placement.

Rows of the floorplan
=====================

The data flow runs from south to north, and these rows are laid out from the south edge.

=================  ===========  ==========================================================================
Row                Height (um)  Content
=================  ===========  ==========================================================================
South strip        136.4        Hit pins, input registers, and the pairing SRAMs' read port (port 1)
Pairing row        397.5        Four 256x32 SRAMs, mirrored about the x axis (MX), one above each hit port
Middle channel     328.7        Derandomizers, engines and hit-buffer writers
Hit-buffer row     416.5        Four 512x32 SRAMs, upright (R0)
North region       581.6        Lane scanners, trigger FIFO, event sets, packer and register block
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
Hit-buffer inset from each core edge           27.6
Channels between hit buffers                   65.3
Channels between pairing SRAMs                 268.6
Pairing SRAMs to the east and west core edges  129.3
Hit buffer 3 to the keep-out                   117.1
=============================================  ===========

Lane 3's scanner sits in the 117 um strip between hit buffer 3 and the keep-out, and its readout runs west under
the keep-out. Rows stop 5 um short of every SRAM. The SRAMs sit on the placement grid and are fixed.

Each channel between hit buffers has a soft placement blockage that reaches 20 um beyond the macros' north and
south edges. The placer had left these channels almost empty, but the cells at their mouths cost global routing
the last tracks there (see Routing and finishing). The pairing channels fill to about 25%, against 30% in the
middle channel.

Pins
====

=====================================================  =======  ===================================================
Pins                                                   Edge     Place
=====================================================  =======  ===================================================
``hit0_*`` to ``hit3_*``                               South    Each port under its pairing SRAM, port 0 west
``clk_core``                                           South    Centre of the die, between ports 1 and 2
``trg_valid``, ``trg_cmd``                             North    Centre of the die
``reg_*``, ``clk_reg``, ``rst_reg_n``                  North    West of the trigger pins, clear of the keep-out
``out_valid``, ``out_data``, ``out_ready``             West     Beside the north region
``rst_core_n``                                         West     At the middle channel's height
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

Spare cells
===========

Spare groups are placed after the taps and the power grid and before global placement (``flow/spares.tcl``), and
fixed, so that the placer and the tree builder work around them. The groups serve later metal-only changes. What a
group holds and how a change uses it is given in "tdc_evb integration", section "Spare cells".

Grid
----

The core is cut into tiles of about 200 um. Its 2983.56 um width gives 15 columns and its 1860.48 um height 9 lines,
so each tile is 198.9 x 206.7 um. Each tile's group goes to the free spot nearest the tile's centre, searched
outward up to 80 um. A spot is two abutting rows that are free of taps and lie outside these areas:

* each SRAM grown by its 10 um placement halo
* the keep-out square
* the soft blockages of the narrow channels between hit buffers

A tile without such a spot gets no group, so the 135 tiles give 93 groups. The cells of a group are split over its
two rows, widest first into the shorter row. The conb_1 keeps a free site on each side, the padding that the
later placement steps give every conb_1.

A group whose rows lie above the top of the hit-buffer SRAMs (y = 1284.22 um) is a group of the north region and
carries four spare flops in place of two. Its clkbuf_8 drives all four once they are used, so a change of the size
of release 1.2's (28 flip-flops beside the trigger FIFO) takes seven north groups rather than fourteen.

==========================  ===========  ======================
Group                       Cells        Area (um\ :sup:`2`)
==========================  ===========  ======================
Two spare flops             15           155.1
Four spare flops (north)    17           217.7
==========================  ===========  ======================

Moves toward the clock
----------------------

A later change feeds a group's clkbuf_8 from a ``clk_core`` branch within 200 um, and branches lie only where the
tree has sinks. After the first global placement, in the scan stitching step, each group counts the ``clk_core``
sinks (registers, clock gates and SRAM clock pins) near its clkbuf_8. A group with fewer than 20 within 100 um or
fewer than 60 within 200 um moves to the nearest point of a 40 um lattice that has them and stands 120 um clear of
every other group (``flow/spares_move.tcl``). In release 2.0 (run 038) 57 of the 93 groups moved this way. Most of them
stood in the empty upper rows of the north region and in the corners of the south strip, which hold no
``clk_core`` logic.

Once the tree is built, the route step runs the clock reach check with estimated parasitics. A group without a
branch in reach then moves into free sites beside the nearest branch that serves another group
(``flow/spares_reach.tcl``), and the check runs again. The check on the estimate keeps 4% of each slew limit in
hand, since branch slews moved by up to 24 ps between the estimate and the routed layout (run 036). In release 2.0
six groups moved this way (spare_54, spare_55, spare_56, spare_67, spare_69 and spare_71, all in the north region),
after which all 93 had a branch. This departs from the plan, which moves every group before the tree is built. The
spares are on no clock net, so the tree stands as built, and the final check on the routed layout decides.

Census
------

============================  ==========  ==========  ============  ==========================
Region                        Groups      Cells       Spare flops   Area (um\ :sup:`2`)
============================  ==========  ==========  ============  ==========================
South strip                   3           45          6             465
Pairing row                   14          210         28            2,172
Middle channel                51          765         102           7,913
Hit-buffer row                0           0           0             0
North region                  25          425         100           5,443
Total                         93          1,445       236           15,993
============================  ==========  ==========  ============  ==========================

The census counts the final layout of run 038. The groups follow the ``clk_core`` sinks, so half of them stand in
the middle channel, and the north region's groups lie in its western half with the trigger FIFO, packer and
register block. The nearest groups stand 12 um apart, where two moved beside one branch, and the median distance
to the nearest group is 91 um. On the placed design of run 038 the utilization is 46.8% without the groups and
47.1% with them, so the groups add 0.3 points.

Release 3.0 places its groups by the same rules. On its final layout (run 050) 41 of the 93 groups stand in the
north region and carry four flops (25 in release 2.0), so the groups hold 1,477 cells, 268 spare flops and
16,994 um\ :sup:`2` in all. 67 groups moved toward ``clk_core`` sinks after the first global placement (57 in
release 2.0). Which of the moves put the 16 more groups in the north region was not traced. Four groups moved beside a
branch after the tree (spare_14, spare_22, spare_23 and spare_37). Release 3.1 gives the same groups, 66 of them moved
after the first global placement, and none after the tree (run 053).

Scan
====

Every flop is replaced by its scan twin after the floorplan, under its own name. After a first global placement
the flops are stitched by location into eight chains. The ``clk_core`` flops are cut into seven bands by height,
and each band is walked in eight strips that alternate east and west, so that each chain starts and ends on the
west edge beside its ports. The ``clk_reg`` flops form chain 7. No chain ends on a synchronizer's first stage.
The spare flops are left out of every chain. ``scan_en`` drives a tree of one buffer for each 150 um tile and one
for each group of 4 x 4 tiles.

=======  ========  ==========
Chain    Clock     Flops
=======  ========  ==========
0 to 5   clk_core  1,592 each
6        clk_core  1,591
7        clk_reg   81
=======  ========  ==========

Clocking
========

``clk_core`` enters on the south edge at the centre of the die (x = 1497.0 um), between the pins of hit ports 1 and
2 and below the 268 um channel between pairing SRAMs 1 and 2. A root buffer beside the pin drives the trunk buffer
in the middle channel at (1497, 703) um directly, 701 um north. The trunk buffer drives four ribs, and each rib
drives the tap of one region and the first buffer of that region's SRAM clock pins. The regions are the cells south
and north of the middle of the hit-buffer row, each cut at the pin's channel into a west and an east half. Below each
tap the tree builder builds the levels down to the leaves and the gate clones. ``clk_reg`` enters on the north edge
beside the register port, and the tree builder gives its 81 flops a tree of their own.

Before the tree is built, every clock gate whose registers exceed its drive at the slew aim, or spread over more than
one leaf, is split into clones, one for each placed cluster of its registers (``flow/gate_clones.tcl``). A clone is
placed at its cluster, shares its gate's clock and enable, takes its test enable from the ``scan_en`` buffer of its
own tile, and is named after its gate (``<gate>_clone_<n>``). No buffer stands between a clone and its registers,
and each clone is one sink of the tree. The flow itself groups the free registers under leaf buffers of at most
140 um, each the smallest buffer that drives its registers at 0.20 ns at ss and 0.12 ns at tt, so the tree builder
sees only leaves and clones.

Only the kit's clock buffers (``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``) and clock gates (``sdlclkp_1/2/4``)
are used. Their rise and fall delays match, and no inverter is used, so every branch keeps its polarity. Every
driver of a clock net is marked do-not-touch once the trees are built, so the timing repairs and the ECO cannot
resize clock cells. Both modes limit the slew on clock paths to 0.25 ns. ``make clock-slew`` measures it at every
pin of both trees on the final layout, at the three corners in both modes, from the extracted wiring. Sign-off
also holds the slew at register clock pins to 150 ps at the typical corner, which is about 0.245 ns at the slow
corner and binds the leaves and clones.

Tree derivation
---------------

The tree is derived at the slow corner, where slew and delay are largest. Each driver may take the load at which
its output slew reaches 0.21 ns, which leaves the rest of the 0.25 ns limit to the wire's resistance. Wire between
buffers is taken at 0.155 fF/um and leaf wire at 0.20 fF/um, from the extraction of the release 1.0 layout. A
``clkbuf_16`` at 0.121 pF then reaches about 730 um of wire with one input pin at its far end.

==========================  =====================  ============  ==============  ==============================
Net                         Driver                 Wire (um)     Load (pF)       Load at the aim (pF)
==========================  =====================  ============  ==============  ==============================
Pin to trunk buffer         Root, ``clkbuf_16``    701           0.117           0.121
Trunk to the four ribs      ``clkbuf_16``          605           0.125           0.121, within the slew extracted
Rib to tap and SRAM buffer  ``clkbuf_16``          410 to 655    0.079 to 0.117  0.121
Tap to builder buffers      Sized to its load      2 to 4 loads  0.047 to 0.099  That of its size
==========================  =====================  ============  ==============  ==============================

The registers a clone may drive follow from the kit's ``sdlclkp`` tables with each register's pin and leaf wire,
2.34 fF for an ``sdfrtp`` pin and 13 um of wire at 0.20 fF/um, 4.94 fF a register. The typical corner's aim is the
register pins' 150 ps less the wire's share.

==============  =====================  ========================  ==================  ===================
Cell            Load at 0.21 ns, ss    Load at 0.13 ns, tt       Delay at that load  Registers a clone
==============  =====================  ========================  ==================  ===================
``sdlclkp_1``   12.3 fF                11.9 fF                   0.39 ns             2
``sdlclkp_2``   22.6 fF                22.9 fF                   0.45 ns             4
``sdlclkp_4``   37.9 fF                39.2 fF                   0.47 ns             7
==============  =====================  ========================  ==================  ===================

The flow gathers each gate's registers into clusters by their placed positions, joining first the pair of clusters
that adds the least load, up to an ``sdlclkp_4``'s load at the aim, and then spreads the smallest clusters over the
others of their gate where every register fits. Each clone then takes the smallest size that drives its cluster with
a fifth of the load in hand, since an ``sdlclkp_1`` sized for three registers reached 0.253 ns at ss. The clusters'
load estimate held once routed. The free registers' leaves are gathered the same way.

The 428 gates of release 3.0's RTL then give 1,064 clones, 1,492 gate cells in all (432 gates, 1,023 clones and 1,455
gate cells in release 3.1), against 1,968 when the registers were cut
into clones by count of seven (run 047). With clones cut by count, a region held 800 to 1,330 leaves and clones at
about 10 fF each (run 045). A last-level builder buffer, held to 11% of its Liberty limit (0.112 pF for a
``clkbuf_16``), drives 8 to 10 of them, so a region needs some 140 of them, and within one buffer's reach each level
above drives 2 to 5. That takes four builder levels below a tap, and the leaf or clone below them, so the farthest register sits 9 stages
from the pin: root, trunk, rib, tap, four builder levels and the leaf or clone. Eight stages would need each tap to
drive about 16 buffers, whose input pins alone load it with 0.12 pF. The plan's eight stages held before the gating,
when about 650 leaves and clones a region gave three builder levels. The root and trunk stages, each loaded to the
aim, take about 0.41 ns each, the rib and tap 0.38 ns and 0.33 ns, the three light builder levels about 0.30 ns
each, the loaded last level 0.41 ns and a clone 0.47 ns, so a register behind a clone is reached after about
3.3 ns, within the 3.5 ns mean with the 0.4 ns skew bound spent.

A region whose registers come more than 0.2 ns before the latest region's gets a pad between its tap and the tree
for every 0.3 ns, and a region more than 0.1 ns late gets a ``clkbuf_16`` for its tap. The 16 SRAM clock pins lie up
to 1,500 um from their taps. Each gets a chain of buffers, as many as the builder put below the deepest tap, at equal
steps along a path around the macros, and pads where it comes early.

The clock trees' power on the workload has three parts: the internal power of every clock buffer and gate, the
switching of the clock nets, and the clock pins at their ends. The gating takes the clock pins of 8,895 flip-flops
off the free clock, but every gate and clone has a clock pin that switches in every cycle, and its internal power,
about 2.45 uW on the workload at tt whatever its size, came to 4.8 mW for 1,968 gates and clones cut by count and
comes to 4.1 mW for the 1,492 of the filled clusters. The builder's buffers are sized down after the tree to the
smallest that drives its net at the aim with a fifth of the load in hand, since the builder chose them against
their Liberty limits and a light-loaded ``clkbuf_16`` takes twice a ``clkbuf_8``'s internal power.

Tree figures
------------

Each column comes from the final layout of one clean ``make signoff``: release 2.1 from run 042 (commit 3fd5fa4),
release 3.0 from run 050 (commit c082b60) and release 3.1 from run 053 (commit 1a4bc64). Insertion is the arrival at
the register and SRAM clock pins of ``clk_core`` after its pin, from ``make clock-report``; cell counts and clock power
come from the drivers of the clock nets in the final DEF and the sign-off power check's figures
(``scripts/clock_power.py``). Release 3.2 keeps release 3.1's tree and routes its wires anew: its insertion, skew
and slew are within 3 ps of release 3.1's, and its clock power is 17.49 mW (run 055).

=============================================  ======================  ======================  ======================
Figure                                         Release 2.1 (run 042)   Release 3.0 (run 050)   Release 3.1 (run 053)
=============================================  ======================  ======================  ======================
Stages from the pin to a sink                  13 (14 or 15 for 42     9 for 8,871 sinks, 10   9 for 9,847 sinks, 10
                                               registers behind far    for 2,273, 11 or 12     for 1,578, 11 or 12
                                               repeaters)              for 15 SRAM pins        for 13
``clk_core`` insertion at ss (min/mean/max)    4.374 / 4.549 /         3.193 / 3.397 /         3.196 / 3.384 /
                                               4.697 ns                3.553 ns                3.527 ns
``clk_core`` insertion at tt (min/mean/max)    2.396 / 2.500 /         1.754 / 1.862 /         1.745 / 1.859 /
                                               2.558 ns                1.937 ns                1.934 ns
``clk_core`` insertion at ff (min/mean/max)    1.588 / 1.658 /         1.163 / 1.237 /         1.160 / 1.236 /
                                               1.694 ns                1.290 ns                1.294 ns
``clk_core`` skew at ss / tt / ff              0.323 / 0.162 /         0.360 / 0.183 /         0.331 / 0.188 /
                                               0.106 ns                0.127 ns                0.134 ns
Clock buffers (``clkbuf_16`` / 8 / 4)          914 (316 / 510 / 88)    634 (241 / 216 / 177)   562 (272 / 194 / 96)
Clock gates of the RTL                         78                      428                     432
Gate cells (``sdlclkp_1`` / 2 / 4)             78 (1 / 0 / 77)         1,492 (106 / 161 /      1,455 (87 / 152 /
                                                                       1,225)                  1,216)
Gate clones                                    none                    1,064                   1,023
Worst slew on a tree pin, ss                   0.241 ns                0.234 ns                0.243 ns
Worst register clock slew, tt                  0.142 ns                0.136 ns                0.139 ns
Clock tree power (workload, tt)                17.86 mW                17.78 mW                17.49 mW
Of it, buffers / gate cells                    17.63 / 0.22 mW         13.66 / 4.12 mW         13.48 / 4.02 mW
Total power (workload, tt)                     122.85 mW               104.00 mW               103.15 mW
=============================================  ======================  ======================  ======================

Release 3.0 meets the insertion target of 3.5 ns and the skew bound of 0.4 ns, and its clock power is below
release 2.1's but over the 15.40 mW target. The buffers lost 4.0 mW, since the gating took 8,895 register clock pins
off the free clock, and the gate cells gained 3.9 mW, since every gate and clone has a clock pin that switches in
every cycle. The layouts before it missed the skew bound (0.44 ns in run 046, 0.47 ns in run 048), and those before
the clustering of run 047 had more clock power than release 2.1. Release 3.1's tree follows the same flow on its own
placement, and the ECO trims it on the extraction (run 052). The insertion delay for the chip's tree is given in
"tdc_evb integration", section "Clocks".

SRAM read data arrives after the falling edge of the clock. The SRAM views give 0.38 ns to 0.53 ns from the
falling edge, 0.58 ns with the 10% derate, so the data is valid about 6.8 ns into the cycle. Less the setup
uncertainty of 0.375 ns and a flop's setup time of about 0.3 ns, about 5 ns remain for the wire to the capture
register. The SRAM outputs also drive at most 27.6 fF, so the capture registers are placed at the macro pins.

Timing repair after the tree
----------------------------

The constraints are read again once the tree is built, so the port delays count from the mean clock arrival at
the registers. Any signal port whose buffer was lost in placement gets a buf_4 back, and every port buffer is
kept. Setup is then repaired with a margin of 0.05 ns and hold with a margin of 0.1 ns, at the slow and fast
corners together, and the new cells are legalized.

Routing and finishing
=====================

Signals and clocks are routed on met1 to met4. Global routing keeps 20% of met1's tracks and 10% of met2's for
the detailed router and takes 150 rounds to clear congestion. Soft placement blockages over the three channels
between hit buffers, 20 um beyond the macros' edges, keep cells out of the channel mouths, where the tree's north
branches and the readout pass and where global routing first overflowed by a track. The tie cells, those of the
spare groups included, get one site of padding on each side before each legalization, because a conb_1 beside some
cells breaks the npc spacing rule.

Antennas are repaired after global routing with a margin of 30% below the allowed ratios, and again after detailed
routing. Decap cells fill the wider gaps before detailed routing (see Decap fill), and filler cells close the rows
after it. Metal density fill is left out, since the sign-off rules read no fill.

The SRAM views give every input pin an antenna gate area of 0.06 um\ :sup:`2`. The kit's LEF of each macro
has no antenna values, and the router's antenna check sees a macro only through its LEF: it counts the wires
outside the macro, but not the macro's own metal on the same net. With the pin's true gate area in the LEF, the
router left met3 wires on three address nets that, together with the macro's own met3, broke the met3 rule of
400 in the GDS (release 3.1; 497, 471 and 462 in the report that found them, 493.4, 463.9 and 454.7 by the GDS
antenna check below). With 0.06 um\ :sup:`2`, a tenth of a data or address pin's true gate area and about a quarter
of a clock pin's, the router's repair counts the wires outside the macro as ten and four times as harmful as they
are, which leaves room for the macro's own metal: in release 3.2's GDS no net into an SRAM reads above 222.2 of 400
(run 055).

During ``make setup`` the script ``flow/sram_gate_areas.py`` writes the run-time LEF copy, with the area below
each input pin's direction. It also follows each input pin's net down through the macro's subcircuits, through
wires and ports only, and adds up W × L × m of every transistor gate on that net. These true gate areas are not
given to the router; they are written to a table beside the copy (``build/flow/setup/<macro>_gate_areas.txt``),
and they are what the GDS antenna check (below) finds inside the macro. Every data, address, write mask and
select pin reaches only the D input of its input flop, one nfet of 1 um and one pfet of 3 um at 0.15 um. Each
clock pin reaches the first inverter of the macro's clock driver, a pfet of 1.12 um and an nfet of 0.36 um. Both
macros give the same figures.

==========  ====================  ===============================  ==========================
Pin group   Pins                  True gate area (um\ :sup:`2`)    LEF copy (um\ :sup:`2`)
==========  ====================  ===============================  ==========================
Data        ``din0``              0.600                            0.06
Address     ``addr0``, ``addr1``  0.600                            0.06
Write mask  ``wmask0``            0.600                            0.06
Control     ``csb0``, ``csb1``,   0.600                            0.06
            ``web0``
Clock       ``clk0``, ``clk1``    0.222                            0.06
==========  ====================  ===============================  ==========================

The kit's standard-cell LEF gives every signal input an antenna gate area; only the diode cells' pins, which are
diffusion, and the decap cells' supply pins have none, so no copy of it is needed. A pin whose gates cannot be
traced, because its net reaches no gate or reaches a cell that the netlist does not define, is listed by name in
the setup log. With the installed kit no pin falls into this case. The setup stops
with an error if the netlist cannot be read, if an input pin of the LEF is not a port of the macro's subcircuit,
if the kit's LEF already gives a pin an antenna gate area, or if no pin reaches a gate. You can see these
failures with ``make gate-areas-case``, which runs the script on copies of the kit's netlist with a pin renamed,
the macro removed, the transistors removed or the last line cut, and on a missing netlist.

The GDS antenna check, ``make antenna-gds``, measures the antenna ratios on the final GDS, where the macros'
own metal and gates are present. ``scripts/antenna_gds.drc`` builds the nets in KLayout layer by layer, as in
fabrication: a layer is judged on the nets that the layers up to it form, so that a driver or diode counts only
where those layers join it to the gate. It takes the technology LEF's rules: side area (perimeter times
thickness) over gate area on li1 and met1 to met5, cut area over gate area on the contacts and vias, each a
piecewise-linear function of the diffusion area on the net. Gates are poly over diff, and diffusion is diff
outside poly. ``scripts/check_antenna_gds.py`` runs it, lists every net above half its limit in
``build/checks/antenna_gds/report.txt`` with the macro that its gates lie in, and fails on any net above its
limit, when KLayout fails, or when a layer's result is missing. ``make antenna-gds-case`` shows it failing on a
gate with 100 um of met3 and on a missing GDS. The check runs with the project's own scripts in ``make
signoff``; the sign-off command's antenna check reads the macros through their LEF copies only.

``make eco`` extracts the routed layout at the slow corner with sky130A's maximum RC rules and at the fast corner
with its minimum rules, repairs only what fails (slew and capacitance, then setup below 0.05 ns and hold below
0.05 ns), places the new and resized cells with every other cell locked, and routes what changed. ``make final``
writes the database, the DEF and the netlist from the ECO's database, streams the GDS, and copies every pin
shape from datatype 16 to the drawing datatype 20.

Decap fill
==========

The decap cells go in before detailed routing (``flow/decap.tcl``), since the router then keeps its pin access clear
of them. Every gap of three sites or more in a row is filled with decap_12, decap_8, decap_6, decap_4 and decap_3,
widest first. Gaps under three sites stay free for antenna diodes and plain fillers, and the site on each side of a
conb_1 stays free for its padding. The timing repair on the routed database (``make eco``) clears the decaps within
20 um of any cell that it adds or resizes. The repair of release 2.0 changed no cell, so none was cleared. Plain fillers close what is
left after routing.

``make decap-report`` gives the capacitance of the fill from the kit's cell views. Each decap cell is simulated in
ngspice with the kit's tt models at 1.80 V and 25 C, with an AC source at 1 MHz, and its capacitance is taken from
the imaginary part of the supply current. Only the cells' own transistors are counted, without well junctions or
wiring. An estimate from the gate area comes out 2 to 7% higher.

============  ==================
Cell          Capacitance (fF)
============  ==================
decap_12      51.70
decap_8       31.73
decap_6       21.74
decap_4       11.77
decap_3       6.77
============  ==================

The fill of release 2.0 (run 038) holds 221,399 decap cells and 8.642 nF (``make decap-report``):

====================  ==========  ==============  =====================  ============================
Region                Cells       Total (pF)      Rows (mm\ :sup:`2`)    pF per mm\ :sup:`2` of rows
====================  ==========  ==============  =====================  ============================
South strip           28,487      1,139           0.395                  2,883
Pairing row           23,855      913             0.407                  2,245
Middle channel        50,473      1,789           0.956                  1,871
Hit-buffer row        6,620       286             0.088                  3,266
North region          111,964     4,515           1.505                  2,999
Total                 221,399     8,642           3.351                  2,579
====================  ==========  ==============  =====================  ============================

Most of it falls in the north region's empty eastern half and in the middle channel. The middle channel holds the
densest logic, so it gets the least capacitance for each mm\ :sup:`2` of rows. Rows filled with decap_12 alone would
give about 3,440 pF/mm\ :sup:`2`.

The static IR drop is not changed by the decaps.

Hand-off views
==============

``make handoff`` writes the views of the final layout to ``build/handoff``. They are listed, with what each holds,
in "tdc_evb integration", section "Hand-off views".
