# mrc functional mode (times in ps, loads in fF)

# Core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]

# Monitor lane clocks, each asynchronous to the core and to the others
for {set lane 0} {$lane < 4} {incr lane} {
  create_clock -name mon_clk$lane -period 2500 [get_ports mon_clk$lane]
}

# The divider's buffer drives upd_clk. The clock is defined on the buffer output,
# because a generated clock on the divider flop's own output stops the tree builder.
create_generated_clock -name upd_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_divider.u_buffer.u_buffer/Y]

# Forwarded update clocks, the reference of the update lane pins
for {set lane 0} {$lane < 4} {incr lane} {
  create_generated_clock -name upd_clk$lane -source [get_pins u_divider.u_buffer.u_buffer/Y] \
    -master_clock upd_clk -divide_by 1 [get_ports upd_clk$lane]
}

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is low in functional operation. The flow leaves it free
# (MRC_SCAN_EN_FREE) so that the shift paths of the chains get hold repair too.
if {![info exists ::env(MRC_SCAN_EN_FREE)] || $::env(MRC_SCAN_EN_FREE) ne "1"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Host interface, across the die
set host_inputs [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_outside -max 680 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 680 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# Refresh status
set_input_delay {*}$core_outside -max 560 [get_ports {ref_active[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ref_active[*]}]

# Release ports, controllers adjacent
set release_outputs [get_ports {rel*_valid rel*_data[*]}]
set_output_delay {*}$core_outside -max 500 $release_outputs
set_output_delay {*}$core_outside -min 0 $release_outputs
set_input_delay {*}$core_outside -max 500 [get_ports {rel*_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {rel*_ready}]

# Monitor lanes, valid from 600 ps before to 600 ps after each rising edge at the pins
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_inputs [get_ports [list mon_valid$lane mon_data$lane\[*\]]]
  set_input_delay -clock mon_clk$lane -max 1900 $lane_inputs
  set_input_delay -clock mon_clk$lane -min 600 $lane_inputs
}

# Update lanes, valid from 900 ps before to 900 ps after each forwarded rising edge
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_outputs [get_ports [list upd_valid$lane upd_data$lane\[*\]]]
  set_output_delay -clock upd_clk$lane -max 900 $lane_outputs
  set_output_delay -clock upd_clk$lane -min -900 $lane_outputs
}

# Forwarded clocks, budgeted like the other ports. OpenSTA times no data path into a
# clock's own output port, so these delays only keep the ports constrained.
set_output_delay {*}$core_outside -max 680 [get_ports {upd_clk0 upd_clk1 upd_clk2 upd_clk3}]
set_output_delay {*}$core_outside -min 0 [get_ports {upd_clk0 upd_clk1 upd_clk2 upd_clk3}]

# Resets, budgeted as if they crossed the die
set_input_delay {*}$core_outside -max 680 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_outside [at_mean_arrival mon_clk$lane]
  set_input_delay {*}$lane_outside -max 680 [get_ports mon_rst_n$lane]
  set_input_delay {*}$lane_outside -min 0 [get_ports mon_rst_n$lane]
}

# Scan ports, budgeted like the other ports
set scan_port_delay [dict create core_clk 680 mon_clk0 680 mon_clk1 680 mon_clk2 680 mon_clk3 680 upd_clk 680]
source constraints/scan_ports.sdc

# Monitor and core crossings
for {set lane 0} {$lane < 4} {incr lane} {
  # Two-flop synchronizers, Gray pointers and counters, and FIFO words read behind a
  # synchronized pointer: one core period is all they need, and hold has no meaning.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks mon_clk$lane] -to [get_clocks core_clk]
  # The FIFO data and Gray counters are read only behind a synchronized pointer.
  set_false_path -hold -from [get_clocks mon_clk$lane] -to [get_clocks core_clk]
  # The init flag and the read pointer land on two-flop synchronizers in the lane.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mon_clk$lane]
  # A synchronizer's first stage has no hold requirement against another clock.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mon_clk$lane]
}

# Asynchronous resets
set reset_ports [get_ports {core_rst_n mon_rst_n*}]
# The reset pins reach only reset synchronizers, which release on their own clock,
# so the assertion path is bounded by one core period.
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
# The asynchronous assertion has no removal or hold relation to any clock.
set_false_path -hold -from $reset_ports
