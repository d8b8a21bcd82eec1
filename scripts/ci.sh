#!/usr/bin/env bash
# Integration checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

# Run one make target as a step
run_step() {
  local target=$1
  local log=build/ci/$target.log
  local start=$SECONDS
  echo "ci: $target ..."
  if make --no-print-directory "$target" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $target passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $target"
    echo "ci: $target FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 40 "$log" | sed 's/^/    /'
  fi
}

for target in "$@"; do
  run_step "$target"
done

if [ -n "$failures" ]; then
  echo "ci: failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
