=========================================
Run 052: layouts of the mended sources
=========================================

Release 3.1 mends four faults of release 3.0's RTL (design review, J1 to J4): the floor in the cycle after a push,
the sweep and the start test behind a hold, the time-reset filter's value and the packer's room at a start. The flow
is release 3.0's. This run is the layouts made on the way, each a clean build on its own commit with
``NUM_CORES=8``. Insertion is at ss without derates from the project's clock report on the extracted layout.

First layout
============

``make signoff`` on a clean clone of commit afa4080, the first mended sources, built the layout and ran the own
scripts and the sign-off command. Eleven of the twelve own scripts passed. The flop count failed on 16 duplicate
flops: the low four bits of the new sweep and start thresholds equal those of MAX_WIDTH + GUARD in every lane and in
the matcher. The sign-off command passed each of its 23 checks from ``lock`` to ``sdc`` (``equiv``, ``lvs``,
``drc``, ``crossings``, ``slack`` and ``clocks`` among them) and was stopped before its bench, mutant and power
checks, since the sources had changed by then.

The clock tree missed both of its bounds: 3.467 / 3.768 / 3.991 ns (min, mean, max) with 0.524 ns of skew. The
global placer had put the packer's event sets (1,416 flops) and the four lane scanners into the middle channel,
where release 3.0 has them in the north region. The regions held 4,671, 4,761, 1,896 and 66 registers (south-west,
south-east, north-west, north-east, against 3,435, 2,637, 2,799 and 2,272 in release 3.0, rebuilt for comparison),
and the tree builder put five and six levels below the south taps, where it puts four and five.

Placement and tree
==================

=========  ===========================================================  ===========================  ==========
Layout     Change                                                       Tree stage (ss, estimate,    Routed
                                                                        derated)                     skew (ns)
=========  ===========================================================  ===========================  ==========
afa4080    First mended sources                                         levels 6 5 4 2, 3.46 to      0.524
                                                                        4.03 ns
Region 1   The matcher and register block held north of the hit         levels 6 7 7 7, means 3.94   not routed
           buffers over the whole width (an inclusive region)           to 4.26 ns; global route
                                                                        overflowed
b8cd4fb    Threshold low bits no longer registered                      regions 3,329 / 2,998 /      not routed
                                                                        3,350 / 1,697 registers,
                                                                        means 3.33 to 3.45 ns
Region 2   b8cd4fb with the region over the middle two hit buffers      means 4.92 to 5.11 ns        not routed
5b9e3ea    Final sources, release 3.0's flow                            levels 4 5 5 5, 3.198 to     0.462
                                                                        3.584 ns
Estimate   5b9e3ea with the trim timed on a global route                means 3.44 to 3.66 ns,       not routed
                                                                        0.2 ns later than on the
                                                                        placement
ECO trim   5b9e3ea with the clock trim in the ECO                       as 5b9e3ea                   0.421
1a4bc64    Lag counts behind a clock gate, floor loaded in every        levels 4 4 4 5, 3.358 to     0.331
           cycle, with the clock trim in the ECO                        3.704 ns
=========  ===========================================================  ===========================  ==========

Both regions made the tree worse, so the matcher is left to the placer as in release 3.0. The placement follows the
netlist: the sources of b8cd4fb and 5b9e3ea gave release 3.0's arrangement, those of afa4080 the other. The global
route estimate put the tree later still, so the trim stays on the placement estimate.

On 5b9e3ea's layout the tree stage gives 3.198 to 3.584 ns with the constraints' 5% derate, which is 3.05 to 3.41 ns
without it, and routing gives 3.053 to 3.514 ns (mean 3.304 ns). The latest registers are lane 0's engine copies
behind their ``sdlclkp_4`` clones in the south-west, 0.1 ns later than the estimate, and the earliest the
north-east leaves and light clones, as estimated. The ECO therefore trims the routed tree on the extraction, one
buffer size a step, down above the earliest register and up above the latest (``flow/eco.tcl``). Sizing up at
first placed a ``clkbuf_8`` 780 um from its net, which made a branch 0.5 ns late, so a larger size must now fit
beside the old cell. It sized four buffers down and none up, since every buffer above the latest registers stands
between filled rows, and took the skew to 0.421 ns (3.094 / 3.311 / 3.514 ns). Setup stayed +1.978 ns in the
ECO's own timing and hold +0.096 ns at ff.

Last sources
============

The clock-enable report of 5b9e3ea's sources marked nine groups that load in under a quarter of the cycles with no
gate: each lane's two lag counts and the matcher's floor, to which the hold in the cycle after a push had given an
enable. Commit 1a4bc64 puts the counts behind a gate of their own and loads the floor with the pushed entry's window
start instead, and the report then marks none (432 gates, 9,071 of 11,558 flip-flops gated). Its layout came out in
release 3.0's arrangement again, with four builder levels below three taps and five below the fourth, and routed
to 3.196 / 3.384 / 3.527 ns with 0.331 ns of skew. The ECO's trim sized one buffer.

What is open
============

On 5b9e3ea's layout the trim reached 0.421 ns, over the 0.4 ns bound. There the earliest registers, behind
single-register clones in the north-east, had no buffer above them that could take a smaller size within the slew
limit, and the latest had no room to grow. Whether a layout meets the bound therefore still rests on the placement
of the sources, which neither region held. Run 053 is the clean sign-off of 1a4bc64.
