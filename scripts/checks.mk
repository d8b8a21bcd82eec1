# Own sign-off checks

include $(TOOLS_DIR)/sim_checks.mk

CHECKS_DIR ?= build/checks

# Inputs, the final layout unless pointed elsewhere
FINAL_NETLIST := $(FLOW_DIR)/$(DESIGN)_final.v
CHECK_NETLIST ?= $(FINAL_NETLIST)
SCAN_NETLIST ?= $(CHECK_NETLIST)
COMPARE_NETLIST ?= $(CHECK_NETLIST)
COMPARE_IHP_NETLIST ?= $(IHP_NETLIST)
CLOCK_DB ?= $(FINAL_DEF)
LAYOUT_DEF ?= $(FINAL_DEF)
ANTENNA_GDS ?= $(FINAL_GDS)

# The final netlist and DEF are written with the final GDS
$(FINAL_NETLIST) $(FINAL_DEF): $(FINAL_GDS) ;

# Bench sources as the design description lists them
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_RUNS_FILE := tb/runs.txt

OWN_CHECKS ?= xcheck scan-shift clock-report ihp-compare layout-check ihp-bench check-views count-flops spare-clock \
	decap-report count-spares equiv-final antenna-gds
.PHONY: own-checks check-cases xcheck scan-shift clock-report ihp-compare layout-check ihp-bench-runs count-flops \
	compare-cases

# Checks run by a target of another name
CHECK_TARGET_ihp-bench ?= ihp-bench-runs

# Every check, with one verdict line each
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for entry in $(foreach check,$(OWN_CHECKS),$(check):$(or $(CHECK_TARGET_$(check)),$(check))); do \
	  check=$${entry%%:*}; \
	  target=$${entry#*:}; \
	  log=$(CHECKS_DIR)/$$check.log; \
	  start=$$SECONDS; \
	  echo "own-checks: $$check ..."; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); tail -n 15 $$log | sed 's/^/    /'; fi; \
	  echo "$$verdict $$check ($$((SECONDS - start)) s, $$log)"; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]

# Four-state netlist run from X through both resets
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_PLUSARGS ?= +expected_id=7dc00004 +read_status
xcheck: $(CHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: $(CHECK_NETLIST) from X, both resets at their minimum length"
	@$(call sim_sky130_netlist,$(XCHECK_DIR)/xcheck,xcheck_tb,scripts/xcheck_tb.sv $(CHECK_NETLIST) $(SRAM_MODELS),$(XCHECK_PLUSARGS)); \
	status=$$?; \
	grep -h 'xcheck: \|^XCHECK' $(XCHECK_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
	  echo "xcheck: FAIL (exit $$status, $(XCHECK_DIR)/xcheck.log)"; exit 1; \
	fi

# Chains traced in the netlist, then shifted at 50 ns
SCAN_DIR = $(CHECKS_DIR)/scan
scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/chains.txt $(if $(SPARES_USED),--used $(SPARES_USED))
	@echo "scan-shift: shifting every chain of $(SCAN_NETLIST)"
	@$(call sim_sky130_netlist,$(SCAN_DIR)/shift,scan_shift_tb,scripts/scan_shift_tb.sv $(SCAN_NETLIST) $(SRAM_MODELS),$$(cat $(SCAN_DIR)/chains.txt)); \
	status=$$?; \
	grep -h 'scan shift: \|^SCAN SHIFT' $(SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log; then \
	  echo "scan-shift: FAIL (exit $$status, $(SCAN_DIR)/shift.log)"; exit 1; \
	fi

# Clock arrivals at both corners
CLOCK_DIR = $(CHECKS_DIR)/clock
clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@for corner in slow typical fast; do \
	  CORNER=$$corner CLOCK_DB=$(CLOCK_DB) SETUP_DIR=$(SETUP_DIR) SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=$(CLOCK_DIR)/$$corner.txt $(PNR) -threads $(NUM_CORES) -exit scripts/clock_report.tcl \
	  > $(CLOCK_DIR)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep -h '^clock report' $(CLOCK_DIR)/$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^clock report: written' $(CLOCK_DIR)/$$corner.log; then \
	    echo "clock-report: FAIL at the $$corner corner (exit $$status, $(CLOCK_DIR)/$$corner.log)"; exit 1; \
	  fi; \
	done
	@{ cat $(CLOCK_DIR)/slow.txt; tail -n +2 $(CLOCK_DIR)/typical.txt; tail -n +2 $(CLOCK_DIR)/fast.txt; } > $(CLOCK_DIR)/clock_report.txt
	@echo "clock-report: $(CLOCK_DIR)/clock_report.txt"

# Constant, duplicate and unread flops of the synthesized netlist, with its size by unit
COUNT_NETLIST ?= $(NETLIST)
COUNT_DIR ?= $(CHECKS_DIR)/count_flops
KIT_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
count-flops: $(COUNT_NETLIST)
	@mkdir -p $(COUNT_DIR)
	python3 scripts/count_flops.py $(COUNT_NETLIST) --liberty $(KIT_SLOW_LIB) \
	  $(foreach lib,$(filter %.lib,$(SETUP_FILES)),--macro $(lib)) \
	  $(if $(COUNT_USED),--used $(COUNT_USED)) --work $(COUNT_DIR) --report $(COUNT_DIR)/report.txt --check

# The same count of the final netlist, which names the spare groups apart and holds them to their rules
# A metal-only change names the spares that it took in SPARES_USED, and those join the design's cells.
SPARES_USED ?=
.PHONY: count-spares
count-spares: $(CHECK_NETLIST) $(SPARES_USED)
	$(MAKE) --no-print-directory count-flops COUNT_NETLIST=$(CHECK_NETLIST) COUNT_DIR=$(CHECKS_DIR)/count_final \
	  COUNT_USED=$(SPARES_USED)

# Output streams of the sky130 and IHP netlists, word for word
# Each run is named in COMPARE_RUNS and has its plusargs in COMPARE_PLUSARGS_<run>. The overload run must show
# DROPPED in some trailer, or it would not exercise the trailer flag.
COMPARE_DIR = $(CHECKS_DIR)/compare
COMPARE_SOURCES = $(BENCH_FILES) scripts/stream_monitor.sv
COMPARE_RUNS ?= workload overload
COMPARE_PLUSARGS_workload := +test=workload
COMPARE_PLUSARGS_overload := +test=overload +overload_width=1024 +overload_cycles=12000
COMPARE_DROPPED_RUNS := overload

ihp-compare: $(COMPARE_NETLIST) $(COMPARE_IHP_NETLIST)
	@failed=0; \
	for entry in $(foreach run,$(COMPARE_RUNS),'$(run):$(COMPARE_PLUSARGS_$(run))'); do \
	  run=$${entry%%:*}; \
	  plusargs=$${entry#*:}; \
	  folder=$(COMPARE_DIR)/$$run; \
	  mkdir -p $$folder; \
	  echo "ihp-compare: $$run ($$plusargs) on $(COMPARE_NETLIST)"; \
	  $(call sim_sky130_netlist,$$folder/sky130,$(BENCH_TOP),$(COMPARE_SOURCES) $(COMPARE_NETLIST) $(SRAM_MODELS),$$plusargs); \
	  echo "ihp-compare: sky130 run ended with exit $$? and $$(grep -h '^BENCH' $$folder/sky130.log)"; \
	  echo "ihp-compare: $$run ($$plusargs) on $(COMPARE_IHP_NETLIST)"; \
	  $(call sim_ihp_netlist,$$folder/ihp,$(BENCH_TOP),$(COMPARE_SOURCES) $(COMPARE_IHP_NETLIST),$$plusargs); \
	  echo "ihp-compare: IHP run ended with exit $$? and $$(grep -h '^BENCH' $$folder/ihp.log)"; \
	  finished=1; \
	  for kit in sky130 ihp; do \
	    if ! grep -q '^BENCH ' $$folder/$$kit.log; then \
	      echo "ihp-compare: FAIL the $$kit $$run run did not finish ($$folder/$$kit.log)"; finished=0; \
	    fi; \
	    sed -n 's/^STREAM [0-9]* //p' $$folder/$$kit.log > $$folder/$$kit.stream; \
	  done; \
	  options=; \
	  case " $(COMPARE_DROPPED_RUNS) " in *" $$run "*) options=--require-dropped ;; esac; \
	  if [ $$finished -eq 0 ] || ! python3 scripts/compare_streams.py $$options $$folder/ihp.stream $$folder/sky130.stream; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ihp-compare: $$failed of $(words $(COMPARE_RUNS)) runs differ or failed"; \
	[ $$failed -eq 0 ]

# Keep-out, layers and pins of the routed DEF
LAYOUT_DIR = $(CHECKS_DIR)/layout
layout-check: $(LAYOUT_DEF)
	@mkdir -p $(LAYOUT_DIR)
	ROUTED_DEF=$(LAYOUT_DEF) SETUP_DIR=$(SETUP_DIR) $(PNR) -threads $(NUM_CORES) -exit scripts/check_layout.tcl \
	  2>&1 | tee $(LAYOUT_DIR)/layout.log | grep '^layout check'

# Antenna ratios of the final GDS, with the metal and gates inside the SRAMs
# The DEF only names the macro instance that each reported gate lies in.
ANTENNA_DIR = $(CHECKS_DIR)/antenna_gds
ANTENNA_DEF ?= $(FINAL_DEF)
.PHONY: antenna-gds antenna-gds-case
antenna-gds: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_DIR)
	$(ANTENNA_PYTHON) scripts/check_antenna_gds.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --out $(ANTENNA_DIR) \
	  --jobs $(ANTENNA_JOBS) $(if $(ANTENNA_DEF),--def $(ANTENNA_DEF) $(foreach name,$(SRAMS),--lef $(SETUP_DIR)/$(name).lef))
ANTENNA_TOP ?= $(DESIGN)
# A Python with the klayout module
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
# KLayout judges one layer in each process, on one core and in about 2 GB: four of them leave the memory
# that the sign-off command takes beside them
ANTENNA_JOBS ?= 4

# IHP netlist bench over every listed run
# Without the list the bench would run the workload alone, so a missing list fails.
ihp-bench-runs:
	@if [ ! -f $(BENCH_RUNS_FILE) ]; then echo "ihp-bench: FAIL no $(BENCH_RUNS_FILE) to run"; exit 1; fi
	@$(MAKE) --no-print-directory ihp-bench

# ---------------------------------------------------------------------------
# Bad inputs, each of which its check must fail
# ---------------------------------------------------------------------------

CASES_DIR = $(CHECKS_DIR)/cases

# Run a check on a bad input and pass when it fails
# Arguments: check, description, make variables.
define expect_failure
	@echo "case $(1): $(2)"
	@if $(MAKE) --no-print-directory $(1) CHECKS_DIR=$(CASES_DIR)/$(1) $(3) > $(CASES_DIR)/$(1).log 2>&1; then \
	  echo "case $(1): the check PASSED a bad input ($(CASES_DIR)/$(1).log)"; exit 1; \
	else \
	  grep -h 'FAIL' $(CASES_DIR)/$(1).log | grep -v '^make' | head -n 4 | sed 's/^/    /'; \
	  echo "case $(1): failed as it should"; \
	fi
endef

# The gate area script must fail on copies of the kit's netlist with a pin renamed, the macro's subcircuit
# removed, every transistor removed or the last line cut, and on a missing netlist
GATE_AREA_CASES = $(CASES_DIR)/gate_areas
GATE_AREA_MACRO := sky130_sram_1kbyte_1rw1r_32x256_8
GATE_AREA_NETLIST := $(SRAM_KIT)/spice/$(GATE_AREA_MACRO).spice
.PHONY: gate-areas-case
gate-areas-case:
	@mkdir -p $(GATE_AREA_CASES)
	sed '/^\.SUBCKT $(GATE_AREA_MACRO) /s/ csb0 / csb0_renamed /' $(GATE_AREA_NETLIST) > $(GATE_AREA_CASES)/pin_renamed.spice
	sed '/^\.SUBCKT $(GATE_AREA_MACRO) /,/^\.ENDS/d' $(GATE_AREA_NETLIST) > $(GATE_AREA_CASES)/macro_removed.spice
	grep -v 'sky130_fd_pr__' $(GATE_AREA_NETLIST) > $(GATE_AREA_CASES)/transistors_removed.spice
	head -n -1 $(GATE_AREA_NETLIST) > $(GATE_AREA_CASES)/last_line_cut.spice
	@for defect in pin_renamed macro_removed transistors_removed last_line_cut missing; do \
	  echo "case gate areas: $$defect"; \
	  log=$(GATE_AREA_CASES)/$$defect.log; \
	  if python3 flow/sram_gate_areas.py --macro $(GATE_AREA_MACRO) --netlist $(GATE_AREA_CASES)/$$defect.spice \
	    --lef $(SRAM_KIT)/lef/$(GATE_AREA_MACRO).lef --output $(GATE_AREA_CASES)/$$defect.lef > $$log 2>&1; then \
	    echo "case gate areas: the script PASSED a netlist with $$defect ($$log)"; exit 1; \
	  fi; \
	  grep -q '^gate areas: FAIL' $$log || { echo "case gate areas: the script stopped without its message ($$log)"; exit 1; }; \
	  grep -h 'FAIL' $$log | head -n 2 | sed 's/^/    /'; \
	done
	@echo "case gate areas: failed on each bad input as it should"

# The GDS antenna check must fail on a gate with 100 um of met3 and no diffusion, and on a missing GDS
antenna-gds-case:
	@mkdir -p $(CASES_DIR)
	$(ANTENNA_PYTHON) tests/cases/antenna_long_met3.py $(CASES_DIR)/antenna_long_met3.gds
	$(call expect_failure,antenna-gds,a gate with 100 um of met3,ANTENNA_GDS=$(CASES_DIR)/antenna_long_met3.gds ANTENNA_TOP=antenna_case ANTENNA_DEF=)
	@grep -q 'met3 .* on long_met3' $(CASES_DIR)/antenna-gds.log || { echo "case antenna-gds: the met3 net is not named"; exit 1; }
	$(call expect_failure,antenna-gds,a missing GDS,ANTENNA_GDS=$(CASES_DIR)/no_such.gds ANTENNA_TOP=antenna_case ANTENNA_DEF=)

check-cases: $(CHECK_NETLIST) $(SCAN_NETLIST) $(CLOCK_DB) $(LAYOUT_DEF)
	@mkdir -p $(CASES_DIR)
	$(MAKE) --no-print-directory check-floorplan-case CHECKS_DIR=$(CHECKS_DIR)
	$(MAKE) --no-print-directory check-views-case CHECKS_DIR=$(CHECKS_DIR)
	$(MAKE) --no-print-directory gate-areas-case CHECKS_DIR=$(CHECKS_DIR)
	$(MAKE) --no-print-directory antenna-gds-case CHECKS_DIR=$(CHECKS_DIR)
	python3 tests/cases/flop_copied.py $(NETLIST) $(CASES_DIR)/flop_copied.v
	$(call expect_failure,count-flops,one flop copied and one tied to a constant,COUNT_NETLIST=$(CASES_DIR)/flop_copied.v)
	python3 tests/cases/spare_rules_broken.py chain $(CHECK_NETLIST) $(CASES_DIR)/spare_chain.v
	$(call expect_failure,scan-shift,a spare flop stitched into a chain,SCAN_NETLIST=$(CASES_DIR)/spare_chain.v)
	$(call expect_failure,count-flops,a spare flop stitched into a chain,COUNT_NETLIST=$(CASES_DIR)/spare_chain.v)
	python3 tests/cases/spare_rules_broken.py clock $(CHECK_NETLIST) $(CASES_DIR)/spare_clock.v
	$(call expect_failure,scan-shift,a spare flop clocked from a clock net,SCAN_NETLIST=$(CASES_DIR)/spare_clock.v)
	$(call expect_failure,count-flops,a spare flop clocked from a clock net,COUNT_NETLIST=$(CASES_DIR)/spare_clock.v)
	python3 tests/cases/spare_rules_broken.py output $(CHECK_NETLIST) $(CASES_DIR)/spare_output.v
	$(call expect_failure,count-flops,a spare output on a net,COUNT_NETLIST=$(CASES_DIR)/spare_output.v)
	python3 tests/cases/spare_rules_broken.py three_flops $(CHECK_NETLIST) $(CASES_DIR)/spare_three_flops.v
	$(call expect_failure,count-flops,a spare group with three flops,COUNT_NETLIST=$(CASES_DIR)/spare_three_flops.v)
	python3 tests/cases/reset_tied_off.py $(CHECK_NETLIST) $(CASES_DIR)/reset_tied_off.v
	$(call expect_failure,xcheck,reset of a derandomizer count flop tied off,CHECK_NETLIST=$(CASES_DIR)/reset_tied_off.v)
	python3 tests/cases/scan_link_broken.py $(SCAN_NETLIST) $(CASES_DIR)/scan_data_cut.v SCD
	$(call expect_failure,scan-shift,scan data of one flop tied low,SCAN_NETLIST=$(CASES_DIR)/scan_data_cut.v)
	python3 tests/cases/scan_link_broken.py $(SCAN_NETLIST) $(CASES_DIR)/scan_enable_cut.v SCE
	$(call expect_failure,scan-shift,scan enable of one flop tied low,SCAN_NETLIST=$(CASES_DIR)/scan_enable_cut.v)
	GOOD_DB=$(CLOCK_DB) BAD_DB=$(CASES_DIR)/clock_sink_cut$(suffix $(CLOCK_DB)) SETUP_DIR=$(SETUP_DIR) \
	  $(PNR) -threads $(NUM_CORES) -exit tests/cases/clock_sink_cut.tcl
	$(call expect_failure,clock-report,one flop cut off its clock,CLOCK_DB=$(CASES_DIR)/clock_sink_cut$(suffix $(CLOCK_DB)))
	python3 tests/cases/met2_in_keepout.py $(LAYOUT_DEF) $(CASES_DIR)/met2_in_keepout.def
	$(call expect_failure,layout-check,met2 wire in the keep-out,LAYOUT_DEF=$(CASES_DIR)/met2_in_keepout.def)
	$(MAKE) --no-print-directory compare-cases CHECKS_DIR=$(CHECKS_DIR)
	$(MAKE) --no-print-directory spare-clock-case CHECKS_DIR=$(CHECKS_DIR)
	$(MAKE) --no-print-directory decap-report-case CHECKS_DIR=$(CHECKS_DIR)
	@echo "check-cases: every check failed on its bad input"

# The comparison must fail on a truncated, an edited, an empty and a missing stream of each run, and for a run
# that must show DROPPED, on a stream with the flag cleared in one trailer and on two streams without it
compare-cases:
	@for run in $(COMPARE_RUNS); do \
	  folder=$(COMPARE_DIR)/$$run; \
	  cases=$(CASES_DIR)/compare_$$run; \
	  test -s $$folder/sky130.stream || { echo "case ihp-compare: run ihp-compare first ($$folder)"; exit 1; }; \
	  mkdir -p $$cases; \
	  python3 tests/cases/stream_edited.py $$folder/sky130.stream $$cases || exit 1; \
	  : > $$cases/empty.stream; \
	  rm -f $$cases/missing.stream; \
	  pairs="$$folder/ihp.stream:$$cases/truncated.stream $$folder/ihp.stream:$$cases/edited.stream"; \
	  pairs="$$pairs $$folder/ihp.stream:$$cases/empty.stream $$folder/ihp.stream:$$cases/missing.stream"; \
	  options=; \
	  case " $(COMPARE_DROPPED_RUNS) " in *" $$run "*) \
	    options=--require-dropped; \
	    python3 tests/cases/stream_dropped_cleared.py $$folder/sky130.stream $$cases || exit 1; \
	    pairs="$$pairs $$folder/ihp.stream:$$cases/dropped_one_cleared.stream"; \
	    pairs="$$pairs $$cases/dropped_all_cleared.stream:$$cases/dropped_all_cleared.stream" ;; \
	  esac; \
	  for pair in $$pairs; do \
	    candidate=$${pair#*:}; \
	    echo "case ihp-compare: $$run, $$(basename $$candidate)"; \
	    if python3 scripts/compare_streams.py $$options $${pair%%:*} $$candidate > $$candidate.log 2>&1; then \
	      echo "case ihp-compare: the comparison PASSED $$candidate ($$candidate.log)"; exit 1; \
	    fi; \
	    grep -h 'FAIL' $$candidate.log | sed 's/^/    /'; \
	  done; \
	done
	@echo "case ihp-compare: failed on each bad stream as it should"

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

# Clock branch within reach of each spare group, with a clkbuf_8 input and its wire added, at ss and tt
# The layout may also be a database after the tree is built, with SPARE_CLOCK_PARASITICS=estimate.
SPARE_CLOCK_DEF ?= $(FINAL_DEF)
SPARE_CLOCK_SDC ?= $(FUNC_SDC)
SPARE_CLOCK_PARASITICS ?= extract
SPARE_CLOCK_TYPICAL_LIMIT ?= 0.150
SPARE_CLOCK_MARGIN_PCT ?= 0
SPARE_CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80
SPARE_CLOCK_DIR = $(CHECKS_DIR)/spare_clock
.PHONY: spare-clock spare-clock-case

spare-clock: $(SPARE_CLOCK_DEF)
	@mkdir -p $(SPARE_CLOCK_DIR)
	@for corner in $(SPARE_CLOCK_CORNERS); do \
	  log=$(SPARE_CLOCK_DIR)/$$corner.log; \
	  CORNER=$$corner SDC_FILE=$(SPARE_CLOCK_SDC) LAYOUT_FILE=$(SPARE_CLOCK_DEF) PARASITICS=$(SPARE_CLOCK_PARASITICS) \
	  TYPICAL_LIMIT=$(SPARE_CLOCK_TYPICAL_LIMIT) MARGIN_PCT=$(SPARE_CLOCK_MARGIN_PCT) SETUP_DIR=$(SETUP_DIR) REPORT_DIR=$(SPARE_CLOCK_DIR) \
	  $(PNR) -threads $(NUM_CORES) -exit scripts/check_spare_clock.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^spare clock' $$log | grep -v ': level '; \
	  if [ $$status -ne 0 ] || ! grep -q '^spare clock: table written' $$log; then \
	    grep -h 'ERROR\|^Error' $$log | head -n 2; \
	    echo "spare-clock: FAIL at $$corner (exit $$status, $$log)"; exit 1; \
	  fi; \
	done
	python3 scripts/spare_clock_table.py $(foreach corner,$(SPARE_CLOCK_CORNERS),$(SPARE_CLOCK_DIR)/spare_clock_$(corner).txt) \
	  --output $(SPARE_CLOCK_DIR)/spare_clock.txt

# The check must fail where no branch keeps the limit, here the clock-path limit tightened to 0.1 ns
spare-clock-case: $(SPARE_CLOCK_DEF)
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/clock_limit_tightened.py $(FUNC_SDC) $(CASES_DIR)/spare_limit_tightened.sdc 0.1
	$(call expect_failure,spare-clock,clock-path slew limit tightened to 0.1 ns,SPARE_CLOCK_SDC=$(CASES_DIR)/spare_limit_tightened.sdc)

# Decoupling capacitance of the decap fill, by cell size and region
DECAP_DEF ?= $(FINAL_DEF)
DECAP_SPICE ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
DECAP_DIR = $(CHECKS_DIR)/decap
.PHONY: decap-report decap-report-case

decap-report: $(DECAP_DEF)
	@mkdir -p $(DECAP_DIR)
	python3 scripts/decap_capacitance.py --def $(DECAP_DEF) --spice $(DECAP_SPICE) \
	  $(foreach name,$(SRAMS),--lef $(SETUP_DIR)/$(name).lef) --work $(DECAP_DIR) --report $(DECAP_DIR)/report.txt

# The report must fail on a cell SPICE view without decap_8
decap-report-case: $(DECAP_DEF)
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/decap_spice_broken.py $(DECAP_SPICE) $(CASES_DIR)/decap_spice_broken.spice sky130_fd_sc_hd__decap_8
	$(call expect_failure,decap-report,decap_8 removed from the cell SPICE view,DECAP_SPICE=$(CASES_DIR)/decap_spice_broken.spice)
