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
# The platform's probe and low-power cells, and enable flops, whose scan twins are slow.
SYNTH_DONT_USE ?= sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* \
	sky130_fd_sc_hd__dlclkp_*
