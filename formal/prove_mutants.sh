#!/usr/bin/env bash
# Mutant equivalence proofs
#
# Usage: formal/prove_mutants.sh BUILD_DIR [MUTANT.patch ...]
# With no patch named, every patch in formal/mutants/ is proved. MUTANT_RTL names another RTL folder to prove them
# on, such as the patched copy of a later release; it defaults to rtl/.

set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [MUTANT.patch ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$1
shift
patches=("$@")
if [ ${#patches[@]} -eq 0 ]; then
  patches=("$root"/formal/mutants/*.patch)
fi
timeout_s=${MUTANT_TIMEOUT_S:-1200}
rtl_dir=$(readlink -f "${MUTANT_RTL:-$root/rtl}")
if [ ! -d "$rtl_dir" ]; then
  echo "mutant proofs: FAIL no RTL folder $rtl_dir"
  exit 1
fi

mkdir -p "$build"
build=$(readlink -f "$build")
proved=0
failed=0

# Read one header field of a mutant patch
field() {
  sed -n "s/^$1: *//p" "$2" | head -n 1
}

for patch in "${patches[@]}"; do
  patch=$(readlink -f "$patch")
  name=$(basename "$patch" .patch)
  label="mutant ${name#mutant_}"
  top=$(field Top "$patch")
  files=$(field Files "$patch")
  proof=$(field Proof "$patch")
  work=$build/mutant_$name

  # Copy the RTL twice and apply the mutation to the second copy
  rm -rf "$work"
  mkdir -p "$work/original" "$work/mutant"
  cp -r "$rtl_dir" "$work/original/rtl"
  cp -r "$rtl_dir" "$work/mutant/rtl"
  if [ -z "$top" ] || [ -z "$files" ] || [ -z "$proof" ]; then
    echo "$label: UNDECIDED (the patch lacks a Top, Files or Proof line)"
    failed=$((failed + 1))
    continue
  fi
  if ! patch -s -p1 -d "$work/mutant" < "$patch" > "$work/patch.log" 2>&1; then
    echo "$label: UNDECIDED (the mutation does not apply to $rtl_dir: $(head -n 1 "$work/patch.log"))"
    failed=$((failed + 1))
    continue
  fi
  echo "$label: $top changed as $(basename "$patch"), proof by $proof"
  start=$(date +%s)

  if [ "$proof" = equivalence ]; then
    # Prove with the equivalence checker, through its make include
    original=$(for file in $files; do printf '%s ' "$work/original/$file"; done)
    changed=$(for file in $files; do printf '%s ' "$work/mutant/$file"; done)
    timeout "$timeout_s" make --no-print-directory -C "$root" -f tools/mutant_equiv.mk mutant-equiv \
      MUTANT_WORK="$work" MUTANT_TOP="$top" MUTANT_ORIGINAL="$original" MUTANT_CHANGED="$changed" \
      2>&1 | tee "$work/proof.log"
    status=${PIPESTATUS[0]}
    verdict=$(cat "$work/verdict.txt" 2>/dev/null)
    if [ "$status" -eq 124 ]; then
      verdict="undecided time-out after $timeout_s s"
    elif [ "$status" -ne 0 ] && [ -z "$verdict" ]; then
      verdict="undecided the proof stopped with exit $status"
    fi
  else
    # Prove with the open tools on the miter that the patch names
    script=$root/$proof
    miter=${script%.ys}.sv
    if [ ! -f "$script" ] || [ ! -f "$miter" ]; then
      echo "$label: UNDECIDED (no proof script $proof with its miter)"
      failed=$((failed + 1))
      continue
    fi
    cp "$miter" "$work/"
    sed "s/^\(\s*module\s\+\)$top\b/\1${top}_mutant/" "$work/mutant/rtl/$top.sv" > "$work/mutant/${top}_mutant.sv"
    if ! grep -q "^\s*module\s\+${top}_mutant\b" "$work/mutant/${top}_mutant.sv"; then
      echo "$label: UNDECIDED (no module $top in rtl/$top.sv)"
      failed=$((failed + 1))
      continue
    fi
    echo "$label: running $proof, at most $timeout_s s"
    (cd "$work" && timeout "$timeout_s" yosys -q -l proof.log -s "$script" > /dev/null 2>&1)
    status=$?
    grep -E 'base case|induction step|Induction step|SUCCESS|FAIL|failed' "$work/proof.log" | grep -v '^Import' | sed 's/^/  /'
    if [ "$status" -eq 124 ]; then
      verdict="undecided time-out after $timeout_s s"
    elif grep -q 'Induction step proven: SUCCESS' "$work/proof.log"; then
      verdict="equivalent by induction, $(grep -o 'induction length [0-9]*' "$work/proof.log" | tail -n 1)"
    elif grep -q 'model found for base case' "$work/proof.log"; then
      verdict="different $work/trace.vcd"
    elif grep -q 'Reached maximum number of time steps' "$work/proof.log"; then
      verdict="undecided the induction did not close within its steps, and no counterexample was found"
    else
      verdict="undecided the proof stopped with exit $status: $(grep -m 1 'ERROR' "$work/proof.log")"
    fi
  fi

  # Report one line for the mutant
  seconds=$(( $(date +%s) - start ))
  case "$verdict" in
    equivalent*)
      echo "$label: PROVED equivalent (${verdict#equivalent }, $seconds s)"
      proved=$((proved + 1))
      ;;
    different*)
      echo "$label: NOT equivalent (trace ${verdict#different }, $seconds s)"
      failed=$((failed + 1))
      ;;
    undecided*)
      echo "$label: UNDECIDED (${verdict#undecided }, $seconds s)"
      failed=$((failed + 1))
      ;;
    *)
      echo "$label: UNDECIDED (no verdict was written, $seconds s)"
      failed=$((failed + 1))
      ;;
  esac
done

echo "mutant proofs: $proved proved, $failed not proved"
[ "$failed" -eq 0 ] && [ "$proved" -gt 0 ]
