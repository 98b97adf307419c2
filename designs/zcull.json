{
  "top": "zcull",
  "files": ["rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.690, "target_ns": 0.690},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low"},
    {"port": "trst_n", "active": "low"}
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "tb/zcull_ref.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/zcull/setup.tcl", "sdc": ["constraints/zcull/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
