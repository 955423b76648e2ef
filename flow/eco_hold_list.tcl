# Inputs short of hold on the routed wires, one corner and mode a session
#   ODB=... LIB_FILES="..." CORNER=fast|slow MODE=func|shift SPEF=... OUT=... MARGIN=ps
#   [SETUP_FROM="lists..." SETUP_OUT=...] openroad -exit -no_init eco_hold_list.tcl
# The session (one corner's Liberty, the extraction made when SPEF is not there yet)
# is flow/eco_session.tcl. OUT gets a line
# "pin slack kind" for each endpoint with less than MARGIN of hold slack: kind "si"
# for a scan input, "data" for another input whose worst path starts at a register.
# Inputs fed from a port are printed and left: the lane inputs have their own
# matched delays. With SETUP_FROM, SETUP_OUT gets "pin slack" for the setup of each
# data input in those lists, in this session's corner and mode.

set ::eco_session_needs MARGIN
source [file join [file dirname [info script]] eco_session.tcl]

set margin $::env(MARGIN)
set out [open $::env(OUT).[pid] w]
set listed 0
set others 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $endpoint lib_pin_name] eq "SI"} {
    set kind si
  } elseif {![get_property [get_property $path startpoint] is_port]} {
    set kind data
  } else {
    incr others
    puts [format "eco_hold_list: %s %s hold %.1f ps at %s, fed from a port, left" \
      $::env(CORNER) $::env(MODE) $slack [get_full_name $endpoint]]
    continue
  }
  puts $out [format "%s %.2f %s" [get_full_name $endpoint] $slack $kind]
  incr listed
}
close $out
file rename -force $::env(OUT).[pid] $::env(OUT)
puts [format "eco_hold_list: %s %s: worst hold %.1f ps, %d inputs under %s ps listed, %d fed from ports left" \
  $::env(CORNER) $::env(MODE) [sta::worst_slack -min] $listed $margin $others]

# Setup of the data inputs that other sessions listed
if {[info exists ::env(SETUP_FROM)] && $::env(SETUP_FROM) ne ""} {
  set pins {}
  foreach file $::env(SETUP_FROM) {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 3 && [lindex $line 2] eq "data"} {
        dict set pins [lindex $line 0] 1
      } elseif {[string trim $line] ne "" && [llength $line] != 3} {
        error "eco_hold_list: unreadable line in $file: $line"
      }
    }
    close $stream
  }
  set out [open $::env(SETUP_OUT).[pid] w]
  foreach pin [dict keys $pins] {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -to [get_pins $pin]] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $out [format "%s %.2f" $pin $worst]
  }
  close $out
  file rename -force $::env(SETUP_OUT).[pid] $::env(SETUP_OUT)
  puts "eco_hold_list: $::env(CORNER) $::env(MODE): setup of [dict size $pins] data inputs written"
}
