{
  "top": "tmc_lane",
  "files": [
    "rtl/tmc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.73529,
      "target_ns": 0.73529
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmc_lane_tb",
    "files": [
      "tb/tmc_ref_pkg.sv",
      "tb/tmc_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hd,start_flags +seed=2",
      "+test=p720,w1000,w480 +seed=3",
      "+test=wide1024,wide960 +seed=5",
      "+test=malformed +seed=7",
      "+test=backpressure +seed=8",
      "+test=reset,cut_stream +seed=9",
      "+test=registers +seed=10",
      "+test=grants +seed=11",
      "+test=random +seed=12",
      "+test=gating +seed=13",
      "+test=start_ahead +seed=14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tmc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmc_lane/setup.tcl",
    "sdc": [
      "constraints/tmc_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_ctu_sample_slots",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}