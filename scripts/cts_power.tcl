# Instance power of a database before routing, at TT with placement parasitics,
# from the pin activity of sign-off's power run on the same netlist

foreach variable {ODB LIB_FILES ACTIVITY OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "cts_power: error: $variable is not set"
    exit 2
  }
}
foreach file [concat $::env(ODB) $::env(LIB_FILES) $::env(ACTIVITY)] {
  if {![file exists $file]} {
    puts "cts_power: error: $file is missing"
    exit 2
  }
}

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
source $platform/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# The activity file sets every pin and input port that the simulation saw
namespace eval ::so {}
source $::env(ACTIVITY)

file mkdir $::env(OUT)
write_verilog $::env(OUT)/netlist.v
report_power -format json -digits 6 -instances [get_cells *] > $::env(OUT)/instances.json
report_power > $::env(OUT)/design.txt
puts "cts_power: [llength [get_cells *]] instances written to $::env(OUT)"
