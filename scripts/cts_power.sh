#!/usr/bin/env bash
# Standby ratio of an mrc database before routing, as an estimate
#
# Sign-off's power check needs routed wires (its extraction stops with "extraction
# found no routed net" on a clock-tree database). Its two simulation runs still
# write the pin activity of the netlist, and OpenSTA then gives the power at TT
# with placement parasitics from that activity (scripts/cts_power.tcl).

set -uo pipefail

cannot_run() {
  echo "cts_power: error: $*"
  echo "FAIL cts_power_ratio: the estimate could not run"
  exit 2
}

results=build/flow/results/asap7/mrc/base
stage=4_cts
build=build/cts_power
jobs=2
while [ $# -gt 0 ]; do
  case $1 in
    --results) [ $# -ge 2 ] || cannot_run "--results needs a folder"; results=$2; shift 2 ;;
    --stage) [ $# -ge 2 ] || cannot_run "--stage needs a database name"; stage=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || cannot_run "--build needs a folder"; build=$2; shift 2 ;;
    -j) [ $# -ge 2 ] || cannot_run "-j needs a number"; jobs=$2; shift 2 ;;
    *) cannot_run "unknown argument $1" ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || cannot_run "cannot enter $root"
for tool in signoff openroad python3; do
  command -v $tool >/dev/null || cannot_run "$tool is not on PATH"
done
for file in "$results/$stage.odb" "$results/1_2_yosys.v"; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
rm -rf "$build"
mkdir -p "$build" || cannot_run "cannot create $build"

# Typical Liberty of the cells and macros
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=""
for vt in L R SL; do
  libs="$libs $kit/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz $kit/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz"
  libs="$libs $kit/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz $kit/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib"
  libs="$libs $kit/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz"
done
libs="$libs $kit/fakeregfile_128x64.lib $kit/fakeram7_128x64.lib"

for run in idle workload; do
  signoff run signoff/mrc_power.toml -D run=$run -D results="$results" -D stage=$stage --only power -j "$jobs" \
    --out "$build/signoff_$run" > "$build/signoff_$run.log" 2>&1
  activity=$build/signoff_$run/activity/activity.tcl
  [ -s "$activity" ] || cannot_run "sign-off's $run run left no pin activity, see $build/signoff_$run.log"
  ODB=$results/$stage.odb LIB_FILES="$libs" ACTIVITY=$activity OUT=$build/$run \
    openroad -exit -no_init -threads "$jobs" scripts/cts_power.tcl > "$build/$run.log" 2>&1 \
    || cannot_run "the $run power report failed, see $build/$run.log"
  python3 scripts/cts_power.py "$build/$run" || cannot_run "the $run power table could not be read"
done

python3 scripts/power_breakdown.py --netlist "$build/idle/netlist.v" \
  --run idle="$build/idle/instances.tsv" --run workload="$build/workload/instances.tsv" \
  | tee "$build/breakdown.txt" || cannot_run "the breakdown failed"
ratio=$(sed -n 's/^FIGURE power_ratio_pct //p' "$build/breakdown.txt")
[ -n "$ratio" ] || cannot_run "the breakdown gave no ratio"
echo "FIGURE cts_power_ratio_pct $ratio"
echo "cts_power: standby at $ratio% of full load on $results/$stage.odb (estimate: placement parasitics, TT)"
