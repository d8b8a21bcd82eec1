# tdc_evb

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. Four hit ports take
one TDC edge word each per cycle. Four pairing engines match leading and trailing edges into hits, four hit buffers
keep them for the trigger latency, and for each trigger the block sends the hits inside a programmable window as one
event (header, hit words, trailer) on a 32-bit stream to the serializer. A request/acknowledge register port on its
own 10 MHz clock sets the window and reads the counters.

IHP SG13G2 is the first source and stays here as a synthesized reference netlist. This repository ports the block
to sky130 (sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros) and closes it at 80 MHz, with full scan, in one flat
level of 48,690 cells and eight SRAMs.

This is release 1.1 of the block. It is signed off: one `make signoff` on a clean checkout of commit 21764e2 gave
SIGNOFF PASS, and every one of the project's own scripts passed (run 029). The release bars passed on that build
(run 030). Release 1.1 rebuilds the clock trees on the same RTL, testbench and limits: 12 stages from `clk_core` to a
register in place of 15, 679 clock buffers in place of 1,041, and 0.38 ns less insertion delay at ss. The previous
release, 1.0, is commit bd708ff, signed off by runs 023 and 024. The release commit differs from 21764e2 only in
documents, run records and the script that writes the records' report excerpts.

![Layout of tdc_evb](doc/layout.png)

The picture shows the final layout of run 029 (commit 21764e2). The four pairing SRAMs sit above the hit ports on
the south edge and the four hit buffers above the middle channel. The matcher, packer and register block fill the
north region, and the keep-out square at the northeast corner is empty.

## Targets and results

Every figure comes from run 029, `make signoff` on a clean checkout of commit 21764e2
(`runs/029_release_signoff.rst`), beside release 1.0's from run 023.

| Target | Specification | Release 1.0 (run 023) | Release 1.1 (run 029) |
| --- | --- | --- | --- |
| Core clock | 12.5 ns (80 MHz) | met | met |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.375 ns uncertainty | >= 0 ns | +1.557 ns (+3.742 at tt, +4.304 at ff) | +2.126 ns (+3.831 at tt, +4.355 at ff) |
| Hold, ss and ff, 0.05 ns uncertainty | >= 0 ns | +0.068 ns (ff), +0.274 ns (ss) | +0.086 ns (ff), +0.270 ns (ss) |
| Shift mode at 20 MHz, setup and hold | >= 0 ns | +3.989 ns setup at ss, +0.068 ns hold at ff | +4.128 ns setup at ss, +0.086 ns hold at ff |
| Static IR drop per rail, each SRAM at its view's power plus 4 mW | <= 3% | 0.38% (6.87 mV), fed at both ends of every met5 strap | 0.38% (6.80 mV), same feed points |
| Outline width to height | 1.6 : 1 | 1.600 (die 2993.62 x 1871.01 um, the locked outline) | same |
| Starting utilization (cells and SRAMs over core less keep-out) | 45% | 44.9% at the floorplan, 46.8% placed (`make check-floorplan`) | same netlist and placement (44.9% and 46.8%) |
| Keep-out at the northeast corner, side H/4 | no cells, no wires below met4 | 469.71 um square, clean (`make layout-check`) | clean |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 |
| Hit-port stalls on the sustained workload | 0 cycles | 0 | 0 |
| Event of N hits | N + 2 cycles | N + 2 | N + 2 |
| IHP netlist passes the top-level testbench | all runs | 12 of 12 runs pass (`make ihp-bench`) | 12 of 12 |
| sky130 routed stream equal to the IHP netlist's, workload | word for word | 2,884 words identical (`make ihp-compare`) | 2,884 words identical |
| Sign-off verdict of `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks (lock not applicable in the clone) |
| Sign-off with the release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS (run 024) | SIGNOFF PASS, 30 checks (run 030) |
| The project's own scripts (`make own-checks`, `make clock-slew`) | pass | 8 of 8 and 6 of 6 pass | 8 of 8 and 6 of 6 pass |

The clock trees of release 1.1 had targets of their own, measured by the project's clock report and by the
sign-off power check's per-instance figures (`scripts/clock_power.py`). Two of them are missed and stand in
`signoff/pending` with what limits them. The derivation is in `doc/floorplan.rst`, section "Clocking".

| Clock tree target | Target | Release 1.0 (run 023) | Release 1.1 (run 029) |
| --- | --- | --- | --- |
| `clk_core` mean insertion at ss | <= 3.5 ns, within 10% of the derivation's 4.3 ns | 4.56 ns | 4.18 ns (missed; 3% under the derivation's 4.3 ns) |
| Clock buffers | <= 700 | 1,041 | 679 |
| `clk_core` skew at ss | <= 0.4 ns | 0.28 ns | 0.29 ns |
| `make clock-slew`, every corner and mode | pass | pass | pass, worst 0.231 ns at ss |
| Power of the clock trees' drivers on the workload | 15% below release 1.0 | 18.12 mW of 123.9 mW | 16.61 mW of 122.5 mW (missed; 8.3% below) |

## Size

| Figure | Cells |
| --- | --- |
| Estimate of the original scope | about 36,000 |
| Corrected plan (specification, section "Size") | about 49,000 |
| Measured, synthesis at DERAND_DEPTH 16 | 48,690 |
| Placed, with scan, clock trees, repair buffers and taps | 54,779 (run 029; 55,096 in run 023) |

The first estimate left out the engines' head and next copies, the scanners' per-channel results and the
derandomizers' entries in flip-flops. No flip-flop of the netlist is constant or a copy of another
(`make count-flops`, run 018). The locked ceiling of 72,000 cells holds.

## Closed and open

Every target of the specification above is met. Two targets of the clock trees are missed, and `signoff/pending`
holds them with a third row on the SRAM power that the IR analysis takes. What rests on estimates or stays open:

| Item | State | Reason |
| --- | --- | --- |
| SRAM timing and power | estimate | The SRAMs have typical views only. They are timed with a 10% derate at every corner. Sign-off adds the 4 mW per macro of the locked sign-off limits to each view's power on the workload, so in run 029 the eight SRAMs take 62.2 mW (30.2 mW from the views and 32 mW added) of the 122.5 mW total, and the IR drop is taken with that power. Both figures therefore lie above those of 4 mW per macro alone, which the requirements give for the IR analysis (`signoff/pending`, row `sram_power_ir`). |
| Static IR drop | estimate | Taken at the typical corner from feed points at both ends of every met5 strap, where the chip's grid must join the block. |
| Trigger rate | specified | The block is rated at one trigger every 200 cycles at WIDTH 512 and every 460 at WIDTH 1024 with every port at full rate. Above that it drops hits, counts them in HIT_DROPS_N and sends well-formed events (review finding A2, run 017). The trailer has no flag for a dropped hit. |
| Mutants | 28 of 30 and 19 of 20 caught | The three survivors are equivalent by reading. Their proofs did not finish in runs 023 and 029, although one of them (a scanner's idle test stuck at 1) was proved equivalent in run 014's draw (runs 014, 016 and 022). |
| Metal fill | left to the chip | The sign-off rules read no density. Filler cells close the rows. |
| Hand-off views | checked | The Liberty views give the chip up to 0.27 ns less slack on outputs than the block's own timing, which takes a clock reconvergence credit that the chip cannot (run 029; 0.34 ns in release 1.0). |
| Clock insertion | missed | 4.18 ns of mean insertion at ss against the target of 3.5 ns. Twelve clock-buffer stages are the fewest that the tree builder's halving levels and the 1,487 um from the pin to the trunk allow (`signoff/pending`, row `clock_insertion`). |
| Clock power | missed | 16.61 mW against the target of 15.40 mW. Most of it is the switching of the clock pins and the leaves' wire (`signoff/pending`, row `clock_power`). |
| IHP reference | synthesis only | 57,235 cells. It is not placed, and its timing is not a target of this port. |

## Using the repository

The project needs the `signoff` command installed on this machine. Only its verdict SIGNOFF PASS counts as signed
off, and the project writes no copy or test of its checks. The synthesis, place-and-route, simulation and equivalence
tools are named only in `tools/`, whose README gives their versions and which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and testbench checks with coverage, mutants, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off. Ends with `N passed, N failed`. |
| `make signoff` | Rebuilds from the kit set-up and synthesis to the GDS, ECO included, runs the whole sign-off and the project's own scripts |
| `make own-checks` | Four-state reset check, scan shift through every chain, clock report, IHP stream comparison, routed keep-out and layer check, IHP netlist testbench, hand-off view check, constant and duplicate flops |
| `make check-cases` | Shows each own script failing on a bad input |
| `make handoff` | Every hand-off view in `build/handoff/` (see `doc/integration.rst`) |
| `make ihp` | IHP SG13G2 reference netlist |
| `make layout-image` | The layout picture above |

`build/` holds every generated file and is never committed. Point it at a large disk if you like
(`ln -s /var/cache/tdc_evb/build build`).

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | The block as built: time base, words, units, registers, resets, test, memories, size, rated load |
| `doc/interface.rst` | What is seen at the ports and registers, with the outcome wherever requests meet |
| `doc/floorplan.rst` | Floorplan, pins, power grid, scan and clocking, with the derived sizes |
| `doc/design_review.rst` | Review findings, their fixes and the runs that cover them |
| `doc/integration.rst` | Notes for the chip team |
| `doc/release_notes.rst` | Releases 1.1 and 1.0: changes, views, verdicts, own scripts, limitations and estimates |
| `runs/` | The table of runs and a record of each run that decided something |
