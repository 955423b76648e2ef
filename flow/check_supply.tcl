# Supply check after the grid: every supply pin on its net, and each net's grid
# connected from its block pins down to the rails and macro pins

# M8 and M9 carry no resistance in the platform, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

global_connect
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 940 "$open supply pins not connected"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
puts "Supply: every supply pin connected, VDD and VSS grids checked"
