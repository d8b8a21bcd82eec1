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
