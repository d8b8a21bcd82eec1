# Release 2.1 checks and views

# Patched testbench and IHP sources, in the release's order
ECO_DESIGN := eco/design.json
ECO_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["bench"]["top"])')
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_SRAM_MODELS := $(addprefix $(ECO_SRC)/,$(SRAM_MODELS))
ECO_IHP_RTL = $(sort $(filter-out $(ECO_SRC)/rtl/sky130/%,$(ECO_RTL_FILES))) \
	$(patsubst $(ECO_SRC)/rtl/sky130/%,$(ECO_SRC)/rtl/ihp/%,$(sort $(filter $(ECO_SRC)/rtl/sky130/%,$(ECO_RTL_FILES))))
ECO_IHP_DIR := $(ECO_DIR)/ihp
ECO_IHP_NETLIST := $(ECO_IHP_DIR)/$(DESIGN)_ihp.v
ECO_RUNS_FILE := $(ECO_IHP_DIR)/runs_listed.txt

# Variables that point the release's IHP rules at the patched copy
ECO_IHP = IHP_DIR=$(ECO_IHP_DIR) IHP_RTL="$(ECO_IHP_RTL)" IHP_BENCH_FILES="$(ECO_BENCH_FILES)" \
	IHP_RUNS_FILE=$(ECO_RUNS_FILE) BENCH_RUNS_FILE=$(ECO_RUNS_FILE)

.PHONY: eco-ihp eco-ihp-bench

# IHP netlist of the patched copy
eco-ihp: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory ihp $(ECO_IHP)

# Bench runs of the patched copy
# The runs are those of the change's design description and of the patched run list, so that a run which the
# patch adds to either is taken. Lines of the list without a plusarg name a test.
$(ECO_RUNS_FILE): $(ECO_DESIGN) $(ECO_SRC)/applied.txt
	@mkdir -p $(@D)
	{ python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))'; \
	  sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' -e '/^[[:space:]]*+/!s/^[[:space:]]*/+test=/' $(ECO_SRC)/tb/runs.txt; \
	} | sed 's/[[:space:]]*$$//' | awk '!seen[$$0]++' > $@
	@test -s $@ || { echo "eco-ihp-bench: FAIL no bench runs in $(ECO_DESIGN) or $(ECO_SRC)/tb/runs.txt"; rm -f $@; exit 1; }
	@echo "eco-ihp-bench: $$(wc -l < $@) runs listed in $@"

eco-ihp-bench: eco-ihp $(ECO_RUNS_FILE)
	$(MAKE) --no-print-directory ihp-bench-runs $(ECO_IHP)

# Files of the change's layout and patch
ECO_RESULTS ?= $(ECO_DIR)/results/sky130hd/$(DESIGN)/base
ECO_FINAL_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF ?= $(ECO_DIR)/$(DESIGN)_eco_final.def
ECO_FINAL_GDS ?= $(ECO_DIR)/$(DESIGN)_eco_final.gds
ECO_FINAL_NETLIST ?= $(ECO_DIR)/$(DESIGN)_eco_final.v
ECO_SPARES_USED ?= $(ECO_DIR)/patch/spares_used.txt

# View check of a hand-off folder as it stands
# The release's check-views depends on the rule that writes the views from the release layout, which would
# overwrite a folder written by another flow, so such a folder is checked by this rule.
.PHONY: views-check
views-check:
	@test -f $(HANDOFF_DIR)/manifest.txt || { echo "views-check: FAIL no views in $(HANDOFF_DIR)"; exit 1; }
	python3 scripts/check_views.py --views $(HANDOFF_DIR) --setup $(SETUP_DIR) --pnr $(PNR) \
	  --threads $(NUM_CORES) --out $(VIEWS_CHECK_DIR)

# Own checks on the change's layout
# Every own check of the release and the clock slew run on the change's files, with the patched bench and the
# patched copy's IHP netlist. The spare checks take the used spares from the patch's list.
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_CHECK_NETLIST ?= $(ECO_FINAL_NETLIST)
ECO_CHECK_DEF ?= $(ECO_FINAL_DEF)
ECO_COMPARE_RUNS := workload overload
ECO_OWN_CHECKS := $(OWN_CHECKS) clock-slew spare-census
ECO_CHECKS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_NETLIST=$(ECO_CHECK_NETLIST) LAYOUT_DEF=$(ECO_CHECK_DEF) \
	CLOCK_DB=$(ECO_CHECK_DEF) SPARE_CLOCK_DEF=$(ECO_CHECK_DEF) DECAP_DEF=$(ECO_CHECK_DEF) \
	CLOCK_SLEW_DEF=$(ECO_CHECK_DEF) COUNT_NETLIST=$(ECO_NETLIST) SPARES_USED=$(ECO_SPARES_USED) \
	HANDOFF_DIR=$(ECO_HANDOFF_DIR) BENCH_TOP=$(ECO_BENCH_TOP) BENCH_FILES="$(ECO_BENCH_FILES)" \
	SRAM_MODELS="$(ECO_SRAM_MODELS)" COMPARE_RUNS="$(ECO_COMPARE_RUNS)" CHECK_TARGET_check-views=views-check \
	XCHECK_PLUSARGS="+expected_id=7dc00002 +read_status" OWN_CHECKS="$(ECO_OWN_CHECKS)" $(ECO_IHP)

.PHONY: eco-own-checks eco-compare eco-compare-cases
eco-own-checks: eco-ihp $(ECO_RUNS_FILE) $(ECO_NETLIST)
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

# Stream comparison alone, and its bad inputs
eco-compare: eco-ihp
	$(MAKE) --no-print-directory ihp-compare $(ECO_CHECKS)

eco-compare-cases:
	$(MAKE) --no-print-directory compare-cases $(ECO_CHECKS)

# The spare checks must fail on a used spare missing from the list, an unused spare rewired, a listed spare
# still on its ties and a listed master that is not the cell's
# The cases are made from the change's final netlist and its list, or from any netlist with spare groups.
ECO_SPARE_CASES_DIR = $(ECO_CHECKS_DIR)/cases/spares
ECO_SPARE_CASE_NETLIST ?= $(ECO_CHECK_NETLIST)
ECO_SPARE_CASES := unlisted rewired listed_tied wrong_master
.PHONY: eco-spare-cases
eco-spare-cases: $(ECO_SPARE_CASE_NETLIST)
	@mkdir -p $(ECO_SPARE_CASES_DIR)
	@for defect in $(ECO_SPARE_CASES); do \
	  bad=$(ECO_SPARE_CASES_DIR)/$$defect; \
	  python3 tests/cases/spare_use_broken.py $$defect $(ECO_SPARE_CASE_NETLIST) $$bad.v $$bad.txt \
	    $(wildcard $(ECO_SPARES_USED)) > $$bad.log 2>&1 \
	    || { cat $$bad.log; exit 1; }; \
	  echo "case count-spares: $$(tail -n 1 $$bad.log | sed 's/^case: //; s/: wrote.*//')"; \
	  if $(MAKE) --no-print-directory count-spares CHECKS_DIR=$$bad CHECK_NETLIST=$$bad.v SPARES_USED=$$bad.txt \
	    >> $$bad.log 2>&1; then \
	    echo "case count-spares: the check PASSED a bad input ($$bad.log)"; exit 1; \
	  fi; \
	  grep -h 'spare rule broken\|FAIL' $$bad.log | grep -v '^make' | head -n 3 | sed 's/^/    /'; \
	done
	@echo "case count-spares: failed on each bad input as it should"

# Spare census: cells used and left by type, and groups touched, north and elsewhere
# It reads the change's DEF and the patch's list, and the table goes into the release notes.
SPARE_CENSUS_DIR = $(CHECKS_DIR)/spare_census
SPARE_CENSUS_LEF := $(SETUP_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
.PHONY: spare-census eco-spare-census eco-spare-census-case

spare-census: $(LAYOUT_DEF)
	@test -n "$(SPARES_USED)" || { echo "spare-census: FAIL no list of used spares (SPARES_USED)"; exit 1; }
	@mkdir -p $(SPARE_CENSUS_DIR)
	python3 scripts/spare_census.py --def $(LAYOUT_DEF) --used $(SPARES_USED) --lef $(SPARE_CENSUS_LEF) \
	  --title "Spare cells of release 2.1" --output $(SPARE_CENSUS_DIR)/census.txt

eco-spare-census:
	$(MAKE) --no-print-directory spare-census $(ECO_CHECKS)

# The census must fail on a list that names a spare missing from the layout, or a group's tie cell
eco-spare-census-case:
	@mkdir -p $(ECO_CHECKS_DIR)/cases
	@for defect in unknown tie; do \
	  log=$(ECO_CHECKS_DIR)/cases/spare_census_$$defect.log; \
	  echo "case spare-census: tests/cases/spares_used_$$defect.txt"; \
	  if $(MAKE) --no-print-directory spare-census $(ECO_CHECKS) CHECKS_DIR=$(ECO_CHECKS_DIR)/cases \
	    SPARES_USED=tests/cases/spares_used_$$defect.txt > $$log 2>&1; then \
	    echo "case spare-census: the census PASSED a bad list ($$log)"; exit 1; \
	  fi; \
	  grep -h 'FAIL' $$log | grep -v '^make' | head -n 2 | sed 's/^/    /'; \
	done
	@echo "case spare-census: failed on each bad list as it should"

# Mask list: XOR of the release's GDS and the change's, layer by layer
# It fails where a layer outside mcon to met3 changes, and it is one of the change's hand-off views.
MASK_LAYERS := $(PDK_ROOT)/$(PDK)/libs.tech/klayout/tech/$(PDK).lyp
ECO_MASK_BEFORE ?= $(FINAL_GDS)
ECO_MASK_AFTER ?= $(ECO_FINAL_GDS)
ECO_MASK_LIST ?= $(ECO_HANDOFF_DIR)/mask_list.txt
ECO_MASK_TITLE := Mask list of release 2.1 against release 2.0
.PHONY: eco-mask-list eco-mask-list-case

eco-mask-list: $(ECO_MASK_LIST)

$(ECO_MASK_LIST): $(ECO_MASK_BEFORE) $(ECO_MASK_AFTER) scripts/mask_list.py
	@mkdir -p $(@D) $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) scripts/mask_list.py --before $(ECO_MASK_BEFORE) --after $(ECO_MASK_AFTER) --layers $(MASK_LAYERS) \
	  --title "$(ECO_MASK_TITLE)" --threads $(NUM_CORES) --output $@ 2>&1 | tee $(ECO_CHECKS_DIR)/mask_list.log

# The list must fail on a GDS with one standard cell moved, and pass a GDS with one met2 wire added, naming met2
ECO_MASK_CASES = $(ECO_CHECKS_DIR)/cases/mask_list
eco-mask-list-case: $(ECO_MASK_BEFORE)
	@mkdir -p $(ECO_MASK_CASES)
	@for edit in cell_moved met2_wire; do \
	  $(PYTHON_EXE) tests/cases/gds_edited.py $$edit $(ECO_MASK_BEFORE) $(ECO_MASK_CASES)/$$edit.gds || exit 1; \
	  echo "case mask list: $$edit"; \
	  $(PYTHON_EXE) scripts/mask_list.py --before $(ECO_MASK_BEFORE) --after $(ECO_MASK_CASES)/$$edit.gds \
	    --layers $(MASK_LAYERS) --threads $(NUM_CORES) --output $(ECO_MASK_CASES)/$$edit.txt \
	    > $(ECO_MASK_CASES)/$$edit.log 2>&1; \
	  status=$$?; \
	  grep -h '^mask list: Masks that change\|^mask list: Layers outside\|FAIL' $(ECO_MASK_CASES)/$$edit.log | sed 's/^/    /'; \
	  if [ $$edit = cell_moved ] && [ $$status -eq 0 ]; then \
	    echo "case mask list: the list PASSED a moved cell ($(ECO_MASK_CASES)/$$edit.log)"; exit 1; \
	  fi; \
	  if [ $$edit = cell_moved ] && ! grep -q '^mask list: FAIL .* layers outside' $(ECO_MASK_CASES)/$$edit.log; then \
	    echo "case mask list: the list stopped without its verdict ($(ECO_MASK_CASES)/$$edit.log)"; exit 1; \
	  fi; \
	  if [ $$edit = met2_wire ] && { [ $$status -ne 0 ] || ! grep -q '^Masks that change: met2$$' $(ECO_MASK_CASES)/$$edit.txt; }; then \
	    echo "case mask list: a met2 wire was not listed as met2 alone ($(ECO_MASK_CASES)/$$edit.log)"; exit 1; \
	  fi; \
	  rm -f $(ECO_MASK_CASES)/$$edit.gds; \
	done
	@echo "case mask list: failed on the moved cell and named met2 alone for the wire, as it should"

# Hand-off views of the change, beside the release's, with the mask list
ECO_HANDOFF_FILES := $(ECO_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_MASK_LIST) $(HANDOFF_FILES)
.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_DIR)/manifest.txt

# The change's own checks point HANDOFF_DIR here, and then the release's rule must not name this folder too.
ifneq ($(abspath $(HANDOFF_DIR)),$(abspath $(ECO_HANDOFF_DIR)))
$(ECO_HANDOFF_DIR)/manifest.txt: $(ECO_HANDOFF_FILES) | eco-ihp
	$(call write_views,$(ECO_HANDOFF_DIR),$(ECO_FINAL_DB),$(ECO_FINAL_DEF),$(ECO_FINAL_GDS),$(ECO_FINAL_NETLIST),$(ECO_IHP_NETLIST))
endif
