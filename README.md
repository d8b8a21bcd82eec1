# tdc_evb

tdc_evb is the digital back end of a 64-channel drift-chamber and time-of-flight readout chip. Four hit ports take
one TDC edge word each per cycle. Four pairing engines match leading and trailing edges into hits, four hit buffers
keep them for the trigger latency, and for each trigger the block sends the hits inside a programmable window as one
event (header, hit words, trailer) on a 32-bit stream to the serializer. A request/acknowledge register port on its
own 10 MHz clock sets the window and reads the counters.

IHP SG13G2 is the first source and stays here as a synthesized reference netlist. This repository ports the block
to sky130 (sky130_fd_sc_hd and the kit's 1RW+1R SRAM macros) and closes it at 80 MHz, with full scan, in one flat
level of about 48,900 cells and eight SRAMs.

![Layout of tdc_evb](doc/layout.png)

The picture shows the final layout of sign-off runs 013 to 015 (commit 5583ae9). The four pairing SRAMs sit
above the hit ports on the south edge and the four hit buffers above the middle channel. The matcher, packer and
register block fill the north region, and the keep-out square at the northeast corner is empty.

## Targets and results

Figures come from the whole sign-off runs 013 to 015 on the layout built from commit 5583ae9, the last of them
by `make signoff` with the project's own scripts after it (see `runs/`). The RTL has been frozen since commit 9971ade: an RTL change
now needs a reason from a report, a review or a failing test, written in its commit.

| Target | Specification | Measured |
| --- | --- | --- |
| Core clock | 12.5 ns (80 MHz) | met |
| Setup, ss 1.60 V 100 C, 5% OCV, 0.375 ns uncertainty | >= 0 ns | +1.371 ns |
| Hold, ss and ff, 0.05 ns uncertainty | >= 0 ns | +0.094 ns (ff), +0.380 ns (ss) |
| Shift mode at 20 MHz, setup and hold | >= 0 ns | +2.931 ns setup at ss, +0.094 ns hold at ff |
| Static IR drop per rail (4 mW per SRAM) | <= 3% | 0.04% (grid fed over its met5 straps) |
| Outline width to height | 1.6 : 1 | 1.600 (die 2993.6 x 1871.0 um) |
| Starting utilization (cells and SRAMs over core less keep-out) | 45% | 45.0% at the floorplan |
| Keep-out at the northeast corner, side H/4 | no cells, no wires below met4 | clean (`make layout-check`) |
| Signal layers | met1 to met4 | met1 to met4 |
| Hit-port stalls on the sustained workload | 0 cycles | 0 |
| Event of N hits | N + 2 cycles | N + 2 |
| Cells | about 36,000 | 49,041 (missed, see below) |
| IHP netlist passes the top-level testbench | all runs | 12 of 12 runs pass (`make ihp-bench`) |
| sky130 routed stream equal to the IHP netlist's, workload | word for word | 2,884 words identical (`make ihp-compare`) |
| Sign-off verdict of `make signoff` | SIGNOFF PASS | SIGNOFF PASS, 30 checks (run 015) |
| The project's own scripts (`make own-checks`, `make clock-slew`) | pass | all pass (run 015) |

## What is open

- **Size.** The block synthesizes to 49,041 cells against the planned about 36,000, with DERAND_DEPTH at 16, the
  accepted depth nearest that size. Most of the excess is the pairing engines' selection of channel state
  (`runs/000_size.rst`). The locked ceiling of 72,000 cells holds.
- **Trigger rate.** With every port at full rate and a trigger every 100 to 250 cycles at WIDTH 1024, events leave
  more slowly than triggers come and the hit rings overflow. The specification sets no trigger rate, and the
  sustained workload (a trigger every 200 to 350 cycles) drops no hit (review finding A2).
- **Estimates.** The SRAMs have typical views only, so their timing rests on those views with a 10% derate. The
  static drop is taken with the grid fed over all its met5 straps, as the chip grid will feed it, and no chip feed
  points were given. Metal density fill is not applied, and the sign-off rules do not read density.
- **Mutants.** Six drawn mutants survive. Two are equivalent, two change only the time of a prefetch, one only the
  speed of a scan, and one needs hits stamped in the future; the reasons are in `runs/014_signoff_record.rst`.
- **IHP reference.** The IHP netlist (57,297 cells) is synthesis only. Its slack by ideal clocks and fan-out wires,
  before any repair, is -0.51 ns at the slow corner. It was not placed, and its timing is not a target of this port.

Open items with their figures are listed in `signoff/pending`.

## Using the repository

The project needs the `signoff` command installed on this machine. Only its verdict SIGNOFF PASS counts as signed
off, and the project writes no copy or test of its checks. The synthesis, place-and-route, simulation and equivalence
tools are named only in `tools/`, whose README gives their versions and which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and testbench checks, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off. Ends with `N passed, N failed`. |
| `make signoff` | Rebuilds from synthesis to the GDS, ECO included, runs the whole sign-off and the project's own scripts |
| `make own-checks` | Four-state reset check, scan shift through every chain, clock report, IHP stream comparison, routed keep-out and layer check, IHP netlist testbench |
| `make ihp` | IHP SG13G2 reference netlist |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and constraints in `build/handoff/` |

`build/` holds every generated file and is never committed. Point it at a large disk if you like
(`ln -s /var/cache/tdc_evb/build build`).

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | The block as built: time base, words, units, registers, resets, test, memories |
| `doc/interface.rst` | What is seen at the ports and registers, with the outcome wherever requests meet |
| `doc/floorplan.rst` | Floorplan, pins, power grid, scan and clocking, with the derived sizes |
| `doc/design_review.rst` | Review findings, their fixes and the runs that cover them |
| `doc/integration.rst` | Notes for the chip team |
| `runs/` | The table of runs and a record of each run that decided something |
