// ============================================================================
// pansharp_inj.sv    detail injection, rounding and output buffer
// ============================================================================

module pansharp_inj #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 back_end_active,
  input  logic [16:0]          fe_line,
  input  logic [7:0]           fe_col,
  input  logic                 height_known,
  input  logic [15:0]          last_line,
  input  logic                 band_pass,

  // pan, expanded values and gains
  input  logic [11:0]          delayed_pan,        // gain stage -3
  input  logic [15:0]          expanded_level2,    // gain stage 2
  input  logic [LANES*16-1:0]  gain,               // gain stage 10
  input  logic [LANES*16-1:0]  expanded_ms,        // gain stage 11

  // sharpened output
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [47:0]          out_data,
  output logic                 out_eol,
  output logic                 out_eos,
  output logic [1:0]           out_count
);

  // Output pixel (r, c) is written in the advance at front-end position
  // (r + 21, c + 84), so column 255 lands on column 83 of the line after and
  // the stripe's first pixel follows the advance at (21, 83).
  localparam logic [16:0] WINDOW_OPEN_LINE   = 17'd21;
  localparam logic [7:0]  WINDOW_OPEN_COLUMN = 8'd83;
  localparam logic [7:0]  LINE_END_COLUMN    = 8'd83;
  localparam logic [16:0] LAST_LINE_OFFSET   = 17'd22;

  // ==========================================================================
  // Detail
  // ==========================================================================

  // pipeline loads, held in the stripe fill
  logic back_end_load;

  assign back_end_load = advance && back_end_active;

  // P(r, c) arrives in stage -3 and meets L2e in stage 2.
  logic [11:0]        pan_delay [5];
  logic signed [16:0] detail;

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      pan_delay[0] <= delayed_pan;
      for (int stage = 1; stage < 5; stage++) begin
        pan_delay[stage] <= pan_delay[stage - 1];
      end
    end
  end

  assign detail = $signed({1'b0, pan_delay[4], 4'b0000}) - $signed({1'b0, expanded_level2});

  // stages 3 to 10
  logic signed [16:0] detail_delay [8];

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      detail_delay[0] <= detail;
      for (int stage = 1; stage < 8; stage++) begin
        detail_delay[stage] <= detail_delay[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Band lanes
  // ==========================================================================

  logic [11:0] lane_out [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // stage 11: injection product
    logic signed [32:0] injection_s11;

    always_ff @(posedge clk) begin
      if (back_end_load) begin
        injection_s11 <= $signed({1'b0, gain[16 * lane +: 16]}) * detail_delay[7];
      end
    end

    // stage 12: sum and rounding, half up
    logic signed [17:0] rounded;
    logic signed [17:0] rounded_s12;

    assign rounded = 18'(($signed({6'd0, expanded_ms[16 * lane +: 16], 12'd0}) + injection_s11 + 34'sd32768) >>> 16);

    always_ff @(posedge clk) begin
      if (back_end_load) begin
        rounded_s12 <= rounded;
      end
    end

    // stage 13: saturation
    logic [11:0] out_s13;

    always_ff @(posedge clk) begin
      if (back_end_load) begin
        if (rounded_s12 < 0) begin
          out_s13 <= 12'd0;
        end else if (rounded_s12 > 18'sd4095) begin
          out_s13 <= 12'd4095;
        end else begin
          out_s13 <= rounded_s12[11:0];
        end
      end
    end

    assign lane_out[lane] = out_s13;

  end

  // bands 2 band_pass and 2 band_pass + 1 on two lanes, the others zero
  logic [47:0] pixel;

  if (LANES == 2) begin : g_pass
    assign pixel = band_pass ? {lane_out[1], lane_out[0], 24'd0} : {24'd0, lane_out[1], lane_out[0]};
  end else begin : g_all
    assign pixel = {lane_out[3], lane_out[2], lane_out[1], lane_out[0]};
  end

  // ==========================================================================
  // Output window and markers
  // ==========================================================================

  logic output_window;
  logic push;
  logic pixel_eol;
  logic pixel_eos;

  assign push = advance && output_window;
  assign pixel_eol = (fe_col == LINE_END_COLUMN);
  assign pixel_eos = pixel_eol && height_known
                  && (fe_line == {1'b0, last_line} + LAST_LINE_OFFSET);

  // from pixel (0, 0) to the stripe's last pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_window <= 1'b0;
    end else if (advance) begin
      if ((fe_line == WINDOW_OPEN_LINE) && (fe_col == WINDOW_OPEN_COLUMN)) begin
        output_window <= 1'b1;
      end else if (pixel_eos) begin
        output_window <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Entry 0 drives the port. The buffer pops whenever the sink takes a
  // pixel, advance or not.
  logic [1:0]  count;
  logic        pop;
  logic [1:0]  fill;
  logic [47:0] entry_data [3];
  logic [1:0]  entry_marker [3];

  assign pop = out_valid && out_ready;
  assign fill = count - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      count <= fill + {1'b0, push};
      out_valid <= (fill != 2'd0) || push;
    end
  end

  // a push goes to the first entry left free by the pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_marker[0] <= 2'b00;
      entry_marker[1] <= 2'b00;
      entry_marker[2] <= 2'b00;
    end else begin
      if (push && (fill == 2'd0)) begin
        entry_marker[0] <= {pixel_eos, pixel_eol};
      end else if (pop) begin
        entry_marker[0] <= entry_marker[1];
      end
      if (push && (fill == 2'd1)) begin
        entry_marker[1] <= {pixel_eos, pixel_eol};
      end else if (pop) begin
        entry_marker[1] <= entry_marker[2];
      end
      if (push && (fill == 2'd2)) begin
        entry_marker[2] <= {pixel_eos, pixel_eol};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (fill == 2'd0)) begin
      entry_data[0] <= pixel;
    end else if (pop) begin
      entry_data[0] <= entry_data[1];
    end
    if (push && (fill == 2'd1)) begin
      entry_data[1] <= pixel;
    end else if (pop) begin
      entry_data[1] <= entry_data[2];
    end
    if (push && (fill == 2'd2)) begin
      entry_data[2] <= pixel;
    end
  end

  assign out_data = entry_data[0];
  assign out_eol = entry_marker[0][0];
  assign out_eos = entry_marker[0][1];
  assign out_count = count;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || (fill != 2'd3));
      assert (out_valid == (count != 2'd0));
      assert ((LANES == 2) || !band_pass);
    end
  end

endmodule
