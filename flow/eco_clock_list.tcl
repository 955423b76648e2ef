# Clock figures of the routed database for the clock ECO, one corner a session
#   ODB=... LIB_FILES="..." CORNER=typical|slow MODE=func SPEF=... OUT=... [SLEW_FLOOR=ps]
#   openroad -exit -no_init eco_clock_list.tcl
# The session is flow/eco_session.tcl. At typical, where sign-off judges clock slew,
# OUT gets "pin slew" for each register clock pin, SRAMs included, whose slew is
# over SLEW_FLOOR. At slow, where the specification's skew is measured, OUT gets
# "pin arrival" for each core_clk register clock pin, as make clock-figures counts
# them: neither the divider nor the SRAMs. Values are in ps.

set ::eco_session_needs {}
source [file join [file dirname [info script]] eco_session.tcl]

set out [open $::env(OUT).[pid] w]
set listed 0
switch -- $::env(CORNER) {
  typical {
    if {![info exists ::env(SLEW_FLOOR)] || ![string is double -strict $::env(SLEW_FLOOR)]} {
      error "eco_clock_list: SLEW_FLOOR is not a number"
    }
    set worst 0.0
    set pins 0
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double -strict $slew]} {
        error "eco_clock_list: no slew at [get_full_name $pin]"
      }
      incr pins
      set worst [expr {max($worst, $slew)}]
      if {$slew > $::env(SLEW_FLOOR)} {
        puts $out [format "%s %.2f" [get_full_name $pin] $slew]
        incr listed
      }
    }
    puts [format "eco_clock_list: typical: %d register clock pins, worst slew %.1f ps, %d over %s ps listed" \
      $pins $worst $listed $::env(SLEW_FLOOR)]
  }
  slow {
    set values {}
    foreach pin [all_registers -rise_clock core_clk -clock_pins] {
      set inst [get_cells -of_objects $pin]
      if {[string match u_divider.divide* [get_full_name $inst]] || [string match fake* [get_property $inst ref_name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
        error "eco_clock_list: no clock arrival at [get_full_name $pin]"
      }
      puts $out [format "%s %.2f" [get_full_name $pin] $arrival]
      lappend values $arrival
      incr listed
    }
    if {$listed < 1000} {
      error "eco_clock_list: only $listed core_clk register clock pins"
    }
    puts [format "eco_clock_list: slow: %d core_clk registers from %.1f to %.1f ps, skew %.1f ps" $listed \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  default {
    error "eco_clock_list: CORNER must be typical or slow"
  }
}
close $out
file rename -force $::env(OUT).[pid] $::env(OUT)
