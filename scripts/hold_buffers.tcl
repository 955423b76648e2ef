# Hold buffers of mrc by the path they sit on, with their power in the idle and workload windows
#   ODB=... [IDLE=...] [WORKLOAD=...] [POWER=none] [OUT=...] [CLASSES=...] openroad -exit -no_init -threads 4 scripts/hold_buffers.tcl

proc fail {message} {
  puts "hold_buffers: error: $message"
  exit 2
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail "ODB is not set"
}
set tables [dict create \
  idle [expr {[info exists ::env(IDLE)] ? $::env(IDLE) : "build/power/idle/power/instances.tsv"}] \
  workload [expr {[info exists ::env(WORKLOAD)] ? $::env(WORKLOAD) : "build/power/workload/power/instances.tsv"}]]
# A tree database has no power tables of its own: POWER=none counts only
if {[info exists ::env(POWER)] && $::env(POWER) eq "none"} {
  set tables [dict create]
}
foreach path [concat $::env(ODB) [dict values $tables]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Cell kinds
# The placer's hold repair names its buffers hold*, the routed ECO its delay cells eco_hold_*.
proc is_delay {inst} {
  set name [$inst getName]
  return [expr {[string match hold* $name] || [string match eco_hold_* $name]}]
}
proc master_of {inst} {
  return [[$inst getMaster] getName]
}
proc is_flop {inst} {
  return [regexp {^(SDF|DFF|DFH)} [master_of $inst]]
}
proc is_macro {inst} {
  return [string match fake* [master_of $inst]]
}
proc is_data_buffer {inst} {
  if {![regexp {^(BUF|HB\d|INV)} [master_of $inst]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}]
}
proc passes {inst} {
  return [expr {[is_delay $inst] || [is_data_buffer $inst]}]
}
proc signal_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend result $iterm
    }
  }
  return $result
}
proc input_iterm {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no connected input"
}
proc output_iterm {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no connected output"
}

# Driver of a net: {inst iterm} or {port bterm}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  fail "net [$net getName] has no driver"
}

# Source of a chain, back through buffers, inverters and delay cells
proc chain_source {inst} {
  while {1} {
    set driver [net_driver [[input_iterm $inst] getNet]]
    if {[lindex $driver 0] eq "port"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {![passes $inst]} {
      return $driver
    }
  }
}

# Clock of a register: leaf net and unit, the root gate or free
# The root gates are the ICGs whose CLK is on a core_clk_root_* net. The standby
# branch and core_clk ungated both count as free; the lane and divider trees keep
# the name of their root.
proc register_clock {inst} {
  set cached [dict exists $::register_clocks [$inst getName]]
  if {$cached} {
    return [dict get $::register_clocks [$inst getName]]
  }
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  set unit ""
  while {$unit eq ""} {
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "port"} {
      set port [[lindex $driver 1] getName]
      set unit [expr {$port eq "core_clk" ? "free" : "tree $port"}]
      break
    }
    set cell [[lindex $driver 1] getInst]
    set master [master_of $cell]
    if {[$cell getName] eq "clk_standby_root"} {
      set unit free
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
      if {[string match core_clk_root_* [$net getName]]} {
        set unit "gate [$cell getName]"
      }
    } elseif {[regexp {^(BUF|INV|HB\d|CKINV)} $master]} {
      set net [[input_iterm $cell] getNet]
    } else {
      set unit "tree [$cell getName]"
    }
  }
  set clock [list [$leaf getName] $unit]
  dict set ::register_clocks [$inst getName] $clock
  return $clock
}
set ::register_clocks [dict create]

proc shift_relation {launch capture} {
  lassign [register_clock $launch] launch_leaf launch_unit
  lassign [register_clock $capture] capture_leaf capture_unit
  if {$launch_leaf eq $capture_leaf} {
    return "shift: same leaf clock net"
  }
  if {$launch_unit eq "free" || $capture_unit eq "free"} {
    return "shift: one end on the free tree"
  }
  if {$launch_unit eq $capture_unit} {
    return [expr {[string match gate* $launch_unit] ? "shift: same unit gate, other leaf net" : "shift: same lane tree, other leaf net"}]
  }
  if {[string match gate* $launch_unit] && [string match gate* $capture_unit]} {
    return "shift: different unit gates"
  }
  return "shift: different trees"
}

# Class of one path from a chain source to a sink
proc path_class {source sink} {
  lassign $source source_kind source_term
  lassign $sink sink_kind sink_term
  set source_inst [expr {$source_kind eq "inst" ? [$source_term getInst] : ""}]
  set sink_inst [expr {$sink_kind eq "inst" ? [$sink_term getInst] : ""}]
  if {($source_inst ne "" && [is_macro $source_inst]) || ($sink_inst ne "" && [is_macro $sink_inst])} {
    return "SRAM pins"
  }
  if {$sink_inst ne "" && [is_flop $sink_inst] && [[$sink_term getMTerm] getName] eq "SI"} {
    if {$source_kind eq "port" && [string match scan_in* [$source_term getName]]} {
      return "shift: scan_in port to first flop"
    }
    if {$source_inst ne "" && [is_flop $source_inst]} {
      return [shift_relation $source_inst $sink_inst]
    }
    return "other"
  }
  if {$sink_kind eq "port" && [string match scan_out* [$sink_term getName]] && $source_inst ne "" && [is_flop $source_inst]} {
    return "shift: last flop to scan_out port"
  }
  if {$source_kind eq "port"} {
    return "port inputs"
  }
  set from_flop [expr {$source_inst ne "" && [is_flop $source_inst]}]
  set to_flop [expr {$sink_inst ne "" && [is_flop $sink_inst] && [[$sink_term getMTerm] getName] ne "CLK"}]
  if {$from_flop && $to_flop} {
    return "functional: flop to flop"
  }
  if {$to_flop} {
    return "functional: logic to flop"
  }
  if {$from_flop && $sink_inst ne ""} {
    return "functional: flop to logic"
  }
  return "other"
}

# Walk forward from a chain's source net: each delay cell gets the classes of the
# sinks below it, and each path through a delay cell its number of delay cells
proc walk {net source depth} {
  set classes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set own [is_delay $inst]
      set below [walk [[output_iterm $inst] getNet] $source [expr {$depth + $own}]]
      if {$own} {
        if {[dict exists $::buffer_classes [$inst getName]]} {
          fail "[$inst getName] is reached from two sources"
        }
        if {[llength $below] == 0} {
          fail "[$inst getName] reaches no sink"
        }
        dict set ::buffer_classes [$inst getName] $below
      }
      set classes [lsort -unique [concat $classes $below]]
    } elseif {$depth > 0} {
      set class [path_class $source [list inst $iterm]]
      dict lappend ::path_lengths $class $depth
      set classes [lsort -unique [concat $classes [list $class]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {$depth > 0 && [$bterm getIoType] eq "OUTPUT"} {
      set class [path_class $source [list port $bterm]]
      dict lappend ::path_lengths $class $depth
      set classes [lsort -unique [concat $classes [list $class]]]
    }
  }
  return $classes
}

# Chains
set delay_cells {}
set source_nets [dict create]
foreach inst [$block getInsts] {
  if {![is_delay $inst]} {
    continue
  }
  lappend delay_cells $inst
  set source [chain_source $inst]
  set term [lindex $source 1]
  dict set source_nets [[$term getNet] getName] $source
}
set ::buffer_classes [dict create]
set ::path_lengths [dict create]
dict for {name source} $source_nets {
  walk [[lindex $source 1] getNet] $source 0
}

# Class of each buffer
set buffer_class [dict create]
foreach inst $delay_cells {
  set name [$inst getName]
  if {![dict exists $::buffer_classes $name]} {
    fail "$name was not reached from its chain's source"
  }
  set classes [dict get $::buffer_classes $name]
  if {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    set class "mixed: [join $classes { + }]"
  }
  if {$class eq ""} {
    fail "$name fits no class"
  }
  dict set buffer_class $name $class
}

# Power of the buffers
set power [dict create]
dict for {window path} $tables {
  set stream [open $path]
  set header [gets $stream]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$path is not an instance power table"
  }
  set found 0
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {[dict exists $buffer_class $name]} {
      dict set power $window $name $total
      incr found
    }
  }
  close $stream
  if {$found != [dict size $buffer_class]} {
    fail "$path lists $found of the [dict size $buffer_class] hold buffers"
  }
}

# Report
set totals [dict create]
dict for {name class} $buffer_class {
  dict incr totals "$class count"
  foreach window {idle workload} {
    set key "$class $window"
    set sum [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0.0}]
    if {[dict exists $power $window $name]} {
      dict set totals $key [expr {$sum + [dict get $power $window $name]}]
    } else {
      dict set totals $key $sum
    }
  }
}
set classes [lsort -unique [dict values $buffer_class]]
set lines [list "# Generated by scripts/hold_buffers.tcl from [file normalize $::env(ODB)]" \
  [format "%-72s %7s %10s %14s" Class Buffers "idle (mW)" "workload (mW)"]]
set all_count 0
set all_idle 0.0
set all_workload 0.0
foreach class $classes {
  set count [dict get $totals "$class count"]
  set idle [expr {1e3 * [dict get $totals "$class idle"]}]
  set workload [expr {1e3 * [dict get $totals "$class workload"]}]
  if {[dict size $tables] == 0} {
    lappend lines [format "%-72s %7d %10s %14s" $class $count "not read" "not read"]
  } else {
    lappend lines [format "%-72s %7d %10.4f %14.4f" $class $count $idle $workload]
  }
  incr all_count $count
  set all_idle [expr {$all_idle + $idle}]
  set all_workload [expr {$all_workload + $workload}]
}
if {[dict size $tables] == 0} {
  lappend lines [format "%-72s %7d %10s %14s" "all hold buffers" $all_count "not read" "not read"]
} else {
  lappend lines [format "%-72s %7d %10.4f %14.4f" "all hold buffers" $all_count $all_idle $all_workload]
}
lappend lines "" "Shift paths by buffers per path (buffers: paths)"
foreach class [lsort [dict keys $::path_lengths]] {
  if {![string match shift:* $class]} {
    continue
  }
  set histogram [dict create]
  foreach length [dict get $::path_lengths $class] {
    dict incr histogram $length
  }
  set bins {}
  foreach length [lsort -integer [dict keys $histogram]] {
    lappend bins "$length: [dict get $histogram $length]"
  }
  lappend lines [format "%-40s %s" $class [join $bins ", "]]
}

if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set stream [open $::env(OUT) w]
  puts $stream [join $lines \n]
  close $stream
}
puts [join $lines \n]

# Class of each buffer, for other reports
if {[info exists ::env(CLASSES)] && $::env(CLASSES) ne ""} {
  set stream [open $::env(CLASSES) w]
  dict for {name class} $buffer_class {
    puts $stream "$name\t$class"
  }
  close $stream
}
