# Clock ECO on the routed mrc, from ECO_IN to ECO_OUT
#   ECO_IN ECO_OUT SLOW_LIB_FILES SLEW_LIST ARRIVAL_LIST [ECO_CLOCK_EDITS] [PREDICTED_LIST]
#   openroad -exit -no_init eco_clock.tcl
# Sign-off judges clock slew at every register's clock pin at TT (at most 60 ps), and
# the specification (Clocks) sets core_clk skew at SS to at most 80 ps. Both lists
# come from the extracted routed wires (flow/eco_clock_list.tcl): SLEW_LIST has each
# clock pin over the floor at TT, ARRIVAL_LIST each core_clk register's arrival at
# SS. The edits are judged by what they change in the placement estimate at SS, added
# to the extracted figure: a slew is scaled by the estimate's ratio after to before,
# an arrival moved by the estimate's difference.
# Edits (ECO_CLOCK_EDITS, default both):
#   slew  a clock net with a listed pin is split by location when its loads lie far
#         apart, each distant group behind a buffer of its own at its centre;
#         otherwise its driver is sized up until the pins are predicted under
#         the target
#   skew  registers earlier than the latest register less the skew goal get
#         buffers on their clock pin, one chain for the early loads of a net
#   isolate  (a second round, not in the default) each listed register clock pin
#         gets a buffer beside it, fed from its net, one for the listed pins of a
#         net that lie within group_radius of each other
# The rest of the clock tree, and every other net, keeps its wires.

foreach name {ECO_IN ECO_OUT SLOW_LIB_FILES SLEW_LIST ARRIVAL_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_clock: $name is not set"
  }
}
foreach file [list $::env(ECO_IN) $::env(SLEW_LIST) $::env(ARRIVAL_LIST)] {
  if {![file exists $file]} {
    error "eco_clock: $file is missing"
  }
}
set edits {slew skew}
if {[info exists ::env(ECO_CLOCK_EDITS)] && $::env(ECO_CLOCK_EDITS) ne ""} {
  set edits [expr {$::env(ECO_CLOCK_EDITS) eq "none" ? {} : $::env(ECO_CLOCK_EDITS)}]
}
foreach edit $edits {
  if {$edit ni {slew skew isolate}} {
    error "eco_clock: unknown edit $edit"
  }
}
puts "ECO clock: edits [expr {[llength $edits] ? $edits : "none"}]"

# Targets, in ps and um
# Slew: sign-off's limit is 60 ps at TT; pins are brought under 50 by prediction.
set slew_target 50.0
# A net whose loads span more than split_span (half perimeter of their box) is split;
# a group gathers the loads within group_radius of its farthest load from the
# driver; a group whose centre lies within near_driver of the driver stays on it.
# A split adds a buffer's delay to the groups that it moves: in a trial at 40 um,
# a gated leaf of 33 registers over 48.5 um put 9 of them 13 ps past the latest
# register, so nets under split_span get a bigger driver instead.
set split_span 80.0
set group_radius 15.0
set near_driver 20.0
# Skew: the specification's limit is 80 ps; the edit aims at 70, since the estimate
# is not the routed wire.
set skew_goal 70.0
set pad_cell BUFx2_ASAP7_75t_SL
set pad_chain_max 4

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# "pin value" lists
proc read_list {file} {
  set values {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco_clock: unreadable line in $file: $line"
    }
    dict set values [lindex $line 0] [lindex $line 1]
  }
  close $stream
  return $values
}
set slews [read_list $::env(SLEW_LIST)]
set arrivals [read_list $::env(ARRIVAL_LIST)]
if {[dict size $arrivals] < 1000} {
  error "eco_clock: only [dict size $arrivals] arrivals in $::env(ARRIVAL_LIST)"
}
puts "ECO clock: [dict size $slews] clock pins over the floor at TT, [dict size $arrivals] core_clk registers"

# the odb terminal of a timer pin, and the timer pin of an odb terminal
proc pin_iterm {pin} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects [get_pins $pin]]]]]
  if {$inst eq "NULL"} {
    error "eco_clock: $pin is not in the database"
  }
  set iterm [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
  if {$iterm eq "NULL"} {
    error "eco_clock: $pin is not in the database"
  }
  return $iterm
}
proc iterm_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_clock: net [$net getName] has no driver"
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc estimate_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}
proc estimate_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
# The new net behind an inserted buffer carries the clock
proc mark_clock {iterm} {
  [$iterm getNet] setSigType CLOCK
}

source [file join [file dirname [info script]] eco_route.tcl]
set original_cells [eco_route_begin]

# Estimates before any edit
set arrival_before {}
dict for {pin value} $arrivals {
  dict set arrival_before $pin [estimate_arrival $pin]
}
set slew_before {}
dict for {pin value} $slews {
  dict set slew_before $pin [estimate_slew $pin]
}
set patch_cells {}
# nets whose loads changed while no cell of the patch stands on them
set extra_nets {}
set made 0

# An arrival after the edits is the extracted one moved by the estimate's change.
proc adjusted_arrivals {} {
  set adjusted {}
  dict for {pin value} $::arrivals {
    dict set adjusted $pin [expr {$value + [estimate_arrival $pin] - [dict get $::arrival_before $pin]}]
  }
  return $adjusted
}
proc spread_of {values} {
  set list [dict values $values]
  return [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
}
# Slew
# Size ladders of the drivers that the tree holds; a driver is kept in its threshold
# voltage. BUFx12 (without f) goes on to BUFx16f.
set ladders {
  BUF {2 3 4f 6f 8 12f 16f 24}
  ICG {1 2 3 4 5 6p67DC 8DC}
}
proc drive_strength {step} {
  regexp {^(\d+)(p(\d+))?} $step -> whole _ fraction
  return [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
}
proc bigger_master {master} {
  if {![regexp {^(BUF|ICG)x(\w+?)_ASAP7_75t_(\w+)$} $master -> kind step vt]} {
    return ""
  }
  set strength [drive_strength $step]
  foreach candidate [dict get $::ladders $kind] {
    if {[drive_strength $candidate] > $strength} {
      set bigger [[ord::get_db] findMaster ${kind}x${candidate}_ASAP7_75t_$vt]
      if {$bigger ne "NULL"} {
        return $bigger
      }
    }
  }
  return ""
}
# predicted TT slew of a listed pin: its extracted slew scaled by the estimate
proc predicted_slew {pin} {
  return [expr {[dict get $::slews $pin] * [estimate_slew $pin] / [dict get $::slew_before $pin]}]
}

if {"slew" in $edits} {
  # listed pins by the net that drives them
  set nets {}
  dict for {pin value} $slews {
    set net [[pin_iterm $pin] getNet]
    dict lappend nets [$net getName] $pin
  }
  set split_nets 0
  set sized_nets 0
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set driver [net_driver $net]
    set driver_at [centre $driver]
    set loads [net_loads $net]
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [centre $load] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {dict get $slews $pin}]]
    set driver_name [[$driver getInst] getName]
    set groups 0
    if {$span > $split_span} {
      # groups by location, the farthest loads first
      set left $loads
      while {[llength $left] > 0} {
        set seed ""
        set far -1.0
        foreach load $left {
          set d [distance [centre $load] $driver_at]
          if {$d > $far} {
            set far $d
            set seed $load
          }
        }
        set group {}
        set rest {}
        foreach load $left {
          if {[distance [centre $load] [centre $seed]] <= $group_radius} {
            lappend group $load
          } else {
            lappend rest $load
          }
        }
        set left $rest
        set at [centroid $group]
        if {[distance $at $driver_at] <= $near_driver} {
          continue
        }
        set count [llength $group]
        set cell [expr {$count <= 4 ? "BUFx2_ASAP7_75t_SL" : ($count <= 12 ? "BUFx4f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL")}]
        insert_buffer -buffer_cell $cell -load_pins [lmap load $group {iterm_pin $load}] -location $at \
          -buffer_name clkeco_split_${made}_ -net_name clkeco_split_net_${made}_
        mark_clock [lindex $group 0]
        set buffer [[net_driver [[lindex $group 0] getNet]] getInst]
        lappend patch_cells $buffer
        # Fed from the driver, the group's buffer adds a stage to its path (in a
        # trial, three registers came 31 ps later, past the latest register). Below
        # a buffer driver it may take the driver's place instead, fed from the net
        # above, though its wire then loads that net and delays the rest of it (in
        # a trial, three such groups put the standby branch 33 ps later). Of the
        # two, the one with the earlier latest core_clk register is kept.
        set fed_from $name
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
          estimate_parasitics -placement
          set latest_here [lindex [spread_of [adjusted_arrivals]] 1]
          set above [[[$driver getInst] findITerm A] getNet]
          set input [$buffer findITerm A]
          $input disconnect
          $input connect $above
          estimate_parasitics -placement
          set latest_above [lindex [spread_of [adjusted_arrivals]] 1]
          if {$latest_above < $latest_here} {
            set fed_from [$above getName]
            lappend extra_nets $net
          } else {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
          }
          puts [format "ECO clock:   latest core_clk register %.1f ps fed from the driver, %.1f ps from above" \
            $latest_here $latest_above]
        }
        incr made
        incr groups
        puts [format "ECO clock: %s: %d loads at (%.1f, %.1f) behind %s fed from %s, %.1f um from the driver" \
          $name $count {*}$at $cell $fed_from [distance $at $driver_at]]
      }
    }
    if {$groups > 0} {
      estimate_parasitics -placement
      incr split_nets
      puts [format "ECO clock: split %s (driver %s, %d loads over %.1f um, worst %.1f ps at TT) into %d groups; predicted worst %.1f ps" \
        $name $driver_name [llength $loads] $span $worst $groups [tcl::mathfunc::max {*}[lmap pin $pins {predicted_slew $pin}]]]
    }
    # the pins left on the driver, over the target, get a bigger driver
    set own {}
    foreach pin $pins {
      if {[[[pin_iterm $pin] getNet] getName] eq $name} {
        lappend own $pin
      }
    }
    set inst [$driver getInst]
    set from [[$inst getMaster] getName]
    while {[llength $own] > 0 && [tcl::mathfunc::max {*}[lmap pin $own {predicted_slew $pin}]] > $slew_target} {
      set bigger [bigger_master [[$inst getMaster] getName]]
      if {$bigger eq ""} {
        break
      }
      $inst swapMaster $bigger
      estimate_parasitics -placement
    }
    if {[[$inst getMaster] getName] ne $from} {
      lappend patch_cells $inst
      incr sized_nets
    }
    if {$groups == 0 || [[$inst getMaster] getName] ne $from} {
      puts [format "ECO clock: %s (%d loads over %.1f um, worst %.1f ps at TT): driver %s from %s to %s; predicted worst %.1f ps" \
        $name [llength $loads] $span $worst $driver_name $from [[$inst getMaster] getName] \
        [tcl::mathfunc::max {*}[lmap pin $pins {predicted_slew $pin}]]]
    }
  }
  puts "ECO clock: $split_nets nets split, $sized_nets drivers sized up"
}

# Isolate: the second round, on the extraction after the first round's reroute.
# In run r23 the first round split a notice leaf of 6 loads over 114 um and left
# two flops 18 um from its BUFx12 driver; the rerouted wire reached them 18.6 ps
# after the driver's output, past the far groups' buffers, and one read 60.5 ps
# at TT against the driver's 16.9 ps. A bigger driver barely changes a slew that
# the wire makes, so each listed register pin gets a buffer of its own beside it.
if {"isolate" in $edits} {
  set nets {}
  dict for {pin value} $slews {
    set iterm [pin_iterm $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set isolated 0
  dict for {name left} $nets {
    while {[llength $left] > 0} {
      set seed [lindex $left 0]
      set group {}
      set rest {}
      foreach load $left {
        if {[distance [centre $load] [centre $seed]] <= $group_radius} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set left $rest
      set at [centroid $group]
      set cell [expr {[llength $group] <= 4 ? "BUFx2_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group {iterm_pin $load}] -location $at \
        -buffer_name clkeco_isolate_${made}_ -net_name clkeco_isolate_net_${made}_
      mark_clock [lindex $group 0]
      lappend patch_cells [[net_driver [[lindex $group 0] getNet]] getInst]
      incr made
      incr isolated
      puts [format "ECO clock: %s: %d listed registers at (%.1f, %.1f) behind %s of their own" \
        $name [llength $group] {*}$at $cell]
    }
  }
  estimate_parasitics -placement
  puts "ECO clock: $isolated buffers beside listed registers"
}

# Skew
proc report_ends {adjusted count} {
  set sorted [lsort -real -stride 2 -index 1 $adjusted]
  foreach {pin value} [concat [lrange $sorted 0 [expr {2 * $count - 1}]] [lrange $sorted end-[expr {2 * $count - 1}] end]] {
    puts [format "ECO clock:   %-60s %.1f ps (extracted %.1f, estimate %.1f before and %.1f now)" $pin $value [dict get $::arrivals $pin] [dict get $::arrival_before $pin] [estimate_arrival $pin]]
  }
}
set adjusted [adjusted_arrivals]
lassign [spread_of $adjusted] earliest latest
puts [format "ECO clock: core_clk registers from %.1f to %.1f ps at SS after the slew edit, skew %.1f ps; the first and last five:" \
  $earliest $latest [expr {$latest - $earliest}]]
report_ends $adjusted 5
if {"skew" in $edits} {
  set floor [expr {$latest - $skew_goal}]
  set early {}
  dict for {pin value} $adjusted {
    if {$value < $floor} {
      set iterm [pin_iterm $pin]
      dict lappend early [[$iterm getNet] getName] $pin
    }
  }
  set pads 0
  dict for {name pins} $early {
    set loads [lmap pin $pins {pin_iterm $pin}]
    set at [centroid $loads]
    set first [tcl::mathfunc::min {*}[lmap pin $pins {dict get $adjusted $pin}]]
    set chain 0
    while {$chain < $pad_chain_max} {
      insert_buffer -buffer_cell $pad_cell -load_pins [lmap pin $pins {get_pins $pin}] -location $at \
        -buffer_name clkeco_pad_${made}_ -net_name clkeco_pad_net_${made}_
      mark_clock [lindex $loads 0]
      lappend patch_cells [[net_driver [[lindex $loads 0] getNet]] getInst]
      incr made
      incr chain
      incr pads
      estimate_parasitics -placement
      set adjusted [adjusted_arrivals]
      set now [tcl::mathfunc::min {*}[lmap pin $pins {dict get $adjusted $pin}]]
      if {$now >= $floor} {
        break
      }
    }
    set last [tcl::mathfunc::max {*}[lmap pin $pins {dict get $adjusted $pin}]]
    puts [format "ECO clock: %d early registers on %s from %.1f ps: %d x %s at (%.1f, %.1f), now %.1f to %.1f ps" \
      [llength $pins] $name $first $chain $pad_cell {*}$at \
      [tcl::mathfunc::min {*}[lmap pin $pins {dict get $adjusted $pin}]] $last]
  }
  lassign [spread_of $adjusted] earliest latest
  puts [format "ECO clock: %d pad buffers; core_clk registers predicted from %.1f to %.1f ps at SS, skew %.1f ps" \
    $pads $earliest $latest [expr {$latest - $earliest}]]
  report_ends $adjusted 5
}

# Slew after both edits, as predicted
if {[dict size $slews] > 0} {
  set worst_pin ""
  set worst 0.0
  dict for {pin value} $slews {
    set predicted [predicted_slew $pin]
    if {$predicted > $worst} {
      set worst $predicted
      set worst_pin $pin
    }
  }
  puts [format "ECO clock: listed clock pins predicted at most %.1f ps at TT (%s)" $worst $worst_pin]
}
# "pin slew" as predicted, for flow/eco_clock_check.tcl after the reroute
if {[info exists ::env(PREDICTED_LIST)] && $::env(PREDICTED_LIST) ne ""} {
  set stream [open $::env(PREDICTED_LIST) w]
  dict for {pin value} $slews {
    puts $stream [format "%s %.2f" $pin [predicted_slew $pin]]
  }
  close $stream
}

eco_route_end $patch_cells $original_cells $::env(ECO_OUT) $extra_nets
