# After the tree: SRAM gates and divider back on the tree, propagated constraints,
# then timing repair and legalization

# Register tree of core_clk: nets reached from the pin through buffers only, with
# the centre of the flops that each one clocks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root [$block findNet core_clk]
set todo [list $root]
set leaves {}
while {[llength $todo] > 0} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set flops 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      # the builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend todo $output
      }
    } elseif {[regexp {^S?DF} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$inst getLocation] x y
      incr flops
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$flops > 0 && $net ne $root} {
    lappend leaves [list $net [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 964 "core_clk has no register leaves after the tree"
}

# Each SRAM gate, at four times the drive in SLVT, on the register tree next to it
# An ICGx1 driving a macro clock pin takes about 200 ps at SS, and a leaf net
# plus that gate clocked the rings 300 ps after their flops. The stronger gate
# goes one level up, on the net that feeds the nearest leaf buffer.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach name $::mrc_sram_gates {
  set inst [$block findInst $name]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set trunk $best
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set trunk [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $inst swapMaster $strong_gate
  [$inst findITerm CLK] connect $trunk
  puts [format "Clock tree: %s on %s, above %s" $name [$trunk getName] [$best getName]]
}

# The divider starts on the pin's own net. Its branch is chosen once the tree is
# timed, below.
[[$block findInst $::mrc_divider] findITerm CLK] connect $root

# Constraints with the tree in place: propagated clocks, and port budgets from the
# mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(MRC_SDC_FILE)

# The flow leaves scan_en free so that shift paths get hold repair. Its setup is
# then timed at the functional period, from the mean register arrival to SE pins
# behind early gates and short monitor-lane trees, which no mode needs: scan_en is
# held low in func and has the 10 ns shift period. Bound it by that period instead.
if {[info exists ::env(MRC_SCAN_EN_FREE)]} {
  set_max_delay 10000 -from [get_ports scan_en]
}

estimate_parasitics -placement

# Delay chain ahead of the ungated registers
# The builder pads the ungated register tree to the latency it expects of the gated
# branches, and overshoots by about 100 ps (250 ps of padding). Remove padding from
# its end while the ungated registers still arrive after the gated ones on average.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}
set ungated_pins {}
foreach leaf $leaves {
  foreach pin [get_pins -of_objects [get_nets [[lindex $leaf 0] getName]] -filter "direction == input"] {
    if {[regexp {^S?DF} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend ungated_pins $pin
    }
  }
}
set gated_pins {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {[lsearch -exact $ungated_pins $pin] < 0 && ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gated_pins $pin
  }
}
set removed 0
while {1} {
  set ungated_mean [mean_arrival $ungated_pins]
  set gated_mean [mean_arrival $gated_pins]
  set head [$block findInst clkbuf_regs_0_core_clk]
  if {$head eq "NULL"} {
    break
  }
  set feed [[$head findITerm A] getNet]
  set padding ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set padding [$iterm getInst]
    }
  }
  if {$padding eq "" || $ungated_mean - $gated_mean < 15.0} {
    break
  }
  set upstream [[$padding findITerm A] getNet]
  if {[llength [$feed getITerms]] != 2} {
    break
  }
  [$head findITerm A] disconnect
  [$head findITerm A] connect $upstream
  odb::dbInst_destroy $padding
  odb::dbNet_destroy $feed
  incr removed
  estimate_parasitics -placement
}
puts [format "Clock tree: %d delay buffers removed, ungated registers at %.1f ps, gated at %.1f ps on average" \
  $removed $ungated_mean $gated_mean]

# Early branch for the divider
# The update lane registers take data from core registers, so upd_clk should reach
# them when core_clk reaches the core registers on average. The delay from the
# divider's clock pin to those registers is fixed by the divider, its buffer and the
# upd_clk tree, so the divider's clock pin should see the core registers' mean
# minus that delay (about 225 ps in the plan). Of the ungated buffer nets of the
# register tree within 60 um of the divider, it joins the one whose arrival is
# closest to that.
proc tree_nets {block root} {
  set nets {}
  set todo [list $root]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      }
    }
  }
  return $nets
}
set divider_inst [$block findInst $::mrc_divider]
set divider_clock "$::mrc_divider/CLK"
set upd_pins [all_registers -rise_clock upd_clk -clock_pins]
if {[llength $upd_pins] == 0} {
  utl::error FLW 972 "no registers on upd_clk after the tree"
}
set core_pins {}
foreach pin [concat $ungated_pins $gated_pins] {
  if {[get_full_name $pin] ne $divider_clock} {
    lappend core_pins $pin
  }
}
set core_mean [mean_arrival $core_pins]
set divider_to_registers [expr {[mean_arrival $upd_pins] - [get_property [get_pins $divider_clock] arrival_max_rise]}]
set wanted [expr {$core_mean - $divider_to_registers}]
lassign [$divider_inst getLocation] divider_x divider_y
set best ""
set best_error 0.0
set best_arrival 0.0
foreach net [tree_nets $block $root] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$net eq $root} {
    # the divider is on the root net now
    set arrival [get_property [get_pins $divider_clock] arrival_max_rise]
  } elseif {$driver eq ""} {
    continue
  } else {
    lassign [$driver getLocation] x y
    if {(abs($x - $divider_x) + abs($y - $divider_y)) / double($dbu) > 60.0} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  }
  set error [expr {abs($arrival - $wanted)}]
  if {$best eq "" || $error < $best_error} {
    set best $net
    set best_error $error
    set best_arrival $arrival
  }
}
[$divider_inst findITerm CLK] disconnect
[$divider_inst findITerm CLK] connect $best
estimate_parasitics -placement
puts [format "Clock tree: divider on %s at %.1f ps (wanted %.1f ps); update registers at %.1f ps, core registers at %.1f ps on average" \
  [$best getName] $best_arrival $wanted [mean_arrival $upd_pins] $core_mean]

# SRAM clocks within 30 ps of the registers: a gate that still clocks its macro
# later than that moves up the tree, one buffer level at a time
foreach name $::mrc_sram_gates {
  set inst [$block findInst $name]
  set gated_net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  set macro_pin [get_pins -of_objects $gated_net -filter "direction == input"]
  for {set level 0} {$level < 3} {incr level} {
    set late [expr {[get_property $macro_pin arrival_max_rise] - $ungated_mean}]
    set trunk [[$inst findITerm CLK] getNet]
    set parent ""
    foreach iterm [$trunk getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$late < 30.0 || $parent eq ""} {
      break
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $parent
    estimate_parasitics -placement
  }
  puts [format "Clock tree: %s clocks its macro %.1f ps after the registers' mean" $name $late]
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/4_cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_before_repair.rpt
puts "Clock tree: before repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

repair_timing_helper -setup

# Hold repair can stop at its buffer limit (RSZ-0060) on shift paths between chain
# neighbours in different gated branches. The buffers it placed are kept, and what
# remains is reported after global routing and in the final figures.
if {[catch {repair_timing_helper -hold} message]} {
  puts "Clock tree: hold repair stopped: $message"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Clock tree: after repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
