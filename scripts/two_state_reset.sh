#!/usr/bin/env bash
# Two-state reset simulation of mrc in Verilator, from several random start states

set -uo pipefail

# Exit 2 means the check could not run, exit 1 that the runs disagree
cannot_run() {
  echo "two_state_reset: error: $*"
  echo "FAIL two_state_output_differences: the check could not run"
  exit 2
}

# Each --patch FILE is applied to a copy of rtl/ and macros/ under the build folder
build=build/checks/two_state
seeds=8
patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || cannot_run "--patch needs a file"
      [ -f "$2" ] || cannot_run "patch $2 is missing"
      patches+=("$(realpath "$2")")
      shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; build=$2; shift 2 ;;
    --seeds) [ $# -ge 2 ] || cannot_run "--seeds needs a number"; seeds=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done
[[ $seeds =~ ^[0-9]+$ ]] && [ "$seeds" -ge 2 ] || cannot_run "--seeds must be a number of at least 2, not $seeds"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || cannot_run "cannot enter $root"

# The folder is emptied first, so it must lie under build/checks
case $build in
  build/checks/?*) ;;
  *) cannot_run "the build folder must lie under build/checks, not $build" ;;
esac
case $build in
  *..*) cannot_run "the build folder must not contain .." ;;
esac

command -v verilator >/dev/null || cannot_run "verilator is not on PATH"
rm -rf "$build"
mkdir -p "$build" || cannot_run "cannot create $build"

# Sources in the order of design.json
rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || cannot_run "cannot read the file list of design.json"
[ -n "$rtl_files" ] || cannot_run "design.json lists no files"
source_root=.

if [ ${#patches[@]} -gt 0 ]; then
  source_root=$build/source
  mkdir -p "$source_root"
  cp -r rtl macros "$source_root"/ || cannot_run "cannot copy the sources"
  for patch_file in "${patches[@]}"; do
    grep -q '^+++ ' "$patch_file" || cannot_run "$patch_file is not a unified diff"
    patch --batch --forward --quiet -p1 -d "$source_root" < "$patch_file" \
      || cannot_run "patch $patch_file does not apply"
    echo "applied $patch_file"
  done
fi

sources=()
for file in "$source_root"/macros/*.sv tests/reset/kit_cell_models.sv; do
  [ -f "$file" ] || cannot_run "$file is missing"
  sources+=("$file")
done
while read -r file; do
  [ -f "$source_root/$file" ] || cannot_run "$source_root/$file is missing"
  sources+=("$source_root/$file")
done <<< "$rtl_files"
[ -f tests/reset/mrc_reset_tb.sv ] || cannot_run "tests/reset/mrc_reset_tb.sv is missing"
sources+=(tests/reset/mrc_reset_tb.sv)

# Build
# Every variable starts from the value that the run's seed gives it, so flops, latches
# and memories that no reset reaches differ from run to run.
if ! timeout 300 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module mrc_reset_tb \
    --Mdir "$build/obj" -o reset_bench "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -E "^%Error" "$build/compile.log" | head -20
  cannot_run "Verilator could not build the design, see $build/compile.log"
fi

# Simulate
for seed in $(seq 1 "$seeds"); do
  log=$build/seed$seed.log
  timeout 120 "$build/obj/reset_bench" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && cannot_run "seed $seed timed out, see $log"
  [ $status -eq 0 ] || cannot_run "seed $seed ended with status $status, see $log"
  grep -q '^DONE ' "$log" || cannot_run "seed $seed did not finish, see $log"
  grep -q '^START ' "$log" || cannot_run "seed $seed printed no start state, see $log"
  grep '^OUT ' "$log" > "$build/seed$seed.out"
  [ -s "$build/seed$seed.out" ] || cannot_run "seed $seed printed no outputs, see $log"
done

# The seeds must have given different start states, or the check shows nothing
starts=$(grep -h '^START ' "$build"/seed*.log | sort -u | wc -l)
[ "$starts" -ge 2 ] || cannot_run "all $seeds seeds gave the same start state; random initialization had no effect"
echo "resets from $starts different start states of $seeds seeds"

# Compare every seed with the first
differing=0
for seed in $(seq 2 "$seeds"); do
  if ! cmp -s "$build/seed1.out" "$build/seed$seed.out"; then
    differing=$((differing + 1))
    first=$(diff "$build/seed1.out" "$build/seed$seed.out" | grep -m1 '^<' | cut -c3-)
    other=$(diff "$build/seed1.out" "$build/seed$seed.out" | grep -m1 '^>' | cut -c3-)
    echo "DIFFER seed $seed from seed 1:"
    printf "  seed %-4s %s\n" 1: "${first:-no further change}"
    printf "  seed %-4s %s\n" "$seed:" "${other:-no further change}"
    if [ -n "$first" ] && [ -n "$other" ]; then
      paste -d' ' <(tr ' ' '\n' <<< "$first") <(tr ' ' '\n' <<< "$other") \
        | awk 'NR > 2 && $1 != $2 { split($1, a, "="); print "  " a[1] " differs" }'
    fi
  fi
done

echo "FIGURE two_state_output_differences $differing"
if [ "$differing" -eq 0 ]; then
  echo "PASS two_state_output_differences: every output agrees in all $seeds runs after the resets have acted (target 0)"
  exit 0
fi
echo "FAIL two_state_output_differences: $differing of $((seeds - 1)) runs differ from the first after the resets have acted (target 0)"
exit 1
