{
  "top": "kettledrum",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipe.sv",
    "rtl/lane_input.sv",
    "rtl/cordic_vec.sv",
    "rtl/lookahead_ram.sv",
    "rtl/lookahead.sv",
    "rtl/rail_scale.sv",
    "rtl/cal_ram.sv",
    "rtl/cal_read.sv",
    "rtl/cal_interp.sv",
    "rtl/phase_out.sv",
    "rtl/mbist_lane.sv",
    "rtl/lane.sv",
    "rtl/rail_sched.sv",
    "rtl/table_update.sv",
    "rtl/core_ctrl.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/regfile.sv",
    "rtl/ahb_slave.sv",
    "rtl/kettledrum.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "clk_scan", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "kettledrum_tb",
    "files": ["tb/kettledrum_ref_pkg.sv", "tb/kettledrum_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=rails", "+test=tables", "+test=reset_alone", "+test=reset_sweep", "+test=lane_toggle", "+test=saturation", "+test=wake", "+test=rails,tables +seed=2,5", "+test=lane_toggle,saturation +seed=3,4", "+test=mbist", "+test=mbist_reset"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kettledrum_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Implementation and Analysis of a Digital Signal Synthesis on a Reconfigurable Computing Unit"]}
}
