{
  "top": "mrc",
  "files": [
    "rtl/mrc_pkg.sv",
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_clock_buffer.sv",
    "rtl/mrc_sync.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_ram_1r1w.sv",
    "rtl/mrc_ram_1rw.sv",
    "rtl/mrc_clock_divider.sv",
    "rtl/mrc_intake.sv",
    "rtl/mrc_hold_ring.sv",
    "rtl/mrc_release_port.sv",
    "rtl/mrc_lane_capture.sv",
    "rtl/mrc_drift_tracker.sv",
    "rtl/mrc_retrain_scheduler.sv",
    "rtl/mrc_retrain_sequencer.sv",
    "rtl/mrc_update_lane.sv",
    "rtl/mrc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mon_clk0", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "mon_clk1", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "mon_clk2", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "mon_clk3", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mon_rst_n0", "active": "low", "sync": false},
    {"port": "mon_rst_n1", "active": "low", "sync": false},
    {"port": "mon_rst_n2", "active": "low", "sync": false},
    {"port": "mon_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mrc_tb",
    "files": ["tb/mrc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drift +seed=1",
      "+test=config +seed=2",
      "+test=backpressure +seed=3",
      "+test=rotation +seed=4",
      "+test=contention",
      "+test=ages",
      "+test=reset_core +seed=5",
      "+test=reset_mon +seed=6",
      "+test=reset_all +seed=7",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mrc_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_intake_headers_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
