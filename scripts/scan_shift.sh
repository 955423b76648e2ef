#!/usr/bin/env bash
# Scan shift simulation of a stitched mrc database in Verilator

set -uo pipefail

# Exit 2 means the check could not run, exit 1 that a chain failed
cannot_run() {
  echo "scan_shift: error: $*"
  echo "FAIL scan_chains: the check could not run"
  exit 2
}

odb=build/flow/results/asap7/mrc/base/3_place.odb
report=""
broken=0
while [ $# -gt 0 ]; do
  case $1 in
    --report) [ $# -ge 2 ] || cannot_run "--report needs a file"; report=$2; shift 2 ;;
    --broken) broken=1; shift ;;
    -*) cannot_run "unknown option $1" ;;
    *) odb=$1; shift ;;
  esac
done

# The tree stage orders the chains again by clock (flow/scan_order.tcl)
if [ -z "$report" ]; then
  case $(basename "$odb") in
    3_*) report=build/flow/reports/asap7/mrc/base/scan_chains.txt ;;
    *) report=build/flow/reports/asap7/mrc/base/4_cts_scan_chains.txt ;;
  esac
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || cannot_run "cannot enter $root"
[ -f "$odb" ] || cannot_run "database $odb is missing"
[ -f "$report" ] || cannot_run "stitch report $report is missing"
for tool in openroad yosys verilator python3 timeout; do
  command -v $tool >/dev/null || cannot_run "$tool is not on PATH"
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
[ -d "$kit" ] || cannot_run "the kit's Liberty folder $kit is missing"

stage=$(basename "$odb" .odb)
build=build/scan/$stage
[ $broken -eq 1 ] && build=build/scan/${stage}_broken
rm -rf "$build"
mkdir -p "$build" || cannot_run "cannot create $build"
start=$(date +%s)

# Netlist and chain trace
SCAN_ODB=$odb SCAN_OUT=$build timeout 300 openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl \
  > "$build/netlist.log" 2>&1 || cannot_run "OpenROAD could not write the netlist, see $build/netlist.log"
netlist=$build/mrc.v

# Broken copy: chains 3 and 5 swapped at their scan_in ports, one flop left out of
# chain 9, and chain 17 cut in the middle
if [ $broken -eq 1 ]; then
  python3 scripts/scan_shift.py break --netlist "$netlist" --order "$build/chain_order.txt" \
    --swap 3 5 --bypass 9 --cut 17 --out "$build/mrc_broken.v" || cannot_run "cannot make the broken netlist"
  netlist=$build/mrc_broken.v
fi

# Cell and clock gate models
out=$(scripts/cell_models.sh "$build") || cannot_run "$out"

# Build
sources=("$build/cells.v" "$build/clock_gates.v" "$build/physical_cells.v" tests/scan/scan_clock_gate.sv
  macros/fakeregfile_128x64.sv macros/fakeram7_128x64.sv "$netlist" tests/scan/mrc_scan_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
timeout 300 verilator --binary --timing -j 4 --top-module mrc_scan_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Mdir "$build/obj" -o mrc_scan_tb "${sources[@]}" \
  > "$build/build.log" 2>&1 || cannot_run "Verilator could not build the bench, see $build/build.log"

# Simulate
timeout 120 "$build/obj/mrc_scan_tb" > "$build/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "the simulation timed out, see $build/simulation.log"
[ $status -eq 0 ] || cannot_run "the simulation ended with status $status, see $build/simulation.log"
echo "scan_shift: $netlist simulated in $(( $(date +%s) - start )) s"

python3 scripts/scan_shift.py judge --simulation "$build/simulation.log" --trace "$build/chains.txt" \
  --report "$report"
