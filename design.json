{
  "top": "obr_engine",
  "files": [
    "rtl/obr_pkg.sv",
    "rtl/common/*.sv",
    "rtl/sort_lane/*.sv",
    "rtl/level_bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obr_tb",
    "files": [
      "tb/obr_model_pkg.sv",
      "tb/obr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=collisions +seed=3",
      "+test=poll_limit,four_losses +seed=4",
      "+test=late_loss +seed=6",
      "+test=lockstep +seed=7",
      "+test=prices +seed=8",
      "+test=host_errors +seed=9",
      "+test=upd_race +seed=10",
      "+test=core_reset,reg_reset +seed=11",
      "+test=upd_stream +seed=13",
      "+test=race_fill +seed=14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/obr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "sort_lane",
    "level_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/obr_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rebuild_levels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DL-Sort: A Hybrid Approach to Scalable Hardware-Accelerated Fully-Streaming Sorting",
      "A Streaming High-Throughput Linear Sorter System with Contention Buffering",
      "Data-Driven Control Scheme for Linear Arrays: Application to a Stable Insertion Sorter"
    ]
  }
}
