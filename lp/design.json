{
  "top": "srstx",
  "files": [
    "build/lp/src/rtl/srstx_pkg.sv",
    "build/lp/src/rtl/srstx_stream_pkg.sv",
    "build/lp/src/rtl/srstx_clock_gate.sv",
    "build/lp/src/rtl/srstx_gated_reg.sv",
    "build/lp/src/rtl/srstx_sync.sv",
    "build/lp/src/rtl/srstx_reset_sync.sv",
    "build/lp/src/rtl/srstx_sram_256x64.sv",
    "build/lp/src/rtl/srstx_sram_128x64.sv",
    "build/lp/src/rtl/srstx_cmd.sv",
    "build/lp/src/rtl/srstx_sched.sv",
    "build/lp/src/rtl/srstx_table.sv",
    "build/lp/src/rtl/srstx_meas.sv",
    "build/lp/src/rtl/srstx_tracker.sv",
    "build/lp/src/rtl/srstx_gain_table.sv",
    "build/lp/src/rtl/srstx_txparam.sv",
    "build/lp/src/rtl/srstx_symctl.sv",
    "build/lp/src/rtl/srstx_symparam.sv",
    "build/lp/src/rtl/srstx_phasegen.sv",
    "build/lp/src/rtl/srstx_cordic_stage.sv",
    "build/lp/src/rtl/srstx_lane.sv",
    "build/lp/src/rtl/srstx_mapper.sv",
    "build/lp/src/rtl/srstx.sv"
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
    "files": ["build/lp/src/tb/srstx_tb.sv"],
    "inc": [],
    "data": ["build/lp/src/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lp/src/tests/cases",
      "+test=comb +cases=build/lp/src/tests/cases",
      "+test=stall_sweep +cases=build/lp/src/tests/cases",
      "+test=stall_random +seed=1 +cases=build/lp/src/tests/cases",
      "+test=stall_random +seed=2 +next=drop_reports +cases=build/lp/src/tests/cases",
      "+test=writes +cases=build/lp/src/tests/cases",
      "+test=races +next=drop_traffic +cases=build/lp/src/tests/cases",
      "+test=reset_core +cases=build/lp/src/tests/cases",
      "+test=reset_meas +next=drop_resets +cases=build/lp/src/tests/cases",
      "+test=reset_both +cases=build/lp/src/tests/cases",
      "+test=reset_transfer +next=reset_take +cases=build/lp/src/tests/cases",
      "+test=sweep +next=drift_span +cases=build/lp/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lp/src/model/srstx_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/srstx_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
