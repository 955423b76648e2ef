// Only the netlist's cells go into the activity file
`verilator_config
tracing_off -scope "mrc_tb" -levels 1
tracing_off -scope "mrc_tb.u_power_window"
tracing_off -file "*macros/*.sv"
