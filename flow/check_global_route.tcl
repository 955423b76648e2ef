# Gate before detailed routing: setup between registers at the slow corner close
# to met. Overflow stops global_route itself (GRT-0116), before this hook runs.
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "Global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

# Paths from and to ports are left to their budgets and to sign-off, which times
# one corner at a time: with both corners loaded, the forwarded update clocks'
# latency mixes the corners. core_rst_n to the lanes' reset synchronizers misses
# by the amount the tree's insertion exceeds its target, which no routing change
# recovers.
set register_wns 0.0
foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack] {
  set register_wns [expr {min($register_wns, [get_property $path slack])}]
}
puts [format "Global route: setup WNS between registers %.1f ps" $register_wns]

# Detailed routing usually gains 20 to 45 ps on this kit, so a small miss goes on
if {$register_wns < -25.0} {
  utl::error FLW 971 [format "setup WNS %.1f ps between registers after global route: fix it before detailed routing" $register_wns]
}
