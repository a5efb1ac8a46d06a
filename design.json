{
  "top": "blt",
  "files": [
    "rtl/blt_pkg.sv",
    "rtl/blt_clock_gate.sv",
    "rtl/blt_sram.sv",
    "rtl/blt_reset.sv",
    "rtl/blt.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "blt_tb",
    "files": ["tb/blt_model_pkg.sv", "tb/blt_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/blt_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/blt_func.sdc"]},
  "goal": {"figure": "bench_sustained_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Tile Blit Engine: Requirements"]}
}
