{
  "top": "hlu",
  "files": [
    "rtl/hlu_pkg.sv",
    "rtl/hlu_clock_gate.sv",
    "rtl/hlu_sync.sv",
    "rtl/hlu_reset_sync.sv",
    "rtl/hlu_sram.sv",
    "rtl/hlu_compare.sv",
    "rtl/hlu_intake.sv",
    "rtl/hlu_window.sv",
    "rtl/hlu_subtable.sv",
    "rtl/hlu_reorder.sv",
    "rtl/hlu_update.sv",
    "rtl/hlu_regport.sv",
    "rtl/hlu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hlu_tb",
    "files": ["model/hlu_model.sv", "tb/hlu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=update +seed=3",
      "+test=conflict +seed=4",
      "+test=regport +seed=5",
      "+test=parity +seed=6",
      "+test=seeds +seed=7",
      "+test=reset_traffic +seed=8",
      "+test=reset_transfer +seed=9",
      "+test=occupancy +seed=11",
      "+test=occupancy_clear +seed=12 +reg_period_ns=0.25",
      "+test=window_fill +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hlu_model.sv",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_keys_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
