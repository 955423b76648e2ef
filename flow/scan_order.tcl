# Scan chains in clock order, after the tree is built and before hold repair
#
# The chains were stitched by location after global placement, so neighbours hung
# on different leaf gates and unit subtrees, and a scan input fed from its
# neighbour saw the skew between two branches: about 7,500 shift paths missed hold
# at FF and took 7,861 hold buffers in release 1.1. Each domain's flops are
# ordered again here from the built leaf nets. Falling-edge flops stay first; then
# flops of one unit gate stay together, the leaf nets of a unit run from the latest
# clock to the earliest, and flops of one leaf net follow location. A scan input is
# then fed from a flop on its own leaf net wherever there is one, and at each
# crossing between leaf nets the launching flop is clocked no earlier than the
# capturing one. Chains keep their domains and lengths.

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]

# Chains as stitched: scan_in port to scan_out port, through port buffers
proc buffer_output {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return ""
}
proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 1000} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      set net [buffer_output $net]
      if {$net eq "" || $net eq "NULL"} {
        return $flops
      }
      continue
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  utl::error FLW 980 "scan chain $chain does not end"
}

# Unit gate of a leaf net: the clock gate nearest the root on its way to the port,
# or "free" for the standby branch and ungated trees
proc unit_gate {net} {
  upvar #0 ::mrc_unit_of_net memo
  set key [$net getName]
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set unit free
  set current $net
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$current getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set unit [$driver getName]
      set current [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set current [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$current eq "NULL"} {
      break
    }
  }
  set memo($key) $unit
  return $unit
}

proc clock_arrival {inst} {
  return [get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Flops of one leaf net by location: nearest neighbour from the flop nearest the
# end of the chain so far
proc by_location {flops previous} {
  set ordered {}
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    if {$previous ne ""} {
      set best_distance -1
      for {set index 0} {$index < [llength $left]} {incr index} {
        set candidate [distance $previous [lindex $left $index]]
        if {$best_distance < 0 || $candidate < $best_distance} {
          set best $index
          set best_distance $candidate
        }
      }
    }
    set previous [lindex $left $best]
    lappend ordered $previous
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Order of one domain's flops
proc clock_order {flops} {
  set ordered {}
  foreach edge {L H} {
    set units [dict create]
    foreach inst $flops {
      if {![string match SDF${edge}* [[$inst getMaster] getName]]} {
        continue
      }
      set leaf [[$inst findITerm CLK] getNet]
      dict lappend units [unit_gate $leaf] [list [$leaf getName] $inst [clock_arrival $inst]]
    }

    # Units from the latest mean arrival to the earliest, and so leaf nets inside each
    set unit_keys {}
    dict for {unit members} $units {
      set sum 0.0
      set leaves [dict create]
      set leaf_arrivals [dict create]
      foreach member $members {
        lassign $member leaf inst arrival
        set sum [expr {$sum + $arrival}]
        dict lappend leaves $leaf $inst
        dict lappend leaf_arrivals $leaf $arrival
      }
      set leaf_keys {}
      dict for {leaf insts} $leaves {
        set total 0.0
        foreach arrival [dict get $leaf_arrivals $leaf] {
          set total [expr {$total + $arrival}]
        }
        lappend leaf_keys [list [expr {$total / [llength $insts]}] $insts]
      }
      lappend unit_keys [list [expr {$sum / [llength $members]}] [lsort -real -decreasing -index 0 $leaf_keys]]
    }
    foreach unit [lsort -real -decreasing -index 0 $unit_keys] {
      foreach leaf [lindex $unit 1] {
        set ordered [concat $ordered [by_location [lindex $leaf 1] [lindex $ordered end]]]
      }
    }
  }
  return $ordered
}

# Domains: the 16 core chains share one order, each lane and the update lanes one
set chain_flops [dict create]
for {set chain 0} {$chain < 21} {incr chain} {
  dict set chain_flops $chain [trace_chain $block $chain]
}
set domain_chains {{0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} 16 17 18 19 20}
set crossings 0
foreach chains $domain_chains {
  set flops {}
  foreach chain $chains {
    set flops [concat $flops [dict get $chain_flops $chain]]
  }
  set domain [clock_domain [lindex $flops 0]]
  set ordered [clock_order $flops]
  if {[llength $ordered] != [llength $flops]} {
    utl::error FLW 981 "domain $domain: [llength $ordered] of [llength $flops] scan flops ordered"
  }
  set first 0
  foreach chain $chains {
    set count [llength [dict get $chain_flops $chain]]
    set members [lrange $ordered $first [expr {$first + $count - 1}]]
    incr first $count

    # No chain ends on a crossing's landing flop: the nearest flop before it of the
    # same edge that is no landing takes the end
    set end [expr {$count - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      set inst [lindex $members $index]
      if {[[$inst getMaster] getName] eq [[[lindex $members end] getMaster] getName]
          && ![crossing_landing $inst $domain]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 982 "chain $chain: no flop can end it"
    }
    if {$index != $end} {
      set tail [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $tail]]
    }
    dict set chain_flops $chain $members
  }
}

# Stitch again: each scan input from the flop before it, the port's net for the first
# flop and the scan_out buffer from the last
set report [open $::env(REPORTS_DIR)/4_cts_scan_chains.txt w]
puts $report "# Generated by flow/scan_order.tcl: chain, domain, length, first flop, last flop"
set order [open $::env(RESULTS_DIR)/4_cts_scan_chains.txt w]
puts $order "# Generated by flow/scan_order.tcl: chain and flops from scan_in to scan_out"
set same_leaf 0
set same_unit 0
set other 0
dict for {chain members} $chain_flops {
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffered [buffer_output $source_net]
  if {$buffered ne "" && $buffered ne "NULL"} {
    set source_net $buffered
  }
  set out_buffer ""
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  if {$out_buffer ne ""} {
    [$out_buffer findITerm A] disconnect
  }
  set previous ""
  foreach inst $members {
    [$inst findITerm SI] connect $source_net
    if {$previous ne ""} {
      set from [[$previous findITerm CLK] getNet]
      set to [[$inst findITerm CLK] getNet]
      if {$from eq $to} {
        incr same_leaf
      } elseif {[unit_gate $from] eq [unit_gate $to]} {
        incr same_unit
      } else {
        incr other
      }
    }
    set source_net [[$inst findITerm QN] getNet]
    set previous $inst
    puts $order "$chain [$inst getName]"
  }
  if {$out_buffer eq ""} {
    utl::error FLW 983 "scan_out\[$chain\] has no port buffer"
  }
  [$out_buffer findITerm A] connect $source_net
  puts $report [format "%2d %-5s %4d %s %s" $chain [clock_domain [lindex $members 0]] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
close $order

# Buffers left without a load
# Placement's repair buffered some of the old scan connections. Once the scan
# inputs are connected again, those buffers drive nothing, and a driver without a
# wire has no extraction, which the clock ECO's check refuses (run r22). They go,
# and so does any buffer that fed only them.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "Scan: chains in clock order, neighbours on one leaf net $same_leaf, on one unit gate $same_unit, across unit gates $other, $removed buffers without a load removed"
