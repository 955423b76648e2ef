#!/usr/bin/env bash
# Update lanes of the mrc RTL (Verilator) against its generic gate netlist (Icarus)

set -uo pipefail

# Exit 2 means the check could not run, exit 1 that an update lane output differs
cannot_run() {
  echo "gate_lane: error: $*"
  echo "FAIL gate_lane: the check could not run"
  exit 2
}

# Each --patch FILE is applied to a copy of rtl/ and macros/ under the build folder
build=build/checks/gate_lane
cycles=4000
patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || cannot_run "--patch needs a file"
      [ -f "$2" ] || cannot_run "patch $2 is missing"
      patches+=("$(realpath "$2")")
      shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; build=$2; shift 2 ;;
    --cycles) [ $# -ge 2 ] || cannot_run "--cycles needs a number"; cycles=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done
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

for tool in yosys yosys-config verilator iverilog vvp python3 patch timeout; do
  command -v $tool >/dev/null || cannot_run "$tool is not on PATH"
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit_models=("$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for file in "${kit_models[@]}" "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" \
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"; do
  [ -f "$file" ] || cannot_run "the kit file $file is missing"
done
gate_models=$(yosys-config --datdir)/simcells.v
for file in "$gate_models" tests/gate_lane/mrc_gate_lane_tb.sv tests/reset/kit_cell_models.sv scripts/gate_lane_synth.tcl \
    scripts/gate_lane.py; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
rm -rf "$build"
mkdir -p "$build" || cannot_run "cannot create $build"
start=$(date +%s)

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

rtl_sources=()
while read -r file; do
  [ -f "$source_root/$file" ] || cannot_run "$source_root/$file is missing"
  rtl_sources+=("$source_root/$file")
done <<< "$rtl_files"
macro_sources=("$source_root"/macros/*.sv)
[ -f "${macro_sources[0]}" ] || cannot_run "no SRAM models in $source_root/macros"

# Synthesis, beside the Verilator build of the RTL
# The synthesis takes one thread and the RTL build two.
(
  KIT_LIB=$kit/lib/NLDM SOURCES="${rtl_sources[*]} ${macro_sources[*]}" NETLIST=$build/mrc_gates.v \
    STAT=$build/synth_stat.txt TMPDIR=/tmp timeout 600 yosys -q -l "$build/synth.log" -c scripts/gate_lane_synth.tcl \
    > /dev/null 2>&1
  echo $? > "$build/synth.status"
) &

timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module mrc_gate_lane_tb \
  --Mdir "$build/obj" -o rtl_bench "${macro_sources[@]}" tests/reset/kit_cell_models.sv "${rtl_sources[@]}" \
  tests/gate_lane/mrc_gate_lane_tb.sv > "$build/rtl_compile.log" 2>&1
rtl_build=$?
wait
if [ $rtl_build -ne 0 ]; then
  grep -E "^%Error" "$build/rtl_compile.log" | head -20
  cannot_run "Verilator could not build the RTL, see $build/rtl_compile.log"
fi
[ "$(cat "$build/synth.status")" = 0 ] || { grep -E "ERROR|Error" "$build/synth.log" | head -5; \
  cannot_run "Yosys could not synthesize the RTL, see $build/synth.log"; }

# The netlist must keep the kit cells and SRAMs that the RTL instantiates
for cell in ICGx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R BUFx4_ASAP7_75t_R fakeregfile_128x64 fakeram7_128x64; do
  grep -qE "^ +[0-9]+ +$cell$" "$build/synth_stat.txt" \
    || cannot_run "the netlist has no $cell, see $build/synth_stat.txt"
done
echo "gate_lane: RTL built and netlist synthesized in $(( $(date +%s) - start )) s"

# Simulation
# The netlist build in Icarus runs beside the RTL simulation. Icarus prints a "sorry"
# note for each ifnone edge path of the kit's flop models. Those paths have zero delay,
# so the notes are kept in the log and not shown.
timeout 300 "$build/obj/rtl_bench" +verilator+rand+reset+2 +verilator+seed+1 +cycles="$cycles" \
  > "$build/rtl.log" 2>&1 &
rtl_job=$!
timeout 600 iverilog -g2012 -o "$build/netlist.vvp" -s mrc_gate_lane_tb "$build/mrc_gates.v" "$gate_models" "${kit_models[@]}" \
  "${macro_sources[@]}" tests/gate_lane/mrc_gate_lane_tb.sv > "$build/netlist_compile.log" 2>&1
netlist_build=$?
wait $rtl_job
rtl_status=$?
if [ $netlist_build -ne 0 ]; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/netlist_compile.log" | head -20
  cannot_run "Icarus could not build the netlist, see $build/netlist_compile.log"
fi
[ $rtl_status -eq 124 ] && cannot_run "the RTL simulation timed out, see $build/rtl.log"
[ $rtl_status -eq 0 ] || cannot_run "the RTL simulation ended with status $rtl_status, see $build/rtl.log"

timeout 900 vvp -n "$build/netlist.vvp" +cycles="$cycles" > "$build/netlist.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "the netlist simulation timed out, see $build/netlist.log"
[ $status -eq 0 ] || cannot_run "the netlist simulation ended with status $status, see $build/netlist.log"
echo "gate_lane: $cycles core cycles simulated, $(( $(date +%s) - start )) s in all"

python3 scripts/gate_lane.py --rtl "$build/rtl.log" --netlist "$build/netlist.log"
