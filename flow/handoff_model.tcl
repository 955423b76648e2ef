# Hand-off timing model of mrc at one corner and mode
# One session serves one corner, because with several corners loaded the fast
# model gets the slow corner's clock-to-output and hides hold misses at the top.

foreach name {CORNER MODE LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_model: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set odb_file build/flow/results/asap7/mrc/base/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/handoff"}]
set spef $out/mrc_$corner.spef
foreach input [concat $odb_file $spef constraints/$mode.sdc $::env(LIB_FILES)] {
  if {![file exists $input]} {
    error "handoff_model: $input is missing"
  }
}

read_db $odb_file
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_spef $spef

# Constraints without the ports' driving cell
# write_timing_model counts a port's driving cell into every arc, so the mode's
# SDC is read with set_driving_cell turned into a no-op.
proc set_driving_cell {args} {}
# The flow's free scan_en must not leak in from the environment
unset -nocomplain ::env(MRC_SCAN_EN_FREE)
set ::clock_tree_built 1
source constraints/$mode.sdc

# OpenSTA passes no clock edge through a gate whose enable is held at 1, so the
# chains would have no arcs in the shift model. scan_en is left free there instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Worst paths for the log, then the model
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name mrc_${mode}_$corner -cell_name mrc $out/mrc_${mode}_$corner.lib
