{
  "top": "zcull",
  "files": [
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "zcull_tb",
    "files": [
      "tb/zcull_ref.sv",
      "tb/zcull_axi_master.sv",
      "tb/zcull_tap_master.sv",
      "tb/zcull_tile_memory.sv",
      "tb/zcull_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rates +seed=2",
      "+test=order +seed=3",
      "+test=backpressure +seed=4",
      "+test=resets +seed=5",
      "+test=crossing +seed=6",
      "+test=registers,counters +seed=7",
      "+test=saverestore +seed=8",
      "+test=bist +seed=9",
      "+test=tap +seed=10",
      "+test=bypass,depth +seed=11",
      "+test=testreset,bistfault +seed=12 +sram_fault=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/zcull_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "zcull_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zcull/setup.tcl",
    "sdc": [
      "constraints/zcull/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
