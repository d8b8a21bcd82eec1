# STATUS function checks

include $(TOOLS_DIR)/bench_batch.mk

STATUS_DIR ?= build/status
STATUS_JOBS ?= 4
STATUS_CASES := tests/cases/status_mutants

.PHONY: status-mutants status-mutants-case

# Own copy of the sources
# The mutants take a copy of their own, so that an edit during a long run never mixes two versions.
STATUS_SRC := $(STATUS_DIR)/sources
STATUS_BASE := $(sort $(shell find rtl tb model -type f))

$(STATUS_SRC)/copied.txt: $(STATUS_BASE)
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r rtl tb model $(STATUS_SRC)/
	printf '%s\n' $(STATUS_BASE) > $@

# Run the hand mutants
# Every mutant of the list goes into one compile, selected by a plusarg, and runs the twelve bench runs. The check
# fails unless the sources pass every run and each mutant fails one.
STATUS_MUTANTS = python3 scripts/status_mutants.py --design design.json --src $(STATUS_SRC) --prefix "" \
	--models $(SRAM_MODELS) --batch "$(SIM_BATCH)" --jobs $(STATUS_JOBS)

status-mutants: $(STATUS_SRC)/copied.txt
	$(STATUS_MUTANTS) --mutants $(STATUS_CASES)/mutants.tsv --out $(STATUS_DIR)/mutants

# The check must report a mutant that changes no output as surviving
status-mutants-case: $(STATUS_SRC)/copied.txt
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
