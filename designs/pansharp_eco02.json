{
  "top": "pansharp",
  "files": [
    "rtl/pansharp_sync.sv",
    "rtl/pansharp_reset_sync.sv",
    "rtl/pansharp_clock_gate.sv",
    "rtl/pansharp_sram.sv",
    "rtl/pansharp_in.sv",
    "rtl/pansharp_ring_ctrl.sv",
    "rtl/pansharp_seq.sv",
    "rtl/pansharp_pyr1.sv",
    "rtl/pansharp_pyr2.sv",
    "rtl/pansharp_regr.sv",
    "rtl/pansharp_expn_interp.sv",
    "rtl/pansharp_expn.sv",
    "rtl/pansharp_gain.sv",
    "rtl/pansharp_inj.sv",
    "rtl/pansharp_revision.sv",
    "rtl/pansharp_regs.sv",
    "rtl/pansharp.sv"
  ],
  "inc": [],
  "defines": {
    "PANSHARP_REVISION": "16'h0002"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pansharp_tb",
    "files": [
      "tb/pansharp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=edges,mixed_heights +seed=1",
      "+test=core_reset +case=short_stripe,workload",
      "+test=apb_reset +case=race",
      "+test=config_race +case=race",
      "+test=markers +case=edges",
      "+test=ms_timing +case=workload",
      "+test=cases +case=saturation,flat_floor,negative_cov,gain_limit,short_stripe +stall=gain_limit +seed=5",
      "+test=registers +case=short_stripe",
      "+test=crossings +case=race",
      "+test=done_reset +case=short_stripe",
      "+test=commit_reset +case=race"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pansharp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pansharp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
