{
  "top": "zaria_ult",
  "files": [
    "rtl/zaria_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/tone_in.sv",
    "rtl/est_in.sv",
    "rtl/alloc_in.sv",
    "rtl/pilot_combiner.sv",
    "rtl/loop_update.sv",
    "rtl/reg_port.sv",
    "rtl/tx_pipe.sv",
    "rtl/read_seq.sv",
    "rtl/bank_read.sv",
    "rtl/rotator_lane.sv",
    "rtl/leak_cancel.sv",
    "rtl/out_link.sv",
    "rtl/zaria_ult.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0417,
      "target_ns": 1.0417
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zaria_ult_tb",
    "files": [
      "tb/zaria_ult_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=wide",
      "+test=stalls +seed=1",
      "+test=errors",
      "+test=next_alloc",
      "+test=edge_ready",
      "+test=timeout",
      "+test=registers",
      "+test=resets",
      "+test=side_resets",
      "+test=reset_together"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/zaria_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/zaria_ult_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 40
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
