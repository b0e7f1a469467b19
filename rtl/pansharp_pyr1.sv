// ============================================================================
// pansharp_pyr1.sv    level-1 pyramid filter and decimation
// ============================================================================

module pansharp_pyr1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [7:0]  fe_col,
  input  logic [83:0] column_taps,
  input  logic        column_taps_valid,
  output logic        l1_valid,
  output logic [11:0] l1_data
);

  // ==========================================================================
  // Vertical filter
  // ==========================================================================

  logic [11:0] tap [7];

  always_comb
    for (int index = 0; index < 7; index++)
      tap[index] = column_taps[12 * index +: 12];

  // stage 1, weighted symmetric pairs
  // Loaded only on tap lines, because the taps of other lines reach no
  // sample.
  logic [19:0] vertical_outer;
  logic [21:0] vertical_inner;
  logic        vertical_valid;
  logic        vertical_load;

  assign vertical_load = advance && column_taps_valid;

  always_ff @(posedge clk)
    if (vertical_load) begin
      vertical_outer <= 20'd7 * 20'(tap[0] + 13'(tap[6])) + 20'd65 * 20'(tap[1] + 13'(tap[5]));
      vertical_inner <= 22'd247 * 22'(tap[2] + 13'(tap[4])) + 22'd386 * 22'(tap[3]);
    end

  // stage 2, column sum into the window
  // The window shifts through a tap line and two columns beyond it, which
  // the right mirror of the last sample needs. Between tap lines it holds,
  // since the mirrors never read a column of the line before.
  logic [21:0] window [7];
  logic [2:0]  window_valid;
  logic        window_load;

  assign window_load = advance && (vertical_valid || window_valid[0] || window_valid[1]);

  always_ff @(posedge clk)
    if (window_load) begin
      window[0] <= 22'(vertical_outer) + vertical_inner;
      for (int index = 1; index < 7; index++)
        window[index] <= window[index - 1];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      vertical_valid <= 1'b0;
      window_valid   <= 3'd0;
    end
    else if (advance) begin
      vertical_valid <= column_taps_valid;
      window_valid   <= {window_valid[1:0], vertical_valid};
    end

  // ==========================================================================
  // Horizontal filter
  // ==========================================================================

  // window[k] holds column c - k, and an output is due when c = 2j + 3 (at
  // fe_col = c + 4). Samples 0 and 1 mirror columns 1 to 3 onto the left,
  // and sample 127 (c = 257) takes columns 253 and 254 for the right side.
  logic mirror_left;
  logic mirror_second;
  logic mirror_right;
  logic output_due;

  assign mirror_left   = fe_col == 8'd7;
  assign mirror_second = fe_col == 8'd9;
  assign mirror_right  = fe_col == 8'd5;
  assign output_due    = fe_col[0] && (mirror_right ? window_valid[2] : window_valid[0]);

  logic [22:0] pair_outer;
  logic [22:0] pair_middle;
  logic [22:0] pair_inner;

  logic [21:0] outer_left;

  assign outer_left  = mirror_left ? window[0] : (mirror_second ? window[4] : window[6]);
  assign pair_outer  = 23'(mirror_right ? window[4] : window[0]) + 23'(outer_left);
  assign pair_middle = 23'(mirror_right ? window[3] : window[1]) + 23'(mirror_left ? window[1] : window[5]);
  assign pair_inner  = 23'(window[2]) + 23'(mirror_left ? window[2] : window[4]);

  // stage 3, weighted pairs, loaded only for a sample
  logic [29:0] horizontal_outer;
  logic [31:0] horizontal_inner;
  logic        horizontal_valid;
  logic        horizontal_load;

  assign horizontal_load = advance && output_due;

  always_ff @(posedge clk)
    if (horizontal_load) begin
      horizontal_outer <= 30'd7 * 30'(pair_outer) + 30'd65 * 30'(pair_middle);
      horizontal_inner <= 32'd247 * 32'(pair_inner) + 32'd386 * 32'(window[3]);
    end

  // stage 4, sum and round half up
  logic [11:0] rounded_sample;

  assign rounded_sample = 12'((32'(horizontal_outer) + horizontal_inner + 32'h0008_0000) >> 20);

  always_ff @(posedge clk)
    if (advance && horizontal_valid)
      l1_data <= rounded_sample;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
      l1_valid         <= 1'b0;
    end
    else if (advance) begin
      horizontal_valid <= output_due;
      l1_valid         <= horizontal_valid;
    end

  // ==========================================================================
  // Schedule checks
  // ==========================================================================

  // samples leave on odd columns only
  assert property (@(posedge clk)
    advance && l1_valid |-> fe_col[0]);

endmodule
