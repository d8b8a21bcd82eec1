# tdc_evb build

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := tdc_evb
NUM_CORES ?= 4
DERAND_DEPTH ?= 16

# ---------------------------------------------------------------------------
# Physical flow: synthesis through global placement
# ---------------------------------------------------------------------------

FLOW_DIR ?= build/flow
# Sources in the order that the design description lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/tdc_evb_func.sdc
SHIFT_SDC := constraints/tdc_evb_shift.sdc

STAMPS := $(FLOW_DIR)/stamps
SETUP_DIR := $(FLOW_DIR)/setup
SYNTH_DIR := $(FLOW_DIR)/synth
RESULTS := $(FLOW_DIR)/results/sky130hd/$(DESIGN)/base
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACED_DB := $(RESULTS)/3_3_place_gp.odb
PLACED_DEF := $(FLOW_DIR)/$(DESIGN)_placed.def
LEGAL_DB := $(RESULTS)/3_5_place_dp.odb
LEGAL_DEF := $(FLOW_DIR)/$(DESIGN)_legal.def
ROUTE_FILES := flow/config.mk flow/cts.tcl flow/cts_repair.tcl flow/grt_setup.tcl flow/grt_antennas.tcl \
	flow/decap.tcl flow/gate_clones.tcl flow/spares_reach.tcl flow/spares_setup.tcl scripts/check_spare_clock.tcl scripts/spare_clock_table.py $(FUNC_SDC)
ROUTED_DB := $(RESULTS)/5_route.odb
ROUTE_DB := $(FLOW_DIR)/$(DESIGN)_route.odb
ROUTE_DEF := $(FLOW_DIR)/$(DESIGN)_route.def
ECO_DB := $(FLOW_DIR)/$(DESIGN)_eco.odb
FINAL_DEF := $(FLOW_DIR)/$(DESIGN)_final.def
FINAL_GDS := $(FLOW_DIR)/$(DESIGN)_final.gds

SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SETUP_FILES := $(foreach name,$(SRAMS),$(SETUP_DIR)/$(name).lef $(SETUP_DIR)/$(name)_TT_1p8V_25C.lib)
FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/spares.tcl flow/spares_setup.tcl $(FUNC_SDC)
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/spares_move.tcl flow/spares_setup.tcl $(FUNC_SDC)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_BUILD=$(CURDIR)/$(FLOW_DIR) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	NUM_CORES=$(NUM_CORES)

# Content stamps
# A stage reruns when the hash of its input files and settings changes, whatever the files' dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE setup synth floorplan place legal route eco final handoff clock-slew clock-slew-case layout-image timing ci-flow check-floorplan check-floorplan-case

setup: $(SETUP_DIR)/source.txt
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)
legal: $(LEGAL_DEF)
route: $(ROUTE_DEF)
eco: $(ECO_DB)
final: $(FINAL_GDS)

# Kit copies
$(STAMPS)/setup.hash: FORCE
	$(call stamp,flow/setup_sky130.tcl flow/sram_gate_areas.py $(foreach name,$(SRAMS),$(SRAM_KIT)/lef/$(name).lef \
	  $(SRAM_KIT)/lib/$(name)_TT_1p8V_25C.lib $(SRAM_KIT)/spice/$(name).spice),)

$(SETUP_DIR)/source.txt: $(STAMPS)/setup.hash
	tclsh flow/setup_sky130.tcl $(SETUP_DIR)

# Synthesis
$(STAMPS)/synth.hash: $(SETUP_DIR)/source.txt FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(FUNC_SDC) $(SETUP_FILES),$(DERAND_DEPTH) $(SYNTH_EFFORT))

$(NETLIST): $(STAMPS)/synth.hash
	@echo "synth: $(words $(RTL_FILES)) source files, DERAND_DEPTH=$(DERAND_DEPTH)"
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN) SYNTH_OUTPUT=$(SYNTH_DIR) SETUP_DIR=$(SETUP_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="DERAND_DEPTH=$(DERAND_DEPTH)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_MACRO_LIBS="$(filter %.lib,$(SETUP_FILES))" SYNTH_MACRO_LEFS="$(filter %.lef,$(SETUP_FILES))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, macros, pins, taps, grid and scan swap
$(STAMPS)/floorplan.hash: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_FILES) $(SETUP_FILES),)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	DATABASE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(FLOW_DIR)/$(DESIGN)_floorplan.def $(PNR) -exit flow/write_def.tcl
	cp $(RESULTS)/2_floorplan.odb $(FLOW_DIR)/$(DESIGN)_floorplan.odb

# Global placement and scan stitching
$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,$(STAMPS)/floorplan.hash $(PLACE_FILES),)

$(PLACED_DB): $(STAMPS)/place.hash $(FLOORPLAN_DB)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_DEF): $(PLACED_DB)
	DATABASE=$(PLACED_DB) DEF_FILE=$(PLACED_DEF) $(PNR) -exit flow/write_def.tcl
	cp $(PLACED_DB) $(FLOW_DIR)/$(DESIGN)_placed.odb

# Repair and legal placement
$(LEGAL_DB): $(PLACED_DB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp

$(LEGAL_DEF): $(LEGAL_DB)
	DATABASE=$(LEGAL_DB) DEF_FILE=$(LEGAL_DEF) $(PNR) -exit flow/write_def.tcl
	cp $(LEGAL_DB) $(FLOW_DIR)/$(DESIGN)_legal.odb

# Clock trees, timing repair, routing and filler cells

$(STAMPS)/route.hash: $(LEGAL_DB) FORCE
	$(call stamp,$(LEGAL_DB) $(ROUTE_FILES),)

# Each spare group must have a clock branch within reach once the tree is built. A group that has none moves
# beside a branch that serves another group, and the check runs again. On the estimate before routing the
# check keeps 4% of each limit in hand (scripts/check_spare_clock.tcl).
SPARE_CTS_CHECKS := $(FLOW_DIR)/checks_cts
SPARE_CTS_CLOCK = $(MAKE) --no-print-directory spare-clock SPARE_CLOCK_DEF=$(RESULTS)/4_cts.odb \
	SPARE_CLOCK_PARASITICS=estimate SPARE_CLOCK_MARGIN_PCT=4 CHECKS_DIR=$(SPARE_CTS_CHECKS)
$(ROUTED_DB): $(STAMPS)/route.hash
	$(ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	@if ! $(SPARE_CTS_CLOCK); then \
	  test -s $(SPARE_CTS_CHECKS)/spare_clock/spare_clock.txt || exit 1; \
	  DATABASE=$(RESULTS)/4_cts.odb TABLE=$(SPARE_CTS_CHECKS)/spare_clock/spare_clock.txt FLOW_SCRIPTS=$(CURDIR)/flow \
	    $(PNR) -exit flow/spares_reach.tcl 2>&1 | tee $(FLOW_DIR)/spares_reach.log || exit 1; \
	  $(SPARE_CTS_CLOCK) || exit 1; \
	fi
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ROUTE_DEF): $(ROUTED_DB)
	DATABASE=$(ROUTED_DB) DEF_FILE=$(ROUTE_DEF) $(PNR) -exit flow/write_def.tcl
	cp $(ROUTED_DB) $(ROUTE_DB)

# Timing ECO on the routed design
$(STAMPS)/eco.hash: $(ROUTE_DEF) FORCE
	$(call stamp,$(ROUTE_DB) flow/eco.tcl $(FUNC_SDC),)

$(ECO_DB): $(STAMPS)/eco.hash
	DATABASE=$(ROUTE_DB) OUTPUT_DB=$@ SDC_FILE=$(FUNC_SDC) SETUP_DIR=$(SETUP_DIR) REPORT_DIR=$(FLOW_DIR) \
	$(PNR) -threads $(NUM_CORES) -exit flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log

# Final database, DEF, netlist and GDS
# The flow streams the GDS from 6_final.def, and the pin shapes are then copied to the drawing datatype.
$(STAMPS)/final.hash: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) flow/final.tcl flow/gds_pins.py,)

$(FINAL_GDS): $(STAMPS)/final.hash
	DATABASE=$(ECO_DB) RESULTS_DIR=$(RESULTS) $(PNR) -exit flow/final.tcl
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(RESULTS)/6_final.gds $@
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.v $(FLOW_DIR)/$(DESIGN)_final.v

# Hand-off views
# Each corner's Liberty and SPEF come from a session of their own. The views are written from a copy of the
# functional constraints whose driving cell leaves the clock ports, since a clock port's driver can count into
# every arc of the model on top of the chip's own clock driver. The data inputs keep theirs, since the Liberty's
# tables take the input slew and those drivers leave it unchanged, so the views' constraints time the ports as the
# block's own do.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FILES := flow/handoff.tcl flow/handoff_lef.tcl $(FUNC_SDC) $(SHIFT_SDC) constraints/ihp/tdc_evb_ihp.sdc \
	$(wildcard rtl/sky130/*.sv rtl/ihp/*.sv)

.PHONY: check-views check-views-case

# Views of one layout: folder, database, DEF, GDS, netlist and IHP netlist
define write_views
	@mkdir -p $(1)/rtl/sky130 $(1)/rtl/ihp $(1)/constraints/ihp
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $(FUNC_SDC) > $(1)/$(DESIGN)_views.sdc
	@grep -q '^set_driving_cell.*-no_clocks' $(1)/$(DESIGN)_views.sdc || \
	  { echo "handoff: no driving cell on all inputs in $(FUNC_SDC) to take off the clock ports"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner DATABASE=$(2) SDC_FILE=$(1)/$(DESIGN)_views.sdc \
	  SETUP_DIR=$(SETUP_DIR) OUTPUT_DIR=$(1) $(PNR) -exit flow/handoff.tcl || exit 1; \
	done
	DATABASE=$(2) LEF_FILE=$(1)/$(DESIGN).lef $(PNR) -exit flow/handoff_lef.tcl
	cp $(2) $(1)/$(DESIGN).odb
	cp $(3) $(1)/$(DESIGN).def
	cp $(4) $(1)/$(DESIGN).gds
	cp $(5) $(1)/$(DESIGN).v
	cp $(6) $(1)/
	cp $(FUNC_SDC) $(SHIFT_SDC) $(1)/constraints/
	cp constraints/ihp/*.sdc $(1)/constraints/ihp/
	cp rtl/sky130/*.sv $(1)/rtl/sky130/
	cp rtl/ihp/*.sv $(1)/rtl/ihp/
	@cd $(1) && find . -type f ! -name manifest.txt -printf '%P %s\n' | sort \
	  | awk 'BEGIN { printf "%-44s %14s\n", "View", "Bytes" } { printf "%-44s %14d\n", $$1, $$2 }' > manifest.txt
	@cat $(1)/manifest.txt
endef

# The IHP netlist's rule is read further down, so the folder names it by its phony target.
$(HANDOFF_DIR)/manifest.txt: $(FINAL_GDS) $(HANDOFF_FILES) | ihp
	$(call write_views,$(HANDOFF_DIR),$(RESULTS)/6_final.odb,$(FINAL_DEF),$(FINAL_GDS),$(FLOW_DIR)/$(DESIGN)_final.v,$(IHP_NETLIST))

handoff: $(HANDOFF_DIR)/manifest.txt

# View check
# The abstract against the routed DEF, each Liberty's pins against the netlist, and the port slack of the
# Liberty in a wrapper against the routed block's at ss and ff.
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
check-views: $(HANDOFF_DIR)/manifest.txt
	python3 scripts/check_views.py --views $(HANDOFF_DIR) --setup $(SETUP_DIR) --pnr $(PNR) \
	  --threads $(NUM_CORES) --out $(VIEWS_CHECK_DIR)

# The check must fail on views with two pins swapped in the abstract, and on the hit inputs' setup raised at ss
check-views-case: $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(CHECKS_DIR)/cases
	@for defect in pins_swapped setup_raised; do \
	  bad=$(CHECKS_DIR)/cases/views_$$defect; \
	  python3 tests/cases/views_edited.py $(HANDOFF_DIR) $$bad $$defect || exit 1; \
	  echo "case check-views: $$defect"; \
	  if python3 scripts/check_views.py --views $$bad --setup $(SETUP_DIR) --pnr $(PNR) \
	    --threads $(NUM_CORES) --out $$bad/check > $$bad.log 2>&1; then \
	    echo "case check-views: the check PASSED views with $$defect ($$bad.log)"; exit 1; \
	  fi; \
	  grep -h 'FAIL' $$bad.log | head -n 4 | sed 's/^/    /'; \
	done
	@echo "case check-views: failed on each bad input as it should"

# Layout picture for the documents
# The router draws no picture, so the open OpenROAD reads the final DEF. A yellow ring marks each spare group,
# red lines and rings the clock's root, trunk, ribs and taps, and the image is cut to 64 colours.
LAYOUT_IMAGE_DEF ?= $(FINAL_DEF)
layout-image: $(LAYOUT_IMAGE_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(LAYOUT_IMAGE_DEF) SETUP_DIR=$(SETUP_DIR) IMAGE_FILE=$(FLOW_DIR)/layout.png \
	openroad -exit flow/layout_image.tcl
	python3 flow/spare_marks.py $(LAYOUT_IMAGE_DEF) $(FLOW_DIR)/layout.png > $(FLOW_DIR)/spare_marks.txt
	python3 flow/clock_marks.py $(LAYOUT_IMAGE_DEF) $(FLOW_DIR)/layout.png > $(FLOW_DIR)/clock_marks.txt
	convert $(FLOW_DIR)/layout.png -fill none -stroke yellow -strokewidth 2 -draw "$$(cat $(FLOW_DIR)/spare_marks.txt)" \
	  -stroke red -strokewidth 3 -draw "$$(cat $(FLOW_DIR)/clock_marks.txt)" -colors 64 doc/layout.png

# Clock-tree slew of the final layout at each corner and mode
CLOCK_SLEW_DEF ?= $(FINAL_DEF)
CLOCK_SLEW_SDCS ?= $(FUNC_SDC) $(SHIFT_SDC)
CLOCK_SLEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

clock-slew: $(CLOCK_SLEW_DEF)
	@mkdir -p $(CHECKS_DIR)/clock_slew
	@failed=0; runs=0; \
	for sdc in $(CLOCK_SLEW_SDCS); do \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    runs=$$((runs + 1)); \
	    log=$(CHECKS_DIR)/clock_slew/$$(basename $$sdc .sdc)_$$corner.log; \
	    CORNER=$$corner SDC_FILE=$$sdc DEF_FILE=$(CLOCK_SLEW_DEF) SETUP_DIR=$(SETUP_DIR) \
	    REPORT_DIR=$(CHECKS_DIR)/clock_slew $(PNR) -threads $(NUM_CORES) -exit scripts/check_clock_slew.tcl > $$log 2>&1 \
	      || { failed=$$((failed + 1)); grep -h 'ERROR\|^Error' $$log | head -n 2; }; \
	    grep -h '^clock slew' $$log | tail -n 12; \
	  done; \
	done; \
	echo "clock-slew: $$failed of $$runs corner and mode runs failed"; \
	[ $$failed -eq 0 ]

# The check must fail where the tree misses the limit, here a limit tightened to 0.1 ns
clock-slew-case: $(CLOCK_SLEW_DEF)
	@mkdir -p $(CHECKS_DIR)/cases
	python3 tests/cases/clock_limit_tightened.py $(FUNC_SDC) $(CHECKS_DIR)/cases/clock_limit_tightened.sdc 0.1
	@if $(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DEF=$(CLOCK_SLEW_DEF) CLOCK_SLEW_CORNERS=ss_100C_1v60 \
	  CLOCK_SLEW_SDCS=$(CHECKS_DIR)/cases/clock_limit_tightened.sdc CHECKS_DIR=$(CHECKS_DIR)/cases \
	  > $(CHECKS_DIR)/cases/clock_slew.log 2>&1; then \
	  echo "case clock-slew: the check PASSED a tightened limit"; exit 1; \
	fi
	@grep -h 'FAIL\|worst' $(CHECKS_DIR)/cases/clock_slew.log | head -n 4
	@echo "case clock-slew: failed as it should"

# Timing at both corners, of the placed design or of TIMING_STAGE=legal
TIMING_STAGE ?= placed
timing: $(FLOW_DIR)/$(DESIGN)_$(TIMING_STAGE).def
	@mkdir -p $(FLOW_DIR)/timing_$(TIMING_STAGE)
	DATABASE=$(FLOW_DIR)/$(DESIGN)_$(TIMING_STAGE).odb SDC_FILE=$(FUNC_SDC) SETUP_DIR=$(SETUP_DIR) \
	REPORT_DIR=$(FLOW_DIR)/timing_$(TIMING_STAGE) $(PNR) -exit flow/report_timing.tcl 2>&1 \
	| tee $(FLOW_DIR)/timing_$(TIMING_STAGE)/timing.log

# Checks on the placed design
check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) SETUP_DIR=$(SETUP_DIR) FLOW_CONFIG=flow/config.mk $(PNR) -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a netlist grown past the tolerance, a macro in the keep-out, a moved outline
# and each broken spare rule
FLOORPLAN_CASES := $(CHECKS_DIR)/cases/floorplan
SPARE_DEF_CASES := placed halo keepout off_row north_two_flops too_few isolated chain clock
check-floorplan-case: $(PLACED_DEF)
	@mkdir -p $(FLOORPLAN_CASES)
	python3 tests/cases/cells_added.py $(PLACED_DEF) $(FLOORPLAN_CASES)/cells_added.def 0.2
	@for defect in $(SPARE_DEF_CASES); do \
	  python3 tests/cases/spare_rules_broken.py $$defect $(PLACED_DEF) $(FLOORPLAN_CASES)/spare_$$defect.def || exit 1; \
	done
	PLACED_DEF=$(PLACED_DEF) BAD_DEF=$(FLOORPLAN_CASES)/macro_in_keepout.def SETUP_DIR=$(SETUP_DIR) \
	  $(PNR) -exit tests/cases/macro_in_keepout.tcl > $(FLOORPLAN_CASES)/macro_in_keepout.log 2>&1
	sed 's/^export DIE_AREA = .*/export DIE_AREA = 0 0 2990.00 1868.75/' flow/config.mk > $(FLOORPLAN_CASES)/outline_moved.mk
	@for pair in cells_added.def:flow/config.mk macro_in_keepout.def:flow/config.mk \
	  $(foreach defect,$(SPARE_DEF_CASES),spare_$(defect).def:flow/config.mk) \
	  $(abspath $(PLACED_DEF)):$(FLOORPLAN_CASES)/outline_moved.mk; do \
	  def=$${pair%%:*}; config=$${pair#*:}; \
	  case $$def in /*) ;; *) def=$(FLOORPLAN_CASES)/$$def ;; esac; \
	  log=$(FLOORPLAN_CASES)/$$(basename $$def .def)_$$(basename $$config .mk).log; \
	  echo "case check-floorplan: $$(basename $$def) with $$(basename $$config)"; \
	  if PLACED_DEF=$$def SETUP_DIR=$(SETUP_DIR) FLOW_CONFIG=$$config $(PNR) -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "case check-floorplan: the check PASSED a bad input ($$log)"; exit 1; \
	  fi; \
	  grep -h 'FAIL' $$log | head -n 3 | sed 's/^/    /'; \
	done
	@echo "case check-floorplan: failed on each bad input as it should"

# Names in the constraints that match nothing only warn, so the log is searched for them.
ci-flow: $(PLACED_DEF)
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		log=$(FLOW_DIR)/check_$$(basename $$sdc .sdc).log; \
		PLACED_DEF=$(PLACED_DEF) SDC_FILE=$$sdc SETUP_DIR=$(SETUP_DIR) $(PNR) -exit flow/check_flow.tcl 2>&1 | tee $$log || exit 1; \
		if grep -E "STA-[0-9]+.*(not found|does nothing)" $$log; then echo "ci-flow: $$sdc names something that is not in the design"; exit 1; fi; \
	done
	PLACED_DEF=$(PLACED_DEF) SETUP_DIR=$(SETUP_DIR) FLOW_CONFIG=flow/config.mk $(PNR) -exit scripts/check_floorplan.tcl

# The flow check must fail on a spare flop clocked from a clock net
.PHONY: ci-flow-case
ci-flow-case: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)/cases/flow
	python3 tests/cases/spare_rules_broken.py clock $(PLACED_DEF) $(CHECKS_DIR)/cases/flow/spare_clock.def
	@if PLACED_DEF=$(CHECKS_DIR)/cases/flow/spare_clock.def SDC_FILE=$(FUNC_SDC) SETUP_DIR=$(SETUP_DIR) \
	  $(PNR) -exit flow/check_flow.tcl > $(CHECKS_DIR)/cases/flow/spare_clock.log 2>&1; then \
	  echo "case ci-flow: the check PASSED a spare flop on a clock net"; exit 1; \
	fi
	@grep -h 'FAIL' $(CHECKS_DIR)/cases/flow/spare_clock.log | head -n 2 | sed 's/^/    /'
	@echo "case ci-flow: failed as it should"

# STATUS hand mutants
include scripts/status.mk

# Time reset over pending leading edges
include scripts/ring_reset.mk

# ---------------------------------------------------------------------------
# IHP reference and equivalence
# ---------------------------------------------------------------------------

include $(TOOLS_DIR)/ihp.mk $(TOOLS_DIR)/equiv.mk

# Placed netlist, with scan stitched, for the equivalence check
PLACED_NETLIST := $(FLOW_DIR)/$(DESIGN)_placed.v

$(PLACED_NETLIST): $(PLACED_DB)
	DATABASE=$(PLACED_DB) VERILOG_FILE=$@ $(PNR) -exit flow/write_netlist.tcl

.PHONY: equiv-placed
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out

# Equivalence of the final netlist with the RTL, the gate clones, clock trees and repairs included, in a working
# folder of its own
.PHONY: equiv-final
equiv-final: $(FINAL_GDS)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/$(DESIGN)_final.v EQUIV_CONSTANTS=scan_en=0 \
	  EQUIV_REMOVE_PORTS=scan_out EQUIV_CLONES=1 \
	  EQUIV_WORK=$(shell readlink -f build)/equiv/final

# The proof must fail on the final netlist with one register moved to a clone of another gate
.PHONY: equiv-final-case
equiv-final-case: $(FINAL_GDS)
	@mkdir -p $(FLOW_DIR)/cases
	python3 tests/cases/clone_register_moved.py $(FLOW_DIR)/$(DESIGN)_final.v $(FLOW_DIR)/cases/clone_register_moved.v
	@if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/cases/clone_register_moved.v EQUIV_CONSTANTS=scan_en=0 \
	  EQUIV_REMOVE_PORTS=scan_out EQUIV_CLONES=1 EQUIV_WORK=$(shell readlink -f build)/equiv/final_case \
	  > $(FLOW_DIR)/cases/equiv_final.log 2>&1; then \
	  echo "case equiv-final: the proof PASSED a register on another gate's clone"; exit 1; \
	fi
	@grep -h 'Verdict' $(FLOW_DIR)/cases/equiv_final.log | cut -c1-160 | sed 's/^/    /'
	@echo "case equiv-final: failed as it should"

# ---------------------------------------------------------------------------
# Sign-off and integration checks
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-mutants ci-early signoff-function

# Lock, design description, testbench runs on the RTL and their coverage
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_function

# Mutants of the RTL against the testbench
ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci_mutants

# Constraints and taps on the placed design
ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/ci_early

# Equivalence proofs of the mutants that the testbench cannot catch
.PHONY: prove-mutants prove-mutants-case
prove-mutants:
	formal/prove_mutants.sh build/formal

# The proofs must fail on each non-equivalent mutation
prove-mutants-case:
	@mkdir -p build/formal
	@formal/prove_mutants.sh build/formal/cases tests/cases/mutant_age_bit_18.patch tests/cases/mutant_edge_ready.patch \
	  > build/formal/cases.log 2>&1; grep -h '^mutant [^:]*: [A-Z]' build/formal/cases.log
	@[ $$(grep -c 'NOT equivalent' build/formal/cases.log) -eq 2 ] \
	  || { echo "case prove-mutants: a non-equivalent mutation was not refuted"; exit 1; }
	@echo "case prove-mutants: failed as it should"

# Every integration check, ending with a count of passed and failed steps
# Steps joined by '+' run in turn in one lane, and the lanes run side by side.
CI_STEPS ?= ci-function ci-mutants ci-flow+ci-flow-case+equiv-placed+ci-early+clock-enable+clock-enable-case+prove-mutants+prove-mutants-case+ring-reset+ring-reset-case+antenna-gds-case
ci:
	scripts/ci.sh $(CI_STEPS)

# ---------------------------------------------------------------------------
# The project's own sign-off scripts
# ---------------------------------------------------------------------------

-include scripts/checks.mk

# Clock-enable report of the workload
include scripts/clock_enable.mk

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Rebuild the layout, then run the sign-off command and the project's own scripts beside it
# Neither reads what the other writes. The first sign-off on a clean checkout writes its record
# (SIGNOFF_ARGS=--record), which is then committed; every later run compares with it.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: $(FINAL_GDS) $(IHP_NETLIST)
	@mkdir -p $(SIGNOFF_OUT); \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(DESIGN) \
	  > $(SIGNOFF_OUT)/$(DESIGN).log 2>&1 & \
	command=$$!; \
	$(MAKE) --no-print-directory own-checks clock-slew || status=1; \
	wait $$command || status=1; \
	tail -n 3 $(SIGNOFF_OUT)/$(DESIGN).log; \
	echo "signoff: sign-off command and own scripts $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status
