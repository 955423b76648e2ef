#!/usr/bin/env bash
# Lock-step simulation of release 1.1 and the working RTL of mrc in Verilator

set -uo pipefail

# Exit 2 means the check could not run, exit 1 that an output differs
cannot_run() {
  echo "lockstep: error: $*"
  echo "FAIL lockstep: the check could not run"
  exit 2
}

# Each --patch FILE is applied to a copy of rtl/ and macros/ under the build folder
release=2e9559b
build=build/checks/lockstep
seeds=4
cycles=300000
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
    --cycles) [ $# -ge 2 ] || cannot_run "--cycles needs a number"; cycles=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done
[[ $seeds =~ ^[0-9]+$ ]] && [ "$seeds" -ge 1 ] || cannot_run "--seeds must be a number of at least 1, not $seeds"
[[ $cycles =~ ^[0-9]+$ ]] && [ "$cycles" -ge 1000 ] || cannot_run "--cycles must be a number of at least 1000, not $cycles"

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
command -v git >/dev/null || cannot_run "git is not on PATH"
git cat-file -e "$release^{commit}" 2>/dev/null || cannot_run "release commit $release is not in this repository"
rm -rf "$build"
mkdir -p "$build" || cannot_run "cannot create $build"

# Both copies share the SRAM models, which must still be those of the release
git diff --quiet "$release" -- macros || cannot_run "macros/ differs from $release, so shared models would hide a change"

# Working copy, in the order of design.json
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

# Release copy with every module and the package renamed
# The names are taken from the release's own files, and whole words are replaced.
release_root=$build/release
mkdir -p "$release_root"
git archive "$release" rtl | tar -x -C "$release_root" || cannot_run "cannot unpack rtl/ of $release"
release_files=$(git show "$release:design.json" \
  | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))') \
  || cannot_run "cannot read the file list of design.json at $release"
[ -n "$release_files" ] || cannot_run "design.json at $release lists no files"

names=$(cat "$release_root"/rtl/*.sv | sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u)
[ -n "$names" ] || cannot_run "no module names found in rtl/ of $release"
pattern=$(paste -sd'|' <<< "$names")
sed -i -E "s/\\b($pattern)\\b/v1_1_\\1/g" "$release_root"/rtl/*.sv || cannot_run "cannot rename the release modules"
grep -q '^module v1_1_mrc$' "$release_root/rtl/mrc.sv" || cannot_run "the release top was not renamed to v1_1_mrc"
echo "release $release: $(wc -w <<< "$names") modules and packages renamed with prefix v1_1_"

sources=()
for file in "$source_root"/macros/*.sv tests/reset/kit_cell_models.sv; do
  [ -f "$file" ] || cannot_run "$file is missing"
  sources+=("$file")
done
while read -r file; do
  [ -f "$release_root/$file" ] || cannot_run "$release_root/$file is missing"
  sources+=("$release_root/$file")
done <<< "$release_files"
while read -r file; do
  [ -f "$source_root/$file" ] || cannot_run "$source_root/$file is missing"
  sources+=("$source_root/$file")
done <<< "$rtl_files"
[ -f tests/lockstep/mrc_lockstep_tb.sv ] || cannot_run "tests/lockstep/mrc_lockstep_tb.sv is missing"
sources+=(tests/lockstep/mrc_lockstep_tb.sv)

# Build
# Every variable starts from the value that the run's seed gives it, so the two copies
# start from different states and must agree once the first resets have acted.
if ! timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module mrc_lockstep_tb \
    --Mdir "$build/obj" -o lockstep_bench "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -E "^%Error" "$build/compile.log" | head -20
  cannot_run "Verilator could not build the design, see $build/compile.log"
fi

# Simulate, two seeds at a time
run_seed() {
  timeout 600 "$build/obj/lockstep_bench" +verilator+rand+reset+2 +verilator+seed+$1 \
    +seed=$1 +cycles=$cycles > "$build/seed$1.log" 2>&1
  echo $? > "$build/seed$1.status"
}

for seed in $(seq 1 "$seeds"); do
  run_seed "$seed" &
  if [ $((seed % 2)) -eq 0 ]; then
    wait
  fi
done
wait

failing=0
for seed in $(seq 1 "$seeds"); do
  log=$build/seed$seed.log
  status=$(cat "$build/seed$seed.status" 2>/dev/null || echo missing)
  [ "$status" = 124 ] && cannot_run "seed $seed timed out, see $log"
  [ "$status" = 0 ] || cannot_run "seed $seed ended with status $status, see $log"
  grep -q '^START ' "$log" || cannot_run "seed $seed printed no start line, see $log"
  grep '^SUMMARY ' "$log" || cannot_run "seed $seed printed no summary, see $log"
  if grep -q '^FAIL lockstep: ' "$log"; then
    failing=$((failing + 1))
    grep -A1 '^FAIL lockstep: ' "$log"
    continue
  fi
  grep -q '^PASS lockstep: ' "$log" || cannot_run "seed $seed ended without a verdict, see $log"

  # A seed that posted no notice or started no retrain has not reached the changed gates
  notices=$(sed -nE 's/^SUMMARY .* ([0-9]+) notices released .*/\1/p' "$log")
  retrains=$(sed -nE 's/^SUMMARY .* ([0-9]+) retrains started.*/\1/p' "$log")
  [ "${notices:-0}" -gt 0 ] || cannot_run "seed $seed released no notice, see $log"
  [ "${retrains:-0}" -gt 0 ] || cannot_run "seed $seed started no retrain, see $log"

  # Nor has one without back-to-back beats, lane drops or captured beats compared
  rushed=$(sed -nE 's/^SUMMARY .* \(([0-9]+) back to back\).*/\1/p' "$log")
  drops=$(sed -nE 's/^SUMMARY .* ([0-9]+) lane drops.*/\1/p' "$log")
  captures=$(sed -nE 's/^SUMMARY .* \(([0-9]+) with a beat captured\).*/\1/p' "$log")
  [ "${rushed:-0}" -gt 0 ] || cannot_run "seed $seed sent no beats back to back, see $log"
  [ "${drops:-0}" -gt 0 ] || cannot_run "seed $seed dropped no beat, see $log"
  [ "${captures:-0}" -gt 0 ] || cannot_run "seed $seed compared no captured beat, see $log"
done

# The seeds must have drawn different clock phases, or they repeat one run
starts=$(grep -h '^START ' "$build"/seed*.log | sed 's/^START seed [0-9]*//' | sort -u | wc -l)
[ "$seeds" -eq 1 ] || [ "$starts" -ge 2 ] || cannot_run "all $seeds seeds drew the same clock phases"

if [ "$failing" -eq 0 ]; then
  echo "PASS lockstep: 1.1 and the working RTL agree on every output, the ring counts, age bounds, notice state, lane FIFO state, input register and beat captures in $seeds seeds of $cycles core cycles"
  exit 0
fi
echo "FAIL lockstep: outputs or internal state differ in $failing of $seeds seeds"
exit 1
