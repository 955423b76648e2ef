# One corner and mode of the routed database on its extracted wires, for the ECO's
# lists (flow/eco_hold_list.tcl, flow/eco_clock_list.tcl):
#   ODB LIB_FILES CORNER MODE SPEF OUT, and the names in ::eco_session_needs
# The timer is given one corner's Liberty only: with two corners in one session the
# fast corner's hold read up to 28 ps better than sign-off's on the same wires.
# SPEF is the database's extraction; it is made here when the file is not there
# yet, since the extraction does not depend on the corner.

set script [file rootname [file tail [info script]]]
foreach name [concat {ODB LIB_FILES CORNER MODE SPEF OUT} $::eco_session_needs] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$script: $name is not set"
  }
}
foreach file [concat $::env(ODB) $::env(LIB_FILES) constraints/$::env(MODE).sdc] {
  if {![file exists $file]} {
    error "$script: $file is missing"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc

if {![file exists $::env(SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF).[pid]
  file rename -force $::env(SPEF).[pid] $::env(SPEF)
}
# the timer sees the extraction only once it is read back
read_spef $::env(SPEF)
