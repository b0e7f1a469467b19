// ============================================================================
// pansharp_seq.sv    stripe sequencer, advance and position counters
// ============================================================================

module pansharp_seq #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // pan buffer head
  input  logic [11:0] pan_head,
  input  logic        pan_head_eol,
  input  logic        pan_head_eos,
  input  logic [1:0]  pan_count,
  output logic        pan_pop,

  // flow control from the other units
  input  logic [1:0]  out_count,
  input  logic [13:0] ms_rows,

  // sharpened output handshake, for the stripe done event
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic        out_eos,

  // snapshot and events
  output logic        snapshot_request,
  input  logic        snapshot_done,
  output logic        event_stripe_done,
  output logic        event_marker_error,
  output logic        core_busy,

  // position broadcast
  output logic        advance,
  output logic [16:0] fe_line,
  output logic [7:0]  fe_col,
  output logic        fe_real,
  output logic        stripe_start,
  output logic        height_known,
  output logic [15:0] last_line,
  output logic        band_pass,
  output logic        back_end_active,

  // ring memories
  output logic        ring0_enable,
  output logic        ring0_write,
  output logic [8:0]  ring0_address,
  output logic [63:0] ring0_data_in,
  output logic [63:0] ring0_mask,
  input  logic [63:0] ring0_data_out,
  output logic        ring1_enable,
  output logic        ring1_write,
  output logic [8:0]  ring1_address,
  output logic [63:0] ring1_data_in,
  output logic [63:0] ring1_mask,
  input  logic [63:0] ring1_data_out,

  // ring outputs
  output logic [83:0] column_taps,
  output logic        column_taps_valid,
  output logic [11:0] delayed_pan
);

  // ==========================================================================
  // Stripe state
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    SNAPSHOT = 2'd1,
    RUN      = 2'd2
  } state_t;

  // Last advance of a stripe: output pixel (H - 1, 255) is written in
  // advance 256 H + 5459, which is position (H + 21, 83).
  localparam logic [7:0] LAST_COLUMN = 8'd83;
  localparam logic [4:0] DRAIN_LINES = 5'd22;

  // The longest legal stripe ends on line 65,531.
  localparam logic [15:0] MAX_LAST_LINE = 16'd65531;

  state_t      state;
  logic        first_pending;
  logic        last_advance;
  logic [16:0] end_line;
  logic        pop_now;
  logic        stripe_end_now;
  logic [11:0] pan_pixel;

  assign end_line = {1'b0, last_line} + 17'(DRAIN_LINES);
  assign last_advance = advance && height_known && (fe_line == end_line) && (fe_col == LAST_COLUMN);
  assign pop_now = advance && fe_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pan_count != 2'd0) begin
            state <= SNAPSHOT;
          end
        end
        SNAPSHOT: begin
          if (snapshot_done) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (last_advance) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign snapshot_request = (state == SNAPSHOT);

  // A stripe is done when its last output leaves the block: the output that
  // carries out_eos is accepted, on the second pass with two lanes. Until
  // then the stripe is busy, so that STATUS.BUSY falls with STRIPE_DONE.
  logic last_pass;
  logic last_output_taken;

  if (LANES == 2) begin : g_two_pass_done
    assign last_pass = !band_pass;
  end else begin : g_one_pass_done
    assign last_pass = 1'b1;
  end

  assign last_output_taken = out_valid && out_ready && out_eos && last_pass;
  assign core_busy = (state != IDLE) || out_valid || !last_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (state == SNAPSHOT) begin
      first_pending <= 1'b1;
    end else if (advance) begin
      first_pending <= 1'b0;
    end
  end

  assign stripe_start = advance && first_pending;

  // ==========================================================================
  // Position counters
  // ==========================================================================

  logic [16:0] line_next;
  logic [7:0]  col_next;

  always_comb begin
    line_next = fe_line;
    col_next = fe_col;
    if (last_advance) begin
      line_next = 17'd0;
      col_next = 8'd0;
    end else if (advance) begin
      col_next = fe_col + 8'd1;
      if (fe_col == 8'd255) begin
        line_next = fe_line + 17'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_line <= 17'd0;
      fe_col <= 8'd0;
    end else begin
      fe_line <= line_next;
      fe_col <= col_next;
    end
  end

  // ==========================================================================
  // Markers and stripe height
  // ==========================================================================

  logic line_end;
  logic eol_error;
  logic eos_legal;
  logic eos_error;
  logic forced_end;

  assign line_end = (fe_col == 8'd255);
  assign eol_error = pan_head_eol != line_end;
  assign eos_legal = line_end && (fe_line[1:0] == 2'd3) && (fe_line >= 17'd11);
  assign eos_error = pan_head_eos && !eos_legal;
  assign forced_end = line_end && !pan_head_eos && (fe_line[15:0] == MAX_LAST_LINE);
  assign stripe_end_now = pop_now && ((pan_head_eos && eos_legal) || forced_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      height_known <= 1'b0;
      last_line <= 16'd0;
    end else if (last_advance) begin
      height_known <= 1'b0;
      last_line <= 16'd0;
    end else if (stripe_end_now) begin
      height_known <= 1'b1;
      last_line <= fe_line[15:0];
    end
  end

  assign fe_real = !height_known;
  assign pan_pop = pop_now;
  assign pan_pixel = pan_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_marker_error <= 1'b0;
      event_stripe_done <= 1'b0;
    end else begin
      event_marker_error <= pop_now && (eol_error || eos_error || forced_end);
      event_stripe_done <= last_output_taken;
    end
  end

  // ==========================================================================
  // Advance
  // ==========================================================================

  // The advance is a register, decided one cycle ahead from registered
  // state, assuming the worst case of the coming cycle: no pan push and no
  // output pop.
  logic       height_known_next;
  logic       pan_ok;
  logic       out_ok;
  logic       ms_hold;
  logic       run_next;
  logic [2:0] pan_left;
  logic [2:0] out_worst;
  logic [16:0] ms_deadline_line;

  assign height_known_next = (height_known || stripe_end_now) && !last_advance;
  assign pan_left = {1'b0, pan_count} - {2'b0, pop_now};
  assign pan_ok = height_known_next || (pan_left != 3'd0);
  assign out_worst = {1'b0, out_count} + {2'b0, advance};
  assign out_ok = (out_worst <= 3'd2);

  // MS row R must be in u_win before position (4R + 9, 0), for R up to M - 1.
  assign ms_deadline_line = {1'b0, ms_rows, 2'b00} + 17'd9;
  assign ms_hold = (col_next == 8'd0)
                && (line_next[1:0] == 2'b01)
                && (line_next >= 17'd9)
                && (line_next >= ms_deadline_line)
                && !(height_known_next && (line_next > ({1'b0, last_line} + 17'd6)));

  assign run_next = ((state == RUN) && !last_advance) || ((state == SNAPSHOT) && snapshot_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= run_next && pan_ok && out_ok && !ms_hold;
    end
  end

  // ==========================================================================
  // Back-end window
  // ==========================================================================

  // The back-end banks load from the first expansion read of a stripe, at
  // (21, 63), to its last advance. Before that they would only load fill
  // data that no output reads.
  localparam logic [16:0] BACK_END_LINE   = 17'd21;
  localparam logic [7:0]  BACK_END_COLUMN = 8'd62;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_end_active <= 1'b0;
    end else if (last_advance) begin
      back_end_active <= 1'b0;
    end else if (advance && (fe_line == BACK_END_LINE) && (fe_col == BACK_END_COLUMN)) begin
      back_end_active <= 1'b1;
    end
  end

  // ==========================================================================
  // Band pass
  // ==========================================================================

  generate
    if (LANES == 2) begin : g_two_pass
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          band_pass <= 1'b0;
        end else if (last_advance) begin
          band_pass <= !band_pass;
        end
      end
    end else begin : g_one_pass
      assign band_pass = 1'b0;
    end
  endgenerate

  // ==========================================================================
  // Alignment ring
  // ==========================================================================

  pansharp_ring_ctrl u_ring_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .fe_line           (fe_line),
    .fe_col            (fe_col),
    .fe_real           (fe_real),
    .stripe_start      (stripe_start),
    .back_end_active   (back_end_active),
    .height_known      (height_known),
    .last_line         (last_line),
    .pan_pixel         (pan_pixel),
    .ring0_enable      (ring0_enable),
    .ring0_write       (ring0_write),
    .ring0_address     (ring0_address),
    .ring0_data_in     (ring0_data_in),
    .ring0_mask        (ring0_mask),
    .ring0_data_out    (ring0_data_out),
    .ring1_enable      (ring1_enable),
    .ring1_write       (ring1_write),
    .ring1_address     (ring1_address),
    .ring1_data_in     (ring1_data_in),
    .ring1_mask        (ring1_mask),
    .ring1_data_out    (ring1_data_out),
    .column_taps       (column_taps),
    .column_taps_valid (column_taps_valid),
    .delayed_pan       (delayed_pan)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && pop_now) begin
      assert (pan_count != 2'd0)
        else $error("pan pop from an empty buffer");
    end
  end

endmodule
