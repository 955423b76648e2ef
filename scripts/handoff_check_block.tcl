# Port timing of the routed mrc at one corner and mode, as a timing model states it (ps)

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
set load [expr {[info exists ::env(LOAD)] ? $::env(LOAD) : 5}]

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
source $platform/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# The mode's SDC without its port constraints, as the model was written
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
  rename $command ::block_$command
  proc $command {args} {}
}
unset -nocomplain ::env(MRC_SCAN_EN_FREE)
set ::clock_tree_built 1
source constraints/$mode.sdc
unset_case_analysis [get_ports scan_en]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {core_rst_n mon_rst_n*}]
}

# The model carries no on-chip variation
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Outputs loaded before the parasitics are read, or the load is timed wrongly
::block_set_load $load [all_outputs]
read_spef $::env(SPEF)
sta::worst_slack_cmd max

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

foreach port [get_ports *] {
  puts "PORT [get_full_name $port] [get_property $port direction]"
}

# Latest arrival at each output for each clock edge, counted from that edge
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set latest {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^])} [$path tag] -> clock clock_edge]} {
        continue
      }
      set clock_object [sta::find_clock $clock]
      if {$clock_object eq "NULL" || $clock_object eq ""} {
        continue
      }
      set clock_edge [expr {$clock_edge eq "^" ? "rise" : "fall"}]
      set delay [expr {[$path arrival] - [$clock_object time $clock_edge]}]
      set key [list $clock $clock_edge $edge]
      if {![dict exists $latest $key] || $delay > [dict get $latest $key]} {
        dict set latest $key $delay
      }
    }
    $paths finish
  }
  dict for {key delay} $latest {
    puts "OUT $name [join $key] [ps $delay]"
  }
}

# Setup and hold of each input from a plain arrival at the pin, as the writer takes them
sta::set_use_default_arrival_clock 1
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::find_pin [get_full_name $port]]]} {
    lappend inputs $port
  }
}
::block_set_input_delay 0 $inputs
foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
        continue
      }
      set clock [get_name [$end target_clk]]
      set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      if {$side eq "max"} {
        set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
      } else {
        set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
      }
      set key [list $clock $clock_edge]
      if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
        dict set worst $key $margin
      }
    }
    dict for {key margin} $worst {
      puts "IN $name [expr {$side eq "max" ? "setup" : "hold"}] [join $key] [ps $margin]"
    }
  }
}
puts "handoff_check_block: done"
