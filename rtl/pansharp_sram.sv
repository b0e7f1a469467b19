// ============================================================================
// pansharp_sram.sv    512x64 SRAM wrapper with registered read data
// ============================================================================

module pansharp_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] data_in,
  input  logic [63:0] mask,
  output logic [63:0] data_out
);

  logic        memory_enable;
  logic        memory_clock;
  logic        read_pending;
  logic [63:0] macro_data;

  // access control
  // The memory stays disabled while scan shifts, so shift patterns never
  // write it.
  assign memory_enable = enable & ~(test_mode & scan_en);

  pansharp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clock (memory_clock)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (memory_clock),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read data register
  // A_DOUT holds only until the next access, which can come in the next
  // advance, so the data is taken at the end of the first advance after the
  // read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (memory_enable && !write) begin
      read_pending <= 1'b1;
    end else if (advance) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read_pending) begin
      data_out <= macro_data;
    end
  end

  // schedule checks
  always_ff @(posedge clk) begin
    if (rst_n && memory_enable && !write) begin
      assert (advance)
        else $error("read outside an advance");
    end
  end

endmodule
