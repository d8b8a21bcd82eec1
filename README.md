# tdc_evb

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. Four hit ports take
one TDC edge word each per cycle. Four pairing engines match leading and trailing edges into hits, four hit buffers
keep them for the trigger latency, and for each trigger the block sends the hits inside a programmable window as one
event (header, hit words, trailer) on a 32-bit stream to the serializer. A request/acknowledge register port on its
own 10 MHz clock sets the window and reads the counters.

IHP SG13G2 is the first source and stays here as a synthesized reference netlist. This repository ports the block
to sky130 (sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros) and closes it at 80 MHz, with full scan, in one flat
level of 48,690 cells and eight SRAMs.

This is release 1.0 of the block. It is signed off: one `make signoff` on a clean checkout of commit 87fe155 gave
SIGNOFF PASS, and every one of the project's own scripts passed (run 023). The release commit differs from 87fe155
only in documents and run records.

![Layout of tdc_evb](doc/layout.png)

The picture shows the final layout of run 023 (commit 87fe155). The four pairing SRAMs sit above the hit ports on
the south edge and the four hit buffers above the middle channel. The matcher, packer and register block fill the
north region, and the keep-out square at the northeast corner is empty.

## Targets and results

Every figure comes from run 023, `make signoff` on a clean checkout of commit 87fe155 (`runs/023_release_signoff.rst`).

| Target | Specification | Measured |
| --- | --- | --- |
| Core clock | 12.5 ns (80 MHz) | met |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.375 ns uncertainty | >= 0 ns | +1.557 ns (+3.742 at tt, +4.304 at ff) |
| Hold, ss and ff, 0.05 ns uncertainty | >= 0 ns | +0.068 ns (ff), +0.274 ns (ss) |
| Shift mode at 20 MHz, setup and hold | >= 0 ns | +3.989 ns setup at ss, +0.068 ns hold at ff |
| Static IR drop per rail, each SRAM at its view's power plus 4 mW | <= 3% | 0.38% (6.87 mV), fed at both ends of every met5 strap |
| Outline width to height | 1.6 : 1 | 1.600 (die 2993.62 x 1871.01 um, the locked outline) |
| Starting utilization (cells and SRAMs over core less keep-out) | 45% | 44.9% at the floorplan, 46.8% placed with scan (`make check-floorplan`) |
| Keep-out at the northeast corner, side H/4 | no cells, no wires below met4 | 469.71 um square, clean (`make layout-check`) |
| Signal layers | met1 to met4 | met1 to met4 |
| Hit-port stalls on the sustained workload | 0 cycles | 0 |
| Event of N hits | N + 2 cycles | N + 2 |
| IHP netlist passes the top-level testbench | all runs | 12 of 12 runs pass (`make ihp-bench`) |
| sky130 routed stream equal to the IHP netlist's, workload | word for word | 2,884 words identical (`make ihp-compare`) |
| Sign-off verdict of `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 30 checks (run 023) |
| Sign-off with the release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS (run 024) |
| The project's own scripts (`make own-checks`, `make clock-slew`) | pass | 8 of 8 own scripts and 6 of 6 clock-slew runs pass (run 023) |

## Size

| Figure | Cells |
| --- | --- |
| Estimate of the original scope | about 36,000 |
| Corrected plan (specification, section "Size") | about 49,000 |
| Measured, synthesis at DERAND_DEPTH 16 | 48,690 |
| Placed, with scan, clock trees, repair buffers and taps | 55,096 |

The first estimate left out the engines' head and next copies, the scanners' per-channel results and the
derandomizers' entries in flip-flops. No flip-flop of the netlist is constant or a copy of another
(`make count-flops`, run 018). The locked ceiling of 72,000 cells holds.

## Closed and open

Every target above is met, and `signoff/pending` has no row. What rests on estimates or stays open:

| Item | State | Reason |
| --- | --- | --- |
| SRAM timing and power | estimate | The SRAMs have typical views only. They are timed with a 10% derate at every corner. Sign-off adds the 4 mW per macro of the locked sign-off limits to each view's power on the workload, so in run 023 the eight SRAMs take 62.2 mW (30.2 mW from the views and 32 mW added) of the 123.9 mW total, and the IR drop is taken with that power. Both figures therefore lie above those of 4 mW per macro alone. |
| Static IR drop | estimate | Taken at the typical corner from feed points at both ends of every met5 strap, where the chip's grid must join the block. |
| Trigger rate | specified | The block is rated at one trigger every 200 cycles at WIDTH 512 and every 460 at WIDTH 1024 with every port at full rate. Above that it drops hits, counts them in HIT_DROPS_N and sends well-formed events (review finding A2, run 017). The trailer has no flag for a dropped hit. |
| Mutants | 28 of 30 and 19 of 20 caught | The three survivors are equivalent by reading. Their proofs did not finish in run 023, although one of them (a scanner's idle test stuck at 1) was proved equivalent in run 014's draw (runs 014, 016 and 022). |
| Metal fill | left to the chip | The sign-off rules read no density. Filler cells close the rows. |
| Hand-off views | checked | The Liberty views give the chip up to 0.34 ns less slack on outputs than the block's own timing, which takes a clock reconvergence credit that the chip cannot (runs 019 and 023). |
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
| `doc/release_notes.rst` | Release 1.0: views, verdicts, own scripts, limitations and estimates |
| `runs/` | The table of runs and a record of each run that decided something |
