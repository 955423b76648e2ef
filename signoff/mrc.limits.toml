# mrc: retraining coordinator and request hold queues, flat, ASAP7
kind = "block"
kit = "asap7"

# Planned size for the size check, set at twice the estimate of about 50,000
# instances, because synthesis settings alone move the count by half; the
# sizing record compares the synthesized count with the estimate itself
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Estimated macro power, used for the static drop. Power, the idle ratio and the
# static drop are judged at the requirements' SS corner (0.63 V, 100 C).
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0

# Mesochronous crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 1.25

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["mon_clk*"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["upd_clk*"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# Clocks, scan shift at 100 MHz on every clock input
[[timing.clock]]
name = ["upd_clk*"]
modes = ["shift"]
period_ns = 20
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10
uncertainty_ns = [0.008, 0.038]

# Host interface, across the die
[[timing.port]]
name = ["hdr_valid", "hdr_data*"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["hdr_ready"]
modes = ["func"]
output_ns = [0.0, 0.68]

# Refresh status
[[timing.port]]
name = ["ref_active*"]
modes = ["func"]
input_ns = [0.0, 0.56]

# Release ports, controllers adjacent
[[timing.port]]
name = ["rel*_valid", "rel*_data*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rel*_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Monitor lanes, valid 600 ps either side of each mon_clk rising edge at the pins
[[timing.port]]
name = ["mon_valid*", "mon_data*"]
modes = ["func"]
input_ns = [0.6, 1.9]
against = "pin"

# Update lanes, valid 900 ps either side of each forwarded rising edge at the pins
[[timing.port]]
name = ["upd_valid*", "upd_data*"]
modes = ["func"]
output_ns = [-0.9, 0.9]
against = "pin"

# Any other port in functional mode is budgeted as if it crossed the die
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lanes in scan shift, still timed at their own pins
[[timing.port]]
name = ["mon_valid*", "mon_data*"]
modes = ["shift"]
input_pct = [0, 30]
against = "pin"

[[timing.port]]
name = ["upd_valid*", "upd_data*"]
modes = ["shift"]
output_pct = [0, 30]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained workload: one header accepted every cycle, unheld requests within 7 cycles
[[goal]]
figure = "bench_intake_headers_per_kcycle"
min = 1000

[[goal]]
figure = "bench_unheld_latency_max_cycles"
max = 7

# Outline at the 52% starting utilization: the frozen RTL's cells and macros at
# the floorplan (about 10,590 um2) over a 20,370 um2 core, with its 2 um margin
[[goal]]
figure = "die_area_um2"
max = 21600
