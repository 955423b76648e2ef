# Scan ports of both modes. The mode file gives scan_port_delay, the budget per clock.

# Scan enable
set enable_outside [at_mean_arrival core_clk]
set_input_delay {*}$enable_outside -max [dict get $scan_port_delay core_clk] [get_ports scan_en]
set_input_delay {*}$enable_outside -min 0 [get_ports scan_en]

# Chains by clock: 0 to 15 core, 16 to 19 monitor lanes 0 to 3, 20 update
set chain_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_clocks $chain core_clk
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend chain_clocks [expr {16 + $lane}] mon_clk$lane
}
lappend chain_clocks 20 upd_clk

foreach {chain clock} $chain_clocks {
  set outside [at_mean_arrival $clock]
  set budget [dict get $scan_port_delay $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
