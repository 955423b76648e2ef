# mrc scan shift mode, 100 MHz on every clock input (times in ps, loads in fF)

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Monitor lane clocks
for {set lane 0} {$lane < 4} {incr lane} {
  create_clock -name mon_clk$lane -period 10000 [get_ports mon_clk$lane]
}

# The divider keeps running in shift. Its clock is defined on the buffer output,
# because a generated clock on the divider flop's own output stops the tree builder.
create_generated_clock -name upd_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_divider.u_buffer.u_buffer/Y]

# Forwarded update clocks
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

# Scan enable is high for the whole shift, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port has 30% of its clock's period on each side
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Host interface and refresh status
set core_inputs [get_ports {hdr_valid hdr_data[*] ref_active[*] rel*_ready core_rst_n}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# Host ready and release ports
set core_outputs [get_ports {hdr_ready rel*_valid rel*_data[*]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Monitor lanes, against the pins
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_inputs [get_ports [list mon_valid$lane mon_data$lane\[*\]]]
  set_input_delay -clock mon_clk$lane -max 3000 $lane_inputs
  set_input_delay -clock mon_clk$lane -min 0 $lane_inputs
  set lane_outside [at_mean_arrival mon_clk$lane]
  set_input_delay {*}$lane_outside -max 3000 [get_ports mon_rst_n$lane]
  set_input_delay {*}$lane_outside -min 0 [get_ports mon_rst_n$lane]
}

# Update lanes, against the forwarded clocks
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_outputs [get_ports [list upd_valid$lane upd_data$lane\[*\]]]
  set_output_delay -clock upd_clk$lane -max 6000 $lane_outputs
  set_output_delay -clock upd_clk$lane -min 0 $lane_outputs
}

# Forwarded clocks
set_output_delay {*}$core_outside -max 3000 [get_ports {upd_clk0 upd_clk1 upd_clk2 upd_clk3}]
set_output_delay {*}$core_outside -min 0 [get_ports {upd_clk0 upd_clk1 upd_clk2 upd_clk3}]

# Scan ports
set scan_port_delay [dict create core_clk 3000 mon_clk0 3000 mon_clk1 3000 mon_clk2 3000 mon_clk3 3000 upd_clk 6000]
source constraints/scan_ports.sdc

# Monitor and core crossings
for {set lane 0} {$lane < 4} {incr lane} {
  # Two-flop synchronizers, Gray pointers and counters, and FIFO words read behind a
  # synchronized pointer keep the functional bound of one core period.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks mon_clk$lane] -to [get_clocks core_clk]
  # The FIFO data and Gray counters are read only behind a synchronized pointer.
  set_false_path -hold -from [get_clocks mon_clk$lane] -to [get_clocks core_clk]
  # The init flag and the read pointer land on two-flop synchronizers in the lane.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mon_clk$lane]
  # A synchronizer's first stage has no hold requirement against another clock.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mon_clk$lane]
}

# Resets
# Every reset is held released for the whole shift, as the scan protocol requires,
# because a reset pulse would clear the chains under test.
set_case_analysis 1 [get_ports {core_rst_n mon_rst_n0 mon_rst_n1 mon_rst_n2 mon_rst_n3}]
