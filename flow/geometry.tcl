# Floorplan geometry of mrc, derived from the core outline

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

# Grid the macros sit on: placement sites across, rows up
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Macro sizes from their LEF
set ring_master [[ord::get_db] findMaster fakeregfile_128x64]
set trim_master [[ord::get_db] findMaster fakeram7_128x64]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set trim_width [expr {[$trim_master getWidth] / double($dbu)}]
set trim_height [expr {[$trim_master getHeight] / double($dbu)}]

# Keep-out around every macro, in which no standard cell row remains
set macro_keepout $::env(MACRO_ROWS_HALO_X)

# Trim-table column, its east edge 15 um inside the core's
set trim_inset 15.0
set trim_x [expr {$core_x1 - $trim_inset - $trim_width}]

# Ring pair slots: three quarters of the width west of the trim column, in four
# slots. The rest, next to the trim column, is left to the sequencers and trackers.
set slot_width [expr {0.75 * ($trim_x - $core_x0) / 4.0}]
set ring_row_x1 [expr {$core_x0 + 4 * $slot_width}]

# Ring pairs stacked about the middle, rank 0 above, with rows between them
set ring_gap [expr {2 * $macro_keepout}]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
set ring_top [expr {$core_middle + $ring_gap / 2.0 + $ring_height}]
set ring_bottom [expr {$core_middle - $ring_gap / 2.0 - $ring_height}]

# East edge: four lane segments, north to south, with core_clk in a gap at the middle
set clock_gap 4.0
set lane_height [expr {($core_height - $clock_gap) / 4.0}]
set lane_segments {}
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$core_y1 - $lane * $lane_height - ($lane >= 2 ? $clock_gap : 0.0)}]
  lappend lane_segments [list [expr {$top - $lane_height}] $top]
}

# Channel mouths: soft blockages at the north and south ends of each channel
set mouth_depth 5.0

# Offset from the core origin, rounded to a pitch
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Macro row, nearest to y, at which the macro's M4 pins lie on M4 tracks
# Both SRAMs have their pins 12 nm off the track phase at most row positions, and
# the detailed router then finds no access to them (DRT-0255). Rows and tracks
# repeat together every few micrometres, so the macro moves by at most that much.
proc snap_to_pin_tracks {y master origin row_height} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
  set pin_y ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$pin_y eq ""} {
            set pin_y $centre
          } elseif {($centre - $pin_y) % $track_pitch != 0} {
            utl::error FLW 904 "[$master getName]: M4 pins on different track phases"
          }
        }
      }
    }
  }
  set row [expr {round($row_height * $dbu)}]
  set base [expr {round(($y - $origin) / $row_height)}]
  for {set step 0} {$step <= 100} {incr step} {
    foreach rows [list [expr {$base - $step}] [expr {$base + $step}]] {
      set candidate [expr {round($origin * $dbu) + $rows * $row}]
      if {($candidate + $pin_y - $track_origin) % $track_pitch == 0} {
        return [expr {$candidate / double($dbu)}]
      }
    }
  }
  utl::error FLW 905 "[$master getName]: no row within 100 of $y puts its pins on M4 tracks"
}
