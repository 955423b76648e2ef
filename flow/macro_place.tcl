# Macro placement of mrc: four ring pairs in a row, the trim tables in a column
source [file join [file dirname [info script]] geometry.tcl]

# Rings by instance path: g_ring[R].u_ring, with R = 2*K + rank
set rings 0
set tables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64"} {
    if {![regexp {g_ring\\?\[(\d+)\\?\]} $name -> ring]} {
      utl::error FLW 901 "$name: no ring index in its path"
    }
    set pair [expr {$ring / 2}]
    set rank [expr {$ring % 2}]
    set slot_x1 [expr {$core_x0 + ($pair + 1) * $slot_width}]
    set x [expr {$slot_x1 - $macro_keepout - $ring_width}]
    set y [expr {$rank == 0 ? $ring_top - $ring_height : $ring_bottom}]
    set x [snap $x $core_x0 $site_width]
    set y [snap_to_pin_tracks $y $ring_master $core_y0 $row_height]
    # R0 keeps the west-edge pins facing west, toward the logic channel
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    incr rings
  } elseif {$master eq "fakeram7_128x64"} {
    if {![regexp {g_sub\\?\[(\d+)\\?\]} $name -> lane]} {
      utl::error FLW 902 "$name: no subchannel index in its path"
    }
    lassign [lindex $lane_segments $lane] segment_y0 segment_y1
    set x [snap $trim_x $core_x0 $site_width]
    set y [snap_to_pin_tracks [expr {($segment_y0 + $segment_y1 - $trim_height) / 2.0}] $trim_master $core_y0 $row_height]
    # Pins west, toward the tracker
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    incr tables
  }
}
if {$rings != 8 || $tables != 4} {
  utl::error FLW 903 "found $rings ring and $tables trim macros, expected 8 and 4"
}

# Tie cells were put beside the macros' pins before the macros moved: leave them to
# global placement
set ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
    incr ties
  }
}
puts "Macros: $rings rings and $tables trim tables placed, $ties tie cells released"
