# Clock-enable report

include $(TOOLS_DIR)/clock_enable.mk

CLOCK_ENABLE_DIR ?= build/clock_enable
CLOCK_ENABLE_THREADS ?= 4
CLOCK_ENABLE_NETLIST ?= $(NETLIST)
CLOCK_ENABLE_TOLERANCE ?= 1.0

# The sustained workload, as the run list names it
CLOCK_ENABLE_RUN ?= +test=workload

.PHONY: clock-enable clock-enable-case

clock-enable: $(CLOCK_ENABLE_DIR)/clock_enable.txt

# Bench as the design description gives it
CLOCK_ENABLE_BENCH := $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; \
	print(bench["top"], bench.get("timescale") or "1ns/1ps", " ".join(bench["files"]))')
CLOCK_ENABLE_BENCH_FILES := $(wordlist 3,$(words $(CLOCK_ENABLE_BENCH)),$(CLOCK_ENABLE_BENCH))
CLOCK_ENABLE_SOURCES := $(RTL_FILES) $(CLOCK_ENABLE_BENCH_FILES) $(sort $(wildcard tb/models/*.sv))

# Register list of the RTL
# Yosys lists the flops with their clocks from the flattened RTL, then again after opt_dff, which gives each flop
# its load enable. The sync resets stay in the enables (-nosdff), since a clear is a load for a clock gate.
CLOCK_ENABLE_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(foreach name,$(SRAMS),$(SRAM_KIT)/lib/$(name)_TT_1p8V_25C.lib)

$(CLOCK_ENABLE_DIR)/registers.tsv: $(RTL_FILES) scripts/clock_enable.py
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach lib,$(CLOCK_ENABLE_LIBS),'read_liberty -lib $(lib)') \
	  'read_slang --top $(DESIGN) --extern-modules --ignore-assertions --allow-use-before-declare $(RTL_FILES)' \
	  'hierarchy -top $(DESIGN)' 'proc' 'flatten' 'opt_clean' 'write_json $(@D)/named.json' \
	  'opt_dff -nosdff' 'opt_clean' 'write_json $(@D)/enabled.json' > $(@D)/registers.ys
	@echo "clock-enable: listing the registers of $(words $(RTL_FILES)) source files"
	yosys -q -l $(@D)/registers.log $(@D)/registers.ys
	python3 scripts/clock_enable.py registers --named $(@D)/named.json --enabled $(@D)/enabled.json \
	  --top $(DESIGN) --output $@

# Dump of the workload run
$(CLOCK_ENABLE_DIR)/workload.vcd: $(CLOCK_ENABLE_SOURCES) tb/runs.txt
	@mkdir -p $(@D)
	@grep -qxF -- '$(CLOCK_ENABLE_RUN)' tb/runs.txt \
	  || { echo "clock-enable: tb/runs.txt has no run $(CLOCK_ENABLE_RUN)"; exit 1; }
	@echo "clock-enable: running $(CLOCK_ENABLE_RUN) with a dump of the design"
	@$(call clock_enable_run,$(CLOCK_ENABLE_SOURCES),$(word 1,$(CLOCK_ENABLE_BENCH)),$(word 2,$(CLOCK_ENABLE_BENCH)),$(CLOCK_ENABLE_RUN),$@,$(@D)/workload.log); \
	status=$$?; \
	grep -v warning $(@D)/workload.log | tail -n 2 | sed 's/^/    /'; \
	if [ $$status -ne 0 ]; then echo "clock-enable: the run failed (exit $$status, $(@D)/workload.log)"; rm -f $@; exit 1; fi

# Table of the groups, sorted by load share
# The first clock of the design description is clk_core, whose cycles the shares count.
CLOCK_ENABLE_CLOCKS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
CLOCK_ENABLE_RESET := $(shell python3 -c 'import json; print(json.load(open("design.json"))["reset"]["port"])')
CLOCK_ENABLE_TABLE = python3 scripts/clock_enable.py table --scope $(word 1,$(CLOCK_ENABLE_BENCH)).dut \
	--clock $(word 1,$(CLOCK_ENABLE_CLOCKS)) --reset $(CLOCK_ENABLE_RESET) --run '$(CLOCK_ENABLE_RUN)' \
	--netlist $(CLOCK_ENABLE_NETLIST) --tolerance $(CLOCK_ENABLE_TOLERANCE)

$(CLOCK_ENABLE_DIR)/clock_enable.txt: $(CLOCK_ENABLE_DIR)/registers.tsv $(CLOCK_ENABLE_DIR)/workload.vcd \
  $(CLOCK_ENABLE_NETLIST) scripts/clock_enable.py
	$(CLOCK_ENABLE_TABLE) --registers $(CLOCK_ENABLE_DIR)/registers.tsv --dump $(CLOCK_ENABLE_DIR)/workload.vcd \
	  --log $(CLOCK_ENABLE_DIR)/workload.log --title "Clock enables of $(DESIGN) on the workload, written by make clock-enable" \
	  --text $@ --csv $(@:.txt=.csv)

# The report must fail on a dump cut short and on a register list that misses one group
clock-enable-case: $(CLOCK_ENABLE_DIR)/registers.tsv $(CLOCK_ENABLE_DIR)/workload.vcd $(CLOCK_ENABLE_NETLIST)
	@mkdir -p $(CLOCK_ENABLE_DIR)/cases
	@for defect in dump_cut group_dropped; do \
	  bad=$(CLOCK_ENABLE_DIR)/cases/$$defect; \
	  python3 tests/cases/clock_enable_broken.py $(CLOCK_ENABLE_DIR) $$bad $$defect || exit 1; \
	  if $(CLOCK_ENABLE_TABLE) --registers $$bad/registers.tsv --dump $$bad/workload.vcd --log $$bad/workload.log \
	    --text $$bad/clock_enable.txt --csv $$bad/clock_enable.csv > $$bad.log 2>&1; then \
	    echo "case clock-enable: the report PASSED with $$defect ($$bad.log)"; exit 1; \
	  fi; \
	  grep -h 'FAIL\|listed' $$bad.log | sed 's/^/    /'; \
	done
	@echo "case clock-enable: failed as it should on both"
