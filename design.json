{
  "top": "zaria_ult",
  "files": ["rtl/zaria_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.694, "target_ns": 0.694},
    {"port": "tx_clk", "period_ns": 1.0417, "target_ns": 1.0417},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "zaria_ult_tb",
    "files": ["tb/zaria_ult_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/zaria_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/zaria_ult_func.sdc", "constraints/zaria_ult_shift.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": 40},
  "lineage": {"kind": "own", "documents": []}
}
