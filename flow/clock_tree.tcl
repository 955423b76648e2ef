# Clock tree preparation of mrc, sourced before the tree builder runs
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

# Clock wires on M5. The platform estimates them at 51 ohm/um, which makes the
# builder insert far more buffers than the routed tree needs.
set_wire_rc -clock -layer M5

set ::mrc_sram_gates {}
set ::mrc_divider ""

# Clock gates in SLVT
# Every gated register sits behind a unit gate and a leaf gate, so the gates' own
# delay counts twice in the insertion. Synthesis maps them to ICGx1 in RVT (about
# 50 ps at SS into a buffer). The unit gates, which the wrappers name u_icg and
# which drive a whole unit's subtree, become ICGx4 in SLVT; the leaf gates keep
# their drive in SLVT. The tree's buffers are SLVT too (CTS_BUF_LIST).
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx(\d+)_ASAP7_75t_[LR]$} $master -> drive]} {
    continue
  }
  if {[string match *.u_icg [$inst getName]]} {
    set drive 4
  }
  set target [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_SL]
  if {$target eq "NULL"} {
    utl::error FLW 965 "no master ICGx${drive}_ASAP7_75t_SL for [$inst getName]"
  }
  $inst swapMaster $target
  incr swapped
}
if {$swapped < 400} {
  utl::error FLW 966 "swapped $swapped clock gates to SLVT, expected over 400"
}
puts "Clock tree: $swapped clock gates in SLVT"

# Unit gates at the root
# In standby the trunk from the pin to gates placed beside their units ran on
# every edge. Every unit gate and SRAM gate on core_clk moves next to the pin, so
# each drives its own subtree and nothing below a closed gate toggles. The
# intake's input gate stays at the north pins, because it follows hdr_ready and
# is open through standby. The cell driving each gate's enable and the flops that
# feed only that cell move with it, which keeps the enable's own wires short.
set clock_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_y [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2}]
set trim_right [$core xMin]
foreach macro [$block getInsts] {
  if {[string match *u_trim_table.u_macro [$macro getName]]} {
    set trim_right [expr {max($trim_right, [[$macro getBBox] xMax])}]
  }
}

proc enable_cells {gate} {
  set cells {}
  set todo [list [[$gate findITerm ENA] getNet]]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $cells [$iterm getInst]] < 0 && [$iterm getInst] ne $gate} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(S?DF)} $master]} {
      if {[[[$driver findITerm CLK] getNet] getName] eq "core_clk"} {
        lappend cells $driver
      }
      continue
    }
    if {[regexp {^(BUF|HB)} $master] || [llength $cells] >= 4} {
      continue
    }
    lappend cells $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  return $cells
}

set ::mrc_root_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *.u_icg [$inst getName]]} {
    continue
  }
  if {[[[$inst findITerm CLK] getNet] getName] ne "core_clk" || [string match u_intake.u_input_gate.* [$inst getName]]} {
    continue
  }
  lappend ::mrc_root_gates $inst
}
if {[llength $::mrc_root_gates] != 57} {
  utl::error FLW 961 "found [llength $::mrc_root_gates] unit and SRAM gates on core_clk, expected 57"
}

# Rows of six gates, west from the trim-table column's east side and centred on
# the pin's height, each gate with its enable cells in the row above. The tree
# builder moves a gate to the centre of its sinks, so the places are kept and the
# gates return to them once the tree stands (flow/clock_tree_repair.tcl).
set row_height [$site getHeight]
set per_row 6
set slot_pitch [expr {round(3.1 * $dbu)}]
set moved_cells 0
set slot 0
set ::mrc_root_places {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::mrc_root_gates] {
  set row [expr {$slot / $per_row}]
  set row_offset [expr {($row % 2 == 0 ? 1 : -1) * (($row + 1) / 2) * 2}]
  set x [expr {$trim_right - round(2.8 * $dbu) - ($slot % $per_row) * $slot_pitch}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($root_y + $row_offset * $row_height - [$core yMin]) / $row_height * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set ::mrc_root_places [$gate getName] [list $x $y]
  set cell_x $x
  foreach cell [enable_cells $gate] {
    $cell setLocation [expr {[$core xMin] + ($cell_x - [$core xMin]) / [$site getWidth] * [$site getWidth]}] [expr {$y + $row_height}]
    $cell setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [[$cell getMaster] getWidth]}]
    incr moved_cells
  }
  incr slot
}
puts "Clock tree: [llength $::mrc_root_gates] unit and SRAM gates at the root, with $moved_cells enable cells"

# Standby branch on a buffer of its own at the pin
# The builder balances one tree over every sink of a net, so root gates sharing
# the pin's net with the scattered free-running registers would sit three buffer
# levels down. The root gates stay alone on the pin's net, and everything else
# that core_clk clocks moves to one buffer beside the pin. The builder grows the
# standby branch from that buffer's net.
set root_net [$block findNet core_clk]
set standby_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] clk_standby_root]
set standby_net [odb::dbNet_create $block core_clk_standby]
$standby_net setSigType CLOCK
[$standby_buffer findITerm A] connect $root_net
[$standby_buffer findITerm Y] connect $standby_net
set standby_sinks 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $standby_buffer || [lsearch -exact $::mrc_root_gates $inst] >= 0} {
    continue
  }
  $iterm disconnect
  $iterm connect $standby_net
  incr standby_sinks
}
set x [expr {[$clock_pin_box xMin] - round(6 * $dbu)}]
$standby_buffer setLocation [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}] \
  [expr {[$core yMin] + ($root_y - [$core yMin]) / $row_height * $row_height}]
$standby_buffer setPlacementStatus PLACED
puts "Clock tree: $standby_sinks free-running sinks of core_clk on the standby branch"

# Ring cycle count beside the gates
# It runs in standby, so it joins the short branch at the root, together with the
# cells of its incrementer that serve nothing else.
set counter {}
foreach inst [$block getInsts] {
  if {[string match ring_cycle* [$inst getName]] && [regexp {^S?DF} [[$inst getMaster] getName]]} {
    lappend counter $inst
  }
}
if {[llength $counter] != 9} {
  utl::error FLW 968 "found [llength $counter] ring cycle count flops, expected 9"
}
set cone {}
set todo [lmap flop $counter {list [[$flop findITerm D] getNet] 0}]
while {[llength $todo] > 0} {
  lassign [lindex $todo 0] net depth
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [lsearch -exact $cone $inst] >= 0 || [lsearch -exact $counter $inst] >= 0} {
      continue
    }
    if {[regexp {^(S?DF|BUF|HB|ICG)} [[$inst getMaster] getName]] || $depth >= 6} {
      continue
    }
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend todo [list [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && [lsearch -exact $cone $other] < 0 && [lsearch -exact $counter $other] < 0} {
          set cone [lsearch -all -inline -not -exact $cone $inst]
          set changed 1
          break
        }
      }
    }
  }
}
set x [expr {$trim_right - round(2.5 * $dbu)}]
set y [expr {$root_y - 13 * $row_height}]
foreach inst [concat $counter $cone] {
  set x [expr {$x - [[$inst getMaster] getWidth] - round(0.3 * $dbu)}]
  $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}] \
    [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
}
puts "Clock tree: ring cycle count at the root, 9 flops and [llength $cone] incrementer cells"
set ::mrc_sram_gates {}

# Divider at the east edge, beside the core_clk pin
# Its flop is kept off the core_clk tree and joins an early branch after it,
# so that upd_clk reaches its pins early and the divider stays out of the skew.
set clock_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set divider_y [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2.0 / $dbu}]
set divider_x [expr {[$core xMax] - 4.0 * $dbu}]
set divider_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_divider.* $name]} {
    continue
  }
  set x [expr {round($divider_x - 1.5 * $dbu * $divider_cells)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + round(($divider_y * $dbu - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr divider_cells
  if {[string match {u_divider.divide*} $name]} {
    set ::mrc_divider $name
  }
}
if {$::mrc_divider eq ""} {
  utl::error FLW 962 "no divider flop u_divider.divide"
}
[[$block findInst $::mrc_divider] findITerm CLK] disconnect

# Capture flops next to their input buffers at the east pins
# Global placement pulls some of them toward the FIFO they feed (lane 2's valid
# flop ended 30 um inside the core), which stretches the lane's tree and its
# capture skew. Detailed placement legalizes them after the tree. The lane's data
# gate takes its enable from the valid input, so it is found on that net too and
# must not be counted as a capture flop.
set moved 0
set capture_flops {}
set ::mrc_capture_gates {}
set ::mrc_capture_valid {}
foreach bterm [$block getBTerms] {
  if {![regexp {^mon_(valid|data)(\d)} [$bterm getName] -> kind lane]} {
    continue
  }
  set net [$bterm getNet]
  set anchor ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
      set anchor $inst
    }
  }
  if {$anchor eq ""} {
    utl::error FLW 964 "[$bterm getName] has no input buffer"
  }
  lassign [$anchor getLocation] anchor_x anchor_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$kind ne "valid" || [[$iterm getMTerm] getName] ne "ENA"} {
        utl::error FLW 969 "clock gate [$inst getName] on [$bterm getName] other than by its enable on a valid input"
      }
      dict set ::mrc_capture_gates $lane [$inst getName]
      continue
    }
    set x [expr {$anchor_x - [[$inst getMaster] getWidth]}]
    $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}] $anchor_y
    lappend capture_flops [list $inst $lane $kind]
    if {$kind eq "valid"} {
      dict set ::mrc_capture_valid $lane [$inst getName]
    }
    incr moved
  }
}
if {$moved != 68 || [dict size $::mrc_capture_gates] != 4 || [dict size $::mrc_capture_valid] != 4} {
  utl::error FLW 963 "moved $moved capture flops to their pins with [dict size $::mrc_capture_gates] data gates, expected 68 and 4"
}

# Capture flops and data gates leave the lane's tree while it is built
# They go on a buffer of their own at the lane's clock pin after the tree, so that
# they see the lane clock first. The builder would pad them to the gated FIFO branch.
# The valid flop and the gate hang on mon_clkK, the data flops on the gate.
set ::mrc_capture_flops {}
foreach entry $capture_flops {
  lassign $entry inst lane kind
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  if {$kind eq "data"} {
    set gate [$block findInst [dict get $::mrc_capture_gates $lane]]
    if {$clock_net ne [[$gate findITerm GCLK] getNet]} {
      utl::error FLW 967 "capture flop [$inst getName] is not clocked by its lane's data gate"
    }
    dict lappend ::mrc_capture_flops $lane [$inst getName]
    continue
  }
  set port ""
  foreach bterm [$clock_net getBTerms] {
    set port [$bterm getName]
  }
  if {$port ne "mon_clk$lane"} {
    utl::error FLW 967 "capture flop [$inst getName] is not clocked from the mon_clk$lane pin"
  }
  $clock_pin disconnect
  dict lappend ::mrc_capture_flops $lane [$inst getName]
}

# Each data gate stands beside its lane's valid flop, because its enable comes
# from the end of that flop's delay chain. At the centre of its 16 flops it put
# several micrometres of wire on that chain, and the valid input became the
# lane's latest by about 17 ps at SS. The data flops stay on the gate's output
# while it is detached.
dict for {lane name} $::mrc_capture_gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set port ""
  foreach bterm [[$clock_pin getNet] getBTerms] {
    set port [$bterm getName]
  }
  if {$port ne "mon_clk$lane"} {
    utl::error FLW 967 "data gate $name is not clocked from the mon_clk$lane pin"
  }
  lassign [[$block findInst [dict get $::mrc_capture_valid $lane]] getLocation] x y
  set x [expr {$x - [[$gate getMaster] getWidth]}]
  $gate setLocation [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}] $y
  $gate setPlacementStatus PLACED
  $clock_pin disconnect
}

puts "Clock tree: [llength $::mrc_sram_gates] SRAM gates detached, divider at the east edge, $moved capture flops and [dict size $::mrc_capture_gates] data gates at their pins and detached"
