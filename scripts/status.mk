# Release 2.1 function checks

include $(TOOLS_DIR)/bench_batch.mk

STATUS_DIR ?= build/eco_status
STATUS_JOBS ?= 4
STATUS_CASES := tests/cases/status_mutants
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml

.PHONY: status-mutants status-mutants-case ci-eco-function ci-eco

# Own copy of the patched sources
# The mutants take a copy of their own, so that they never race a rebuild of build/eco/src.
STATUS_SRC := $(STATUS_DIR)/patched

$(STATUS_SRC)/applied.txt: $(ECO_PATCH) $(ECO_BASE_SOURCES)
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r rtl tb model $(STATUS_SRC)/
	patch -p1 -d $(STATUS_SRC) --no-backup-if-mismatch -s < $(ECO_PATCH)
	grep '^+++ ' $(ECO_PATCH) | sed 's|^+++ [^/]*/||' > $@

# Run the hand mutants
# Every mutant of the list goes into one compile, selected by a plusarg, and runs the twelve bench runs. The check
# fails unless the patched sources pass every run and each mutant fails one.
STATUS_MUTANTS = python3 scripts/status_mutants.py --design eco/design.json --src $(STATUS_SRC) --prefix $(ECO_SRC) \
	--models $(SRAM_MODELS) --batch "$(SIM_BATCH)" --jobs $(STATUS_JOBS)

status-mutants: $(STATUS_SRC)/applied.txt
	$(STATUS_MUTANTS) --mutants $(STATUS_CASES)/mutants.tsv --out $(STATUS_DIR)/mutants

# The check must report a mutant that changes no output as surviving
status-mutants-case: $(STATUS_SRC)/applied.txt
	@mkdir -p $(STATUS_DIR)
	@if $(STATUS_MUTANTS) --mutants $(STATUS_CASES)/equivalent.tsv --out $(STATUS_DIR)/equivalent \
	  > $(STATUS_DIR)/equivalent.log 2>&1; then \
	  echo "case status-mutants: the check PASSED mutants that change no output"; exit 1; \
	fi
	@grep -h '^mutant\|surviving' $(STATUS_DIR)/equivalent.log | sed 's/^/    /'
	@for name in $$(grep -v '^#' $(STATUS_CASES)/equivalent.tsv | cut -f1); do \
	  grep -q "^mutant.* $$name .*SURVIVED" $(STATUS_DIR)/equivalent.log \
	    || { echo "case status-mutants: $$name was not reported as surviving"; exit 1; }; \
	done
	@echo "case status-mutants: failed as it should"

# Lock, design description with its portable forms, and the bench of the patched copy
ci-eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_eco_function

# The same checks and the hand mutants in one step
# The sign-off bench spends most of its time compiling on one core, so the mutants run beside it.
ci-eco: eco-src $(STATUS_SRC)/applied.txt
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_eco_function \
	  > $(SIGNOFF_OUT)/ci_eco_function.log 2>&1 & \
	command=$$!; \
	$(MAKE) --no-print-directory status-mutants status-mutants-case || status=1; \
	wait $$command || status=1; \
	tail -n 5 $(SIGNOFF_OUT)/ci_eco_function.log; \
	echo "ci-eco: bench of the patched copy and its hand mutants $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status
