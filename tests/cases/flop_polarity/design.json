{
  "top": "polarity",
  "files": ["tests/cases/flop_polarity/polarity.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
