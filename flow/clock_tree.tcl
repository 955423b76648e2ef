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

# SRAM clock gates leave the tree while it is built
# The builder would put the SRAM pins behind them on a macro tree of their own,
# clocked well ahead of the registers around the macros. The gates are hung on
# the register tree next to them once it stands (flow/clock_tree_repair.tcl).
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set macro_loads 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_loads
    }
  }
  if {$macro_loads == 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] ne "core_clk"} {
    utl::error FLW 960 "[$inst getName] is not clocked from core_clk"
  }
  $clock_pin disconnect
  lappend ::mrc_sram_gates [$inst getName]
}
if {[llength $::mrc_sram_gates] != 20} {
  utl::error FLW 961 "found [llength $::mrc_sram_gates] SRAM clock gates, expected 20"
}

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
# capture skew. Detailed placement legalizes them after the tree.
set moved 0
set capture_flops {}
foreach bterm [$block getBTerms] {
  if {![regexp {^mon_(valid|data)\d} [$bterm getName]]} {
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
    set x [expr {$anchor_x - [[$inst getMaster] getWidth]}]
    $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}] $anchor_y
    lappend capture_flops $inst
    incr moved
  }
}
if {$moved != 68} {
  utl::error FLW 963 "moved $moved capture flops to their pins, expected 68"
}

# Capture flops leave the lane's tree while it is built
# They go on a buffer of their own at the lane's clock pin after the tree, so that
# they see the lane clock first. The builder would pad them to the gated FIFO branch.
set ::mrc_capture_flops {}
foreach inst $capture_flops {
  set clock_pin [$inst findITerm CLK]
  set port ""
  foreach bterm [[$clock_pin getNet] getBTerms] {
    set port [$bterm getName]
  }
  if {![regexp {^mon_clk(\d)$} $port -> lane]} {
    utl::error FLW 967 "capture flop [$inst getName] is not clocked from a mon_clk pin"
  }
  $clock_pin disconnect
  dict lappend ::mrc_capture_flops $lane [$inst getName]
}

puts "Clock tree: [llength $::mrc_sram_gates] SRAM gates detached, divider at the east edge, $moved capture flops at their pins and detached"
