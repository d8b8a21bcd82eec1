# Simulator runs of the project's own checks

# Kit cell models, read as libraries
SIM_SKY130_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_SEED ?= 1

# Netlist runs in four states from X, with the cells' functional models and no specify blocks
# Arguments: run name (written as NAME.f and NAME.log), top, source files, plusargs.
sim_sky130_netlist = printf '%s\n' $(3) $(foreach file,$(SIM_SKY130_CELLS),'-v $(file)') > $(1).f && \
	$(SIM) sim -f $(1).f --top $(2) --seed $(SIM_SEED) --threads $(NUM_CORES) -nospecify \
	+define+FUNCTIONAL +define+UNIT_DELAY= $(4) > $(1).log 2>&1 < /dev/null

# The IHP reference netlist with that kit's cell and SRAM models, as its own bench rules read them
sim_ihp_netlist = printf '%s\n' $(3) $(IHP_MODELS) '-v $(IHP_CELL_MODELS)' > $(1).f && \
	$(SIM) sim -f $(1).f --top $(2) --seed $(SIM_SEED) --threads $(NUM_CORES) -nospecify \
	+define+FUNCTIONAL $(4) > $(1).log 2>&1 < /dev/null
