# tdc_evb

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. Four hit ports take
one TDC edge word each per cycle. Four pairing engines match leading and trailing edges into hits, four hit buffers
keep them for the trigger latency, and for each trigger the block sends the hits inside a programmable window as one
event (header, hit words, trailer) on a 32-bit stream to the serializer. A request/acknowledge register port on its
own 10 MHz clock sets the window and reads the counters.

IHP SG13G2 is the first source and stays here as a synthesized reference netlist. This repository ports the block
to sky130 (sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros) and closes it at 80 MHz, with full scan, in one flat
level of 44,825 cells and eight SRAMs.

The current release is 3.2. It is release 3.1's block, with the same RTL, netlist, ID (0x7DC0_0004), floorplan,
placement and clock tree, routed anew from global routing on so that no net into an SRAM breaks the antenna rule: the SRAM views give every
input pin an antenna gate area of 0.06 um2, so that the router's repair leaves room for the SRAMs' own metal, and a
new own script measures the antenna ratios on the final GDS, the SRAMs' own metal and gates included. Release 3.1
broke the met3 rule on three address nets in its GDS (493.4, 463.9 and 454.7 against 400, by that script); release
3.2's worst net into an SRAM reads 222.2. One `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
ee1af60 gave SIGNOFF PASS with every own script passing and wrote the record (run 055). `signoff run --release` on that build then gave SIGNOFF PASS with nothing open (run 056). Every target that
release 3.1 met still holds, with timing within 0.06 ns and power within 0.1 mW of release 3.1's.
Release 3.1 builds from commit f388cfe, release 3.0 from commit d6a5376, and releases 2.0 and 2.1 from commit
7963d87, with the commands that their READMEs give.

![Layout of tdc_evb](doc/layout.png)

The picture shows release 3.2's final layout of run 055 (commit ee1af60), drawn with `make layout-image`. The four
pairing SRAMs sit above the hit ports on the south edge and the four hit buffers above the middle channel. The
matcher, packer and register block fill the western half of the north region, and the keep-out square at the
northeast corner is empty. The red lines draw the clock tree's upper levels: from the `clk_core` pin at the centre
of the south edge to the root, from the root to the trunk buffer in the middle channel, from the trunk to the four
ribs, two in the middle channel and two above the hit-buffer row, and from each rib to its region's tap. A yellow
ring marks each of the 93 spare groups. The rows between the cells hold the decap fill. The figures of this README
come from the builds of commit 1a4bc64 (release 3.1, runs 053 and 054) and commit ee1af60 (release 3.2, run 055).

## Targets and results

Each column comes from one `make signoff` on a clean checkout: release 3.1 from run 053 (commit 1a4bc64), release
3.2 from run 055 (commit ee1af60).

| Target | Specification | Release 3.1 (run 053) | Release 3.2 (run 055) |
| --- | --- | --- | --- |
| Core clock | 12.5 ns (80 MHz) | met | met |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.375 ns uncertainty | >= +1.5 ns from release 3.0 (>= 0 before) | +1.982 ns (+3.732 at tt, +4.322 at ff) | +1.964 ns (+3.713 at tt, +4.312 at ff) |
| Hold, ss and ff, 0.05 ns uncertainty | >= 0 ns | +0.061 ns (ff), +0.289 ns (ss) | +0.061 ns (ff), +0.303 ns (ss) |
| Shift mode at 20 MHz, setup and hold | >= 0 ns | +0.399 ns setup at ss (`scan_en` to the register port's read data, bounded by one shift period; +1.669 ns to a clock gate), +0.061 ns hold at ff | +0.409 ns setup at ss (the same path and bound; +1.842 ns to a clock gate), +0.061 ns hold at ff |
| Static IR drop per rail, each SRAM at its view's power plus 4 mW | <= 3% | 0.31% (5.54 mV), same feed points | 0.31% (5.54 mV), same feed points |
| Outline width to height | 1.6 : 1 | 1.600 (die 2993.62 x 1871.01 um, the locked outline) | the same outline |
| Die area goal | 5.6000 to 5.6022 mm2 | 5.6011 mm2 | 5.6011 mm2 |
| Cell ceiling | 72,000 cells | 52,964 placed | 53,141 placed |
| Keep-out at the northeast corner, side H/4 | no cells, no wires below met4 | clean (`make layout-check`) | clean (`make layout-check`) |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 |
| Antenna ratio on the GDS, SRAMs' own metal and gates included (`make antenna-gds`) | within the technology LEF's rules | 493.4, 463.9 and 454.7 on three SRAM address nets against 400 on met3, broken (measured after release) | worst net into an SRAM 222.2 of 400; worst of all 399.4 of 400, a standard-cell net on met3 |
| Hit-port stalls on the sustained workload | 0 cycles | 0 | 0 |
| Event of N hits | N + 2 cycles | N + 2 | N + 2 |
| DROPPED on events that lost hits | required by the bounds | set on 61 of 67 overload events, required on 57 | the same |
| EVENT_PENDING from the trigger's push to its trailer's transfer | every STATUS read, exact | every read of the twelve runs checked; RTL assertion against a shadow count in every cycle; 19 of 19 hand mutants caught (`make status-mutants`) | the same (release 3.1's RTL) |
| No hit lost without a flag in the four cases of legal input that release 3.0 failed | every hit of the window, framing kept | the new steps pass in the window, backpressure, edges and time_reset runs | the same (release 3.1's RTL) |
| ID | 0x7DC0_0004 from release 3.1 | 0x7DC0_0004 (four-state check) | 0x7DC0_0004, release 3.1's RTL (four-state check) |
| IHP netlist passes the top-level testbench | all runs | 12 of 12 runs, 432 `sg13g2_slgcp_1` gates | the same netlist as release 3.1, 12 of 12 runs |
| sky130 routed stream equal to the IHP netlist's | word for word | workload: 2,884 words; overload: 7,397 words with 68 DROPPED trailers, identical | the same counts, identical |
| `clk_core` mean insertion at ss (`make clock-report`) | <= 3.5 ns | 3.384 ns (3.196 to 3.527) | 3.383 ns (3.194 to 3.524) |
| `clk_core` skew at ss | <= 0.4 ns | 0.331 ns | 0.330 ns |
| Clock-tree power on the workload at tt (`scripts/clock_power.py`) | <= 15.40 mW | 17.49 mW, missed | 17.49 mW, missed |
| Total power on the workload at tt (internal / switching) | not above release 2.1's | 103.15 mW (53.43 / 17.62) | 103.20 mW (53.44 / 17.65) |
| Clock slew, every corner and mode (`make clock-slew`) | <= 0.25 ns, 150 ps at tt | 0.243 ns at ss, 0.139 ns at tt | 0.242 ns at ss, 0.139 ns at tt |
| Spare groups with a `clk_core` branch in reach (`make spare-clock`) | every group | 93 of 93, none moved after the tree | 93 of 93, none moved after the tree |
| Decoupling capacitance of the decap fill (`make decap-report`) | reported | 8.655 nF in 220,648 decap cells | 8.652 nF in 220,562 decap cells |
| Final netlist equal to the RTL (`make equiv-final`) | proved | EQUIVALENT, gate clones included, and the sign-off command's equiv check | the same |
| Mutants that the testbench cannot catch | proved equivalent, or listed with a test | 14 proved by the sign-off command, 91 and 95 by `make prove-mutants`; 30 caught by `make ring-reset`; 12 caught by the edges run since run 053; 93 and 97 listed open | the same RTL and the same draw: 29 of 30 and 16 of 20 caught, 3 and 1 proved by the command, survivors 30, 91, 93, 95 and 97 as in release 3.1 |
| Sign-off verdict of `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 29 passed, record written | SIGNOFF PASS, 29 passed, record written |
| Release bars (`signoff run --release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 passed with the lock, goals and record checks, nothing open (run 054) | SIGNOFF PASS, 30 passed with the lock, goals and record checks, nothing open (run 056) |
| The project's own scripts (`make own-checks`, `make clock-slew`) | pass | 12 of 12 and 6 of 6 pass | 13 of 13 (with the GDS antenna check) and 6 of 6 pass |

## Size

| Figure | Cells |
| --- | --- |
| Estimate of the original scope | about 36,000 |
| Corrected plan (specification, section "Size") | about 49,000 |
| Measured, synthesis at DERAND_DEPTH 16 | 44,825 (releases 3.1 and 3.2, with 432 clock gates); 43,465 (release 3.0, 428 gates); 48,870 (sources of releases 2.0 and 1.2, 78 gates); 48,690 (release 1.1) |
| Spare groups, placed after synthesis | 1,477 cells in 93 groups, 268 of them flip-flops (releases 3.0 to 3.2, 41 groups in the north region); 1,445 and 236 (releases 2.0 and 2.1, 25 north) |
| Placed, with scan, clock trees, gate clones, repair buffers, taps and spare groups | 53,141 (release 3.2, run 055, with the antenna repair's cells); 52,964 (release 3.1, run 053); 52,095 (release 3.0, run 050); 56,652 (releases 2.0 and 2.1); 55,068 (release 1.2) |

The first estimate left out the engines' head and next copies, the scanners' per-channel results and the
derandomizers' entries in flip-flops. The clock gating from release 3.0 on takes the hold muxes off the gated
flip-flops, about 5,400 cells. Release 3.1's hold lag adds 116 flip-flops and about 550 cells. No flip-flop of the netlist is constant or a copy of another (`make count-flops`). The synthesized count
leaves the spare groups out, since they are placed cells and not logic of the RTL. The locked ceiling of 72,000 cells
holds.

## Closed and open

Release 3.2 meets every target of the specification but the clock-tree power, which `signoff/pending` holds with
its best figure and cause. What rests on estimates or stays open:

| Item | State | Reason |
| --- | --- | --- |
| Clock power | missed, three attempts | 17.49 mW on the workload at tt (run 055) against 15.40 mW, 17.49 mW in release 3.1, 17.78 mW in release 3.0 and 17.86 mW in release 2.1 (`signoff/pending`, row `clock_power`). The gating took the clock pins of 9,071 flip-flops off the free clock, but each gate and clone has a clock pin that switches in every cycle, about 2.45 uW whatever its size, 4.0 mW for the 1,455 of them. Releases 1.1 and 1.2 gave 16.61 and 16.73 mW and release 2.0 17.85 mW. Releases 3.1 and 3.2 made no attempt of their own. |
| Clock insertion | met | 3.383 ns of mean insertion at ss (run 055) against 3.5 ns, 3.384 ns in release 3.1, 3.397 ns in release 3.0 and 4.549 ns in release 2.1. |
| Plan's eight stages | not met | 9 stages from the pin to 9,847 sinks, 10 to 1,578 and 11 or 12 to 13 (13 in release 2.1). The clones and the free registers' leaves need four tree-builder levels below a tap, where the plan's eight stages held only before the gating ("tdc_evb floorplan and clocking", section "Tree derivation"). |
| Clock skew | met | 0.330 ns at ss against 0.4 ns (0.331 ns in release 3.1, 0.360 ns in release 3.0). The placement of the sources decides it: the first mended sources put the packer's event sets into the middle channel and gave 0.524 ns, and one layout of release 3.1's work gave 0.462 ns, which the ECO's clock trim took only to 0.421 ns (run 052). A placement region for the matcher made the tree worse, so none holds it. |
| Shift-mode margin | met, smaller | +0.409 ns of setup at ss on `scan_en` to the register port's read data flops, under the bound of one shift period between the clocks (+0.399 ns in release 3.1, +2.207 ns in release 3.0). The `scan_en` tree of the new placement reaches those flops through long repair chains. |
| Derivation before layout | late | The plan wanted the clocking sections rewritten before the first layout. They were written after the first thirteen layouts (run 045), from their figures. |
| SRAM timing and power | estimate | The SRAMs have typical views only. They are timed with a 10% derate at every corner. Sign-off adds the 4 mW per macro of the locked sign-off limits to each view's power on the workload, so the eight SRAMs take 62.2 mW of 103.2 mW in run 055, and the IR drop is taken with that power. |
| Static IR drop | estimate | Taken at the typical corner from feed points at both ends of every met5 strap, where the chip's grid must join the block. The decap fill does not change it. |
| Decoupling capacitance | estimate | Only the decap cells' own transistors are counted, simulated from the kit's cell views. Well junctions and wiring are left out. |
| Trigger rate | specified | The block is rated at one trigger every 200 cycles at WIDTH 512 and every 460 at WIDTH 1024 with every port at full rate. Above that it drops hits, counts them in HIT_DROPS_N, sends well-formed events and marks the events that may have lost hits with DROPPED. The rates were measured before release 3.1 and not again. Its changes act only with lost trailing edges, at a time reset or while `out_ready` is low, which the rating's traffic has not. |
| DROPPED | bounded | The flag's guarantee holds for hits not stamped later than `now`, and an event near a burst of drops may carry it without a loss. The testbench checks it by bounds. The exact value rests on eight directed cases and the word-for-word comparison of the sky130 and IHP netlists on an overload run (68 trailers with DROPPED), which `make own-checks` runs on every sign-off. |
| Mutants | three proved, two tests, two open | On release 3.1's RTL the sign-off command's mutant check passes: 29 of 30 and 16 of 20 caught in the release bars (run 054), with 14 proved equivalent by the command itself, and survivors 30, 91, 93, 95 and 97. The draw is numbered anew with each RTL: 14 and 30 are release 3.0's 13 and 29. Survivor 12 of run 053, lane 2's hold lag without its holds, lived because the hold step of the edges run used port 0 alone; that step now runs on every port and catches it. `make prove-mutants` proves 14, 91 and 95 equivalent with `scan_en` held at 0 (`formal/mutants/13.patch` is 14, named by its release 3.0 number). Survivor 97, bit 11 of lane 2's younger lag count stuck at 0, differs only once one generation holds 2,048 waiting cycles, which no run was seen to reach; it is listed open without a test. Survivor 30, a ring gate that ignores the time reset, is a gap of the locked testbench, and `make ring-reset` catches it. Survivor 93, the age test's upper bound, is refuted at the trigger FIFO, where `now` is a free input, and undecided at the matcher in 1,000 s. The argument for it stands in `formal/open/93.patch`, and no test can tell it apart while that argument holds. Run 055 on release 3.2, the same RTL, gives the same draw and survivors. |
| Final netlist equivalence | proved with assumptions | The equivalence checker proves the final netlist with its gate clones only with the registers paired by name and each clone taken as a copy of its gate. On a netlist with one register moved to another gate's clone it gives no answer, which fails the check, but it does not name the difference (`make equiv-final-case`). |
| Spare groups moved after the tree | deviation | The plan moves a group without a clock branch in reach before the tree is built. The flow moves groups short of `clk_core` sinks after the first global placement, but a group that still has no branch once the tree is built is moved beside the nearest branch that serves another group. In run 050 four groups moved this way, and in runs 053 and 055 none. |
| Spare flip-flops | for later changes | The 268 spare flip-flops are in no scan chain and on no clock net, with their clock pins tied low and held at 0 by case analysis in both modes. A change that uses one must take its case analysis off in both constraint files ("tdc_evb integration", section "Spare cells"). |
| Antennas inside the SRAMs | measured by an own script | The sign-off command's antenna check reads a macro only through its LEF, so it passed release 3.1, whose GDS broke the met3 rule on three SRAM address nets. Release 3.2's LEF copies give each SRAM input pin 0.06 um2 of gate area, about a tenth of its true area, and `make antenna-gds` measures the GDS with the SRAMs' metal and gates: worst net into an SRAM 222.2 of 400, worst of all 399.4 of 400 (run 055). It reads the three nets of release 3.1 0.7 to 1.6% lower than the report that found them. |
| Metal fill | left to the chip | The sign-off rules read no density. Decap cells and filler cells close the rows. |
| Hand-off views | checked | The view check passes on release 3.2's views in run 055, on release 3.1's in run 053, and on release 3.0's in run 050. The Liberty views give the chip less slack on outputs than the block's own timing, which takes a clock reconvergence credit that the chip cannot. They are written from the functional constraints alone, so they carry the functional budgets only and have no arc at `scan_en`, and the shift mode is timed flat from the netlist, the SPEF and the shift constraints. |
| Port-path slack of release 2.1 | reduced | The register port's address nets of release 2.1 carry the branches to the STATUS decode, so the crossing into the core's read data lost 0.96 ns at ss (+2.835 ns against its 12.5 ns maximum delay). Release 3.0 places and routes the decode anew and gives +4.317 ns (run 050), release 3.1 +4.184 ns (run 053) and release 3.2 +4.130 ns (run 055). |
| IHP reference | synthesis only | 51,083 cells for the RTL of releases 3.1 and 3.2, with `sg13g2_slgcp_1` in each of the 432 gates, and 49,414 for release 3.0's. It is not placed, and its timing is not a target of this port. |

## Using the repository

The project needs the `signoff` command installed on this machine. Only its verdict SIGNOFF PASS counts as signed
off, and the project writes no copy or test of its checks. The synthesis, place-and-route, simulation and equivalence
tools are named only in `tools/`, whose README gives their versions and which tool runs each step. Release 3.1
builds from commit f388cfe, release 3.0 from commit d6a5376, and releases 2.0 and 2.1 from commit 7963d87, with the
commands that their READMEs give.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and testbench checks with coverage, mutants, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, the clock-enable report and its failing case, the mutant proofs with their failing cases, the ring-reset test with its mutant, and the GDS antenna check's failing case. Ends with `N passed, N failed`. |
| `make signoff` | Builds the layout from the kit set-up and synthesis to the GDS and judges it with `signoff/tdc_evb.toml`, with the own scripts and the clock slew beside it. The first run of a release on a clean checkout writes its record with `SIGNOFF_ARGS=--record`. |
| `make own-checks` | Four-state reset check, scan shift through every chain, clock report, IHP stream comparison on the workload and the overload run, routed keep-out and layer check, IHP netlist testbench, hand-off view check, constant and duplicate flops, spare clock reach, decap capacitance, the spare groups' count and ties, the final netlist's equivalence, and the GDS antenna check |
| `make check-cases` | Shows each own script failing on a bad input, the spare groups' checks included (`make equiv-final-case` for the final netlist's proof) |
| `make clock-enable` | The clock-enable report of the sustained workload, kept as `doc/clock_enable.txt` (`make clock-enable-case` shows it failing on a cut dump and a missing group) |
| `make prove-mutants` | Proves survivors 13, 91 and 95 equivalent to the RTL (`make prove-mutants-case` shows it refuting two that are not); `formal/prove_mutants.sh DIR formal/open/93.patch` runs the open one |
| `make ring-reset` | The time reset over pending leading edges that catches survivor 29 (`make ring-reset-case` runs it on that mutant) |
| `make status-mutants` | The 19 hand mutants of the pending bit and the STATUS read path, each of which must fail a run (`make status-mutants-case` shows three rewrites that change no output reported as surviving) |
| `make spare-clock` | Names for each spare group a `clk_core` branch in reach with slew in hand at ss and tt, and fails on a group without one |
| `make decap-report` | Decoupling capacitance of the decap fill, by cell size and region |
| `make antenna-gds` | Antenna ratios of the final GDS on every layer, with the SRAMs' own metal and gates, by the technology LEF's rules; fails on any net over its limit (`make antenna-gds-case` shows it failing on a gate with 100 um of met3) |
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
| `doc/release_notes.rst` | Releases 3.2, 3.1, 3.0, 2.1, 2.0, 1.2, 1.1 and 1.0: changes, masks, spares, views, verdicts, own scripts, limitations and estimates, with the clock tree before and after release 3.0 |
| `doc/clock_enable.txt` | The clock-enable report of the sustained workload, written by `make clock-enable` |
| `runs/` | The table of runs and a record of each run that decided something |
