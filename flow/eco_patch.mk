# Release 2.1 netlist patch on the spare cells

ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_NETLIST := $(FLOW_DIR)/$(DESIGN)_final.v
ECO_PATCH_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_PATCH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
ECO_PATCH_MACRO_LEFS = $(filter %.lef,$(SETUP_FILES))
ECO_PATCH_SCRIPT := flow/eco_status.py
ECO_PATCH_PROVE = python3 $(ECO_PATCH_SCRIPT) prove --patched $(ECO_NETLIST) --final $(ECO_PATCH_NETLIST) --liberty $(ECO_PATCH_LIB)

.PHONY: eco-patch eco-patch-case

eco-patch: $(ECO_PATCH_DIR)/proved.txt

# Inputs by content
# The patched copy's synthesis and the release's final layout are built first, so that a parallel make
# reads neither before it is written.
$(ECO_STAMPS)/patch.hash: $(ECO_NETLIST) $(FINAL_GDS) FORCE
	$(call stamp,$(ECO_PATCH_SCRIPT) flow/eco_patch.mk $(NETLIST) $(ECO_NETLIST) $(ECO_PATCH_NETLIST) $(FINAL_DEF) \
	  $(ECO_PATCH_LIB) $(ECO_PATCH_LEF) $(ECO_PATCH_MACRO_LEFS),)

# Changed cone, new logic on the spares and the edit list
$(ECO_PATCH_DIR)/edits.txt: $(ECO_STAMPS)/patch.hash
	@mkdir -p $(ECO_PATCH_DIR)
	python3 $(ECO_PATCH_SCRIPT) patch --release $(NETLIST) --patched $(ECO_NETLIST) \
	  --final $(ECO_PATCH_NETLIST) --def $(FINAL_DEF) --lef $(ECO_PATCH_LEF) $(ECO_PATCH_MACRO_LEFS) \
	  --liberty $(ECO_PATCH_LIB) --edits $@ --spares $(ECO_PATCH_DIR)/spares_used.txt \
	  --report $(ECO_PATCH_DIR)/report.txt --work $(ECO_PATCH_DIR)/work 2>&1 | tee $(ECO_PATCH_DIR)/patch.log

# Proof of the patched netlist against the patched sources' synthesis
$(ECO_PATCH_DIR)/proved.txt: $(ECO_PATCH_DIR)/edits.txt
	$(ECO_PATCH_PROVE) --edits $< --log $(ECO_PATCH_DIR)/proof.log --work $(ECO_PATCH_DIR)/proof
	tail -n 1 $(ECO_PATCH_DIR)/proof.log > $@

# The proof must fail on an edit list that drops scan_valid from the pending OR
ECO_PATCH_CASE_DIR := $(ECO_PATCH_DIR)/cases

eco-patch-case: $(ECO_PATCH_DIR)/edits.txt
	@mkdir -p $(ECO_PATCH_CASE_DIR)
	python3 tests/cases/eco_term_dropped.py $< $(ECO_PATCH_CASE_DIR)/edits_term_dropped.txt \
	  u_matcher.scan_valid u_matcher.u_timebase.trigger_valid
	@if $(ECO_PATCH_PROVE) --edits $(ECO_PATCH_CASE_DIR)/edits_term_dropped.txt --log $(ECO_PATCH_CASE_DIR)/proof.log \
	  --work $(ECO_PATCH_CASE_DIR)/proof > $(ECO_PATCH_CASE_DIR)/run.log 2>&1; then \
	  echo "case eco-patch: the proof PASSED an edit list without scan_valid"; exit 1; \
	fi
	@if ! grep -q 'DIFFERS u_reg_file.read_data\[0\]' $(ECO_PATCH_CASE_DIR)/proof.log; then \
	  echo "case eco-patch: the proof failed, but not at read_data[0]"; tail -n 3 $(ECO_PATCH_CASE_DIR)/run.log; exit 1; \
	fi
	@grep -h 'FAIL' $(ECO_PATCH_CASE_DIR)/run.log | head -n 2 | sed 's/^/    /'
	@echo "case eco-patch: failed as it should"
