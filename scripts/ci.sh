#!/usr/bin/env bash
# Integration checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Run the steps of one lane in turn
# A lane is a list of make targets joined by '+'. Lanes run side by side, since the bench's compile, the mutants,
# the flow and the proofs share no files, and each step of a lane may need the one before.
run_lane() {
  local lane=$1
  local target
  for target in ${lane//+/ }; do
    local log=build/ci/$target.log
    local start=$SECONDS
    echo "ci: $target ..."
    if make --no-print-directory "$target" >"$log" 2>&1; then
      echo "passed $((SECONDS - start))" > "build/ci/$target.result"
      echo "ci: $target passed in $((SECONDS - start)) s"
    else
      echo "failed $((SECONDS - start))" > "build/ci/$target.result"
      echo "ci: $target FAILED in $((SECONDS - start)) s"
    fi
  done
}

rm -f build/ci/*.result
for lane in "$@"; do
  run_lane "$lane" &
done
wait

# Count the steps
passed=0
failed=0
failures=""
for lane in "$@"; do
  for target in ${lane//+/ }; do
    if [ -f "build/ci/$target.result" ] && grep -q '^passed' "build/ci/$target.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $target"
      echo "ci: $target failed, last lines of build/ci/$target.log:"
      tail -n 40 "build/ci/$target.log" 2>/dev/null | sed 's/^/    /'
    fi
  done
done

if [ -n "$failures" ]; then
  echo "ci: failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
