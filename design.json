{
  "top": "nlc_top",
  "files": [
    "rtl/nlc_pkg.sv",
    "rtl/nlc_clock_gate.sv",
    "rtl/nlc_sync.sv",
    "rtl/nlc_reset_sync.sv",
    "rtl/nlc_sram_128x64.sv",
    "rtl/nlc_corrector.sv",
    "rtl/nlc_grad_lane.sv",
    "rtl/nlc_tile.sv",
    "rtl/nlc_feed_in.sv",
    "rtl/nlc_feed_out.sv",
    "rtl/nlc_delay_buffer.sv",
    "rtl/nlc_grad_reduce.sv",
    "rtl/nlc_tap_accum.sv",
    "rtl/nlc_distribute.sv",
    "rtl/nlc_ring_frame.sv",
    "rtl/nlc_config.sv",
    "rtl/nlc_ring_slave.sv",
    "rtl/nlc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlc_top_tb",
    "files": [
      "tb/nlc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=tap_update",
      "+test=hold",
      "+test=hold_writes",
      "+test=reset_smp",
      "+test=ring_reset",
      "+test=reset_both",
      "+test=dr1_phase",
      "+test=dr2_adapt",
      "+test=ring_spacing",
      "+test=write_spacing",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nlc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "nlc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nlc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
