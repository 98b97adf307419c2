{
  "top": "zcull_tile",
  "files": [
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "zcull_tb",
    "files": [
      "rtl/lib/*.sv",
      "rtl/top/*.sv",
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
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/zcull_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/zcull_tile/setup.tcl",
    "sdc": [
      "constraints/zcull_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
