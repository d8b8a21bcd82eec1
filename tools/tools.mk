# Tool commands

# Synthesis, place and route, simulation and equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Synthesis script and its settings
SYNTH_SCRIPT := $(TOOLS_DIR)/synth_sky130.tcl
SYNTH_EFFORT ?= 2
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route through the stock flow
# The flow takes OpenROAD's commands, so only its executable changes; its synthesis step copies our netlist.
PNR_EXE := $(shell command -v $(PNR))
export OPENROAD_EXE := $(PNR_EXE)
export PNR_TOOL := $(PNR)

# Cells that synthesis may not use
# The platform's probe and low-power cells, and enable flops, whose scan twins are slow. Full and half
# adder cells are barred too: synthesis chained them into ripple carries of about 1 ns a bit at the slow
# corner, and the placed design missed the clock by 4.4 ns on a 16-bit sum of two registers.
SYNTH_DONT_USE ?= sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* \
	sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__ha_*
