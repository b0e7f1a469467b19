// ============================================================================
// pansharp_reset_sync.sv    reset synchronizer, asserted at once
// ============================================================================

module pansharp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_n_sync
);

  logic stage1;
  logic stage2;

  // Asserted at once and released on the second edge. There is no scan
  // bypass: a bypass puts a port into every asynchronous clear, and synthesis
  // then keeps an enable multiplexer in front of every register instead of a
  // clock gate. In scan test the reset pins are held high.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n_sync = stage2;

endmodule
