# mrc power over one bench run (-D run=idle or -D run=workload), for --only power
# It repeats the design, macros, modes and scan holds of signoff/mrc.toml, because an
# included file cannot change another's [power] window. Keep the two in step.
include = ["signoff/mrc.limits.toml", "signoff/mrc_bumps.toml"]
design = "design.json"
patience = 4

[vars]
run = "idle"
results = "build/flow/results/asap7/mrc/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"

# Hold rings
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/views/fakeregfile_128x64_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64_fast.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# Trim tables
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "build/views/fakeram7_128x64_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "build/views/fakeram7_128x64_fast.lib" }
model = ["macros/fakeram7_128x64.sv"]

# Window between the FIGURE lines that the bench prints for the run
[power]
workload = "test=$run"
from_ns = "${run}_window_start_ns"
to_ns = "${run}_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
