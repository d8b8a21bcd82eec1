# tdc_evb

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. Four hit ports take
one TDC edge word each per cycle. Four pairing engines match leading and trailing edges into hits, four hit buffers
keep them for the trigger latency, and for each trigger the block sends the hits inside a programmable window as one
event (header, hit words, trailer) on a 32-bit stream to the serializer. A request/acknowledge register port on its
own 10 MHz clock sets the window and reads the counters.

IHP SG13G2 is the first source and stays here as a synthesized reference netlist. This repository ports the block
to sky130 (sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros) and closes it at 80 MHz, with full scan, in one flat
level of 48,870 cells and eight SRAMs.

This is release 2.1 of the block. It adds the STATUS register (0x14, bit 0 EVENT_PENDING), which tells software
whether any accepted event has not yet sent its trailer, and its ID reads 0x7DC0_0002. It is a metal-only change on
the routed layout of release 2.0: 26 spare cells of nine north groups are rewired in mcon to met3, every cell keeps
its place and master, every wire of release 2.0 stays, and the via3, met4, via4 and met5 masks are reused. The
change lives as a patch (`eco/status.patch`) to a copy of the locked sources, and make builds it on release 2.0's
database.

Release 2.0 is the full build from the RTL on the locked outline, with the function and testbench of release 1.2,
93 groups of spare cells for later metal-only changes, each with a `clk_core` branch in reach, a decap fill, and the
scan enable timed in shift mode. The floorplan, macro places, pins, power grid and clock structure are those of
release 1.1.

Both releases are signed off: one `make signoff` on a clean checkout of commit 3fd5fa4 built release 2.0 from the kit
set-up to the GDS and the change on its database, and both configurations gave SIGNOFF PASS, with every one of the
project's own scripts passing on both layouts (run 042). On that build `signoff run --release` gave SIGNOFF PASS on
both configurations with nothing open (run 043). The figures below come from run 042 (release 2.0's equal run 038).
Later commits change documents, records and checks outside the flow only.

![Layout of tdc_evb](doc/layout.png)

The picture shows the final layout of release 2.0 from run 038 (commit 666e49f); run 042 rebuilt the same DEF. The
four pairing SRAMs sit above the hit ports on the south edge and the four hit buffers above the middle channel. The
matcher, packer and register block fill the western half of the north region, and the keep-out square at the
northeast corner is empty. A yellow ring marks each of the 93 spare groups. They started on a grid of about 200 um
and moved toward the `clk_core` logic, so half of them stand in the middle channel and none in the empty eastern half
of the north region. The rows between the cells hold the decap fill.

![Region of the release 2.1 change](doc/eco_region.png)

The region of the change, 483 by 558 um of the north region west of the centre, drawn from the DEFs of run 042
(commit 3fd5fa4) with `make eco-region-image`. Cells are grey and the spare groups orange. The 26 used spares are
ringed red, the wires of the 26 new nets are black, and the new wires of release 2.0's nets are green: the branches
of the 22 tapped nets, each from one of its own met1 to met3 segments, and the nine used groups' tie nets. The long
green branches on the left run from the register port's address flops at the northwest corner to the STATUS decode.

## Targets and results

The release 2.0 column comes from run 038, one `make signoff` on a clean checkout of commit 666e49f, which run 042
repeated with the same final DEF and slacks. The release 2.1 column comes from run 042, one `make signoff` on a clean
checkout of commit 3fd5fa4, which built release 2.0 and the change on its database.

| Target | Specification | Release 2.0 | Release 2.1 |
| --- | --- | --- | --- |
| Core clock | 12.5 ns (80 MHz) | met | met |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.375 ns uncertainty | >= 0 ns | +1.845 ns (+3.995 at tt, +4.455 at ff) | +1.844 ns (+3.997 at tt, +4.456 at ff); the register port's crossing into the read data +2.835 ns (+3.796 in release 2.0) |
| Hold, ss and ff, 0.05 ns uncertainty | >= 0 ns | +0.075 ns (ff), +0.388 ns (ss) | +0.075 ns (ff), +0.388 ns (ss) |
| Shift mode at 20 MHz, setup and hold | >= 0 ns | +1.518 ns setup at ss (a `scan_en` path), +0.075 ns hold at ff | +1.494 ns setup at ss (the same `scan_en` path), +0.075 ns hold at ff |
| `scan_en` in shift mode, setup and hold at every scan select and clock-gate test enable | >= 0 ns at every corner | timed at all 11,302 loads; setup +2.158 ns at ss to a clock gate, +1.518 ns across the clocks; no hold below the mode's +0.075 ns | the same loads; +2.158 ns to a clock gate, +1.494 ns across the clocks; no hold below +0.075 ns |
| Static IR drop per rail, each SRAM at its view's power plus 4 mW | <= 3% | 0.41% (7.29 mV), fed at both ends of every met5 strap | 0.40% (7.29 mV), same feed points |
| Outline width to height | 1.6 : 1 | 1.600 (die 2993.62 x 1871.01 um, the locked outline) | the same outline, pins and pin order (frozen check) |
| Die area goal | 5.6000 to 5.6022 mm2 | 5.6011 mm2 | 5.6011 mm2 |
| Starting utilization (cells and SRAMs over core less keep-out) | 45% | 45.0% at the floorplan, 46.8% placed (47.1% with the spare groups) | release 2.0's placement: no cell added, removed, moved or resized |
| Cell ceiling | 72,000 cells | 56,652 placed | 56,652 placed, the same cells |
| Keep-out at the northeast corner, side H/4 | no cells, no wires below met4 | clean (`make layout-check`) | clean (`make layout-check`) |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4; the change in mcon to met3, with via3, met4, via4 and met5 unchanged (frozen check and mask list) |
| Hit-port stalls on the sustained workload | 0 cycles | 0 | 0 |
| Event of N hits | N + 2 cycles | N + 2 | N + 2 |
| DROPPED on events that lost hits | required by the bounds | set on 61 of 67 overload events, required on 57 | the same |
| EVENT_PENDING from the trigger's push to its trailer's transfer | every STATUS read, exact | no STATUS | every read of the twelve runs checked; RTL assertion against a shadow count in every cycle; 19 of 19 hand mutants caught (`make status-mutants`) |
| ID | 0x7DC0_0002 from release 2.1 | 0x7DC0_0001 | 0x7DC0_0002 |
| IHP netlist passes the top-level testbench | all runs | 12 of 12 runs | 12 of 12 runs of the patched bench on the patched copy's IHP netlist |
| sky130 routed stream equal to the IHP netlist's | word for word | workload: 2,884 words; overload: 7,397 words with 68 DROPPED trailers, identical | the same counts, identical |
| Clock slew, every corner and mode (`make clock-slew`) | <= 0.25 ns, 150 ps at tt | 0.241 ns at ss, 0.142 ns at tt | 0.241 ns at ss, 0.142 ns at tt |
| `clk_core` skew at ss (`make clock-report`) | <= 0.4 ns | 0.321 ns | 0.323 ns |
| Spare groups with a `clk_core` branch in reach (`make spare-clock`) | every group | 93 groups, a branch in reach for 93 of 93 | the same |
| Spares used and left (`make spare-census`) | reported | none used | 26 used in 9 of the 25 north groups; 374 left in the north region and 952 elsewhere, ties not counted |
| Decoupling capacitance of the decap fill (`make decap-report`) | reported | 8.642 nF in 221,399 decap cells | the same |
| Mutants that the testbench cannot catch | proved equivalent | 3 of 3 proved equivalent (`make prove-mutants`) | the same 3, proved equivalent on the patched copy (`make eco-prove-mutants`) |
| Sign-off verdict of `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock check passing in run 038 (record written), 30 in run 042 with the record compared | SIGNOFF PASS, 30 checks with the lock, frozen and goals checks passing (record written) |
| The project's own scripts (`make own-checks`, `make clock-slew`, `make eco-own-checks`) | pass | 11 of 11 and 6 of 6 pass | 13 of 13 pass, the clock slew and spare census among them |

## Size

| Figure | Cells |
| --- | --- |
| Estimate of the original scope | about 36,000 |
| Corrected plan (specification, section "Size") | about 49,000 |
| Measured, synthesis at DERAND_DEPTH 16 | 48,870 (sources of releases 2.0 and 1.2); 48,690 (release 1.1) |
| Patched copy of release 2.1, synthesized for the change's proofs and sign-off | 49,319 by the sign-off command's count, against 48,862 for release 2.0's sources by the same count; the layout takes none of these cells, only the 26 spares |
| Spare groups, placed after synthesis | 1,445 cells in 93 groups, 236 of them flip-flops |
| Placed, with scan, clock trees, repair buffers, taps and spare groups | 56,652 (releases 2.0 and 2.1); 55,068 (release 1.2) |

The first estimate left out the engines' head and next copies, the scanners' per-channel results and the
derandomizers' entries in flip-flops. No flip-flop of the netlist is constant or a copy of another
(`make count-flops`). The synthesized count leaves the spare groups out, since they are placed cells and not logic
of the RTL. The locked ceiling of 72,000 cells holds.

## Closed and open

Every target of the specification above is met in run 042 on both layouts. Two targets of the clock trees are
missed, and `signoff/pending` holds them. What rests on estimates or stays open:

| Item | State | Reason |
| --- | --- | --- |
| SRAM timing and power | estimate | The SRAMs have typical views only. They are timed with a 10% derate at every corner. Sign-off adds the 4 mW per macro of the locked sign-off limits to each view's power on the workload, so the eight SRAMs take 62.1 mW of about 122.9 mW in runs 038 and 042, and the IR drop is taken with that power, at least the 4 mW per macro that the specification gives. |
| Static IR drop | estimate | Taken at the typical corner from feed points at both ends of every met5 strap, where the chip's grid must join the block. The decap fill does not change it. |
| Decoupling capacitance | estimate | Only the decap cells' own transistors are counted, simulated from the kit's cell views. Well junctions and wiring are left out. |
| Trigger rate | specified | The block is rated at one trigger every 200 cycles at WIDTH 512 and every 460 at WIDTH 1024 with every port at full rate. Above that it drops hits, counts them in HIT_DROPS_N, sends well-formed events and marks the events that may have lost hits with DROPPED. |
| DROPPED | bounded | The flag's guarantee holds for hits not stamped later than `now`, and an event near a burst of drops may carry it without a loss. The testbench checks it by bounds, since the model leaves the engines' lag open. The exact value rests on eight directed cases and the word-for-word comparison of the sky130 and IHP netlists on an overload run (68 trailers with DROPPED), which `make own-checks` now runs on every sign-off. |
| Mutants | proved | The three mutants that survive the testbench (the ageing test's bit 3 in the trigger FIFO, an engine's pop test and the scanner's idle test) are proved equivalent to the RTL by `make prove-mutants`, and on release 2.1's patched copy by `make eco-prove-mutants`, both of which CI runs. The sign-off command's own mutant check still counts them as survivors on both configurations and passes, because its proofs do not finish in its time. |
| Spare groups moved after the tree | deviation | The plan moves a group without a clock branch in reach before the tree is built. The flow moves groups short of `clk_core` sinks after the first global placement, before the tree, but a group that still has no branch once the tree is built is moved beside the nearest branch that serves another group, and the tree stands as built. In run 038 six groups moved this way, all in the north region. |
| Spare flip-flops | for later changes | The 236 spare flip-flops are in no scan chain and on no clock net, with their clock pins tied low and held at 0 by case analysis in both modes. A change that uses one must take its case analysis off in both constraint files ("tdc_evb integration", section "Spare cells"). |
| Metal fill | left to the chip | The sign-off rules read no density. Decap cells and filler cells close the rows. |
| Hand-off views | checked | The Liberty views give the chip less slack on outputs than the block's own timing, which takes a clock reconvergence credit that the chip cannot (up to 0.27 ns in run 029). The view check passes on both releases' views in run 042. |
| Clock insertion | missed | 4.55 ns of mean insertion at ss in both releases against the target of 3.5 ns (4.18 ns in release 1.2). Thirteen stages of clock buffers and gates reach most registers: the tree builder's halving levels, the 1,487 um from the pin to the trunk, and the builder's buffer below the trunk, which now stays where the trunk could not drive the level below (`signoff/pending`, row `clock_insertion`). |
| Clock power | missed | 17.85 mW in release 2.0 and 17.86 mW in release 2.1 (16.73 mW in release 1.2) against the target of 15.40 mW. The slew aim of 0.20 ns, lowered from 0.22 ns to keep the clock pins inside 150 ps at tt, added leaves. Most of it is the switching of the clock pins and the leaves' wire (`signoff/pending`, row `clock_power`). |
| Release bars | passed | Run 043, on the build of run 042: `signoff run --release` gave SIGNOFF PASS on both configurations, nothing left out or open, with the lock check passing against the locked copy and every figure within the bounds of the record. Release 2.0 passed them before in run 039. |
| Release 2.1 as a metal-only change | met | No cell added, removed, moved or resized, no diode inserted, via3 to met5 unchanged and every wire of release 2.0 kept (the frozen check and the goals of the change's configuration). Wafers of release 2.0 can take it only while held after li1, since the used spares' outputs need new mcon ("tdc_evb integration", section "Release 2.1"). |
| Port-path slack of release 2.1 | reduced | The register port's address nets carry the branches to the STATUS decode, so the crossing into the core's read data lost 0.96 ns at ss (+2.835 ns against its 12.5 ns maximum delay). Any later change that taps these nets again starts from there. |
| Spares after release 2.1 | for later changes | 16 of the 25 north groups are untouched, and all 100 north spare flip-flops and every mux2, xor2, buf and clkbuf_8 are left (`make spare-census`). |
| IHP reference | synthesis only | 57,372 cells for release 2.0, the same netlist as release 1.2's, for which 57,300 was given in error (57,235 in release 1.1), and 57,306 for release 2.1's patched copy. It is not placed, and its timing is not a target of this port. |

## Using the repository

The project needs the `signoff` command installed on this machine. Only its verdict SIGNOFF PASS counts as signed
off, and the project writes no copy or test of its checks. The synthesis, place-and-route, simulation and equivalence
tools are named only in `tools/`, whose README gives their versions and which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and testbench checks with coverage, mutants, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, the mutant proofs with their failing cases on both releases' sources, and a lane of the patched copy (its lock, design and bench checks, its hand mutants and their case). Ends with `N passed, N failed`. |
| `make signoff` | Rebuilds release 2.0 from the kit set-up and synthesis to the GDS and judges it with `signoff/tdc_evb.toml` and the own scripts, while it builds release 2.1 on that database; then judges release 2.1 with `signoff/tdc_evb_eco.toml` and its own scripts. A first run of a configuration on a clean checkout writes its record with `SIGNOFF_ARGS=--record` or `ECO_SIGNOFF_ARGS=--record`. |
| `make own-checks` | Four-state reset check, scan shift through every chain, clock report, IHP stream comparison on the workload and the overload run, routed keep-out and layer check, IHP netlist testbench, hand-off view check, constant and duplicate flops, spare clock reach, decap capacitance and the spare groups' count and ties |
| `make check-cases` | Shows each own script failing on a bad input, the spare groups' checks included |
| `make prove-mutants` | Proves the three mutants that survive the testbench equivalent to the RTL (`make prove-mutants-case` shows it refuting two that are not) |
| `make spare-clock` | Names for each spare group a `clk_core` branch in reach with slew in hand at ss and tt, and fails on a group without one |
| `make decap-report` | Decoupling capacitance of the decap fill, by cell size and region |
| `make handoff` | Every hand-off view of release 2.0 in `build/handoff/` and of release 2.1 in `build/eco/handoff/`, with the mask list (see "tdc_evb integration") |
| `make eco-final` | Release 2.1's layout: the patched copy, its synthesis, the netlist patch on the spares with its proof (`make eco-patch`), the routing of the new nets with every release wire held, and the database, DEF, netlist and GDS in `build/eco/` |
| `make eco-own-checks` | Every own script on release 2.1's layout with the patched bench and IHP netlist, with the clock slew and the spare census |
| `make status-mutants` | The 19 hand mutants of the pending bit and the STATUS read path, each of which must fail a run (`make status-mutants-case` shows three rewrites that change no output reported as surviving) |
| `make eco-prove-mutants` | The three mutant proofs on release 2.1's patched copy |
| `make eco-mask-list` | The layers that change between the two releases' GDS files, failing on any outside mcon to met3 (`make eco-mask-list-case` shows it failing on a moved cell) |
| `make eco-region-image` | The picture of the change's region above |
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
| `doc/release_notes.rst` | Releases 2.1, 2.0, 1.2, 1.1 and 1.0: changes, masks, spares, views, verdicts, own scripts, limitations and estimates |
| `runs/` | The table of runs and a record of each run that decided something |
