// ============================================================================
// pansharp_reset_sync.sv    reset synchronizer with scan bypass
// ============================================================================

module pansharp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic stage1;
  logic stage2;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan test the pin drives the reset directly, so the tester controls it.
  assign reset_n_sync = test_mode ? reset_n : stage2;

endmodule
