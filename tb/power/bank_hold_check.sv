// ============================================================================
// bank_hold_check.sv    narrowed banks hold outside their loads
// ============================================================================

`timescale 1ns / 1ps

// Each bank's load condition is rebuilt here from the stripe position, the
// advance and back_end_active, not taken from the design's own enable
// wires, so that a fault in the enable logic shows as a bank that changes
// while it should hold. The tap-line flags and the u_pyr1 valid bits are
// kept in a copy of their own for the same reason. Values are sampled at
// the falling edge, where every input is settled.
module pansharp_bank_hold_check (
  input logic          clk,
  input logic          rst_n,
  input logic          advance,
  input logic          back_end_active,
  input logic [16:0]   fe_line,
  input logic [7:0]    fe_col,
  input logic          height_known,
  input logic [15:0]   last_line,
  input logic [447:0]  injection,
  input logic [471:0]  gain,
  input logic [375:0]  expansion,
  input logic [1247:0] interpolators,
  input logic [11:0]   delayed_pan,
  input logic [11:0]   live_pixel,
  input logic [83:0]   column_taps,
  input logic [41:0]   vertical,
  input logic [153:0]  window,
  input logic [61:0]   horizontal,
  input logic [11:0]   l1_data
);

  localparam int BANKS = 11;
  localparam int WIDTH = 1248;

  typedef enum int {
    INJECTION, GAIN, EXPANSION, INTERPOLATORS, DELAYED_PAN,
    LIVE_PIXEL, COLUMN_TAPS, VERTICAL, WINDOW, HORIZONTAL, LEVEL1
  } bank_t;

  localparam string NAMES [BANKS] = '{
    "u_inj stages",
    "u_gain stages",
    "u_expn staged words",
    "u_expn interpolators",
    "u_ring_ctrl.delayed_pan",
    "u_ring_ctrl.live_pixel",
    "u_ring_ctrl.column_taps",
    "u_pyr1 vertical pairs",
    "u_pyr1.window",
    "u_pyr1 horizontal pairs",
    "u_pyr1.l1_data"
  };

  localparam string KEYS [BANKS] = '{
    "injection", "gain", "expansion", "interpolators", "delayed_pan",
    "live_pixel", "column_taps", "vertical", "window", "horizontal", "level1"
  };

  logic [WIDTH-1:0] value [BANKS];
  logic [WIDTH-1:0] last_value [BANKS];
  logic             load [BANKS];
  longint           holds [BANKS];
  longint           cycles;
  logic             sampled;

  assign value[INJECTION]     = WIDTH'(injection);
  assign value[GAIN]          = WIDTH'(gain);
  assign value[EXPANSION]     = WIDTH'(expansion);
  assign value[INTERPOLATORS] = WIDTH'(interpolators);
  assign value[DELAYED_PAN]   = WIDTH'(delayed_pan);
  assign value[LIVE_PIXEL]    = WIDTH'(live_pixel);
  assign value[COLUMN_TAPS]   = WIDTH'(column_taps);
  assign value[VERTICAL]      = WIDTH'(vertical);
  assign value[WINDOW]        = WIDTH'(window);
  assign value[HORIZONTAL]    = WIDTH'(horizontal);
  assign value[LEVEL1]        = WIDTH'(l1_data);

  // own copy of the tap-line pipeline
  logic               tap_line;
  logic               output_tap_line;
  logic               column_taps_valid;
  logic               vertical_valid;
  logic [2:0]         window_valid;
  logic               output_due;
  logic               horizontal_valid;
  logic signed [17:0] line_over_last;

  assign line_over_last = signed'({1'b0, fe_line}) - signed'({2'b00, last_line});
  assign tap_line       = fe_line[0] && fe_line >= 17'd3 && (!height_known || line_over_last <= 18'sd2);
  assign output_due     = fe_col[0] && (fe_col == 8'd5 ? window_valid[2] : window_valid[0]);

  initial begin
    sampled = 1'b0;
    cycles = 0;
    for (int bank = 0; bank < BANKS; bank++)
      holds[bank] = 0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      sampled = 1'b0;
      output_tap_line = 1'b0;
      column_taps_valid = 1'b0;
      vertical_valid = 1'b0;
      window_valid = 3'd0;
      horizontal_valid = 1'b0;
    end else begin
      if (sampled)
        cycles++;
      for (int bank = 0; bank < BANKS; bank++)
        if (sampled && !load[bank]) begin
          holds[bank]++;
          assert (value[bank] === last_value[bank])
            else $error("%s changed outside a load", NAMES[bank]);
        end
      sampled = 1'b1;
    end

    // loads of the coming edge
    load[INJECTION]     = advance && back_end_active;
    load[GAIN]          = advance && back_end_active;
    load[EXPANSION]     = advance && back_end_active;
    load[INTERPOLATORS] = advance && back_end_active;
    load[DELAYED_PAN]   = advance && back_end_active;
    load[LIVE_PIXEL]    = advance && tap_line;
    load[COLUMN_TAPS]   = advance && output_tap_line;
    load[VERTICAL]      = advance && column_taps_valid;
    load[WINDOW]        = advance && (vertical_valid || window_valid[0] || window_valid[1]);
    load[HORIZONTAL]    = advance && output_due;
    load[LEVEL1]        = advance && horizontal_valid;
    for (int bank = 0; bank < BANKS; bank++)
      last_value[bank] = value[bank];

    // pipeline step of the coming edge
    if (rst_n && advance) begin
      horizontal_valid = output_due;
      window_valid = {window_valid[1:0], vertical_valid};
      vertical_valid = column_taps_valid;
      column_taps_valid = output_tap_line;
      output_tap_line = tap_line;
    end
  end

  final begin
    string line;
    line = $sformatf("HOLDS cycles %0d", cycles);
    for (int bank = 0; bank < BANKS; bank++)
      line = $sformatf("%s %s %0d", line, KEYS[bank], holds[bank]);
    $display("%s", line);
  end

endmodule

// The lane registers are named for the default LANES = 4.
bind pansharp pansharp_bank_hold_check u_bank_hold_check (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .advance         (u_seq.advance),
  .back_end_active (u_seq.back_end_active),
  .fe_line         (u_seq.fe_line),
  .fe_col          (u_seq.fe_col),
  .height_known    (u_seq.height_known),
  .last_line       (u_seq.last_line),
  .injection       ({u_inj.pan_delay[0], u_inj.pan_delay[1], u_inj.pan_delay[2], u_inj.pan_delay[3],
                     u_inj.pan_delay[4], u_inj.detail_delay[0], u_inj.detail_delay[1],
                     u_inj.detail_delay[2], u_inj.detail_delay[3], u_inj.detail_delay[4],
                     u_inj.detail_delay[5], u_inj.detail_delay[6], u_inj.detail_delay[7],
                     u_inj.g_lane[0].injection_s11, u_inj.g_lane[0].rounded_s12,
                     u_inj.g_lane[0].out_s13, u_inj.g_lane[1].injection_s11,
                     u_inj.g_lane[1].rounded_s12, u_inj.g_lane[1].out_s13,
                     u_inj.g_lane[2].injection_s11, u_inj.g_lane[2].rounded_s12,
                     u_inj.g_lane[2].out_s13, u_inj.g_lane[3].injection_s11,
                     u_inj.g_lane[3].rounded_s12, u_inj.g_lane[3].out_s13}),
  .gain            ({u_gain.value_s3, u_gain.shift_s3, u_gain.floor_s3, u_gain.value_s4,
                     u_gain.seed_s4, u_gain.shift_s4, u_gain.floor_s4, u_gain.product_s5,
                     u_gain.seed_s5, u_gain.shift_s5, u_gain.floor_s5, u_gain.difference_s6,
                     u_gain.seed_s6, u_gain.shift_s6, u_gain.floor_s6, u_gain.correction_s7,
                     u_gain.seed_s7, u_gain.floor_s7, u_gain.floor_s8, u_gain.floor_s9, u_gain.gain,
                     u_gain.shift_s7[0], u_gain.shift_s7[1], u_gain.shift_s7[2], u_gain.shift_s7[3],
                     u_gain.reciprocal_s8[0], u_gain.reciprocal_s8[1], u_gain.reciprocal_s8[2],
                     u_gain.reciprocal_s8[3], u_gain.g_lane[0].scaled_cov_s8,
                     u_gain.g_lane[0].positive_s8, u_gain.g_lane[0].gain_full_s9,
                     u_gain.g_lane[0].positive_s9, u_gain.g_lane[1].scaled_cov_s8,
                     u_gain.g_lane[1].positive_s8, u_gain.g_lane[1].gain_full_s9,
                     u_gain.g_lane[1].positive_s9, u_gain.g_lane[2].scaled_cov_s8,
                     u_gain.g_lane[2].positive_s8, u_gain.g_lane[2].gain_full_s9,
                     u_gain.g_lane[2].positive_s9, u_gain.g_lane[3].scaled_cov_s8,
                     u_gain.g_lane[3].positive_s8, u_gain.g_lane[3].gain_full_s9,
                     u_gain.g_lane[3].positive_s9}),
  .expansion       ({u_expn.row_ms_word, u_expn.next_ms_word, u_expn.row_stats_words,
                     u_expn.next_stats_words}),
  .interpolators   ({u_expn.u_var.first, u_expn.u_var.current, u_expn.u_var.next,
                     u_expn.u_var.expanded, u_expn.u_level2.first, u_expn.u_level2.current,
                     u_expn.u_level2.next, u_expn.u_level2.expanded,
                     u_expn.g_lane[0].u_cov.g_held.hold[0], u_expn.g_lane[0].u_cov.first,
                     u_expn.g_lane[0].u_cov.current, u_expn.g_lane[0].u_cov.next,
                     u_expn.g_lane[0].u_cov.expanded, u_expn.g_lane[1].u_cov.g_held.hold[0],
                     u_expn.g_lane[1].u_cov.first, u_expn.g_lane[1].u_cov.current,
                     u_expn.g_lane[1].u_cov.next, u_expn.g_lane[1].u_cov.expanded,
                     u_expn.g_lane[2].u_cov.g_held.hold[0], u_expn.g_lane[2].u_cov.first,
                     u_expn.g_lane[2].u_cov.current, u_expn.g_lane[2].u_cov.next,
                     u_expn.g_lane[2].u_cov.expanded, u_expn.g_lane[3].u_cov.g_held.hold[0],
                     u_expn.g_lane[3].u_cov.first, u_expn.g_lane[3].u_cov.current,
                     u_expn.g_lane[3].u_cov.next, u_expn.g_lane[3].u_cov.expanded,
                     u_expn.g_lane[0].u_ms.g_held.hold[0], u_expn.g_lane[0].u_ms.g_held.hold[1],
                     u_expn.g_lane[0].u_ms.first, u_expn.g_lane[0].u_ms.current,
                     u_expn.g_lane[0].u_ms.next, u_expn.g_lane[0].u_ms.expanded,
                     u_expn.g_lane[1].u_ms.g_held.hold[0], u_expn.g_lane[1].u_ms.g_held.hold[1],
                     u_expn.g_lane[1].u_ms.first, u_expn.g_lane[1].u_ms.current,
                     u_expn.g_lane[1].u_ms.next, u_expn.g_lane[1].u_ms.expanded,
                     u_expn.g_lane[2].u_ms.g_held.hold[0], u_expn.g_lane[2].u_ms.g_held.hold[1],
                     u_expn.g_lane[2].u_ms.first, u_expn.g_lane[2].u_ms.current,
                     u_expn.g_lane[2].u_ms.next, u_expn.g_lane[2].u_ms.expanded,
                     u_expn.g_lane[3].u_ms.g_held.hold[0], u_expn.g_lane[3].u_ms.g_held.hold[1],
                     u_expn.g_lane[3].u_ms.first, u_expn.g_lane[3].u_ms.current,
                     u_expn.g_lane[3].u_ms.next, u_expn.g_lane[3].u_ms.expanded}),
  .delayed_pan     (u_seq.u_ring_ctrl.delayed_pan),
  .live_pixel      (u_seq.u_ring_ctrl.live_pixel),
  .column_taps     (u_seq.u_ring_ctrl.column_taps),
  .vertical        ({u_pyr1.vertical_outer, u_pyr1.vertical_inner}),
  .window          ({u_pyr1.window[0], u_pyr1.window[1], u_pyr1.window[2], u_pyr1.window[3],
                     u_pyr1.window[4], u_pyr1.window[5], u_pyr1.window[6]}),
  .horizontal      ({u_pyr1.horizontal_outer, u_pyr1.horizontal_inner}),
  .l1_data         (u_pyr1.l1_data)
);
