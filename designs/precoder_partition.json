{
  "top": "precoder_partition",
  "files": [
    "rtl/common/*.v",
    "rtl/partition/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "precoder_top_tb",
    "files": [
      "rtl/top/*.v",
      "tb/precoder_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=reset_min +seed=1",
      "+test=backpressure +seed=1",
      "+test=malformed +seed=1",
      "+test=empty_window +seed=1",
      "+test=window_swap +seed=1",
      "+test=dft_beam +seed=1",
      "+test=full_rank +seed=1",
      "+test=near_subspace +seed=1",
      "+test=dual_pol +seed=1"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/precoder_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/precoder_partition/config.mk",
    "sdc": [
      "constraints/precoder_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Structures for the Implementation of Moving Average Filters in the Presence of SEUs using System Knowledge"
    ]
  }
}