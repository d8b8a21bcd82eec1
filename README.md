# tdc_evb

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. Four hit ports take
one TDC edge word each per cycle. Four pairing engines match leading and trailing edges into hits, four hit buffers
keep them for the trigger latency, and for each trigger the block sends the hits inside a programmable window as one
event (header, hit words, trailer) on a 32-bit stream to the serializer. A request/acknowledge register port on its
own 10 MHz clock sets the window and reads the counters.

IHP SG13G2 is the first source and stays here as a synthesized reference netlist. This repository ports the block
to sky130 (sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros) and closes it at 80 MHz, with full scan, in one flat
level of 48,870 cells and eight SRAMs.

This is release 2.0 of the block, a full build from the RTL on the locked outline. Its function and testbench are
those of release 1.2, including the DROPPED flag in bit 27 of each trailer, which release 1.2 added as a functional
change on the routed database of release 1.1 and which is now part of the RTL. The layout adds 93 groups of spare cells for later metal-only
changes, each with a `clk_core` branch in reach, and fills the free sites with decap cells. In shift mode the scan
enable is now timed at every scan select and clock-gate test enable. The floorplan, macro places, pins, power grid
and clock structure are those of release 1.1. Release 1.2 (commit edfb8e4, runs 033 and 034) is the previous
release, and it is rebuilt from its own commit.

Release 2.0 is signed off: one `make signoff` on a clean checkout of commit 666e49f built it from the kit set-up to the GDS in 3 minutes and gave SIGNOFF PASS, with every one of the project's own scripts passing (run 038, 51 minutes in all). On that build `signoff run --release` gave SIGNOFF PASS with 30 checks passed, the lock check, the record comparison and the goals among them, and nothing open (run 039). The figures below come from run 038. Later commits change documents, records and checks outside the flow only.

![Layout of tdc_evb](doc/layout.png)

The picture shows the final layout of release 2.0 from run 038 (commit 666e49f; `make layout-image` rebuilt the
same DEF). The four pairing SRAMs sit above the hit ports on the south edge and the four hit buffers above the
middle channel. The matcher, packer and register block fill the western half of the north region, and the
keep-out square at the northeast corner is empty. A yellow ring marks each of the 93 spare groups. They started on
a grid of about 200 um and moved toward the `clk_core` logic, so half of them stand in the middle channel and none
in the empty eastern half of the north region. The rows between the cells hold the decap fill.

## Targets and results

The release 1.2 column comes from run 033, one `make signoff` on a clean checkout of commit 503cd74, and equals run
034. The release 2.0 column comes from run 038, one `make signoff` on a clean checkout of commit 666e49f.

| Target | Specification | Release 1.2 | Release 2.0 |
| --- | --- | --- | --- |
| Core clock | 12.5 ns (80 MHz) | met | met |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.375 ns uncertainty | >= 0 ns | +1.919 ns (+3.834 at tt, +4.356 at ff) | +1.845 ns (+3.995 at tt, +4.455 at ff) |
| Hold, ss and ff, 0.05 ns uncertainty | >= 0 ns | +0.091 ns (ff), +0.278 ns (ss) | +0.075 ns (ff), +0.388 ns (ss) |
| Shift mode at 20 MHz, setup and hold | >= 0 ns | +4.091 ns setup at ss, +0.093 ns hold at ff | +1.518 ns setup at ss (a `scan_en` path), +0.075 ns hold at ff |
| `scan_en` in shift mode, setup and hold at every scan select and clock-gate test enable | >= 0 ns at every corner | not timed (held at 1 by case analysis) | timed at all 11,302 loads; setup +2.158 ns at ss to a clock gate, +1.518 ns across the clocks; no hold below the mode's +0.075 ns |
| Static IR drop per rail, each SRAM at its view's power plus 4 mW | <= 3% | 0.38% (6.80 mV), fed at both ends of every met5 strap | 0.41% (7.29 mV), same feed points |
| Outline width to height | 1.6 : 1 | 1.600 (die 2993.62 x 1871.01 um, the locked outline) | the same outline, pins and pin order |
| Starting utilization (cells and SRAMs over core less keep-out) | 45% | release 1.1's placement, with 293 cells added and 8 removed | 45.0% at the floorplan, 46.8% placed (47.1% with the spare groups) |
| Keep-out at the northeast corner, side H/4 | no cells, no wires below met4 | clean | clean (`make layout-check`) |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 |
| Hit-port stalls on the sustained workload | 0 cycles | 0 | 0 |
| Event of N hits | N + 2 cycles | N + 2 | N + 2 |
| DROPPED on events that lost hits | required by the bounds | set on 61 of 67 overload events, required on 57 | the same, on the same testbench |
| IHP netlist passes the top-level testbench | all runs | 12 of 12 runs | 12 of 12 runs |
| sky130 routed stream equal to the IHP netlist's | word for word | workload: 2,884 words; overload: 7,397 words with 68 DROPPED trailers, identical | workload: 2,884 words; overload: 7,397 words with 68 DROPPED trailers, identical |
| Clock slew, every corner and mode (`make clock-slew`) | <= 0.25 ns, 150 ps at tt | 0.231 ns at ss, 0.146 ns at tt | 0.241 ns at ss, 0.142 ns at tt |
| `clk_core` skew at ss (`make clock-report`) | <= 0.4 ns | 0.287 ns | 0.321 ns |
| Spare groups with a `clk_core` branch in reach (`make spare-clock`) | every group | no spare cells | 93 groups, a branch in reach for 93 of 93 |
| Decoupling capacitance of the decap fill (`make decap-report`) | reported | no decap fill | 8.642 nF in 221,399 decap cells |
| Mutants that the testbench cannot catch | proved equivalent | 3 survivors, equivalent by reading | 3 of 3 proved equivalent (`make prove-mutants`) |
| Sign-off verdict of `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock not applicable in the clone) | SIGNOFF PASS, 29 checks with the lock check passing |
| The project's own scripts (`make own-checks`, `make clock-slew`) | pass | 8 of 8 and 6 of 6 pass | 11 of 11 and 6 of 6 pass |

## Size

| Figure | Cells |
| --- | --- |
| Estimate of the original scope | about 36,000 |
| Corrected plan (specification, section "Size") | about 49,000 |
| Measured, synthesis at DERAND_DEPTH 16 | 48,870 (sources of releases 2.0 and 1.2); 48,690 (release 1.1) |
| Spare groups, placed after synthesis | 1,445 cells in 93 groups, 236 of them flip-flops |
| Placed, with scan, clock trees, repair buffers, taps and spare groups | 56,652 (release 2.0); 55,068 (release 1.2) |

The first estimate left out the engines' head and next copies, the scanners' per-channel results and the
derandomizers' entries in flip-flops. No flip-flop of the netlist is constant or a copy of another
(`make count-flops`). The synthesized count leaves the spare groups out, since they are placed cells and not logic
of the RTL. The locked ceiling of 72,000 cells holds.

## Closed and open

Every target of the specification above is met in run 038. Two targets of the clock trees are missed, and `signoff/pending` holds
them. What rests on estimates or stays open:

| Item | State | Reason |
| --- | --- | --- |
| SRAM timing and power | estimate | The SRAMs have typical views only. They are timed with a 10% derate at every corner. Sign-off adds the 4 mW per macro of the locked sign-off limits to each view's power on the workload, so the eight SRAMs take 62.1 mW of about 122.9 mW in run 038, and the IR drop is taken with that power, at least the 4 mW per macro that the specification gives. |
| Static IR drop | estimate | Taken at the typical corner from feed points at both ends of every met5 strap, where the chip's grid must join the block. The decap fill does not change it. |
| Decoupling capacitance | estimate | Only the decap cells' own transistors are counted, simulated from the kit's cell views. Well junctions and wiring are left out. |
| Trigger rate | specified | The block is rated at one trigger every 200 cycles at WIDTH 512 and every 460 at WIDTH 1024 with every port at full rate. Above that it drops hits, counts them in HIT_DROPS_N, sends well-formed events and marks the events that may have lost hits with DROPPED. |
| DROPPED | bounded | The flag's guarantee holds for hits not stamped later than `now`, and an event near a burst of drops may carry it without a loss. The testbench checks it by bounds, since the model leaves the engines' lag open. The exact value rests on eight directed cases and the word-for-word comparison of the sky130 and IHP netlists on an overload run (68 trailers with DROPPED), which `make own-checks` now runs on every sign-off. |
| Mutants | proved | The three mutants that survive the testbench (the ageing test's bit 3 in the trigger FIFO, an engine's pop test and the scanner's idle test) are proved equivalent to the RTL by `make prove-mutants`, which CI runs. The sign-off command's own mutant check still counts them as survivors (28 of 30 and 19 of 20 caught), because its proofs do not finish in its time. |
| Spare groups moved after the tree | deviation | The plan moves a group without a clock branch in reach before the tree is built. The flow moves groups short of `clk_core` sinks after the first global placement, before the tree, but a group that still has no branch once the tree is built is moved beside the nearest branch that serves another group, and the tree stands as built. In run 038 six groups moved this way, all in the north region. |
| Spare flip-flops | for later changes | The 236 spare flip-flops are in no scan chain and on no clock net, with their clock pins tied low and held at 0 by case analysis in both modes. A change that uses one must take its case analysis off in both constraint files ("tdc_evb integration", section "Spare cells"). |
| Metal fill | left to the chip | The sign-off rules read no density. Decap cells and filler cells close the rows. |
| Hand-off views | checked | The Liberty views give the chip less slack on outputs than the block's own timing, which takes a clock reconvergence credit that the chip cannot (up to 0.27 ns in run 029). `make check-views` passes on run 038. |
| Clock insertion | missed | 4.55 ns of mean insertion at ss against the target of 3.5 ns (4.18 ns in release 1.2). Thirteen stages of clock buffers and gates reach most registers: the tree builder's halving levels, the 1,487 um from the pin to the trunk, and the builder's buffer below the trunk, which now stays where the trunk could not drive the level below (`signoff/pending`, row `clock_insertion`). |
| Clock power | missed | 17.85 mW in release 2.0 (16.73 mW in release 1.2) against the target of 15.40 mW. The slew aim of 0.20 ns, lowered from 0.22 ns to keep the clock pins inside 150 ps at tt, added leaves. Most of it is the switching of the clock pins and the leaves' wire (`signoff/pending`, row `clock_power`). |
| Release bars | passed | Run 039, on the build of run 038: `signoff run --release` gave SIGNOFF PASS (30 passed), nothing left out or open, with the lock check passing against the locked copy and every figure within the bounds of the record. |
| IHP reference | synthesis only | 57,372 cells, the same netlist as release 1.2's, for which 57,300 was given in error (57,235 in release 1.1). It is not placed, and its timing is not a target of this port. |

## Using the repository

The project needs the `signoff` command installed on this machine. Only its verdict SIGNOFF PASS counts as signed
off, and the project writes no copy or test of its checks. The synthesis, place-and-route, simulation and equivalence
tools are named only in `tools/`, whose README gives their versions and which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and testbench checks with coverage, mutants, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, and the mutant proofs with their failing cases. Ends with `N passed, N failed`. |
| `make signoff` | Rebuilds the block from the kit set-up and synthesis to the GDS, and runs the whole sign-off and the project's own scripts on the one layout. The first run on a clean checkout writes the record with `SIGNOFF_ARGS=--record`. |
| `make own-checks` | Four-state reset check, scan shift through every chain, clock report, IHP stream comparison on the workload and the overload run, routed keep-out and layer check, IHP netlist testbench, hand-off view check, constant and duplicate flops, spare clock reach, decap capacitance and the spare groups' count and ties |
| `make check-cases` | Shows each own script failing on a bad input, the spare groups' checks included |
| `make prove-mutants` | Proves the three mutants that survive the testbench equivalent to the RTL (`make prove-mutants-case` shows it refuting two that are not) |
| `make spare-clock` | Names for each spare group a `clk_core` branch in reach with slew in hand at ss and tt, and fails on a group without one |
| `make decap-report` | Decoupling capacitance of the decap fill, by cell size and region |
| `make handoff` | Every hand-off view, in `build/handoff/` (see "tdc_evb integration") |
| `make ihp` | IHP SG13G2 reference netlist |
| `make layout-image` | The layout picture above |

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
| `doc/release_notes.rst` | Releases 2.0, 1.2, 1.1 and 1.0: changes, views, verdicts, own scripts, limitations and estimates |
| `runs/` | The table of runs and a record of each run that decided something |
