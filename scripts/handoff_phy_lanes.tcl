# Flat timing of the lanes from the func model of mrc and the PHY views, one corner

foreach name {CORNER MODEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set phy [expr {[info exists ::env(PHY)] ? $::env(PHY) : "phy"}]
foreach input [list $::env(MODEL) $phy/phy_slice_late.lib $phy/phy_slice_early.lib $phy/mrc_with_phy.v $phy/mrc_with_phy.sdc] {
  if {![file exists $input]} {
    puts "ERROR: $input is missing"
    exit 1
  }
}

# Both views name their forwarded clock as the reference of a lane's outputs
suppress_msg 1212 1214
read_liberty $::env(MODEL)
read_liberty -max $phy/phy_slice_late.lib
read_liberty -min $phy/phy_slice_early.lib
read_verilog $phy/mrc_with_phy.v
link_design mrc_with_phy
read_sdc $phy/mrc_with_phy.sdc

proc worst {side pins} {
  set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

# Worst paths of lane 0 in full, in place of the table
set paths [expr {[info exists ::env(PATHS)] && $::env(PATHS)}]
if {$paths} {
  puts "Worst paths of lane 0 at $corner"
  foreach check {max min} {
    report_checks -path_delay $check -to [get_pins [list u_phy0/upd_valid u_phy0/upd_data\[*\]]] -format full_clock_expanded
    report_checks -path_delay $check -to [get_pins [list u_mrc/mon_valid0 u_mrc/mon_data0\[*\]]] -format full_clock_expanded
  }
  exit 0
}

set untimed 0
puts [format "%-8s %-6s %-8s %12s %12s" corner lane side "setup (ps)" "hold (ps)"]
for {set lane 0} {$lane < 4} {incr lane} {
  set monitor [get_pins [list u_mrc/mon_valid$lane u_mrc/mon_data$lane\[*\]]]
  set update [get_pins [list u_phy$lane/upd_valid u_phy$lane/upd_data\[*\]]]
  foreach {side pins} [list monitor $monitor update $update] {
    set slacks {}
    foreach check {max min} {
      set end [worst $check $pins]
      if {$end eq "" || [$end is_unconstrained]} {
        lappend slacks "untimed"
        incr untimed
      } else {
        lappend slacks [format %.1f [expr {[$end slack] * 1e12}]]
      }
    }
    puts [format "%-8s %-6s %-8s %12s %12s" $corner $lane $side {*}$slacks]
  }
}

if {$untimed} {
  puts "handoff_phy_lanes: $untimed lane checks not timed at $corner"
  exit 1
}
