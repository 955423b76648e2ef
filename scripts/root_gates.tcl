# Clock-gating slack of every root gate's enable, one corner and mode a session
#   ODB=... LIB_FILES="..." CORNER=slow|fast MODE=func|shift [SPEF=...] openroad -exit -no_init root_gates.tcl
# Setup at the slow corner, hold at the fast one. Without SPEF the placement
# estimate is used.

foreach name {ODB LIB_FILES CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "root_gates: error: $name is not set"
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
read_sdc constraints/$::env(MODE).sdc

# With scan_en held at 1 the timer drops the enable checks of every gate, so in
# shift it is left free, as in the flow and the ECO
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set check [expr {$::env(CORNER) eq "slow" ? "setup" : "hold"}]
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set block [ord::get_db_block]
set gates 0
set worst ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match *.u_icg [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match core_clk_root_* [$clock getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set slack [get_property [get_pins $name/ENA] $property]
  if {$slack eq "" || $slack eq "INF"} {
    puts "root_gates: error: $name/ENA is not timed"
    exit 1
  }
  puts [format "%-48s %-5s %-5s %s %8.1f" [string map {.u_icg {}} $name] $::env(MODE) $::env(CORNER) $check $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  incr gates
}
if {$gates != 57} {
  puts "root_gates: error: found $gates root gates, expected 57"
  exit 1
}
puts [format "root_gates: %d gates, worst %s %.1f ps in %s at %s (%s parasitics)" $gates $check $worst $::env(MODE) $::env(CORNER) $parasitics]
