#!/usr/bin/env bash
# Idle to full-load standard-cell power of an mrc database, from sign-off's power check

set -uo pipefail

# Exit 2 means the check could not run, exit 1 that the ratio is over its target
cannot_run() {
  echo "idle_power: error: $*"
  echo "FAIL idle_power_ratio: the check could not run"
  exit 2
}

results=build/flow/results/asap7/mrc/base
build=build/power
reports=""
stage=6_final
jobs=2
while [ $# -gt 0 ]; do
  case $1 in
    --results) [ $# -ge 2 ] || cannot_run "--results needs a folder"; results=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; build=$2; shift 2 ;;
    --reports) [ $# -ge 2 ] || cannot_run "--reports needs a folder"; reports=$2; shift 2 ;;
    --stage) [ $# -ge 2 ] || cannot_run "--stage needs a database name"; stage=$2; shift 2 ;;
    -j) [ $# -ge 2 ] || cannot_run "-j needs a number"; jobs=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || cannot_run "cannot enter $root"
command -v python3 >/dev/null || cannot_run "python3 is not on PATH"

# Reports of an earlier measurement are judged again without a new run
if [ -n "$reports" ]; then
  python3 scripts/idle_power.py --idle "$reports/idle" --full "$reports/workload"
  exit $?
fi

command -v signoff >/dev/null || cannot_run "signoff is not on PATH"
for file in $stage.odb 1_2_yosys.v; do
  [ -f "$results/$file" ] || cannot_run "$results/$file is missing"
done
rm -rf "$build"
mkdir -p "$build" || cannot_run "cannot create $build"

# Both runs through sign-off's power check, one after the other. The judge reads
# each verdict from its report.
for run in idle workload; do
  start=$(date +%s)
  signoff run signoff/mrc_power.toml -D run=$run -D results="$results" -D stage=$stage --only power -j "$jobs" \
    --out "$build/$run" > "$build/$run.log" 2>&1
  status=$?
  [ -f "$build/$run/report.json" ] \
    || cannot_run "sign-off wrote no report for the $run run (status $status), see $build/$run.log"
  echo "idle_power: $run run measured in $(( $(date +%s) - start )) s"
done

python3 scripts/idle_power.py --idle "$build/idle" --full "$build/workload"
