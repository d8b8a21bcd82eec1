# Equivalence of the sky130 netlist with the RTL

# Netlist under check
# The last netlist of the flow and the stages of the synthesis that led to it. With scan stitched, set
# EQUIV_CONSTANTS = scan_en=0 and EQUIV_REMOVE_PORTS = scan_out.
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_CONSTANTS ?=
EQUIV_REMOVE_PORTS ?=
EQUIV_CLOCKS ?= clk_core clk_reg
# Sources of the reference; a copy of other sources can name its own, and RTL_FILES is left alone, since
# the release's synthesis reads it.
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_BUDGET_S ?= 1800
# A netlist whose clock gates were split into clones (EQUIV_CLONES = 1) has no one partner for each gate in the
# reference, so its registers are paired by name and each clone is taken as a copy of its gate.
EQUIV_CLONES ?= 0
EQUIV_KEYS ?= $(if $(filter 1,$(EQUIV_CLONES)),registers=paired cloned_gates=allow)
EQUIV_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_MACRO_LIBS = $(filter %.lib,$(SETUP_FILES))

# Working folder
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real folder behind build/ with its inputs one level below.
EQUIV_WORK := $(shell readlink -f build)/equiv/check
EQUIV_INPUTS := $(EQUIV_WORK)/in

comma := ,
equiv_quote = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

.PHONY: equiv

equiv: $(EQUIV_NETLIST) $(EQUIV_MACRO_LIBS)
	@echo "equiv: $(EQUIV_NETLIST) against $(words $(EQUIV_RTL_FILES)) source files, DERAND_DEPTH=$(DERAND_DEPTH)"
	@rm -rf $(EQUIV_WORK)
	@mkdir -p $(EQUIV_INPUTS)
	cp $(EQUIV_CELL_LIB) $(EQUIV_MACRO_LIBS) $(EQUIV_INPUTS)/
	cp -r $(EQUIV_STAGES) $(EQUIV_INPUTS)/stages

	@echo "equiv: writing the reference"
	$(SYNTH) ref --top $(DESIGN) -G DERAND_DEPTH=$(DERAND_DEPTH) --ignore-assertions --names flat \
	  $(foreach lib,$(EQUIV_CELL_LIB) $(EQUIV_MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVE_PORTS),--remove-port $(port)) \
	  --findings $(EQUIV_INPUTS)/reference.findings -o $(EQUIV_INPUTS)/reference.v $(EQUIV_RTL_FILES) \
	  > $(EQUIV_WORK)/reference.log 2>&1 || { tail -n 20 $(EQUIV_WORK)/reference.log; exit 1; }
	@awk '{print $$1}' $(EQUIV_INPUTS)/reference.findings | sort | uniq -c | sed 's/^/equiv: findings /'

	@echo "equiv: copying the netlist"
	cp $(EQUIV_NETLIST) $(EQUIV_INPUTS)/netlist.v
# Turn the removed outputs into wires, since the reference no longer has them.
	@for port in $(EQUIV_REMOVE_PORTS); do \
	  PORT=$$port perl -0777 -pi -e \
	    's/^(module\s+\S+\s*\()(.*?)(\)\s*;)/my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s{\s*\b\Q$$ENV{PORT}\E\b\s*,}{} or $$ports =~ s{,\s*\b\Q$$ENV{PORT}\E\b\s*$$}{}; "$$head$$ports$$tail"/mse or die; s/^(\s*)output(\s*\[[^\]]*\])?\s+\Q$$ENV{PORT}\E\s*;/$$1wire$$2 $$ENV{PORT};/m or die "no output $$ENV{PORT}\n"' \
	    $(EQUIV_INPUTS)/netlist.v || exit 1; \
	  echo "equiv: removed output $$port from the netlist copy"; \
	done

	@echo "equiv: writing the job"
	sed -e "s|@TOP@|$(DESIGN)|" \
	  -e "s|@LIBERTY@|$(call equiv_quote,$(addprefix in/,$(notdir $(EQUIV_CELL_LIB) $(EQUIV_MACRO_LIBS))))|" \
	  -e "s|@CLOCKS@|$(call equiv_quote,$(EQUIV_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_CONSTANTS))))|" \
	  -e "s|@THREADS@|$(NUM_CORES)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  $(TOOLS_DIR)/equiv_job.yaml.in > $(EQUIV_WORK)/job.yaml
	@if [ -z "$(strip $(EQUIV_CONSTANTS))" ]; then sed -i '/^constants:/d' $(EQUIV_WORK)/job.yaml; fi
	@for key in $(EQUIV_KEYS); do echo "$${key%%=*}: $${key#*=}" >> $(EQUIV_WORK)/job.yaml; done

	@echo "equiv: proving, at most $(EQUIV_BUDGET_S) s on $(NUM_CORES) threads"
	@cd $(EQUIV_WORK) && start=$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	grep -h 'Verdict' run.log | sed 's/^.*Verdict/Verdict/' | tee -a result.txt; \
	exit $$status
