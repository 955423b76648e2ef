#!/usr/bin/env bash
# Four-state reset simulation of mrc in Icarus

set -uo pipefail

# Exit 2 means the check could not run, exit 1 that an output stayed unknown
cannot_run() {
  echo "four_state_reset: error: $*"
  echo "FAIL four_state_unknown_outputs: the check could not run"
  exit 2
}

# Each --patch FILE is applied to a copy of rtl/ and macros/ under the build folder
build=build/checks/four_state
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

command -v iverilog >/dev/null || cannot_run "iverilog is not on PATH"
command -v vvp >/dev/null || cannot_run "vvp is not on PATH"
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
while read -r file; do
  [ -f "$source_root/$file" ] || cannot_run "$source_root/$file is missing"
  sources+=("$source_root/$file")
done <<< "$rtl_files"
for file in "$source_root"/macros/*.sv tests/four_state/kit_cell_models.v tests/four_state/mrc_four_state_tb.sv; do
  [ -f "$file" ] || cannot_run "$file is missing"
  sources+=("$file")
done

# Build
# Icarus prints a "sorry" note for each constant select in an always_comb; it only
# widens the sensitivity list, so the notes are kept in the log and not shown.
if ! iverilog -g2012 -o "$build/four_state.vvp" -s mrc_four_state_tb "${sources[@]}" \
    > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | sort | uniq | head -20
  cannot_run "Icarus could not build the design, see $build/compile.log"
fi

# Simulate
timeout 300 vvp -n "$build/four_state.vvp" > "$build/simulation.log" 2>&1
status=$?
grep -E "^(UNKNOWN|ERROR|KNOWN|CHECKED|resets)" "$build/simulation.log"
[ $status -eq 124 ] && cannot_run "the simulation timed out, see $build/simulation.log"
[ $status -eq 0 ] || cannot_run "vvp ended with status $status, see $build/simulation.log"

figure_lines=$(grep -c "^FIGURE four_state_unknown_outputs " "$build/simulation.log")
[ "$figure_lines" = 1 ] || cannot_run "expected one FIGURE line in $build/simulation.log, found $figure_lines"
unknown=$(sed -n 's/^FIGURE four_state_unknown_outputs \([0-9][0-9]*\)$/\1/p' "$build/simulation.log")
[ -n "$unknown" ] || cannot_run "cannot read the FIGURE line in $build/simulation.log"
errors=$(sed -n 's/^BENCH DONE errors \([0-9][0-9]*\)$/\1/p' "$build/simulation.log")
[ -n "$errors" ] || cannot_run "the bench did not finish, see $build/simulation.log"

echo "FIGURE four_state_unknown_outputs $unknown"
if [ "$unknown" -eq 0 ] && [ "$errors" -eq 0 ]; then
  echo "PASS four_state_unknown_outputs: no output unknown after reset (target 0)"
  exit 0
fi
echo "FAIL four_state_unknown_outputs: $unknown outputs unknown after reset, $errors other errors (target 0)"
exit 1
