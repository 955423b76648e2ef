#!/usr/bin/env bash
# Drift threshold boundary bench (tests/threshold) of mrc in Verilator, on the RTL or
# on a copy of rtl/ and macros/ with --patch FILE applied.
# Exit 0: BENCH PASS. Exit 1: BENCH FAIL. Exit 2: the bench could not be built or run.

set -uo pipefail

cannot_run() {
  echo "threshold_bench: error: $*"
  echo "FAIL threshold_bench: the bench could not run"
  exit 2
}

build=build/checks/threshold
patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || cannot_run "--patch needs a file"
      [ -f "$2" ] || cannot_run "patch $2 is missing"
      patches+=("$(realpath "$2")")
      shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; build=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done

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
bench=tests/threshold/mrc_threshold_tb.sv
[ -f "$bench" ] || cannot_run "$bench is missing"
sources+=("$bench")

if ! timeout 300 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module mrc_threshold_tb \
    --Mdir "$build/obj" -o threshold_bench "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -E "^%Error" "$build/compile.log" | head -20
  cannot_run "Verilator could not build the bench, see $build/compile.log"
fi

log=$build/run.log
timeout 120 "$build/obj/threshold_bench" +test=threshold +period_ns=1.25 > "$log" 2>&1
status=$?
grep -E '^(ERROR|rank|FIGURE|BENCH)' "$log"
[ $status -eq 124 ] && cannot_run "the run timed out, see $log"
[ $status -eq 0 ] || cannot_run "the run ended with status $status, see $log"
if grep -q '^BENCH FAIL' "$log"; then
  echo "FAIL threshold_bench: see $log"
  exit 1
fi
grep -q '^BENCH PASS' "$log" || cannot_run "the run printed no verdict, see $log"
echo "PASS threshold_bench: every lane's filter at the threshold retrained its rank, and none one below it"
exit 0
