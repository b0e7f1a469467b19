// ============================================================================
// pansharp_pyr2.sv    level-1 history schedule and level-2 filter
// ============================================================================

module pansharp_pyr2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [16:0] fe_line,
  input  logic [7:0]  fe_col,
  input  logic        height_known,
  input  logic [15:0] last_line,
  input  logic        l1_valid,
  input  logic [11:0] l1_data,

  // u_hist request
  output logic        hist_enable,
  output logic        hist_write,
  output logic [8:0]  hist_address,
  output logic [63:0] hist_data_in,
  output logic [63:0] hist_mask,
  input  logic [63:0] hist_data_out,

  // level-2 samples
  output logic        l2_valid,
  output logic [11:0] l2_data
);

  // ==========================================================================
  // Position
  // ==========================================================================

  logic [2:0] phase;

  assign phase = fe_col[2:0];

  logic signed [17:0] line_over_last;

  assign line_over_last = signed'({1'b0, fe_line}) - signed'({2'b00, last_line});

  // filter line flags
  logic filter_line;
  logic filter_top;
  logic filter_second;
  logic filter_bottom;

  assign filter_line   = fe_line >= 17'd9 && fe_line[1:0] == 2'b01 && (!height_known || line_over_last <= 18'sd6);
  assign filter_top    = fe_line == 17'd9;
  assign filter_second = fe_line == 17'd13;
  assign filter_bottom = height_known && line_over_last == 18'sd6;

  // previous line flags
  // The last columns of a filter line are finished early in the next line.
  logic previous_line;
  logic previous_top;
  logic previous_bottom;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      previous_line   <= 1'b0;
      previous_top    <= 1'b0;
      previous_bottom <= 1'b0;
    end
    else if (advance && fe_col == 8'd255) begin
      previous_line   <= filter_line;
      previous_top    <= filter_top;
      previous_bottom <= filter_bottom;
    end

  // ==========================================================================
  // History writes
  // ==========================================================================

  // arrival position
  // L1(i, j) arrives at (2i + 3, 2j + 9), which is in the next line for
  // j >= 124.
  logic [6:0]  arrival_column;
  logic [1:0]  arrival_sample;
  logic [4:0]  arrival_word;
  logic [2:0]  arrival_slot;
  logic [11:0] packer [3];

  assign arrival_column = 7'((fe_col - 8'd9) >> 1);
  assign arrival_sample = arrival_column[1:0];
  assign arrival_word   = arrival_column[6:2];
  assign arrival_slot   = 3'((fe_line[3:0] - 4'd3) >> 1);

  always_ff @(posedge clk)
    if (advance && l1_valid && arrival_sample != 2'd3)
      packer[arrival_sample] <= l1_data;

  // ==========================================================================
  // History reads
  // ==========================================================================

  // Reads of word u issue at phases 2 to 7 of its 8-advance period, one a
  // tap, and the fourth sample of a word is written at phase 0. Row
  // mirror(2m - 3 + t, H/2) is kept modulo 8, the slot count.
  logic       read_request;
  logic [2:0] read_tap;
  logic [2:0] row_base;
  logic [2:0] read_slot;

  assign read_request = filter_line && phase >= 3'd1 && phase <= 3'd6 && !(filter_top && phase == 3'd1);
  assign read_tap     = phase - 3'd1;
  assign row_base     = fe_line[3:1] + 3'd1;

  // row base is 2m - 3 modulo 8
  always_comb begin
    read_slot = row_base + read_tap;
    if (filter_top)
      read_slot = (read_tap < 3'd3) ? 3'd3 - read_tap : read_tap - 3'd3;
    if (filter_second && read_tap == 3'd0)
      read_slot = 3'd1;
    if (filter_bottom && read_tap == 3'd5)
      read_slot = row_base + 3'd3;
  end

  // fourth sample of a word
  logic write_request;

  assign write_request = l1_valid && arrival_sample == 2'd3;

  // ==========================================================================
  // SRAM request
  // ==========================================================================

  logic        hist_request;
  logic [47:0] write_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hist_request <= 1'b0;
      hist_write   <= 1'b0;
      hist_address <= 9'd0;
    end
    else if (advance) begin
      hist_request <= write_request || read_request;
      hist_write   <= write_request;
      hist_address <= write_request ? {1'b0, arrival_slot, arrival_word} : {1'b0, read_slot, fe_col[7:3]};
    end

  always_ff @(posedge clk)
    if (advance && write_request)
      write_data <= {l1_data, packer[2], packer[1], packer[0]};

  assign hist_enable  = hist_request && advance;
  assign hist_data_in = {16'd0, write_data};
  assign hist_mask    = '1;

  // ==========================================================================
  // Read tags and row buffers
  // ==========================================================================

  // Each row keeps two words, because word u + 1 lands while word u is
  // still in use.
  typedef struct packed {
    logic       valid;
    logic [2:0] tap;
    logic       parity;
  } read_tag_t;

  read_tag_t tag_issue;
  read_tag_t tag_wait;
  read_tag_t tag_load;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_issue <= '0;
      tag_wait  <= '0;
      tag_load  <= '0;
    end
    else if (advance) begin
      tag_issue <= '{valid: read_request, tap: read_tap, parity: fe_col[3]};
      tag_wait  <= tag_issue;
      tag_load  <= tag_wait;
    end

  logic [47:0] row_buffer [6][2];

  always_ff @(posedge clk)
    if (advance && tag_load.valid)
      for (int tap = 0; tap < 6; tap++)
        if (tag_load.tap == 3'(tap))
          row_buffer[tap][tag_load.parity] <= hist_data_out[47:0];

  // ==========================================================================
  // Vertical filter
  // ==========================================================================

  // Column j enters the taps register at the end of advance 2j + 10, from
  // the live sample held since 2j + 9 and the six stored rows.
  logic [11:0] live_sample;

  always_ff @(posedge clk)
    if (advance && l1_valid)
      live_sample <= l1_data;

  logic [2:0]  taps_column;
  logic [1:0]  taps_sample;
  logic        taps_parity;
  logic        taps_top;
  logic        taps_bottom;
  logic [11:0] stored_sample [6];
  logic [11:0] tap [7];

  assign taps_column = 3'((fe_col[3:0] - 4'd10) >> 1);
  assign taps_sample = taps_column[1:0];
  assign taps_parity = taps_column[2];
  assign taps_top    = fe_col < 8'd10 ? previous_top : filter_top;
  assign taps_bottom = fe_col < 8'd10 ? previous_bottom : filter_bottom;

  always_comb
    for (int index = 0; index < 6; index++)
      stored_sample[index] = row_buffer[index][taps_parity][12 * taps_sample +: 12];

  always_ff @(posedge clk)
    if (advance && !fe_col[0]) begin
      for (int index = 0; index < 6; index++)
        tap[index] <= stored_sample[index];
      if (taps_top)
        tap[0] <= live_sample;
      tap[6] <= taps_bottom ? stored_sample[2] : live_sample;
    end

  // symmetric pairs times 7, 65, 247 and 386
  logic [19:0] vertical_outer;
  logic [21:0] vertical_inner;

  always_ff @(posedge clk)
    if (advance && fe_col[0]) begin
      vertical_outer <= 20'd7 * 20'(tap[0] + 13'(tap[6])) + 20'd65 * 20'(tap[1] + 13'(tap[5]));
      vertical_inner <= 22'd247 * 22'(tap[2] + 13'(tap[4])) + 22'd386 * 22'(tap[3]);
    end

  // column sums shift in at even columns, one every two advances
  logic [21:0] window [7];

  always_ff @(posedge clk)
    if (advance && !fe_col[0]) begin
      window[0] <= 22'(vertical_outer) + vertical_inner;
      for (int index = 1; index < 7; index++)
        window[index] <= window[index - 1];
    end

  // ==========================================================================
  // Horizontal filter
  // ==========================================================================

  // L2(m, n) is formed at 4n + 19 with window[k] holding column 2n + 3 - k.
  // Samples 0 and 1 mirror columns 1 to 3, and sample 63 (in the next
  // line) takes columns 125 and 126 for the right side.
  logic mirror_left;
  logic mirror_second;
  logic mirror_right;
  logic output_due;

  assign mirror_left   = fe_col == 8'd19;
  assign mirror_second = fe_col == 8'd23;
  assign mirror_right  = fe_col == 8'd15;
  assign output_due    = fe_col[1:0] == 2'd3 && ((filter_line && fe_col >= 8'd19) || (previous_line && fe_col <= 8'd15));

  logic [22:0] pair_outer;
  logic [22:0] pair_middle;
  logic [22:0] pair_inner;

  logic [21:0] outer_left;

  assign outer_left  = mirror_left ? window[0] : (mirror_second ? window[4] : window[6]);
  assign pair_outer  = 23'(mirror_right ? window[4] : window[0]) + 23'(outer_left);
  assign pair_middle = 23'(mirror_right ? window[3] : window[1]) + 23'(mirror_left ? window[1] : window[5]);
  assign pair_inner  = 23'(window[2]) + 23'(mirror_left ? window[2] : window[4]);

  logic [29:0] horizontal_outer;
  logic [31:0] horizontal_inner;
  logic        horizontal_valid;

  always_ff @(posedge clk)
    if (advance && output_due) begin
      horizontal_outer <= 30'd7 * 30'(pair_outer) + 30'd65 * 30'(pair_middle);
      horizontal_inner <= 32'd247 * 32'(pair_inner) + 32'd386 * 32'(window[3]);
    end

  // sum and round half up
  logic [11:0] rounded_sample;

  assign rounded_sample = 12'((32'(horizontal_outer) + horizontal_inner + 32'h0008_0000) >> 20);

  always_ff @(posedge clk)
    if (advance && horizontal_valid)
      l2_data <= rounded_sample;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
      l2_valid         <= 1'b0;
    end
    else if (advance) begin
      horizontal_valid <= output_due;
      l2_valid         <= horizontal_valid;
    end

  // ==========================================================================
  // Schedule checks
  // ==========================================================================

  // the fourth sample of a word arrives at phase 7, clear of every read
  assert property (@(posedge clk)
    advance && l1_valid && arrival_sample == 2'd3 |-> phase == 3'd7);

  // samples leave at columns 4n + 21
  assert property (@(posedge clk)
    advance && l2_valid |-> fe_col[1:0] == 2'd1);

endmodule
