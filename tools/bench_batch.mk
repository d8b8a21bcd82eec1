# Testbench runs in one simulator batch
# Arguments of the script: source list, run list, output folder, jobs.
SIM_BATCH = SIM=$(SIM) $(TOOLS_DIR)/bench_batch.sh
