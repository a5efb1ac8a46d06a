{
  "top": "blt",
  "files": [
    "rtl/blt_pkg.sv",
    "rtl/blt.sv",
    "rtl/blt_arbiter.sv",
    "rtl/blt_backend.sv",
    "rtl/blt_blit.sv",
    "rtl/blt_clock_gate.sv",
    "rtl/blt_control.sv",
    "rtl/blt_decoder.sv",
    "rtl/blt_fifo.sv",
    "rtl/blt_port_fifo.sv",
    "rtl/blt_filter_center.sv",
    "rtl/blt_filter_side.sv",
    "rtl/blt_gather_side.sv",
    "rtl/blt_group_pipe.sv",
    "rtl/blt_lerp.sv",
    "rtl/blt_load.sv",
    "rtl/blt_merge.sv",
    "rtl/blt_narrow.sv",
    "rtl/blt_output_fifo.sv",
    "rtl/blt_pack.sv",
    "rtl/blt_reset.sv",
    "rtl/blt_sequencer.sv",
    "rtl/blt_sram.sv",
    "rtl/blt_store.sv",
    "rtl/blt_token.sv",
    "rtl/blt_tracker.sv",
    "rtl/blt_unpack.sv",
    "rtl/blt_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "blt_tb",
    "files": [
      "tb/blt_model_pkg.sv",
      "tb/blt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=geometry",
      "+test=inplace",
      "+test=ordering",
      "+test=errors",
      "+test=reset",
      "+test=backpressure",
      "+test=independence",
      "+test=dropped",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/blt_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/blt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Tile Blit Engine: Requirements"
    ]
  }
}
