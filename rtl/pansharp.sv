// ============================================================================
// pansharp.sv    pan-sharpening engine top level
// ============================================================================

module pansharp #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  // pan input
  input  logic        pan_valid,
  output logic        pan_ready,
  input  logic [11:0] pan_data,
  input  logic        pan_eol,
  input  logic        pan_eos,

  // MS input
  input  logic        ms_valid,
  output logic        ms_ready,
  input  logic [47:0] ms_data,

  // sharpened output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic        out_eol,
  output logic        out_eos,

  // APB4
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

endmodule
