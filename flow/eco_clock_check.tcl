# Clock pins over the slew limit after the clock ECO's reroute, at TT on the extracted wires
#   ODB LIB_FILES CORNER=typical MODE=func SPEF OUT PREDICTED [SLEW_LIMIT=ps]
#   openroad -exit -no_init eco_clock_check.tcl
# The session is flow/eco_session.tcl. OUT gets "pin kind slew predicted" for each
# register and SRAM clock pin over SLEW_LIMIT, with the ECO's prediction from
# PREDICTED or "-". The stage fails on a register pin over the limit. SRAM clock pins
# are listed only, because sign-off judges register clock pins alone.

set ::eco_session_needs {PREDICTED}
source [file join [file dirname [info script]] eco_session.tcl]
if {$::env(CORNER) ne "typical"} {
  error "eco_clock_check: CORNER must be typical, where sign-off judges clock slew"
}

# A SPEF that lacks nets is read without an error, and the timer then works on
# pin loads alone, so every driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts [string trim $annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0} {
  error "eco_clock_check: the timer does not see the extraction of every net ($::env(SPEF))"
}

set limit 60.0
if {[info exists ::env(SLEW_LIMIT)]} {
  set limit $::env(SLEW_LIMIT)
}
if {![string is double -strict $limit]} {
  error "eco_clock_check: SLEW_LIMIT is not a number"
}

# Predictions of the ECO, "pin slew"
set predicted {}
set stream [open $::env(PREDICTED)]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "eco_clock_check: unreadable line in $::env(PREDICTED): $line"
  }
  dict set predicted [lindex $line 0] [lindex $line 1]
}
close $stream

# Every register and SRAM clock pin
set counts {register 0 sram 0}
set over {register 0 sram 0}
set worst {register {0.0 -} sram {0.0 -}}
set matched 0
set worst_miss {-1e9 -}
set out [open $::env(OUT).[pid] w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    error "eco_clock_check: no slew at $name"
  }
  dict incr counts $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  set estimate "-"
  if {[dict exists $predicted $name]} {
    set estimate [dict get $predicted $name]
    incr matched
    if {$slew - $estimate > [lindex $worst_miss 0]} {
      set worst_miss [list [expr {$slew - $estimate}] $name]
    }
  }
  if {$slew > $limit} {
    dict incr over $kind
    puts $out [format "%s %s %.2f %s" $name $kind $slew $estimate]
  }
}
close $out
file rename -force $::env(OUT).[pid] $::env(OUT)
if {[dict get $counts register] < 1000} {
  error "eco_clock_check: only [dict get $counts register] register clock pins"
}
if {$matched != [dict size $predicted]} {
  error "eco_clock_check: [expr {[dict size $predicted] - $matched}] pins of $::env(PREDICTED) are no register clock pins"
}

puts [format "eco_clock_check: typical: %d register clock pins, worst %.1f ps (%s), %d over %.0f ps" \
  [dict get $counts register] {*}[dict get $worst register] [dict get $over register] $limit]
puts [format "eco_clock_check: typical: %d SRAM clock pins, worst %.1f ps (%s), %d over %.0f ps" \
  [dict get $counts sram] {*}[dict get $worst sram] [dict get $over sram] $limit]
if {$matched > 0} {
  puts [format "eco_clock_check: %d predicted pins, extracted at most %+.1f ps from the prediction (%s)" $matched {*}$worst_miss]
}
if {[dict get $over register] > 0} {
  error "eco_clock_check: [dict get $over register] register clock pins over $limit ps at TT ($::env(OUT))"
}
