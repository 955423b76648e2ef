# Clock figures of the routed mrc at SS against the specification's targets:
# core_clk skew and insertion, upd_clk insertion to its pins, capture skew of each
# monitor lane and pin skew of each update lane. Run from the project root:
#   ODB=... LIB_FILES="..." [SPEF=...] [PARASITICS=placement] openroad -exit -no_init scripts/clock_figures.tcl
# Exits 1 when a figure misses its target or cannot be measured.

set failures 0
set measured 0
proc judge {name value target} {
  global failures measured
  incr measured
  set verdict [expr {$value <= $target ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s %.1f ps (target %s ps)" $verdict $name $value $target]
}
proc missing {name reason} {
  global failures
  incr failures
  puts "FAIL $name not measured: $reason"
}

# Inputs
foreach variable {ODB LIB_FILES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL input: $variable is not set"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(LIB_FILES)] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# One corner, propagated clocks, func mode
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

set parasitics extracted
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  set parasitics placement
  estimate_parasitics -placement
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set parasitics $::env(SPEF)
  read_spef $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The timer sees the extraction only once it is read back as SPEF
  set spef_copy [file join [pwd] build figures [pid].spef]
  file mkdir [file dirname $spef_copy]
  write_spef $spef_copy
  read_spef $spef_copy
  file delete $spef_copy
}
puts "Parasitics: $parasitics"
report_worst_slack -max

# Latest arrival of a pin, rising or falling, or "" when the pin has none
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# OpenSTA keeps no arrival on a top-level port: take the pin of the port buffer on
# its net, which sits at the pin (its wire to the pin is under 2 um)
proc port_pin {port} {
  set net [get_nets $port]
  set direction [expr {[string match mon_* $port] ? "input" : "output"}]
  return [lindex [get_pins -of_objects $net -filter "direction == $direction"] 0]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Register fed from a port through its input buffer
# The input's register, past its port buffer and the delay cells at the flop. A
# lane's data gate shares the valid flop's input and is passed over.
proc port_register {port} {
  set net [get_nets $port]
  for {set stage 0} {$stage < 4} {incr stage} {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[string match ICG* [get_property $inst ref_name]]} {
        continue
      }
      if {[llength [get_pins -quiet [get_full_name $inst]/CLK]] == 1} {
        return $load
      }
    }
    set next ""
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
        set next [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# core_clk at the registers, the divider aside
set latencies {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match u_divider.divide* [get_full_name $inst]]} {
    continue
  }
  if {[string match fake* [get_property $inst ref_name]]} {
    continue
  }
  set value [arrival $pin rise]
  if {$value ne ""} {
    lappend latencies $value
  }
}
if {[llength $latencies] < 1000} {
  missing core_clk "only [llength $latencies] register clock pins with an arrival"
} else {
  set mean [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]}]
  puts "FIGURE core_clk_registers [llength $latencies]"
  puts [format "FIGURE core_clk_insertion_min_ps %.1f" [tcl::mathfunc::min {*}$latencies]]
  puts [format "FIGURE core_clk_insertion_mean_ps %.1f" $mean]
  puts [format "FIGURE core_clk_insertion_ps %.1f" [tcl::mathfunc::max {*}$latencies]]
  puts [format "FIGURE core_clk_skew_ps %.1f" [spread $latencies]]
  judge core_clk_skew [spread $latencies] 80
  judge core_clk_insertion [tcl::mathfunc::max {*}$latencies] 350
}

# upd_clk insertion from core_clk at its pin to each forwarded clock pin
for {set lane 0} {$lane < 4} {incr lane} {
  set value [arrival [port_pin upd_clk$lane] rise]
  if {$value eq ""} {
    missing upd_clk_insertion_lane$lane "no clock arrival at upd_clk$lane"
    continue
  }
  puts [format "FIGURE upd_clk_insertion_lane%d_ps %.1f" $lane $value]
  judge upd_clk_insertion_lane$lane $value 420
}

# Capture skew of each monitor lane: clock arrival at each capture flop minus the
# data delay from its pin, spread over the lane's 17 inputs
for {set lane 0} {$lane < 4} {incr lane} {
  set offsets {}
  set ports [list mon_valid$lane]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend ports "mon_data$lane\[$bit\]"
  }
  foreach port $ports {
    set data_pin [port_register $port]
    if {$data_pin eq ""} {
      continue
    }
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $data_pin]]/CLK]
    set clock [arrival $clock_pin rise]
    set at_pin [arrival [port_pin $port] rise]
    set at_flop [arrival $data_pin rise]
    if {$clock eq "" || $at_pin eq "" || $at_flop eq ""} {
      continue
    }
    lappend offsets [expr {$clock - ($at_flop - $at_pin)}]
  }
  if {[llength $offsets] != 17} {
    missing capture_skew_lane$lane "[llength $offsets] of 17 capture flops timed"
    continue
  }
  puts [format "FIGURE capture_skew_lane%d_ps %.1f" $lane [spread $offsets]]
  judge capture_skew_lane$lane [spread $offsets] 60
}

# Pin skew of each update lane: data arrival at each output pin against the
# forwarded clock at upd_clkK, spread over the lane's 17 outputs
for {set lane 0} {$lane < 4} {incr lane} {
  set clock [arrival [port_pin upd_clk$lane] rise]
  set offsets {}
  set ports [list upd_valid$lane]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend ports "upd_data$lane\[$bit\]"
  }
  foreach port $ports {
    set rise [arrival [port_pin $port] rise]
    set fall [arrival [port_pin $port] fall]
    if {$clock eq "" || $rise eq "" || $fall eq ""} {
      continue
    }
    lappend offsets [expr {max($rise, $fall) - $clock}]
  }
  if {[llength $offsets] != 17} {
    missing pin_skew_lane$lane "[llength $offsets] of 17 outputs timed against upd_clk$lane"
    continue
  }
  puts [format "FIGURE pin_offset_lane%d_ps %.1f" $lane [expr {[::tcl::mathop::+ {*}$offsets] / 17.0}]]
  puts [format "FIGURE pin_skew_lane%d_ps %.1f" $lane [spread $offsets]]
  judge pin_skew_lane$lane [spread $offsets] 80
}

# Every section must have reported
if {$measured + $failures < 14} {
  puts "FAIL sections: [expr {$measured + $failures}] of 14 figures reported"
  incr failures
}
puts "clock_figures: $measured measured, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
