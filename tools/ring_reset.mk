# Simulator run of the ring-reset testbench

RING_RESET_KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RING_RESET_THREADS ?= 4

# One RTL run with the kit's functional cell models read as libraries, for the clock gate wrapper's cell
# Arguments: run name (written as NAME.f and NAME.log), top, source files.
ring_reset_run = printf '%s\n' $(3) '-v $(RING_RESET_KIT_MODELS)/primitives.v' \
	'-v $(RING_RESET_KIT_MODELS)/sky130_fd_sc_hd.v' '+define+FUNCTIONAL' '+define+UNIT_DELAY=' > $(1).f && \
	$(SIM) sim -f $(1).f --top $(2) --timescale 1ns/1ps --seed 1 --threads $(RING_RESET_THREADS) \
	> $(1).log 2>&1 < /dev/null
