# Pin placement of mrc by edge, following the data flow
source [file join [file dirname [info script]] geometry.tcl]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc constrain {pins region} {
  set_io_pin_constraint -region $region -pin_names $pins
  set_io_pin_constraint -group -order -pin_names $pins
}

# North: host headers and refresh status over the middle, where the intake sits
set core_width [expr {$core_x1 - $core_x0}]
set north_x0 [format %.3f [expr {$core_x0 + 0.3 * $core_width}]]
set north_x1 [format %.3f [expr {$core_x0 + 0.7 * $core_width}]]
constrain [concat hdr_valid [bus hdr_data 64] hdr_ready [bus ref_active 8]] top:$north_x0-$north_x1

# South: release port K under ring pair K, west to east
for {set port 0} {$port < 4} {incr port} {
  set x0 [format %.3f [expr {$core_x0 + $port * $slot_width + 1.0}]]
  set x1 [format %.3f [expr {$core_x0 + ($port + 1) * $slot_width - 1.0}]]
  constrain [concat rel${port}_valid rel${port}_ready [bus rel${port}_data 64]] bottom:$x0-$x1
}

# East: lanes 0 to 3 north to south, monitor and update lane of a subchannel together,
# core_clk in the middle
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $lane_segments $lane] y0 y1
  set lane_pins [concat mon_clk$lane mon_rst_n$lane mon_valid$lane [bus mon_data$lane 16] \
    upd_clk$lane upd_valid$lane [bus upd_data$lane 16]]
  constrain $lane_pins right:[format %.3f [expr {$y0 + 1.0}]]-[format %.3f [expr {$y1 - 1.0}]]
}
set clock_y0 [format %.3f [expr {$core_middle - $clock_gap / 2.0}]]
set clock_y1 [format %.3f [expr {$core_middle + $clock_gap / 2.0}]]
set_io_pin_constraint -region right:$clock_y0-$clock_y1 -pin_names core_clk

# West: scan and core reset
constrain [concat core_rst_n scan_en [bus scan_in 21] [bus scan_out 21]] left:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
