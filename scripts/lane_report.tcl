# Lane window slack and mon_clk insertion of the routed mrc, one corner and mode (ps)

foreach name {ODB SPEF MODE LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
foreach input [concat $::env(ODB) $::env(SPEF) constraints/$mode.sdc $::env(LIB_FILES)] {
  if {![file exists $input]} {
    puts "ERROR: $input is missing"
    exit 1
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
unset -nocomplain ::env(MRC_SCAN_EN_FREE)
set ::clock_tree_built 1
source constraints/$mode.sdc
# OpenSTA passes no clock edge through a gate whose test enable is held at 1, so in
# shift the lanes' 16 data capture flops behind their data gate would go untimed
# (1 of 17 capture flops a lane on r22's routed database). scan_en is left free
# instead, as in the flow's timing report, and its own paths, static through a
# shift, are left out; sign-off's shift timing holds it at 1 and times the gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Parasitics after the SDC, since a load set after read_spef is timed wrongly
read_spef $::env(SPEF)

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Worst slack over a lane's pins, or "" when no path is timed
proc worst_slack {direction ports side} {
  set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  return $worst
}

for {set lane 0} {$lane < 4} {incr lane} {
  set monitor [get_ports [list mon_valid$lane mon_data$lane\[*\]]]
  set setup [worst_slack from $monitor max]
  set hold [worst_slack from $monitor min]

  # Capture flops: the registers that the lane's pins reach. The valid pin also
  # reaches the data gate's enable, whose clock is not a capture flop's.
  set insertion {}
  foreach port $monitor {
    set flop ""
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 4 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set cell [get_cells -of_objects [$end pin]]
      if {![string match ICG* [get_property $cell ref_name]]} {
        set flop $cell
        break
      }
    }
    if {$flop eq ""} {
      continue
    }
    set clock_pin [get_pins [get_full_name $flop]/CLK]
    set arrival [get_property [lindex $clock_pin 0] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend insertion $arrival
    }
  }
  if {$setup eq "" || $hold eq "" || [llength $insertion] != 17} {
    puts "MISSING monitor lane $lane: setup '$setup', hold '$hold', [llength $insertion] of 17 capture flops"
  } else {
    puts [format "MONITOR %d %s %s %.1f %.1f" $lane [ps $setup] [ps $hold] \
      [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion]]
  }

  set update [get_ports [list upd_valid$lane upd_data$lane\[*\]]]
  set setup [worst_slack to $update max]
  set hold [worst_slack to $update min]
  if {$setup eq "" || $hold eq ""} {
    puts "MISSING update lane $lane: setup '$setup', hold '$hold'"
  } else {
    puts [format "UPDATE %d %s %s" $lane [ps $setup] [ps $hold]]
  }
}
puts "lane_report: done"
