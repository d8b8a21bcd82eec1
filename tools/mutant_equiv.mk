# Sequential equivalence of an RTL module and its mutant

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

SHELL := /bin/bash

# Set by the caller
MUTANT_WORK ?=
MUTANT_TOP ?=
MUTANT_ORIGINAL ?=
MUTANT_CHANGED ?=
MUTANT_THREADS ?= 2
MUTANT_BUDGET_S ?= 600

.PHONY: mutant-equiv

# Each design is compared both ways, as golden and as candidate. A module with a scan enable is compared with it
# held at 0, the functional mode that the testbench runs. The candidate is the reference lowered to
# Yosys's gate cells with its x bits at 0, so the two runs together leave no x unchecked on either side.
mutant-equiv:
	@test -n "$(MUTANT_WORK)" -a -n "$(MUTANT_TOP)" -a -n "$(MUTANT_ORIGINAL)" -a -n "$(MUTANT_CHANGED)" \
	  || { echo "mutant-equiv: MUTANT_WORK, MUTANT_TOP, MUTANT_ORIGINAL and MUTANT_CHANGED must be set"; exit 1; }
	@work=$$(readlink -f $(MUTANT_WORK)); rm -f $$work/verdict.txt; \
	for side in original changed; do \
	  if [ $$side = original ]; then files="$(MUTANT_ORIGINAL)"; else files="$(MUTANT_CHANGED)"; fi; \
	  echo "mutant-equiv: writing the reference of the $$side $(MUTANT_TOP)"; \
	  $(SYNTH) ref --top $(MUTANT_TOP) --ignore-assertions --names flat -o $$work/$$side.v $$files \
	    > $$work/$$side.ref.log 2>&1 || { tail -n 5 $$work/$$side.ref.log; \
	    echo "undecided the reference of the $$side design could not be written" > $$work/verdict.txt; exit 0; }; \
	  yosys -q -l $$work/$$side.gates.log -p "read_verilog -icells $$work/$$side.v; hierarchy -top $(MUTANT_TOP); \
	    proc; memory; techmap; setundef -zero; opt_clean -purge; write_verilog -noattr -noexpr $$work/$$side.gates.v" \
	    > /dev/null 2>&1 || { echo "undecided the $$side design could not be lowered to gates" > $$work/verdict.txt; exit 0; }; \
	done; \
	for run in original_golden changed_golden; do \
	  if [ $$run = original_golden ]; then golden=original; candidate=changed; else golden=changed; candidate=original; fi; \
	  dir=$$work/$$run; rm -rf $$dir; mkdir -p $$dir/in; \
	  cp $$work/$$golden.v $$dir/in/golden.v; cp $$work/$$golden.v.boxes $$dir/in/golden.v.boxes; \
	  cp $$work/$$candidate.gates.v $$dir/in/candidate.v; \
	  sed -e "s|@TOP@|$(MUTANT_TOP)|" -e "s|@THREADS@|$(MUTANT_THREADS)|" -e "s|@BUDGET@|$(MUTANT_BUDGET_S)|" \
	    $(TOOLS_DIR)/mutant_equiv_job.yaml.in > $$dir/job.yaml; \
	  if grep -qE '^\s*input\s+(wire\s+)?scan_en\s*;' $$dir/in/golden.v; then echo "constants: {scan_en: 0}" >> $$dir/job.yaml; fi; \
	  echo "mutant-equiv: $$golden as golden, $$candidate as candidate, at most $(MUTANT_BUDGET_S) s"; \
	  start=$$(date +%s); \
	  ( cd $$dir && $(EQUIV) --config job.yaml > run.log 2>&1 ); status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start ))" > $$dir/status.txt; \
	  grep -h 'Verdict' $$dir/run.log | sed 's/^.*Verdict/  Verdict/'; \
	  case $$status in \
	    0) ;; \
	    1) echo "different $$dir/trace.vcd" > $$work/verdict.txt; exit 0 ;; \
	    2) echo "undecided no answer within the budget ($$run)" > $$work/verdict.txt; exit 0 ;; \
	    *) echo "undecided the checker could not run, exit $$status ($$run)" > $$work/verdict.txt; exit 0 ;; \
	  esac; \
	done; \
	echo "equivalent both ways from a reset, registers free" > $$work/verdict.txt
