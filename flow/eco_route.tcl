# Incremental reroute of an ECO on the routed mrc, shared by flow/eco_clock.tcl and
# flow/eco.tcl. A session reads its database, calls eco_route_begin before its
# edits and eco_route_end with the cells that it added or resized; only those cells
# are legalized, and only the nets on them are routed again.

# Fillers out, incremental global route open, placement parasitics for the edits.
# Returns the cells placed before the patch, which stay where they are.
proc eco_route_begin {} {
  remove_fillers
  set_routing_layers -signal M2-M7
  set_routing_layers -clock M4-M7
  global_route -start_incremental
  estimate_parasitics -placement
  set original_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend original_cells $inst
    }
  }
  return $original_cells
}

# Each shape of a net's wire, sorted, to tell whether the router changed it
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

# Legalize the patch, reroute the nets on it and extra_nets, fill and write the
# database to out
proc eco_route_end {patch_cells original_cells out {extra_nets {}}} {
  set block [ord::get_db_block]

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
  foreach net $extra_nets {
    dict set touched [$net getName] $net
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
  # but that it counts as spacing errors on reading. The rules are lifted for the
  # route, so those wires are held to the LEF's spacing as sign-off holds them, and
  # set back before the database is written. Rerouted nets keep their rules.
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
  # The router can stop on a pin without an access point (DRT-1231) on a net that
  # the patch left alone (a scan enable pin 3.5 um from the nearest resized gate in
  # run r20). The nets on those pins then lose their wires and the route runs again,
  # at most twice.
  set drc_report [file rootname $out]_drc.rpt
  set retries 0
  set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
  while {[catch {tee -variable route_log $route} message]} {
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point$} $route_log] {
      lappend pins $pin
    }
    if {$retries == 2 || [llength $pins] == 0} {
      error "eco: detailed route stopped: $message"
    }
    incr retries
    global_route -start_incremental
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: the router named $pin, which is not a connected pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: [$net getName] rerouted for $pin, which had no access point"
    }
    global_route -end_incremental
  }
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
    write_db [file rootname $out]-failed.odb
    error "eco: detailed route left $violations violations ($drc_report)"
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }

  # Fill and supplies
  filler_placement "FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL"
  global_connect
  check_placement -verbose
  write_db $out
  puts "ECO: written $out"
}
