{
  "top": "lap",
  "files": [
    "rtl/lap_pkg.sv",
    "rtl/lap_clock_gate.sv",
    "rtl/lap_sram_256x64.sv",
    "rtl/lap_regfile_64x64.sv",
    "rtl/lap_rename.sv",
    "rtl/lap_stride.sv",
    "rtl/lap_context.sv",
    "rtl/lap_train.sv",
    "rtl/lap_launch_arbiter.sv",
    "rtl/lap_launch_queue.sv",
    "rtl/lap_tracker.sv",
    "rtl/lap_config.sv",
    "rtl/lap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "lap_tb",
    "files": ["model/lap_model.sv", "tb/lap_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=banks",
      "+test=agu_sweep",
      "+test=stride_loops",
      "+test=recovery",
      "+test=flush_filter",
      "+test=counters",
      "+test=el_ready",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lap_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lap_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
