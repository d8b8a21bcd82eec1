# tdc_evb

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. Four hit ports take
one TDC edge word each per cycle. Four pairing engines match leading and trailing edges into hits, four hit buffers
keep them for the trigger latency, and for each trigger the block sends the hits inside a programmable window as one
event (header, hit words, trailer) on a 32-bit stream to the serializer. A request/acknowledge register port on its
own 10 MHz clock sets the window and reads the counters.

IHP SG13G2 is the first source and stays here as a synthesized reference netlist. This repository ports the block
to sky130 (sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros) and closes it at 80 MHz, with full scan, in one flat
level of 48,690 cells and eight SRAMs.

This is release 1.2 of the block. It adds the DROPPED flag, bit 27 of each event's trailer, which marks the events
whose windows may have lost hits at full hit rings. The change was made as a functional ECO on the routed database of
release 1.1: the patched sources were synthesized, the cones of the new and changed registers were found by proof
and copied into the layout beside their fan-in and fan-out, with every cell of release 1.1 left in place but eight
gates, and the touched nets were routed again. Release 1.1 (commit 2dd5a1d, runs 029 and 030) is the previous
release. Its RTL and testbench stand unchanged in `rtl/` and `tb/`, `make` still rebuilds its database exactly,
and the change is the patch `eco/dropped.patch`, which make applies to a copy.

Release 1.2 is signed off: one `make signoff` on a clean checkout of commit 503cd74 rebuilt release 1.1 and the change on its database, and both layouts gave SIGNOFF PASS with every one of the project's own scripts passing (run 033). On commit edfb8e4, `make signoff` rebuilt both layouts with the same final DEFs and netlists as run 033, and both passed the release bars (`signoff run --release`), with the lock check and the record comparison passing (run 034). The figures below come from run 033 and equal run 034's.

![Layout of tdc_evb](doc/layout.png)

The picture shows the final layout of release 1.2 from run 033 (commit 503cd74). The four pairing SRAMs sit above
the hit ports on the south edge and the four hit buffers above the middle channel. The matcher, packer and register
block fill the north region, where the change's 178 cells lie beside the trigger FIFO, and the keep-out square at
the northeast corner is empty.

## Targets and results

Every figure comes from run 033, one `make signoff` on a clean checkout of commit 503cd74
(`runs/033_release_signoff.rst`), which rebuilt release 1.1 and then the change of release 1.2 on its database. The
release 1.1 column equals release 1.1's own run 029 in every figure.

| Target | Specification | Release 1.1 | Release 1.2 |
| --- | --- | --- | --- |
| Core clock | 12.5 ns (80 MHz) | met | met |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.375 ns uncertainty | >= 0 ns | +2.126 ns (+3.831 at tt, +4.355 at ff) | +1.919 ns (+3.834 at tt, +4.356 at ff) |
| Hold, ss and ff, 0.05 ns uncertainty | >= 0 ns | +0.086 ns (ff), +0.270 ns (ss) | +0.091 ns (ff), +0.278 ns (ss) |
| Shift mode at 20 MHz, setup and hold | >= 0 ns | +4.128 ns setup at ss, +0.086 ns hold at ff | +4.091 ns setup at ss, +0.093 ns hold at ff |
| Static IR drop per rail, each SRAM at its view's power plus 4 mW | <= 3% | 0.38% (6.80 mV), fed at both ends of every met5 strap | 0.38% (6.80 mV), same feed points |
| Outline width to height | 1.6 : 1 | 1.600 (die 2993.62 x 1871.01 um, the locked outline) | same outline, pins and pin order |
| Starting utilization (cells and SRAMs over core less keep-out) | 45% | 44.9% at the floorplan, 46.8% placed | release 1.1's placement, with 293 cells added and 8 removed |
| Keep-out at the northeast corner, side H/4 | no cells, no wires below met4 | 469.71 um square, clean (`make layout-check`) | clean |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 |
| Hit-port stalls on the sustained workload | 0 cycles | 0 | 0 |
| Event of N hits | N + 2 cycles | N + 2 | N + 2 |
| DROPPED on events that lost hits | required by the bounds | no flag | set on 61 of 67 overload events, required on 57 |
| IHP netlist passes the top-level testbench | all runs | 12 of 12 runs pass | 12 of 12 runs of the patched testbench |
| sky130 routed stream equal to the IHP netlist's | word for word | workload: 2,884 words identical | workload: 2,884 words; overload: 7,397 words with 68 DROPPED trailers, identical |
| Clock slew, every corner and mode (`make clock-slew`) | <= 0.25 ns, 150 ps at tt | 0.231 ns at ss, 0.146 ns at tt | 0.231 ns at ss, 0.146 ns at tt |
| `clk_core` skew at ss (`make clock-report`) | <= 0.4 ns | 0.286 ns | 0.287 ns |
| Sign-off verdict of `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock not applicable in the clone) | SIGNOFF PASS, 29 checks (lock not applicable in the clone) |
| The project's own scripts (`make own-checks`, `make clock-slew`) | pass | 8 of 8 and 6 of 6 pass | 8 of 8 and 6 of 6 pass |

The change had targets of its own, which stand as goals in `signoff/tdc_evb_eco.toml` and as checks of its frozen
table against the release 1.1 layout.

| Target of the change | Target | Release 1.2 (run 033) |
| --- | --- | --- |
| Release cells moved | none | 0 (sign-off's `cells_moved`) |
| Cells added | at most 400 | 293 (185 gates and 28 flip-flops of the patch, 3 clock buffers, repair buffers and antenna diodes) |
| Release cells removed | only the changed cones | 8 gates, named in the configuration's except list |
| Release cells resized | none | 0 |
| Ports, pins, pin order, outline | kept | kept (frozen check) |
| New flops' clock | a buffer of their own on a branch with headroom, no new sink on a release leaf | three clkbuf_16 on branches at 0.152 to 0.157 ns at ss; worst clock pins unchanged |
| Nets rerouted | | 992 |

## Size

| Figure | Cells |
| --- | --- |
| Estimate of the original scope | about 36,000 |
| Corrected plan (specification, section "Size") | about 49,000 |
| Measured, synthesis at DERAND_DEPTH 16 | 48,690 (release 1.1); 48,870 for the patched sources of release 1.2 |
| Placed, with scan, clock trees, repair buffers and taps | 54,779 (release 1.1); 55,068 (release 1.2) |

The first estimate left out the engines' head and next copies, the scanners' per-channel results and the
derandomizers' entries in flip-flops. No flip-flop of the netlist is constant or a copy of another
(`make count-flops`). The locked ceiling of 72,000 cells holds.

## Closed and open

Every target of the specification above is met, and every target of the change. Two targets of the clock trees of
release 1.1 are missed, and `signoff/pending` holds them. What rests on estimates or stays open:

| Item | State | Reason |
| --- | --- | --- |
| SRAM timing and power | estimate | The SRAMs have typical views only. They are timed with a 10% derate at every corner. Sign-off adds the 4 mW per macro of the locked sign-off limits to each view's power on the workload, so the eight SRAMs take 62.2 mW (30.2 mW from the views and 32 mW added) of about 122.5 mW, and the IR drop is taken with that power, at least the 4 mW per macro that the specification gives. |
| Static IR drop | estimate | Taken at the typical corner from feed points at both ends of every met5 strap, where the chip's grid must join the block. |
| Trigger rate | specified | The block is rated at one trigger every 200 cycles at WIDTH 512 and every 460 at WIDTH 1024 with every port at full rate. Above that it drops hits, counts them in HIT_DROPS_N and sends well-formed events. In release 1.2 the events that may have lost hits carry DROPPED. |
| DROPPED | bounded | The flag's guarantee holds for hits not stamped later than `now`, and an event near a burst of drops may carry it without a loss. The testbench checks it by bounds, since the model leaves the engines' lag open; the exact value rests on eight directed cases and the word-for-word comparison of the sky130 and IHP netlists on an overload run (68 trailers with DROPPED). |
| Mutants | 28 of 30 and 19 of 20 caught | On the patched copy (run 033) as on release 1.1: the three survivors (an ageing test's bit 3, an engine's pop test, a scanner's idle test) are in release 1.1 logic and equivalent by reading; their proofs did not finish in the sign-off command's time. None lies in the new logic, and 15 hand mutants of the new logic all fail the patched testbench. |
| Metal fill | left to the chip | The sign-off rules read no density. Filler cells close the rows. |
| Hand-off views | checked | The Liberty views give the chip up to 0.27 ns less slack on outputs than the block's own timing, which takes a clock reconvergence credit that the chip cannot. |
| Clock insertion | missed | 4.18 ns of mean insertion at ss against the target of 3.5 ns. Twelve clock-buffer stages are the fewest that the tree builder's halving levels and the 1,487 um from the pin to the trunk allow (`signoff/pending`, row `clock_insertion`). |
| Clock power | missed | 16.61 mW in release 1.1 (16.73 mW in release 1.2) against the target of 15.40 mW. Most of it is the switching of the clock pins and the leaves' wire (`signoff/pending`, row `clock_power`). |
| Release bars | passed | Run 034, on the build of `make signoff` from commit edfb8e4: `signoff run --release` gave SIGNOFF PASS on release 1.1 (30 passed) and on release 1.2 (31 passed), nothing left out or open, with the lock check passing against the locked copy and every figure within the bounds of the record. |
| IHP reference | synthesis only | 57,235 cells in release 1.1 and 57,300 for release 1.2. It is not placed, and its timing is not a target of this port. |

## Using the repository

The project needs the `signoff` command installed on this machine. Only its verdict SIGNOFF PASS counts as signed
off, and the project writes no copy or test of its checks. The synthesis, place-and-route, simulation and equivalence
tools are named only in `tools/`, whose README gives their versions and which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and testbench checks with coverage, mutants, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, and the lock, design and testbench checks of the patched copy. Ends with `N passed, N failed`. |
| `make signoff` | Rebuilds release 1.1 from the kit set-up and synthesis to the GDS, then the change of release 1.2 on its database, and runs the whole sign-off and the project's own scripts on both layouts |
| `make eco-build` | The change alone: patched copy, its synthesis, the cones, the layout, its views and its IHP netlist (`build/eco/`) |
| `make eco-own-checks` | The project's own scripts on the change's layout, with the stream comparison on the workload and on an overload run |
| `make own-checks` | Four-state reset check, scan shift through every chain, clock report, IHP stream comparison, routed keep-out and layer check, IHP netlist testbench, hand-off view check, constant and duplicate flops |
| `make check-cases` | Shows each own script failing on a bad input |
| `make handoff` | Every hand-off view, release 1.2 in `build/eco/handoff/` and release 1.1 in `build/handoff/` (see `doc/integration.rst`) |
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
| `doc/release_notes.rst` | Releases 1.2, 1.1 and 1.0: changes, views, verdicts, own scripts, limitations and estimates |
| `runs/` | The table of runs and a record of each run that decided something |
