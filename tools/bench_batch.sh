#!/usr/bin/env bash
# Testbench runs in one simulator batch
# Usage: bench_batch.sh SOURCES RUNS OUT JOBS
# SOURCES lists the source files in compile order, RUNS holds one line of plusargs a run. All runs share one
# compile. OUT/verdicts.tsv gets a line a run: its row, pass or fail, the exit status, the number of failed
# assertions and the run's last line. Each run's output is kept in OUT/runs/ROW.log.
set -u
sources=$1
runs=$2
out=$3
jobs=${4:-4}
sim=${SIM:-poppy}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Compile once and run every row
# The clock gate wrapper instantiates a kit cell, so the kit's functional models are read as libraries.
mkdir -p "$out"
rm -rf "$out/batch" "$out/runs"
mkdir -p "$out/runs"
{
  cat "$sources"
  echo "-v $kit/primitives.v"
  echo "-v $kit/sky130_fd_sc_hd.v"
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
} > "$out/files.f"
echo "bench_batch: $(wc -l < "$runs") runs of $(wc -l < "$sources") source files, $jobs at a time"
"$sim" batch --plain -f "$out/files.f" --top tdc_evb_tb --timescale 1ns/1ps --lanes "$runs" --out "$out/batch" \
  -j "$jobs" --build-threads "$jobs" --timeout 600 > "$out/batch.log" 2>&1
grep -v 'warning' "$out/batch.log" | tail -n 2

# Judge each row
# A failed concurrent assertion prints a line of its own and ends the run with exit status 1, while the bench may
# still print BENCH PASS last, so both are read.
rows=$(wc -l < "$runs")
: > "$out/verdicts.tsv"
for ((row = 0; row < rows; row++)); do
  log=$out/runs/$row.log
  cat "$out/batch/rows/$row/stdout" "$out/batch/rows/$row/stderr" > "$log" 2>/dev/null
  status=$(awk -v row="$row" '$1 == row && $2 == "V" && $3 == "EXIT" { sub("status=", "", $4); print $4 }' \
    "$out/batch/records.txt" 2>/dev/null)
  status=${status:-none}
  asserts=$(grep -c 'concurrent assertion failed\|immediate assertion failed' "$log")
  last=$(grep -v 'warning' "$out/batch/rows/$row/stdout" 2>/dev/null | tail -n 1)
  if [ "$status" = 0 ] && [ "$asserts" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=fail
  fi
  printf '%s\t%s\t%s\t%s\t%s\n' "$row" "$verdict" "$status" "$asserts" "${last:-no output}" >> "$out/verdicts.tsv"
done
echo "bench_batch: $(grep -c $'\tpass\t' "$out/verdicts.tsv") of $rows runs passed"
