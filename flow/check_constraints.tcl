# Constraint checks after the floorplan: the flow's own view here, and each mode's
# SDC read afresh in a separate session, so that a name that matches nothing or an
# unconstrained endpoint stops the flow

if {![info exists check_stage]} {
  set check_stage floorplan
}
set report $::env(REPORTS_DIR)/check_setup_flow_$check_stage.txt
sta::redirect_file_begin $report
check_setup -verbose
sta::redirect_file_end
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  puts $text
  utl::error FLW 923 "flow constraints: check_setup is not clean, see $report"
}

set database $::env(OBJECTS_DIR)/constraint_check.odb
write_db $database
foreach mode {func shift} {
  set command [list env -u MRC_SCAN_EN_FREE MODE=$mode ODB=$database CHECK_DIR=$::env(REPORTS_DIR)/checks_$check_stage \
    openroad -exit -no_init -threads $::env(NUM_CORES) [file join [file dirname [info script]] check_sdc.tcl]]
  if {[catch {exec {*}$command 2>@1} output]} {
    puts $output
    utl::error FLW 924 "$mode constraints failed their check"
  }
  puts [lindex [split [string trim $output] "\n"] end]
}
file delete $database
