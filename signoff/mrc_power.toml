# mrc power over one bench run (-D run=idle or -D run=workload), for --only power
# It shares the macros, modes and scan holds of signoff/mrc.toml through
# signoff/mrc_common.toml, because an included file cannot change another's [power] window.
include = ["signoff/mrc.limits.toml", "signoff/mrc_bumps.toml", "signoff/mrc_common.toml"]
design = "design.json"
patience = 4

# A clock-tree database can be judged before routing (-D stage=4_cts). Its wires
# are not drawn yet, so its figures leave out most wire load.
[vars]
run = "idle"
results = "build/flow/results/asap7/mrc/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"

# Window between the FIGURE lines that the bench prints for the run
[power]
workload = "test=$run"
from_ns = "${run}_window_start_ns"
to_ns = "${run}_window_end_ns"
