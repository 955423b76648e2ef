include = ["signoff/mrc.limits.toml", "signoff/mrc_bumps.toml", "signoff/mrc_common.toml"]
design = "design.json"
patience = 4

# An earlier stage's database can be judged while the flow runs (-D stage=4_cts)
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/mrc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mrc/base/$stage.odb"
gds = "build/flow/results/asap7/mrc/base/6_final.gds"

# Power over the sustained workload's steady state, after reset and warm-up
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# Drift threshold boundary: filters that end exactly at the threshold and one
# below it, read and write, in every lane (tests/threshold)
[[extra_bench]]
top = "mrc_threshold_tb"
files = ["tests/threshold/mrc_threshold_tb.sv"]
plusargs = ["+test=threshold"]

# The drift flag set only above the threshold: the boundary bench, run on its own,
# must fail (sign-off's coverage and mutants stop with an error on a failing run,
# which is not counted as a catch)
[[fault]]
name = "drift_threshold_strict"
patch = "tests/faults/drift_threshold_strict.patch"
command = "make threshold-bench"
says = "equal to the threshold; expected one of each"

# Clock-domain crossings in func
# Each monitor lane's FIFO pointers, drop count and the tracker's init flag cross
# through two-flop synchronizers. The top bit of a binary count equals its Gray
# code's, so synthesis keeps that register under either name, lane by lane, on the
# writing side (write_ptr, drop_binary) and the reading side (read_ptr) alike.
[[crossing]]
scheme = "synchroniser"
from = ["g_sub[*].u_capture.write_gray", "g_sub[*].u_capture.write_ptr[3]", "g_sub[*].u_capture.drop_gray", "g_sub[*].u_capture.drop_binary[3]", "g_sub[*].u_tracker.read_gray", "g_sub[*].u_tracker.read_ptr[3]", "g_sub[*].u_tracker.init_done"]
reason = "Gray-coded FIFO pointers and drop count, one bit changing per write or drop; init_done is a level held until the next core reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second", "g_sub[*].u_capture.u_core_reset_sync.u_first", "g_sub[*].u_capture.u_core_reset_sync.u_second", "g_sub[*].u_update.u_upd_reset_sync.u_first", "g_sub[*].u_update.u_upd_reset_sync.u_second"]
reason = "asynchronous assertion, release synchronized in the core, update and each monitor domain"

[[crossing]]
scheme = "reset"
from = ["mon_rst_n*"]
to = ["g_sub[*].u_capture.u_lane_reset_sync.u_first", "g_sub[*].u_capture.u_lane_reset_sync.u_second", "g_sub[*].u_tracker.u_mon_reset_sync.u_first", "g_sub[*].u_tracker.u_mon_reset_sync.u_second"]
reason = "asynchronous assertion, release synchronized in the lane's own domain and in the core's copy"

[[crossing]]
scheme = "qualified"
from = ["g_sub[*].u_capture.fifo_words"]
to = ["g_sub[*].u_tracker.beat_word"]
reason = "FIFO words are read only at slots that the synchronized write pointer shows as written, and a slot is not written again until the synchronized read pointer has passed it"
