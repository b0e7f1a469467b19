{
  "top": "pansharp",
  "files": [
    "rtl/pansharp_sync.sv",
    "rtl/pansharp_reset_sync.sv",
    "rtl/pansharp_clock_gate.sv",
    "rtl/pansharp_sram.sv",
    "rtl/pansharp_in.sv",
    "rtl/pansharp_ring_ctrl.sv",
    "designs/release_2_1/pansharp_seq.sv",
    "rtl/pansharp_pyr1.sv",
    "rtl/pansharp_pyr2.sv",
    "rtl/pansharp_regr.sv",
    "rtl/pansharp_expn_interp.sv",
    "rtl/pansharp_expn.sv",
    "rtl/pansharp_gain.sv",
    "rtl/pansharp_inj.sv",
    "designs/release_2_1/pansharp_revision.sv",
    "designs/release_2_1/pansharp_regs.sv",
    "rtl/pansharp.sv"
  ]
}
