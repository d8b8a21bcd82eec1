# Time reset over pending leading edges

include $(TOOLS_DIR)/ring_reset.mk

RING_RESET_DIR ?= build/ring_reset
RING_RESET_SOURCES = scripts/ring_reset_tb.sv $(sort $(wildcard tb/models/*.sv))

.PHONY: ring-reset ring-reset-case

# Run the testbench on one RTL folder and print its report
# Arguments: RTL folder, run name. The sources keep the design description's order, and status holds the exit.
ring_reset_test = $(call ring_reset_run,$(RING_RESET_DIR)/$(2),ring_reset_tb,$(patsubst rtl/%,$(1)/%,$(RTL_FILES)) \
	$(RING_RESET_SOURCES)); status=$$?; grep -h '^ring reset: \|^RING RESET' $(RING_RESET_DIR)/$(2).log

ring-reset:
	@mkdir -p $(RING_RESET_DIR)
	@echo "ring-reset: running scripts/ring_reset_tb.sv on rtl/"
	@$(call ring_reset_test,rtl,rtl); \
	if [ $$status -ne 0 ] || ! grep -q '^RING RESET PASS' $(RING_RESET_DIR)/rtl.log; then \
	  echo "ring-reset: FAIL (exit $$status, $(RING_RESET_DIR)/rtl.log)"; exit 1; \
	fi
	@echo "ring-reset: PASS"

# The test must fail on the ring gate that ignores the time reset
ring-reset-case:
	@rm -rf $(RING_RESET_DIR)/mutant && mkdir -p $(RING_RESET_DIR)/mutant
	@cp -r rtl $(RING_RESET_DIR)/mutant/rtl
	@patch -s -p1 -d $(RING_RESET_DIR)/mutant < tests/cases/mutant_ring_reset.patch \
	  || { echo "case ring-reset: the mutation does not apply to rtl/"; exit 1; }
	@echo "case ring-reset: running scripts/ring_reset_tb.sv on rtl/ with tests/cases/mutant_ring_reset.patch"
	@$(call ring_reset_test,$(RING_RESET_DIR)/mutant/rtl,mutant); \
	if [ $$status -eq 0 ]; then echo "case ring-reset: the mutant passed"; exit 1; fi; \
	grep -q '^RING RESET FAIL' $(RING_RESET_DIR)/mutant.log \
	  || { echo "case ring-reset: the run stopped without a verdict (exit $$status, $(RING_RESET_DIR)/mutant.log)"; exit 1; }
	@echo "case ring-reset: failed as it should"
