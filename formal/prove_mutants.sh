#!/usr/bin/env bash
# Mutant equivalence proofs
#
# Usage: formal/prove_mutants.sh BUILD_DIR [MUTANT.patch ...]
# With no patch named, every patch in formal/mutants/ is proved. MUTANT_RTL names another RTL folder to prove them
# on, such as the patched copy of a later release; it defaults to rtl/. A patch's Proof: line reads 'equivalence'
# for one check of the two modules, or 'equivalence through enables', which checks each module against a copy whose
# clock gates are rewritten as load enables (formal/enable_style.py) and then the two copies against each other.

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

  case "$proof" in
    equivalence)
      sides=(original mutant)
      ;;
    "equivalence through enables")
      # Rewrite the gated blocks of both copies as enabled blocks, which the checker relates more easily
      sides=(original original_enables mutant_enables mutant)
      rewritten=0
      for side in original mutant; do
        cp -r "$work/$side" "$work/${side}_enables"
        for file in $files; do
          case $file in rtl/*) ;; *) continue ;; esac
          grep -q '^\s*tdc_clock_gate\b' "$work/$side/$file" || continue
          if python3 "$root/formal/enable_style.py" "$work/$side/$file" "$work/${side}_enables/$file" \
            > "$work/enable_style.log" 2>&1; then
            rewritten=$((rewritten + 1))
          else
            rewritten=-1000
            cat "$work/enable_style.log"
          fi
        done
      done
      if [ "$rewritten" -le 0 ]; then
        echo "$label: UNDECIDED (the gated blocks could not be rewritten as enabled blocks)"
        failed=$((failed + 1))
        continue
      fi
      echo "$label: the gated blocks of $rewritten files rewritten as enabled blocks"
      ;;
    *)
      echo "$label: UNDECIDED (no proof named $proof)"
      failed=$((failed + 1))
      continue
      ;;
  esac

  # Prove each step with the equivalence checker, through its make include
  verdict="equivalent"
  for ((step = 0; step < ${#sides[@]} - 1; step++)); do
    from=${sides[$step]}
    to=${sides[$((step + 1))]}
    step_work=$work/$from-$to
    [ ${#sides[@]} -eq 2 ] && step_work=$work
    mkdir -p "$step_work"
    original=$(for file in $files; do
      case $file in rtl/*) printf '%s ' "$work/$from/$file" ;; *) printf '%s ' "$root/$file" ;; esac; done)
    changed=$(for file in $files; do
      case $file in rtl/*) printf '%s ' "$work/$to/$file" ;; *) printf '%s ' "$root/$file" ;; esac; done)
    echo "$label: $from against $to"
    timeout "$timeout_s" make --no-print-directory -C "$root" -f tools/mutant_equiv.mk mutant-equiv \
      MUTANT_WORK="$step_work" MUTANT_TOP="$top" MUTANT_ORIGINAL="$original" MUTANT_CHANGED="$changed" \
      2>&1 | tee -a "$work/proof.log"
    status=${PIPESTATUS[0]}
    step_verdict=$(cat "$step_work/verdict.txt" 2>/dev/null)
    if [ "$status" -eq 124 ]; then
      step_verdict="undecided time-out after $timeout_s s"
    elif [ "$status" -ne 0 ] && [ -z "$step_verdict" ]; then
      step_verdict="undecided the proof stopped with exit $status"
    elif [ -z "$step_verdict" ]; then
      step_verdict="undecided no verdict was written"
    fi
    case "$step_verdict" in
      equivalent*)
        verdict="$step_verdict"
        ;;
      *)
        verdict="$step_verdict"
        [ ${#sides[@]} -gt 2 ] && verdict="$verdict, $from against $to"
        break
        ;;
    esac
  done
  if [ ${#sides[@]} -gt 2 ] && [ "${verdict%% *}" = equivalent ]; then
    verdict="equivalent in $(( ${#sides[@]} - 1 )) steps, each ${verdict#equivalent }"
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
