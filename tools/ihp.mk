# IHP SG13G2 reference build

IHP_DIR ?= build/ihp
IHP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_RTL := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/ihp/*.sv))
IHP_SDC := constraints/ihp/tdc_evb_ihp.sdc
IHP_SCRIPT := $(TOOLS_DIR)/synth_ihp.tcl
IHP_NETLIST := $(IHP_DIR)/$(DESIGN)_ihp.v
IHP_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: ihp ihp-bench

ihp: $(IHP_NETLIST)

# Synthesis
$(IHP_DIR)/stamps/synth.hash: FORCE
	$(call stamp,$(IHP_RTL) $(IHP_SCRIPT) $(IHP_SDC) $(TOOLS_DIR)/ihp.mk,$(DERAND_DEPTH) $(SYNTH_EFFORT))

$(IHP_NETLIST): $(IHP_DIR)/stamps/synth.hash
	@echo "ihp: synthesis of $(words $(IHP_RTL)) source files, DERAND_DEPTH=$(DERAND_DEPTH)"
	@mkdir -p $(IHP_DIR)
	SYNTH_TOP=$(DESIGN) SYNTH_OUTPUT=$(IHP_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_FILES="$(IHP_RTL)" SYNTH_PARAMETERS="DERAND_DEPTH=$(DERAND_DEPTH)" \
	SYNTH_SDC=$(IHP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(IHP_SCRIPT) 2>&1 | tee $(IHP_DIR)/synth.log
	@grep -v '^#' $(IHP_DIR)/results.txt
	@awk '$$NF ~ /^sg13g2_buf_/ { buffers += $$1 } END { print "buffers " buffers }' $(IHP_DIR)/cells.txt

# Testbench on the netlist
# The cells run from their functional models without specify blocks, and the SRAM models need their shared core.
IHP_BENCH := $(IHP_DIR)/bench
IHP_BENCH_FILES := model/tdc_evb_model.sv tb/tdc_evb_reg_handshake_check.sv tb/tdc_evb_tb.sv
IHP_MODELS := $(IHP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach name,$(IHP_SRAMS),$(IHP_KIT)/sg13g2_sram/verilog/$(name).v) \
	$(IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
IHP_CELL_MODELS := $(IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IHP_BENCH_SEED ?= 1
IHP_RUNS_FILE := tb/runs.txt

ihp-bench: $(IHP_NETLIST)
	@mkdir -p $(IHP_BENCH)
	@printf '%s\n' $(IHP_BENCH_FILES) $(IHP_NETLIST) $(IHP_MODELS) '-v $(IHP_CELL_MODELS)' > $(IHP_BENCH)/files.f
	@{ echo "+test=workload"; \
	  if [ -f $(IHP_RUNS_FILE) ]; then \
	    sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' -e '/^[[:space:]]*+/!s/^[[:space:]]*/+test=/' $(IHP_RUNS_FILE); \
	  fi; } | awk '!seen[$$0]++' > $(IHP_BENCH)/runs.txt
	@echo "ihp-bench: $$(wc -l < $(IHP_BENCH)/runs.txt) runs on $(IHP_NETLIST)"
	@failed=0; number=0; : > $(IHP_BENCH)/summary.txt; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  log=$(IHP_BENCH)/run$$number.log; \
	  $(SIM) sim -f $(IHP_BENCH)/files.f --top tdc_evb_tb --seed $(IHP_BENCH_SEED) --threads $(NUM_CORES) \
	    -nospecify +define+FUNCTIONAL $$plusargs > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$plusargs (exit $$status, $$log)" | tee -a $(IHP_BENCH)/summary.txt; \
	  grep -h '^FIGURE\|^BENCH' $$log | sed 's/^/    /'; \
	done < $(IHP_BENCH)/runs.txt; \
	echo "ihp-bench: $$failed of $$number runs failed"; \
	[ $$failed -eq 0 ]
