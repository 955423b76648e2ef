#!/usr/bin/env bash
# Idle to full-load standard-cell power of an mrc database, from gate-level runs of the bench

set -uo pipefail

# Exit 2 means the check could not run, exit 1 that the ratio is over its target
cannot_run() {
  echo "idle_power: error: $*"
  echo "FAIL idle_power_ratio: the check could not run"
  exit 2
}

odb=build/flow/results/asap7/mrc/base/6_final.odb
spef=""
build=build/power
reports=""
while [ $# -gt 0 ]; do
  case $1 in
    --spef) [ $# -ge 2 ] || cannot_run "--spef needs a file"; spef=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; build=$2; shift 2 ;;
    --reports) [ $# -ge 2 ] || cannot_run "--reports needs a folder"; reports=$2; shift 2 ;;
    -*) cannot_run "unknown option $1" ;;
    *) odb=$1; shift ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || cannot_run "cannot enter $root"
command -v python3 >/dev/null || cannot_run "python3 is not on PATH"

# Reports of an earlier measurement are judged again without a new run
if [ -n "$reports" ]; then
  python3 scripts/idle_power.py judge --idle "$reports/idle_power.rpt" --full "$reports/workload_power.rpt" \
    --logs "$reports/idle.log" "$reports/workload.log"
  exit $?
fi

[ -f "$odb" ] || cannot_run "database $odb is missing"
[ -z "$spef" ] || [ -f "$spef" ] || cannot_run "parasitics $spef are missing"
for tool in openroad yosys verilator timeout; do
  command -v $tool >/dev/null || cannot_run "$tool is not on PATH"
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
[ -d "$kit" ] || cannot_run "the kit's Liberty folder $kit is missing"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

rm -rf "$build"
mkdir -p "$build" || cannot_run "cannot create $build"
start=$(date +%s)

# Netlist, written the same way as for the scan shift simulation
SCAN_ODB=$odb SCAN_OUT=$build timeout 300 openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl \
  > "$build/netlist.log" 2>&1 || cannot_run "OpenROAD could not write the netlist, see $build/netlist.log"

# Cell and clock gate models
out=$(scripts/cell_models.sh "$build") || cannot_run "$out"

# Build, with the SAIF dump bound into the bench
sources=(scripts/idle_power.vlt "$build/cells.v" "$build/clock_gates.v" "$build/physical_cells.v"
  tests/scan/scan_clock_gate.sv macros/fakeregfile_128x64.sv macros/fakeram7_128x64.sv "$build/mrc.v"
  tb/mrc_tb.sv scripts/idle_power_window.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
timeout 1800 verilator --binary --timing --trace-saif --trace-underscore -j 4 --build-jobs 4 \
  --top-module mrc_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Mdir "$build/obj" -o mrc_power_tb "${sources[@]}" \
  > "$build/build.log" 2>&1 || cannot_run "Verilator could not build the bench, see $build/build.log"
echo "idle_power: gate-level bench of $odb built in $(( $(date +%s) - start )) s"

# Both runs until the end of their power windows, side by side
for run in idle workload; do
  ( timeout 3600 "$build/obj/mrc_power_tb" +test=$run +period_ns=1.25 +saif="$build/$run.saif" \
      > "$build/$run.log" 2>&1; echo $? > "$build/$run.status" ) &
done
wait
for run in idle workload; do
  status=$(cat "$build/$run.status" 2>/dev/null)
  [ "$status" = 124 ] && cannot_run "the $run run timed out, see $build/$run.log"
  [ "$status" = 0 ] || cannot_run "the $run run ended with status $status, see $build/$run.log"
  [ -s "$build/$run.saif" ] || cannot_run "the $run run wrote no activity to $build/$run.saif"
  python3 scripts/idle_power.py window --log "$build/$run.log" --saif "$build/$run.saif" \
    --out "$build/${run}_window.saif" || exit 2
done
echo "idle_power: gate-level runs done after $(( $(date +%s) - start )) s"

# Power at the typical corner
POWER_ODB=$odb POWER_SPEF=$spef POWER_OUT=$build \
  POWER_RUNS="idle $build/idle_window.saif workload $build/workload_window.saif" \
  timeout 1200 openroad -exit -no_init -threads 4 scripts/idle_power.tcl > "$build/power.log" 2>&1 \
  || cannot_run "OpenROAD could not report the power, see $build/power.log"
echo "idle_power: power reported after $(( $(date +%s) - start )) s"

python3 scripts/idle_power.py judge --idle "$build/idle_power.rpt" --full "$build/workload_power.rpt" \
  --logs "$build/idle.log" "$build/workload.log"
