// ============================================================================
// advance_use_probe.sv    advances against positions whose data is used
// ============================================================================

`timescale 1ns / 1ps

module pansharp_advance_use_probe (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic fe_real,
  input logic column_taps_valid,
  input logic l1_valid,
  input logic l2_valid,
  input logic output_push
);

  longint advances;
  longint real_advances;
  longint tap_advances;
  longint level1_samples;
  longint level2_samples;
  longint output_pixels;

  initial begin
    advances       = 0;
    real_advances  = 0;
    tap_advances   = 0;
    level1_samples = 0;
    level2_samples = 0;
    output_pixels  = 0;
  end

  // counted in advances, after the first reset
  always @(posedge clk)
    if (rst_n && advance) begin
      advances++;
      if (fe_real)
        real_advances++;
      if (column_taps_valid)
        tap_advances++;
      if (l1_valid)
        level1_samples++;
      if (l2_valid)
        level2_samples++;
      if (output_push)
        output_pixels++;
    end

  final
    $display("ADVANCES advances %0d real %0d taps_valid %0d level1 %0d level2 %0d outputs %0d",
             advances, real_advances, tap_advances, level1_samples, level2_samples, output_pixels);

endmodule

bind pansharp pansharp_advance_use_probe u_advance_use_probe (
  .clk               (clk),
  .rst_n             (core_rst_n),
  .advance           (advance),
  .fe_real           (fe_real),
  .column_taps_valid (column_taps_valid),
  .l1_valid          (l1_valid),
  .l2_valid          (l2_valid),
  .output_push       (u_inj.push)
);
