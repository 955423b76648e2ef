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
set edits {slew_drivers scan_port_buffers}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  set edits $::env(ECO_EDITS)
}
if {$edits eq "none"} {
  set edits {}
}
foreach edit $edits {
  if {$edit ni {slew_drivers lane_capture_delay scan_port_buffers}} {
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

# Shift mode: the lane inputs are timed at their pins with no hold margin there
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
remove_fillers
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
global_route -start_incremental
estimate_parasitics -placement

# Cells placed before the patch stay where they are
set original_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend original_cells $inst
  }
}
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
  set capture_pins {}
  foreach port [get_ports {mon_valid* mon_data*}] {
    foreach pin [get_pins -of_objects [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]] -filter "direction == input"] {
      set buffer_out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      foreach load [get_pins -of_objects [get_nets -of_objects $buffer_out] -filter "direction == input"] {
        if {[regexp {^S?DF} [get_property [get_cells -of_objects $load] ref_name]]} {
          lappend capture_pins [get_full_name $load]
        }
      }
    }
  }
  if {[llength $capture_pins] != 68} {
    error "eco: found [llength $capture_pins] capture flop inputs, expected 68"
  }
  set stages 0
  set index 0
  while {[worst_capture_hold $capture_pins fast] < 20.0 || [worst_capture_hold $capture_pins slow] < 20.0} {
    if {$stages >= 24} {
      error "eco: lane capture hold still misses after $stages buffers"
    }
    foreach pin $capture_pins {
      for {set step 0} {$step < 2} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
          -buffer_name eco_lane_delay_${index}_ -net_name eco_lane_net_${index}_
        incr index
      }
    }
    incr stages 2
    estimate_parasitics -placement
  }
  puts [format "ECO: %d buffers ahead of each capture flop, capture hold in shift %.1f ps at FF and %.1f ps at SS" \
    $stages [worst_capture_hold $capture_pins fast] [worst_capture_hold $capture_pins slow]]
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

# Legalize only the new and resized cells
if {[llength $patch_cells]} {
  foreach inst $original_cells {
    $inst setPlacementStatus LOCKED
  }
  foreach inst $patch_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $original_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Reroute what the patch touched: every net on a new or resized cell
set touched {}
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to reroute"
global_route -end_incremental

# Non-default rules of the nets that keep their wires
# The router takes the wires it reads as they stand and checks them against the
# clock tree's rules (36 nm spacing on M1 to M3). About a thousand clock nets have
# shapes near the rails at their pins that the router accepted when it made them,
# but that it counts as spacing errors on reading. The rules are lifted for the route, so
# those wires are held to the LEF's spacing as sign-off holds them, and set back
# before the database is written. Rerouted nets keep their rules.
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $touched [$net getName]]} {
    lappend lifted $net $rule [wire_shapes $net]
    $net setNonDefaultRule NULL
  }
}
puts "ECO: non-default rules lifted on [expr {[llength $lifted] / 3}] nets for the route"

# Detailed route with the flow's arguments
set drc_report [file rootname $::env(ECO_OUT)]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
set violations [detailed_route_num_drvs]

# Rules back; a net that the router's repair passes rerouted has LEF spacing only
set rerouted {}
foreach {net rule shapes} $lifted {
  $net setNonDefaultRule $rule
  if {[wire_shapes $net] ne $shapes} {
    lappend rerouted [$net getName]
  }
}
puts "ECO: [llength $rerouted] nets with a lifted rule rerouted: $rerouted"
if {$violations > 0} {
  write_db [file rootname $::env(ECO_OUT)]-failed.odb
  error "eco: detailed route left $violations violations ($drc_report)"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and supplies
filler_placement "FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL"
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
puts "ECO: written $::env(ECO_OUT)"
