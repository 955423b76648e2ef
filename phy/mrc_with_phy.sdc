# Lanes of mrc with its PHY slices, timed flat from the views (times in ps)

# Core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]

# Monitor clocks, forwarded by the slices, each asynchronous to the rest
for {set lane 0} {$lane < 4} {incr lane} {
  create_clock -name mon_clk$lane -period 2500 [get_pins u_phy$lane/mon_clk]
}

# Update clocks, core_clk divided by two in the block and forwarded to the slices
for {set lane 0} {$lane < 4} {incr lane} {
  create_generated_clock -name upd_clk$lane -source [get_ports core_clk] -divide_by 2 [get_pins u_mrc/upd_clk$lane]
}

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation of the block's delay arcs. Its setup and hold values at the
# monitor pins are checks, which a derate does not reach.
set_timing_derate -early 0.95 -cell_delay [get_cells u_mrc]
set_timing_derate -late 1.05 -cell_delay [get_cells u_mrc]
