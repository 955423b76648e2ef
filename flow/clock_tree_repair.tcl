# After the tree: the top of the core_clk tree and the lane capture clocks by
# script, SRAM gates and divider back on the tree, propagated constraints, then
# timing repair and legalization

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::mrc_core [$block getCoreArea]
set ::mrc_site [[lindex [$block getRows] 0] getSite]

proc snap_to_row {inst x y} {
  set core $::mrc_core
  set site $::mrc_site
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$site getHeight])}]
  $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}] \
    [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lane capture clocks
# Each lane's capture buffer stands at the pins, the shortest branch from
# mon_clkK. It drives the data gate, which clocks the 16 data flops, and one
# matched buffer for the valid flop. The gated FIFO side of the lane arrives
# later, and hold repair below covers the capture-to-FIFO paths.
# The gate is an ICGx3, which gives the 16 clock pins about 30 ps of slew at TT
# (an ICGx2 about 38 ps). The valid flop's BUFx4 in RVT was picked by arrival,
# timed one corner a session because a two-corner session misreports it, and
# reaches its flop within 4 ps of the data flops at SS, TT and FF.
set capture_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set capture_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set valid_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
dict for {lane names} $::mrc_capture_flops {
  set port [$block findBTerm mon_clk$lane]
  set buffer [odb::dbInst_create $block $capture_buffer mon_capture_clkbuf$lane]
  set net [odb::dbNet_create $block mon_capture_clk$lane]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  $net setSigType CLOCK

  set gate [$block findInst [dict get $::mrc_capture_gates $lane]]
  $gate swapMaster $capture_gate
  [$gate findITerm CLK] connect $net

  set valid [$block findInst [dict get $::mrc_capture_valid $lane]]
  set matched [odb::dbInst_create $block $valid_buffer mon_capture_valid_clkbuf$lane]
  set valid_net [odb::dbNet_create $block mon_capture_valid_clk$lane]
  [$matched findITerm A] connect $net
  [$matched findITerm Y] connect $valid_net
  $valid_net setSigType CLOCK
  [$valid findITerm CLK] connect $valid_net
  lassign [$valid getLocation] x y
  snap_to_row $matched [expr {$x - [$valid_buffer getWidth]}] [expr {$y + [$::mrc_site getHeight]}]

  lassign [$gate getLocation] gate_x gate_y
  snap_to_row $buffer [expr {($gate_x + $x) / 2}] [expr {($gate_y + $y) / 2}]
}
puts "Clock tree: [dict size $::mrc_capture_flops] lanes' capture flops on a buffer at their pins, data flops behind [$capture_gate getName], valid flop behind [$valid_buffer getName]"

# Dummy loads
# The builder hangs inverters on light branches to balance them. They toggle in
# idle and load the tree, and the branches are balanced below by delay instead.
set dummies 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr dummies
  }
}
puts "Clock tree: $dummies dummy loads removed"

# Root gates back at the root
# The builder moved each gate to the centre of its sinks. It returns to its place
# beside the pin, and its subtree keeps the builder's tree from that centre on.
dict for {name place} $::mrc_root_places {
  set gate [$block findInst $name]
  $gate setLocation {*}$place
  $gate setPlacementStatus PLACED
}

# Root of core_clk by hand
# The builder spreads the 57 root gates and the standby buffer over three buffer
# levels (about 105 ps), although they all stand within 40 um of the pin. Its
# buffers there are taken out. One buffer at the pin drives eight buffers beside
# the gates, about seven gates each by height, and the standby buffer. The port's
# own net keeps a single load, as the SDC drives it from a BUFx4.
set root [$block findNet core_clk]
set tree_buffers {}
set todo [list $root]
while {[llength $todo] > 0} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$inst getName] eq "clk_standby_root"} {
      continue
    }
    lappend tree_buffers $inst
    lappend todo [[$inst findITerm Y] getNet]
  }
}
foreach inst $tree_buffers {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
lassign [pin_centre [$block findBTerm core_clk]] pin_x pin_y
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clk_root]
set root_tree [odb::dbNet_create $block core_clk_root]
$root_tree setSigType CLOCK
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_tree
  }
}
[$pin_buffer findITerm A] connect $root
[$pin_buffer findITerm Y] connect $root_tree
snap_to_row $pin_buffer [expr {$pin_x - [[$pin_buffer getMaster] getWidth] - round(2 * $dbu)}] $pin_y
set gates [lsort -integer -index 1 [lmap gate $::mrc_root_gates {list $gate [lindex [$gate getLocation] 1]}]]
set groups 8
set root_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $gates [expr {$group * [llength $gates] / $groups}] [expr {($group + 1) * [llength $gates] / $groups - 1}]]
  set buffer [odb::dbInst_create $block $root_buffer clk_root_$group]
  set net [odb::dbNet_create $block core_clk_root_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_tree
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set gate [lindex $member 0]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  snap_to_row $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
global_connect
puts "Clock tree: [llength $tree_buffers] builder buffers above the root gates replaced by $groups buffers beside them"

# Tree nets below a net, through buffers and clock gates, with the registers they clock
proc clock_subtree {net} {
  set buffers {}
  set registers {}
  set others 0
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $inst
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[regexp {^S?DF} $master]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
  }
  return [list $buffers $registers $others]
}

# Buffers that drive one gate or buffer only
# The builder gives every gated net a root buffer and a level, even a net with one
# leaf gate on it. These buffers add about 20 ps each and isolate nothing.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$output getBTerms]] > 0 || $input eq $root} {
    continue
  }
  set load_master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {![regexp {^(ICG|BUF)} $load_master]} {
    continue
  }
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "Clock tree: $bypassed single-load buffers taken out"

# Leaf gates that drive their registers directly
# A leaf gate with up to 72 registers behind it drives them itself, sized to
# their number and at their centre, in place of the builder's two buffer levels.
set collapsed 0
set ::mrc_wide_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} {
    continue
  }
  if {[lsearch -exact $::mrc_sram_gates [$inst getName]] >= 0} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  lassign [clock_subtree $gated] buffers registers others
  set count [llength $registers]
  if {$others > 0 || [llength $buffers] == 0 || $count > 72} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $gated
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set drive [expr {$count <= 8 ? "2" : ($count <= 20 ? "3" : "5")}]
  $inst swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_SL]
  snap_to_row $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr collapsed
  if {$count > 40} {
    lappend ::mrc_wide_gates $inst
  }
}
puts "Clock tree: $collapsed leaf gates drive their registers directly"

# Wide leaf gates cloned
# In run r07 an ICGx8DC driving 64 ring registers over 10 x 15 um put 50 to 111 ps
# of slew on their clock pins at TT, against the 60 ps limit of the specification's
# clock rules, and the slow edges made the neighbouring scan inputs miss hold. A
# gate with more than 40 registers is cloned: each copy takes the same clock,
# enable and test enable and drives at most 36 of the registers, split along the
# longer side of their spread and placed at their centre. The registers keep one
# gate level, so their insertion stays with the other leaves.
set cloned 0
foreach inst $::mrc_wide_gates {
  set gated [[$inst findITerm GCLK] getNet]
  set registers {}
  set min_x 1e12
  set max_x -1e12
  set min_y 1e12
  set max_y -1e12
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend registers [list $iterm $x $y]
      set min_x [expr {min($min_x, $x)}]
      set max_x [expr {max($max_x, $x)}]
      set min_y [expr {min($min_y, $y)}]
      set max_y [expr {max($max_y, $y)}]
    }
  }
  set axis [expr {$max_y - $min_y > $max_x - $min_x ? 2 : 1}]
  set registers [lsort -integer -index $axis $registers]
  set count [llength $registers]
  set groups [expr {($count + 35) / 36}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $registers [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    if {$group == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$group]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_clone$group]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $net
      }
      incr cloned
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set size [llength $members]
    $gate swapMaster [[ord::get_db] findMaster ICGx[expr {$size <= 20 ? "3" : "5"}]_ASAP7_75t_SL]
    snap_to_row $gate [expr {$sum_x / $size}] [expr {$sum_y / $size}]
  }
}
global_connect
puts "Clock tree: [llength $::mrc_wide_gates] leaf gates with more than 40 registers cloned into $cloned more"

# Long nets below the root gates
# The builder leaves a gated net with one load alone (an SRAM clock pin, a single
# leaf gate) and starts a gated tree at the centre of its sinks, so a gate at the
# root drives up to 200 um of wire. Such a net gets a chain of buffers about every
# 45 um toward its loads. The chain lies below the gate and is quiet in standby.
estimate_parasitics -placement
set chain_buffer BUFx6f_ASAP7_75t_SL
set chained 0
set chain_nets 0
foreach gate $::mrc_root_gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || [llength $loads] > 4} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  set distance [expr {(abs($load_x - $gate_x) + abs($load_y - $gate_y)) / double($dbu)}]
  set count [expr {int($distance / 45.0)}]
  if {$count == 0} {
    continue
  }
  set net_name [string map {\\ {}} [$net getName]]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 0.5)}]
    set x [expr {($gate_x + ($load_x - $gate_x) * $fraction) / double($dbu)}]
    set y [expr {($gate_y + ($load_y - $gate_y) * $fraction) / double($dbu)}]
    insert_buffer -buffer_cell $chain_buffer -net [get_nets $net_name] -location [list $x $y] \
      -buffer_name clkchain_$chained -net_name clkchain_net_$chained
    incr chained
  }
  incr chain_nets
}
puts "Clock tree: $chained buffers on $chain_nets long nets below the root gates"

# Register tree of core_clk: nets reached from the pin through buffers only, with
# the centre of the flops that each one clocks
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
# From here on the wires take the platform's values, as in the later stages and
# the clock figures. With the builder's M5 value the long branches from the root
# read 40 to 60 ps faster than global routing later gave them (run r17).
source $::env(PLATFORM_DIR)/setRC.tcl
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

# Standby branch in small cells
# The builder makes every level of the standby branch of BUFx12, and it runs on
# every edge in standby. Each of its buffers starts at the smallest size and
# steps up while a pin that it drives sees more than 55 ps of slew at SS; the
# balancing below adds the delay back at the top of each branch.
set standby_buffers {}
set todo [list [$block findInst clk_standby_root]]
while {[llength $todo] > 0} {
  set inst [lindex $todo 0]
  set todo [lrange $todo 1 end]
  lappend standby_buffers $inst
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend todo [$iterm getInst]
    }
  }
}
set standby_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
foreach inst $standby_buffers {
  $inst swapMaster [[ord::get_db] findMaster [lindex $standby_sizes 0]]
}
estimate_parasitics -placement
for {set round 0} {$round < [llength $standby_sizes]} {incr round} {
  set stepped 0
  foreach inst $standby_buffers {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
    set size [lsearch -exact $standby_sizes [[$inst getMaster] getName]]
    if {$worst > 55.0 && $size < [llength $standby_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $standby_sizes [expr {$size + 1}]]]
      incr stepped
    }
  }
  if {$stepped == 0} {
    break
  }
  estimate_parasitics -placement
}
set standby_count {}
foreach inst $standby_buffers {
  dict incr standby_count [[$inst getMaster] getName]
}
puts "Clock tree: standby branch of [llength $standby_buffers] buffers: $standby_count"

# Top of the tree sized to its load
# The eight buffers beside the root gates drive about seven gate clock pins each
# within a few tens of micrometres, and run on every edge in standby. Each takes
# the smallest size that keeps its loads under 45 ps of slew at SS, then the pin
# buffer the smallest under 55 ps. On the 1.1 tree a BUFx6f in place of each BUFx12
# reached the gates 3 ps earlier, as the pin buffer's load fell.
proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}
proc size_to_load {inst sizes limit} {
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    if {[worst_load_slew $inst] <= $limit} {
      return
    }
  }
}
set top_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set top_count {}
for {set group 0} {$group < 8} {incr group} {
  set inst [$block findInst clk_root_$group]
  size_to_load $inst $top_sizes 45.0
  dict incr top_count [[$inst getMaster] getName]
}
size_to_load [$block findInst clk_root] [concat $top_sizes BUFx16f_ASAP7_75t_SL] 55.0
puts "Clock tree: root buffers $top_count, pin buffer [[[$block findInst clk_root] getMaster] getName]"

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

# Latest arrival below each net of the core_clk tree, through buffers and gates
proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
proc latest_below {net} {
  upvar #0 ::mrc_latest latest
  set key [$net getName]
  if {[dict exists $latest $key]} {
    return [dict get $latest $key]
  }
  set value ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set below ""
    if {([regexp {^S?DF} $master] && [[$iterm getMTerm] getName] eq "CLK")
        || ([[$inst getMaster] isBlock] && [lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] >= 0)} {
      set below [get_property [sta_pin $iterm] arrival_max_rise]
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      set output [lindex [lsearch -inline -all -not [list [$inst findITerm Y] [$inst findITerm GCLK]] NULL] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set below [latest_below [$output getNet]]
      }
    }
    if {$below ne "" && ($value eq "" || $below > $value)} {
      set value $below
    }
  }
  dict set latest $key $value
  return $value
}
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach name {Y GCLK} {
      set output [$inst findITerm $name]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        lappend children [$output getNet]
      }
    }
  }
  return $children
}

# Padding on the latest path
# The builder pads whole branches to the latency it expects of the others, and
# the restructuring above shortened them unevenly. While the latest register sits
# behind a padding buffer, that buffer is taken out.
proc latest_register {pins} {
  set worst ""
  set worst_arrival 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$worst eq "" || $arrival > $worst_arrival} {
      set worst $pin
      set worst_arrival $arrival
    }
  }
  return [list $worst $worst_arrival]
}
set core_register_pins {}
foreach pin [concat $ungated_pins $gated_pins] {
  if {![string match $::mrc_divider/* [get_full_name $pin]]} {
    lappend core_register_pins $pin
  }
}
set removed 0
for {set round 0} {$round < 40} {incr round} {
  lassign [latest_register $core_register_pins] worst worst_arrival
  # odb keeps the brackets of a flat name escaped
  set net [$block findNet [string map {[ \\[ ] \\]} [get_full_name [get_nets -of_objects $worst]]]]
  set padding ""
  while {$net ne "NULL" && $net ne $root && $padding eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    # A delay buffer that also carries the branch across the die is no padding
    if {[string match delaybuf_* [$driver getName]] && [llength [$net getITerms]] == 2} {
      lassign [$driver getLocation] driver_x driver_y
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
      }
      if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < 12 * $dbu} {
        set padding $driver
      }
    }
    set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
    set net [$input getNet]
  }
  if {$padding eq ""} {
    break
  }
  set output [[$padding findITerm Y] getNet]
  set upstream [[$padding findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $padding
  odb::dbNet_destroy $output
  incr removed
  estimate_parasitics -placement
}
lassign [latest_register $core_register_pins] worst target
puts [format "Clock tree: %d padding buffers taken off the latest path, latest register at %.1f ps" $removed $target]

# The latest path, stage by stage
set net [get_nets -of_objects $worst]
set stages {}
while {1} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    break
  }
  set cell [get_cells -of_objects $driver]
  lappend stages [format "%s (%s) %.1f ps" [get_full_name $cell] [get_property $cell ref_name] [get_property $driver arrival_max_rise]]
  set input [get_pins -quiet -of_objects $cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
  if {$input eq ""} {
    break
  }
  set net [get_nets -of_objects $input]
}
puts "Clock tree: latest path [get_full_name $worst]"
foreach stage [lreverse $stages] {
  puts "Clock tree:   $stage"
}

# Early branches
# A branch whose latest register is more than 25 ps ahead of the latest of all gets
# a buffer at its top, sized to the loads it takes over, so that its registers move
# up together by 15 to 25 ps. Branches are searched from the root down, one buffer
# a branch per round, and the tree is timed again after each round.
set padded 0
set settled {}
set split_nets {}
for {set round 0} {$round < 12} {incr round} {
  set ::mrc_latest {}
  set early_nets {}
  set split_created {}
  set todo [clock_children $root]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set below [latest_below $net]
    if {$below eq ""} {
      continue
    }
    # Nothing is padded above a root gate, where it would run in standby
    if {$target - $below > 25.0 && [lsearch -exact $settled [$net getName]] < 0
        && ![string match core_clk_root* [$net getName]]} {
      lappend early_nets $net
      continue
    }
    set todo [concat $todo [clock_children $net]]

    # Registers hung on a net beside later gates get a buffer of their own
    set children [clock_children $net]
    if {[llength $children] == 0 || [lsearch -exact $settled [$net getName]] >= 0} {
      continue
    }
    set direct {}
    set direct_iterms {}
    set direct_latest ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^S?DF} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set pin [sta_pin $iterm]
        lappend direct $pin
        lappend direct_iterms $iterm
        set arrival [get_property $pin arrival_max_rise]
        if {$direct_latest eq "" || $arrival > $direct_latest} {
          set direct_latest $arrival
        }
      }
    }
    if {[llength $direct] > 0 && $target - $direct_latest > 25.0} {
      lappend split_nets [list $net $direct $direct_iterms]
    }
  }
  foreach split $split_nets {
    lassign $split net direct direct_iterms
    set count [llength $direct]
    set cell [expr {$count <= 4 ? "BUFx2_ASAP7_75t_SL" : ($count <= 12 ? "BUFx4f_ASAP7_75t_SL" : ($count <= 24 ? "BUFx6f_ASAP7_75t_SL" : "BUFx12_ASAP7_75t_SL"))}]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $direct_iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -buffer_cell $cell -load_pins $direct \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name clkpad_$padded -net_name clkpad_net_$padded
    lappend split_created [[lindex $direct_iterms 0] getNet]
    incr padded
  }
  set split_nets {}
  if {[llength $early_nets] == 0 && [llength $split_created] == 0} {
    break
  }
  # Each buffer stands at the centre of the loads it takes over. At the driver, the
  # buffers of the gated nets crowded the root, and in run r17 global routing
  # failed there after hold repair (360 of 853 buffers within 28 x 17 um).
  foreach net $early_nets {
    set loads 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
    }
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    # run r07: a BUFx6f on 66 registers gave 78 ps of slew at TT
    set cell [expr {$loads <= 4 ? "BUFx2_ASAP7_75t_SL" : ($loads <= 12 ? "BUFx4f_ASAP7_75t_SL" : ($loads <= 24 ? "BUFx6f_ASAP7_75t_SL" : "BUFx12_ASAP7_75t_SL"))}]
    insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [$net getName]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkpad_$padded -net_name clkpad_net_$padded
    incr padded
  }
  estimate_parasitics -placement

  set early_nets [concat $early_nets $split_created]

  # A buffer that moved its branch past the latest register is taken out again,
  # and its branch is left as it was. insert_buffer puts the new buffer on the
  # branch's own net, as its driver.
  set ::mrc_latest {}
  foreach net $early_nets {
    set below [latest_below $net]
    if {$below eq "" || $below <= $target + 5.0} {
      continue
    }
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clkpad_* [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      continue
    }
    set upstream [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $upstream
    }
    odb::dbNet_destroy $net
    lappend settled [$upstream getName]
    incr padded -1
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement
set ungated_mean [mean_arrival $ungated_pins]
set gated_mean [mean_arrival $gated_pins]
puts [format "Clock tree: %d delay buffers on early branches; ungated registers at %.1f ps, gated at %.1f ps on average" \
  $padded $ungated_mean $gated_mean]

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

# Matched input delays at the capture flops
# In shift the lane inputs may change right at the pin's clock edge, and the
# capture flops see mon_clkK one buffer later. Every capture input of a lane gets
# the same delay cells beside its flop, the fewest and smallest that give 10 ps of
# shift hold at both corners. Shift hold at these pins is the functional hold less the 600 ps
# by which the functional window's minimum input delay exceeds the shift one.
# The data gate's enable shares the valid flop's chain and is held to the same
# margin. Synthesis hangs it on the input buffer, where it missed shift hold at FF
# by about 5 ps.
proc capture_hold {pins corner} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay min -to $pin -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack] - 600.0)}]
    }
  }
  return $worst
}
proc capture_setup {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay max -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set delay_options {
  BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R} {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
  {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}

# Delay cells ahead of a capture flop, from its input buffer to its D pin
proc capture_delay_chain {block flop} {
  set chain {}
  set net [[$flop findITerm D] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match mon_capture_delay* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
}

dict for {lane name} $::mrc_capture_gates {
  set enable [[$block findInst $name] findITerm ENA]
  set valid_input [[[$block findInst [dict get $::mrc_capture_valid $lane]] findITerm D] getNet]
  if {[$enable getNet] ne $valid_input} {
    $enable disconnect
    $enable connect $valid_input
  }
}
estimate_parasitics -placement

dict for {lane names} $::mrc_capture_flops {
  set valid [$block findInst [dict get $::mrc_capture_valid $lane]]
  set enable [[$block findInst [dict get $::mrc_capture_gates $lane]] findITerm ENA]
  set enable_pin [get_pins [string map {\\ {}} [dict get $::mrc_capture_gates $lane]]/ENA]

  set pins {}
  foreach name $names {
    lappend pins [get_pins [string map {\\ {}} $name]/D]
  }
  set choice -1
  set inserted 0
  while {min([capture_hold [concat $pins $enable_pin] fast], [capture_hold [concat $pins $enable_pin] slow]) < 10.0} {
    incr choice
    if {$choice >= [llength $delay_options]} {
      utl::error FLW 975 "lane $lane: shift hold at the capture flops still misses with [lindex $delay_options end]"
    }
    set option [lindex $delay_options $choice]
    foreach pin $pins name $names {
      set flop [$block findInst $name]
      set loads $pin
      if {$flop eq $valid} {
        lappend loads $enable_pin
      }
      while {[llength [capture_delay_chain $block $flop]] < [llength $option]} {
        lassign [$flop getLocation] x y
        set cell_name mon_capture_delay${lane}_$inserted
        insert_buffer -buffer_cell [lindex $option 0] -load_pins $loads -buffer_name $cell_name \
          -net_name ${cell_name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr inserted
      }
      foreach cell [capture_delay_chain $block $flop] master $option {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    estimate_parasitics -placement
  }
  if {[$enable getNet] ne [[$valid findITerm D] getNet]} {
    utl::error FLW 976 "lane $lane: the data gate's enable left the valid flop's delay chain"
  }
  puts [format "Clock tree: lane %d capture inputs behind %s, shift hold %.1f ps at FF and %.1f ps at SS (gate enable %.1f and %.1f), functional setup %.1f ps" \
    $lane [expr {$choice < 0 ? "no delay cell" : [join [lindex $delay_options $choice] " and "]}] \
    [capture_hold $pins fast] [capture_hold $pins slow] [capture_hold $enable_pin fast] [capture_hold $enable_pin slow] \
    [capture_setup [concat $pins $enable_pin]]]
}

source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/4_cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_before_repair.rpt
puts "Clock tree: before repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Non-default rules off the nets that reach registers
# The builder gives its upper nets double spacing, and a leaf gate that now drives
# its registers directly keeps the rule of the net it drove before. In run r07 the
# detailed router spent most of its two hours on such nets, where the wide spacing
# meets every register's pin. Leaf nets keep the LEF's rules; the trunk keeps its.
set plain 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
      $net setNonDefaultRule NULL
      incr plain
      break
    }
  }
}
puts "Clock tree: non-default rule taken off $plain nets that reach registers"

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
