{
  "top": "zcull_tile",
  "files": ["rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.690, "target_ns": 0.690}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "tb/zcull_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/zcull_tile/setup.tcl", "sdc": ["constraints/zcull_tile/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
