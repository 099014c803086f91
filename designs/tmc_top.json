{
  "top": "tmc_top",
  "files": [
    "rtl/tmc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.73529,
      "target_ns": 0.73529
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tmc_top_tb",
    "files": [
      "tb/tmc_ref_pkg.sv",
      "tb/tmc_top_order_pkg.sv",
      "tb/tmc_top_stream_pkg.sv",
      "tb/tmc_top_ring_master.sv",
      "tb/tmc_top_merge_checker.sv",
      "tb/tmc_top_stats_checker.sv",
      "tb/tmc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,tile_switch +seed=2,13",
      "+test=long_rows +seed=3",
      "+test=pictures +seed=4",
      "+test=backpressure +seed=5",
      "+test=malformed +seed=6",
      "+test=late_tile +seed=7",
      "+test=core_reset,reset_ports +seed=8,14",
      "+test=ring_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=registers +seed=11",
      "+test=restart_skew,row_parity +seed=12,15"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tmc_ref_pkg.sv",
  "macros": [
    "tmc_lane",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmc_top/setup.tcl",
    "sdc": [
      "constraints/tmc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}