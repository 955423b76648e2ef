# Scan chains of mrc, stitched by location after global placement: 16 core chains,
# one per monitor lane and one for the update lanes. Chains never cross a clock domain.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock domain of a register: trace its clock back through gates and buffers to a
# clock port, or to the divider flop that makes upd_clk
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {$port eq "core_clk"} {
        return core
      }
      if {[regexp {^mon_clk(\d)$} $port -> lane]} {
        return mon$lane
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match u_divider.* [$driver getName]]} {
      return upd
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage by name, or any flop with a register of another
# domain in the fan-in of its D pin, through logic only
proc crossing_landing {inst domain} {
  if {[regexp {_sync\.first\M} [$inst getName]]} {
    return 1
  }
  set todo [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $todo] > 0 && [llength $seen] < 2000} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        if {[clock_domain $driver] ne $domain} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return 0
}

# Port buffers of the scan ports
# The flow buffers the ports before global placement, while the scan ports are
# still tied off in the RTL, so a scan port gets its buffer here, at its pin.
set ::mrc_port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc place_at_port {inst port} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$site getHeight])}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Net that an input port drives into the core, past its port buffer
proc port_input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $port]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${port}_buffered"]
    }
    return [$output getNet]
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $::mrc_port_buffer port_buffer_$name]
  place_at_port $buffer $bterm
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm Y] connect $output
  return $output
}

# Collect the scan flops by domain and edge
set domains [dict create]
set unknown 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    incr unknown
    puts "Scan: no clock domain for [$inst getName]"
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $edge $x $y $inst]
}
if {$unknown > 0} {
  utl::error FLW 930 "$unknown scan flops with no clock domain"
}

# Order of a domain's flops: falling-edge flops first, so that each shifts before
# the rising-edge flop behind it, then a serpentine over horizontal stripes
set core [$block getCoreArea]
set core_y0 [$core yMin]
set stripe [expr {([$core yMax] - $core_y0) / 32}]
proc serpentine {flops core_y0 stripe} {
  set keyed {}
  foreach flop $flops {
    lassign $flop edge x y inst
    set band [expr {($y - $core_y0) / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$edge eq "L" ? 0 : 1}] $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Chains: scan_in index and its flops
set chains [dict create]
set core_flops [serpentine [dict get $domains core] $core_y0 $stripe]
set count [llength $core_flops]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {($chain * $count) / 16}]
  set last [expr {(($chain + 1) * $count) / 16 - 1}]
  dict set chains $chain [lrange $core_flops $first $last]
}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set chains [expr {16 + $lane}] [serpentine [dict get $domains mon$lane] $core_y0 $stripe]
}
dict set chains 20 [serpentine [dict get $domains upd] $core_y0 $stripe]

# Stitch each chain
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Generated by flow/scan_stitch.tcl: chain, domain, length, first flop, last flop"
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# Generated by flow/scan_stitch.tcl: chain and flops from scan_in to scan_out"
dict for {chain flops} $chains {
  set domain [clock_domain [lindex $flops 0]]
  if {[llength $flops] > 600} {
    utl::error FLW 931 "chain $chain holds [llength $flops] flops, more than 600"
  }

  # No chain ends on a flop that a crossing lands on, such as a synchronizer's
  # first stage: move the nearest other flop of the same edge to the end.
  set end [expr {[llength $flops] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![crossing_landing [lindex $flops $index] $domain]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 932 "chain $chain: every flop is a crossing's landing"
  }
  if {$index != $end} {
    set tail [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $tail]]
  }

  # scan_in to the first flop
  set source_net [port_input_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    puts $order "$chain [$inst getName]"
  }

  # Last flop to scan_out, past a port buffer if there is one
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out$chain"]
    $port connect $port_net
  }
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
    }
    set driver [odb::dbInst_create $block $::mrc_port_buffer port_buffer_scan_out$chain]
    place_at_port $driver $port
    [$driver findITerm Y] connect $port_net
  }
  set buffer_input [$driver findITerm A]
  $buffer_input disconnect
  $buffer_input connect $source_net
  puts $report [format "%2d %-5s %4d %s %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
close $order

# Ties left without a load, and their nets
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}
puts "Scan: [dict size $chains] chains stitched, see $::env(REPORTS_DIR)/scan_chains.txt"
