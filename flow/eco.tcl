# ECO on the routed mrc, from ECO_IN to ECO_OUT with the edits in ECO_EDITS (or none)

foreach name {ECO_IN ECO_OUT SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
if {![file exists $::env(ECO_IN)]} {
  error "eco: $::env(ECO_IN) is missing"
}

# Edits
set edits {slew_drivers scan_port_buffers input_hold}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  set edits $::env(ECO_EDITS)
}
if {$edits eq "none"} {
  set edits {}
}
foreach edit $edits {
  if {$edit ni {slew_drivers lane_capture_delay scan_port_buffers input_hold}} {
    error "eco: unknown edit $edit"
  }
}
puts "ECO: edits [expr {[llength $edits] ? $edits : "none"}]"

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Shift mode: the lane inputs are timed at their pins with no hold margin there
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so
# with scan_en held as in shift the gated registers would go untimed here; it is
# left free, as in the flow.
unset_case_analysis [get_ports scan_en]

# Inputs short of hold on the routed wires
# In run r07 sign-off found 35 scan inputs 18 ps short of hold at FF, each fed
# straight from its chain neighbour's QN, while the flow's estimates, which the
# tree's hold repair worked from, had them met; in run r14 one SRAM write-data
# input missed by 0.8 ps. flow/eco_hold_list.tcl times the extracted routed
# database one corner and mode a session, as sign-off does, and lists each input
# under the margin with its slack and kind (si or data). ECO_HOLD_LISTS names those
# lists as corner:file; a pin's slack at a corner is its worst over the modes.
# ECO_SETUP_LIST gives the functional setup slack at SS of each data input: one
# with less than setup_floor gets no delay.
set hold_margin 10.0
set setup_floor 150.0
set hold_slacks {}
set hold_kinds {}
set data_setup {}
if {"input_hold" in $edits} {
  foreach name {ECO_HOLD_LISTS ECO_SETUP_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "eco: the input_hold edit needs $name"
    }
  }
  foreach entry $::env(ECO_HOLD_LISTS) {
    lassign [split $entry :] corner file
    if {$corner ni {slow fast} || ![file exists $file]} {
      error "eco: hold list $entry is not a corner and an existing file"
    }
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || [lindex $line 2] ni {si data}} {
        error "eco: unreadable line in $file: $line"
      }
      lassign $line pin slack kind
      dict set hold_kinds $pin $kind
      set key [list $pin $corner]
      if {![dict exists $hold_slacks $key] || $slack < [dict get $hold_slacks $key]} {
        dict set hold_slacks $key $slack
      }
    }
    close $stream
  }
  set stream [open $::env(ECO_SETUP_LIST)]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco: unreadable line in $::env(ECO_SETUP_LIST): $line"
    }
    dict set data_setup [lindex $line 0] [lindex $line 1]
  }
  close $stream
}
# the listed pins, each with its extracted slack at both corners (the margin where unlisted)
set hold_pins {}
dict for {pin kind} $hold_kinds {
  if {$kind eq "data"} {
    if {![dict exists $data_setup $pin]} {
      error "eco: no setup slack for the data input $pin"
    }
    if {[dict get $data_setup $pin] < $setup_floor} {
      puts [format "ECO: hold at %s left: its setup slack at SS is %.1f ps" $pin [dict get $data_setup $pin]]
      continue
    }
  }
  foreach corner {slow fast} {
    set key [list $pin $corner]
    dict set hold_pins $pin $corner [expr {[dict exists $hold_slacks $key] ? [dict get $hold_slacks $key] : $hold_margin}]
  }
}
puts "ECO: [dict size $hold_pins] inputs under $hold_margin ps of hold on the extracted wires get delay cells"
source [file join [file dirname [info script]] eco_route.tcl]
set original_cells [eco_route_begin]
set upsized {}

# Slew near the limit
# Sign-off's extraction put two pins 3 ps over the SDC's 320 ps at SS, where the
# placement estimate reads 289 ps. Drivers whose estimate is over 85% of the limit
# are sized up one step. Slews are the same in both modes, and are read before any
# cell is inserted, since the estimate after insert_buffer leaves out the wires.
if {"slew_drivers" in $edits} {
  foreach output [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $output slew_max]
    if {$slew eq "" || $slew < 0.85 * 320.0} {
      continue
    }
    set cell [get_cells -of_objects $output]
    if {![regexp {^(SDFH|DFFHQN|BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> kind drive suffix vt]} {
      continue
    }
    set bigger [[ord::get_db] findMaster ${kind}x[expr {$drive + 1}]_ASAP7_75t_$vt]
    if {$bigger eq "NULL"} {
      continue
    }
    # odb keeps the brackets of a flat name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst eq "NULL"} {
      error "eco: [get_full_name $cell] is not in the database"
    }
    $inst swapMaster $bigger
    lappend upsized $inst
  }
  puts "ECO: [llength $upsized] drivers sized up for slew"
  estimate_parasitics -placement
}

# Lane capture hold
# The capture flops sit at the pins behind the lane's clock tree, about 200 ps
# after mon_clk at the pin at SS. In shift the lane data may change right at the
# pin's edge, so each capture flop's D input gets a chain of buffers, the same
# length on every input of a lane. The functional window leaves about 700 ps of
# setup to spare. The chain is of BUFx2, since the platform bars the *xp* cells.
proc worst_capture_hold {pins corner} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay min -to [get_pins $pin] -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
if {"lane_capture_delay" in $edits} {
  # Each input's loads past its port buffer and any delay cells: the capture flop's
  # D pin, and on a valid input also the data gate's enable, which keeps to the
  # valid flop's chain
  set capture_groups {}
  set capture_pins {}
  set enables 0
  foreach port [get_ports {mon_valid* mon_data*}] {
    set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    set group {}
    for {set stage 0} {$stage < 8 && [llength $group] == 0} {incr stage} {
      set next ""
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {[regexp {^S?DF} $master] || ([string match ICG* $master] && [string match */ENA [get_full_name $load]])} {
          lappend group [get_full_name $load]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set next [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
        }
      }
      set net $next
      if {$net eq ""} {
        break
      }
    }
    foreach pin $group {
      if {[string match */ENA $pin]} {
        incr enables
      }
    }
    lappend capture_groups $group
    set capture_pins [concat $capture_pins $group]
  }
  if {[llength $capture_pins] - $enables != 68 || $enables != 4} {
    error "eco: found [expr {[llength $capture_pins] - $enables}] capture flop inputs and $enables gate enables, expected 68 and 4"
  }
  set stages 0
  set index 0
  while {[worst_capture_hold $capture_pins fast] < 20.0 || [worst_capture_hold $capture_pins slow] < 20.0} {
    if {$stages >= 24} {
      error "eco: lane capture hold still misses after $stages buffers"
    }
    foreach group $capture_groups {
      for {set step 0} {$step < 2} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $group] \
          -buffer_name eco_lane_delay_${index}_ -net_name eco_lane_net_${index}_
        incr index
      }
    }
    incr stages 2
    estimate_parasitics -placement
  }
  puts [format "ECO: %d buffers ahead of each capture flop and gate enable, capture hold in shift %.1f ps at FF and %.1f ps at SS" \
    $stages [worst_capture_hold $capture_pins fast] [worst_capture_hold $capture_pins slow]]
}

# Delay cells at the inputs short of hold
# Each listed input gets the fewest and smallest delay cells, beside its pin, that
# bring its extracted hold slack to the margin at both corners. The placement
# estimate is not the routed one, so a chain is judged by what it adds to the
# estimate's slack, on top of the extracted slack. A data input gets at most an
# HB2xp67 (about 60 ps at SS), within its setup floor.
proc hold_slack {pin corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to [get_pins $pin] -corner $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
# the odb terminal of a timer pin
proc pin_iterm {block pin} {
  set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects [get_pins $pin]]]]]
  set iterm [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
  if {$iterm eq "NULL"} {
    error "eco: $pin is not in the database"
  }
  return $iterm
}
proc hold_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match eco_hold_* [[$other getInst] getName]]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
}
if {[dict size $hold_pins] > 0} {
  set hold_options {
    BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
    {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  }
  set data_options 3
  set estimate_before {}
  foreach pin [dict keys $hold_pins] {
    foreach corner {slow fast} {
      dict set estimate_before $pin $corner [hold_slack $pin $corner]
    }
  }
  set inserted 0
  set open [dict keys $hold_pins]
  set chosen {}
  set index 0
  foreach option $hold_options {
    set this_round {}
    foreach pin $open {
      if {[dict get $hold_kinds $pin] eq "si" || $index < $data_options} {
        lappend this_round $pin
      }
    }
    set open $this_round
    incr index
    if {[llength $open] == 0} {
      break
    }
    foreach pin $open {
      set iterm [pin_iterm $block $pin]
      while {[llength [hold_chain $iterm]] < [llength $option]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        insert_buffer -buffer_cell [lindex $option 0] -load_pins [get_pins $pin] -buffer_name eco_hold_${inserted}_ \
          -net_name eco_hold_net_${inserted}_ -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr inserted
      }
      foreach cell [hold_chain $iterm] master $option {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      dict set chosen $pin $option
    }
    estimate_parasitics -placement
    set still {}
    foreach pin $open {
      foreach corner {slow fast} {
        set expected [expr {[dict get $hold_pins $pin $corner] + [hold_slack $pin $corner] - [dict get $estimate_before $pin $corner]}]
        if {$expected < $hold_margin} {
          lappend still $pin
          break
        }
      }
    }
    set open $still
  }
  dict for {pin option} $chosen {
    puts [format "ECO: hold at %s (%s): %.1f ps at FF and %.1f ps at SS extracted, %s added %.1f and %.1f ps in the estimate" \
      $pin [dict get $hold_kinds $pin] [dict get $hold_pins $pin fast] [dict get $hold_pins $pin slow] [join $option " and "] \
      [expr {[hold_slack $pin fast] - [dict get $estimate_before $pin fast]}] \
      [expr {[hold_slack $pin slow] - [dict get $estimate_before $pin slow]}]]
  }
  foreach pin $open {
    puts "ECO: hold at $pin still under the margin with the longest chain allowed"
  }
  puts "ECO: $inserted delay cells at [dict size $hold_pins] inputs, [llength $open] still under the margin"
}

# Port buffers on the scan ports
# Scan stitching came after the flow buffered the ports, so some scan_in ports
# reach flops directly.
if {"scan_port_buffers" in $edits} {
  set port_buffers 0
  foreach port [get_ports {scan_in* scan_out*}] {
    set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    set side [get_property $port direction]
    set buffered 1
    foreach pin [get_pins -of_objects $net -filter "direction == $side"] {
      if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name eco_port_${name}_ -net_name eco_port_net_${name}_
    incr port_buffers
  }
  puts "ECO: $port_buffers scan port buffers"
}

# Cells of the patch
set patch_cells $upsized
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend patch_cells $inst
  }
}

eco_route_end $patch_cells $original_cells $::env(ECO_OUT)
