# Simulator run of the clock-enable report

CLOCK_ENABLE_KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# One testbench run with a value-change dump of the whole design, arrays included
# Arguments: source files, top, timescale, plusargs, dump file, log file. The clock gate wrapper instantiates a kit
# cell, so the kit's functional models are read as libraries.
clock_enable_run = printf '%s\n' $(1) '-v $(CLOCK_ENABLE_KIT_MODELS)/primitives.v' \
	'-v $(CLOCK_ENABLE_KIT_MODELS)/sky130_fd_sc_hd.v' '+define+FUNCTIONAL' '+define+UNIT_DELAY=' > $(5:.vcd=.f) && \
	$(SIM) sim -f $(5:.vcd=.f) --top $(2) --timescale $(3) --seed 1 --threads $(CLOCK_ENABLE_THREADS) \
	-vcd $(5) +vcd_arrays $(4) > $(6) 2>&1 < /dev/null
