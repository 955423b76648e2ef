# Scan helpers shared by the stitch after placement and the clock order after the tree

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
