{
  "top": "srstx",
  "files": [
    "rtl/srstx_pkg.sv",
    "rtl/srstx_stream_pkg.sv",
    "rtl/srstx_clock_gate.sv",
    "rtl/srstx_gated_reg.sv",
    "rtl/srstx_sync.sv",
    "rtl/srstx_reset_sync.sv",
    "rtl/srstx_sram_256x64.sv",
    "rtl/srstx_sram_128x64.sv",
    "rtl/srstx_cmd.sv",
    "rtl/srstx_sched.sv",
    "rtl/srstx_table.sv",
    "rtl/srstx_meas.sv",
    "rtl/srstx_tracker.sv",
    "rtl/srstx_gain_table.sv",
    "rtl/srstx_txparam.sv",
    "rtl/srstx_symctl.sv",
    "rtl/srstx_symparam.sv",
    "rtl/srstx_phasegen.sv",
    "rtl/srstx_cordic_stage.sv",
    "rtl/srstx_lane.sv",
    "rtl/srstx_mapper.sv",
    "rtl/srstx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "clk_meas", "period_ns": 2.0345, "target_ns": 2.0345}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_meas_n", "active": "low", "sync": true}],
  "bench": {
    "top": "srstx_tb",
    "files": ["tb/srstx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=comb",
      "+test=stall_sweep",
      "+test=stall_random +seed=1",
      "+test=stall_random +seed=2",
      "+test=writes",
      "+test=races",
      "+test=reset_core",
      "+test=reset_meas",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srstx_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/srstx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
