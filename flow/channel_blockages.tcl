# Soft blockages over the channel mouths of the ring pairs, so that placement leaves
# the entries of each channel to the wires. They are made after the tap cells,
# because row cutting treats any blockage as a keep-out and would drop those rows.
source [file join [file dirname [info script]] geometry.tcl]

for {set pair 0} {$pair < 4} {incr pair} {
  set channel_x0 [expr {$core_x0 + $pair * $slot_width + ($pair > 0 ? $macro_keepout : 0.0)}]
  set channel_x1 [expr {$core_x0 + ($pair + 1) * $slot_width - 2 * $macro_keepout - $ring_width}]
  create_blockage -soft -region [list $channel_x0 $ring_top $channel_x1 [expr {$ring_top + $mouth_depth}]]
  create_blockage -soft -region [list $channel_x0 [expr {$ring_bottom - $mouth_depth}] $channel_x1 $ring_bottom]
}
