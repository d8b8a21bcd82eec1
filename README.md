# tdc_evb

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. Four hit ports take
one TDC edge word each per cycle. Four pairing engines match leading and trailing edges into hits, four hit buffers
keep them for the trigger latency, and for each trigger the block sends the hits inside a programmable window as one
event (header, hit words, trailer) on a 32-bit stream to the serializer. A request/acknowledge register port on its
own 10 MHz clock sets the window and reads the counters.

IHP SG13G2 is the first source and stays here as a synthesized reference netlist. This repository ports the block
to sky130 (sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros) and closes it at 80 MHz, with full scan, in one flat
level of 48,870 cells and eight SRAMs.

The current release is 2.1. It adds the STATUS register (0x14, bit 0 EVENT_PENDING), which tells software whether
any accepted event has not yet sent its trailer, and its ID reads 0x7DC0_0002. It was a metal-only change on the
routed layout of release 2.0. Both are signed off: one `make signoff` on a clean checkout of commit 3fd5fa4 gave
SIGNOFF PASS on both configurations with every own script passing (run 042), and `signoff run --release` then gave
SIGNOFF PASS with nothing open (run 043). Commit 7963d87 builds both releases, their views and their checks, and
the release 2.1 column below is run 042's.

The sources here are those of release 3.0, which is in work. It folds release 2.1's STATUS into the RTL, reads ID
0x7DC0_0003, and recovers clock insertion and clock power on a new base: 428 clock gates in the RTL over 8,895 of
the 11,224 flip-flops, each gate split into clones at its registers, `clk_core` moved to the south edge at the trunk,
and a tree of root, trunk, ribs and taps that follows the floorplan. One `make signoff` on a clean checkout of commit
7f56558 built it from the kit set-up to the GDS (run 048). Every check of the sign-off command passed but the record,
which still holds release 2.0's figures, and every own script passed. Its mean `clk_core` insertion is 3.40 ns at ss
(4.55 ns in release 2.1) and its clock power 17.67 mW (17.86 mW), but its skew of 0.472 ns is over the 0.4 ns bound.
The flow of commit c082b60 trims the tree's buffer sizes on early and late branches, and its layout gives 0.360 ns
of skew at 3.40 ns and 17.78 mW, with every figure that was measured on it within its limit (run 049). One `make
signoff SIGNOFF_ARGS=--record` on a clean checkout of commit c082b60 then gave SIGNOFF PASS (29 passed), with every own script and the
clock slew passing, and wrote the record of the new base (run 050). The release bars (`signoff run --release`) are
still to run, so release 2.1 stays current until they pass.

![Layout of tdc_evb](doc/layout.png)

The picture shows release 3.0's final layout of run 046 (commit a5b46b3), drawn with
`make layout-image`. The four pairing SRAMs sit above the hit ports on the south edge and the four hit buffers above
the middle channel. The matcher, packer and register block fill the western half of the north region, and the
keep-out square at the northeast corner is empty. The red lines run from the `clk_core` pin at the centre of the
south edge to the root, from the root to the trunk buffer in the middle channel, from the trunk to the four ribs, two
in the middle channel and two above the hit-buffer row, and from each rib to its region's tap. A yellow ring marks
each of the 93 spare groups. The rows between the cells hold the decap fill. Release 2.1's picture, with the pin on
the west edge, is the one at commit 7963d87.

## Targets and results

The release 2.1 column comes from run 042, one `make signoff` on a clean checkout of commit 3fd5fa4. The release 3.0
column comes from run 048, one `make signoff` on a clean checkout of commit 7f56558, which is not a release. Layout 19
of the current flow (commit c082b60, run 049) is given where it differs, from its clock report, clock slew, power,
slack and clocks checks alone.

| Target | Specification | Release 2.1 | Release 3.0 in work |
| --- | --- | --- | --- |
| Core clock | 12.5 ns (80 MHz) | met | met |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.375 ns uncertainty | >= +1.5 ns from release 3.0 (>= 0 before) | +1.844 ns (+3.997 at tt, +4.456 at ff) | +2.402 ns (+3.849 at tt, +4.352 at ff); layout 19 +2.220 ns |
| Hold, ss and ff, 0.05 ns uncertainty | >= 0 ns | +0.075 ns (ff), +0.388 ns (ss) | +0.073 ns (ff), +0.233 ns (ss); layout 19 +0.092 ns (ff) |
| Shift mode at 20 MHz, setup and hold | >= 0 ns | +1.494 ns setup at ss (a `scan_en` path), +0.075 ns hold at ff | +2.141 ns setup at ss (`scan_en` to a clock gate's test enable), +0.073 ns hold at ff; layout 19 +1.951 ns setup |
| Static IR drop per rail, each SRAM at its view's power plus 4 mW | <= 3% | 0.40% (7.29 mV), fed at both ends of every met5 strap | 0.31% (5.65 mV), same feed points |
| Outline width to height | 1.6 : 1 | 1.600 (die 2993.62 x 1871.01 um, the locked outline) | the same outline |
| Die area goal | 5.6000 to 5.6022 mm2 | 5.6011 mm2 | 5.6011 mm2 |
| Cell ceiling | 72,000 cells | 56,652 placed | 52,111 placed |
| Keep-out at the northeast corner, side H/4 | no cells, no wires below met4 | clean (`make layout-check`) | clean (`make layout-check`) |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 |
| Hit-port stalls on the sustained workload | 0 cycles | 0 | 0 |
| Event of N hits | N + 2 cycles | N + 2 | N + 2 |
| DROPPED on events that lost hits | required by the bounds | set on 61 of 67 overload events, required on 57 | the same |
| EVENT_PENDING from the trigger's push to its trailer's transfer | every STATUS read, exact | every read of the twelve runs checked; RTL assertion against a shadow count in every cycle; 19 of 19 hand mutants caught (`make status-mutants`) | the same bench and assertion in the sources |
| ID | 0x7DC0_0003 from release 3.0 | 0x7DC0_0002 | 0x7DC0_0003 (four-state check) |
| IHP netlist passes the top-level testbench | all runs | 12 of 12 runs | 12 of 12 runs, 428 `sg13g2_slgcp_1` gates |
| sky130 routed stream equal to the IHP netlist's | word for word | workload: 2,884 words; overload: 7,397 words with 68 DROPPED trailers, identical | the same counts, identical |
| `clk_core` mean insertion at ss (`make clock-report`) | <= 3.5 ns | 4.549 ns (4.374 to 4.697) | 3.399 ns (3.165 to 3.637); layout 19 3.397 ns (3.193 to 3.553) |
| `clk_core` skew at ss | <= 0.4 ns | 0.323 ns | 0.472 ns, missed; layout 19 0.360 ns |
| Clock-tree power on the workload at tt (`scripts/clock_power.py`) | <= 15.40 mW | 17.86 mW, missed | 17.67 mW, missed but below release 2.1's; layout 19 17.78 mW |
| Total power on the workload at tt | not above release 2.1's | 122.85 mW | 103.98 mW; layout 19 104.00 mW |
| Clock slew, every corner and mode (`make clock-slew`) | <= 0.25 ns, 150 ps at tt | 0.241 ns at ss, 0.142 ns at tt | 0.244 ns at ss, 0.143 ns at tt; layout 19 0.234 and 0.136 ns |
| Spare groups with a `clk_core` branch in reach (`make spare-clock`) | every group | 93 of 93 | 93 of 93, four moved after the tree |
| Decoupling capacitance of the decap fill (`make decap-report`) | reported | 8.642 nF in 221,399 decap cells | 8.690 nF in 221,235 decap cells |
| Final netlist equal to the RTL (`make equiv-final`) | proved | by the sign-off command's equiv check | EQUIVALENT, gate clones included, and the sign-off command's equiv check |
| Mutants that the testbench cannot catch | proved equivalent, or listed with a test | 3 of 3 proved equivalent | 13, 91 and 95 proved (`make prove-mutants`); 29 caught by `make ring-reset`; 93 listed open (`formal/open/93.patch`) |
| Sign-off verdict of `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the lock, frozen and goals checks passing (record written) | SIGNOFF FAIL on the record alone: 29 passed; the record's figures are release 2.0's (power, setup slack, cells, endpoints) |
| The project's own scripts (`make own-checks`, `make clock-slew`) | pass | 13 of 13 pass | 12 of 12 and 6 of 6 pass |

## Size

| Figure | Cells |
| --- | --- |
| Estimate of the original scope | about 36,000 |
| Corrected plan (specification, section "Size") | about 49,000 |
| Measured, synthesis at DERAND_DEPTH 16 | 43,465 (release 3.0's sources, with 428 clock gates); 48,870 (sources of releases 2.0 and 1.2, 78 gates); 48,690 (release 1.1) |
| Spare groups, placed after synthesis | 1,445 cells in 93 groups, 236 of them flip-flops |
| Placed, with scan, clock trees, gate clones, repair buffers, taps and spare groups | 52,495 (release 3.0 in work, run 046); 56,652 (releases 2.0 and 2.1); 55,068 (release 1.2) |

The first estimate left out the engines' head and next copies, the scanners' per-channel results and the
derandomizers' entries in flip-flops. The clock gating of release 3.0 takes the hold muxes off 8,895 flip-flops, about
5,400 cells. No flip-flop of the netlist is constant or a copy of another (`make count-flops`). The synthesized count
leaves the spare groups out, since they are placed cells and not logic of the RTL. The locked ceiling of 72,000 cells
holds.

## Closed and open

Every target of the specification is met in run 042 on release 2.1's layout but two of the clock tree, which
`signoff/pending` holds. Release 3.0's layout of run 048 meets the insertion target and lowers the clock power, but
misses the skew bound, which layout 19 of run 049 meets. What rests on estimates or stays open:

| Item | State | Reason |
| --- | --- | --- |
| Release 3.0 | in work | Layout 19 improves both clock figures on release 2.1's and meets every target measured on it. Its `make signoff SIGNOFF_ARGS=--record` on a clean checkout of c082b60 gave SIGNOFF PASS and wrote the record of the new base (run 050); `signoff run --release` is still to run, so release 2.1 stays current. Until its record is written, the sign-off command's record check compares with release 2.0's figures and fails on power, setup slack, cells and endpoints, as a new base must (runs 046 and 048). |
| Clock insertion | met in work, missed in the release | 3.40 ns of mean insertion at ss in runs 048 and 049 against 3.5 ns, with 9 stages from the pin to most sinks and 10 to 2,273 (13 in release 2.1). Release 2.1 gives 4.55 ns (`signoff/pending`, row `clock_insertion`). The plan's eight stages held only before the gating: the clones and the free registers' leaves need four tree-builder levels below a tap ("tdc_evb floorplan and clocking", section "Tree derivation"). |
| Clock skew | met in work | 0.360 ns at ss on layout 19 against 0.4 ns, after 0.439 and 0.472 ns in runs 046 and 048. The regions' trees differ by a level, a pad moves a branch by about 0.24 ns, and one buffer size up or down by 0.05 to 0.1 ns, which the trim step of run 049 uses. |
| Clock power | missed | 17.67 mW in run 048 and 17.78 mW on layout 19, against 15.40 mW and release 2.1's 17.86 mW. The gating took the clock pins of 8,895 flip-flops off the free clock and the total power fell by 19 mW, but each gate and clone takes about 2.45 uW whatever its size, 4.1 mW for the 1,492 of them, and the tree has one more level (`signoff/pending`, row `clock_power`). |
| Derivation before layout | late | The plan wanted the clocking sections rewritten before the first layout. They were written after the first thirteen layouts (run 045), from their figures. |
| SRAM timing and power | estimate | The SRAMs have typical views only. They are timed with a 10% derate at every corner. Sign-off adds the 4 mW per macro of the locked sign-off limits to each view's power on the workload, so the eight SRAMs take 62.2 mW of 106.6 mW in run 046, and the IR drop is taken with that power. |
| Static IR drop | estimate | Taken at the typical corner from feed points at both ends of every met5 strap, where the chip's grid must join the block. The decap fill does not change it. |
| Decoupling capacitance | estimate | Only the decap cells' own transistors are counted, simulated from the kit's cell views. Well junctions and wiring are left out. |
| Trigger rate | specified | The block is rated at one trigger every 200 cycles at WIDTH 512 and every 460 at WIDTH 1024 with every port at full rate. Above that it drops hits, counts them in HIT_DROPS_N, sends well-formed events and marks the events that may have lost hits with DROPPED. |
| DROPPED | bounded | The flag's guarantee holds for hits not stamped later than `now`, and an event near a burst of drops may carry it without a loss. The testbench checks it by bounds. The exact value rests on eight directed cases and the word-for-word comparison of the sky130 and IHP netlists on an overload run (68 trailers with DROPPED), which `make own-checks` runs on every sign-off. |
| Mutants | three proved, one test, one open | On the gated RTL the sign-off command's mutant check passes with survivors 13, 29, 91, 93 and 95 (run 044). `make prove-mutants` proves 13, 91 and 95 equivalent with `scan_en` held at 0. Survivor 29, a ring gate that ignores the time reset, is a gap of the locked testbench, and `make ring-reset` catches it. Survivor 93, the age test's upper bound, is refuted at the trigger FIFO, where `now` is a free input, and undecided at the matcher in 1,000 s. The argument for it stands in `formal/open/93.patch`, and no test can tell it apart while that argument holds. |
| Final netlist equivalence | proved with assumptions | The equivalence checker proves the final netlist with its gate clones only with the registers paired by name and each clone taken as a copy of its gate. On a netlist with one register moved to another gate's clone it gives no answer, which fails the check, but it does not name the difference (`make equiv-final-case`). |
| Spare groups moved after the tree | deviation | The plan moves a group without a clock branch in reach before the tree is built. The flow moves groups short of `clk_core` sinks after the first global placement, but a group that still has no branch once the tree is built is moved beside the nearest branch that serves another group. In run 046 four groups moved this way. |
| Spare flip-flops | for later changes | The 236 spare flip-flops are in no scan chain and on no clock net, with their clock pins tied low and held at 0 by case analysis in both modes. A change that uses one must take its case analysis off in both constraint files ("tdc_evb integration", section "Spare cells"). |
| Metal fill | left to the chip | The sign-off rules read no density. Decap cells and filler cells close the rows. |
| Hand-off views | checked | The view check passes on release 3.0's views in run 046, and on release 2.1's in run 042. The Liberty views give the chip less slack on outputs than the block's own timing, which takes a clock reconvergence credit that the chip cannot. |
| Port-path slack of release 2.1 | reduced | The register port's address nets of release 2.1 carry the branches to the STATUS decode, so the crossing into the core's read data lost 0.96 ns at ss (+2.835 ns against its 12.5 ns maximum delay). Release 3.0 places and routes the decode anew and gives +4.359 ns (run 046). |
| IHP reference | synthesis only | 49,414 cells for release 3.0's sources, with `sg13g2_slgcp_1` in each of the 428 gates, and 57,306 for release 2.1's. It is not placed, and its timing is not a target of this port. |

## Using the repository

The project needs the `signoff` command installed on this machine. Only its verdict SIGNOFF PASS counts as signed
off, and the project writes no copy or test of its checks. The synthesis, place-and-route, simulation and equivalence
tools are named only in `tools/`, whose README gives their versions and which tool runs each step. Releases 2.0 and
2.1 build from commit 7963d87 with the commands that its README gives.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and testbench checks with coverage, mutants, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, the clock-enable report and its failing case, the mutant proofs with their failing cases, and the ring-reset test with its mutant. Ends with `N passed, N failed`. |
| `make signoff` | Builds the layout from the kit set-up and synthesis to the GDS and judges it with `signoff/tdc_evb.toml`, with the own scripts and the clock slew beside it. The first run of a release on a clean checkout writes its record with `SIGNOFF_ARGS=--record`. |
| `make own-checks` | Four-state reset check, scan shift through every chain, clock report, IHP stream comparison on the workload and the overload run, routed keep-out and layer check, IHP netlist testbench, hand-off view check, constant and duplicate flops, spare clock reach, decap capacitance, the spare groups' count and ties, and the final netlist's equivalence |
| `make check-cases` | Shows each own script failing on a bad input, the spare groups' checks included (`make equiv-final-case` for the final netlist's proof) |
| `make clock-enable` | The clock-enable report of the sustained workload, kept as `doc/clock_enable.txt` (`make clock-enable-case` shows it failing on a cut dump and a missing group) |
| `make prove-mutants` | Proves survivors 13, 91 and 95 equivalent to the RTL (`make prove-mutants-case` shows it refuting two that are not); `formal/prove_mutants.sh DIR formal/open/93.patch` runs the open one |
| `make ring-reset` | The time reset over pending leading edges that catches survivor 29 (`make ring-reset-case` runs it on that mutant) |
| `make status-mutants` | The 19 hand mutants of the pending bit and the STATUS read path, each of which must fail a run (`make status-mutants-case` shows three rewrites that change no output reported as surviving) |
| `make spare-clock` | Names for each spare group a `clk_core` branch in reach with slew in hand at ss and tt, and fails on a group without one |
| `make decap-report` | Decoupling capacitance of the decap fill, by cell size and region |
| `make handoff` | Every hand-off view of the layout in `build/handoff/` (see "tdc_evb integration") |
| `make ihp` | IHP SG13G2 reference netlist |
| `make layout-image` | The layout picture |

`build/` holds every generated file and is never committed. Point it at a large disk if you like
(`ln -s /var/cache/tdc_evb/build build`).

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | The block as built: time base, words, units, registers, resets, test, memories, size, rated load |
| `doc/interface.rst` | What is seen at the ports and registers, with the outcome wherever requests meet |
| `doc/floorplan.rst` | Floorplan, pins, power grid, spare cells, scan, clocking and decap fill, with the derived sizes |
| `doc/design_review.rst` | Review findings, their fixes and the runs that cover them |
| `doc/integration.rst` | Notes for the chip team |
| `doc/release_notes.rst` | Releases 2.1, 2.0, 1.2, 1.1 and 1.0: changes, masks, spares, views, verdicts, own scripts, limitations and estimates, and the state of release 3.0 |
| `doc/clock_enable.txt` | The clock-enable report of the sustained workload, written by `make clock-enable` |
| `runs/` | The table of runs and a record of each run that decided something |
