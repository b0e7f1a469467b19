// ============================================================================
// pansharp_gain.sv    variance normalization, reciprocal and band gains
// ============================================================================

module pansharp_gain #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 advance,
  input  logic                 back_end_active,

  // configuration snapshot
  input  logic [15:0]          cfg_gain_limit,
  input  logic [31:0]          cfg_var_floor,
  input  logic [15:0]          cfg_default_gain,

  // expanded statistics
  input  logic [35:0]          expanded_var,       // gain stage 2
  input  logic [LANES*37-1:0]  expanded_cov,       // gain stage 7

  // band gains
  output logic [LANES*16-1:0]  gain                // gain stage 10
);

  // SEED(a) = floor(2^31 / (32768 + 256 a + 128) + 1/2)
  function automatic logic [15:0] seed_entry(input int index);
    longint divisor;
    divisor = 64'd32768 + 64'd256 * longint'(index) + 64'd128;
    return 16'((64'd4294967296 + divisor) / (64'd2 * divisor));
  endfunction

  logic [15:0] seed_table [128];

  // pipeline loads, held in the stripe fill
  logic back_end_load;

  assign back_end_load = advance && back_end_active;

  for (genvar index = 0; index < 128; index++) begin : g_seed
    assign seed_table[index] = seed_entry(index);
  end

  // ==========================================================================
  // Stage 3: normalization
  // ==========================================================================

  // v = vare << (35 - p) >> 20, and the covariances take the same shift
  logic [5:0]  leading_zeros;
  logic        var_zero;
  logic [15:0] var_normalized;

  always_comb begin
    leading_zeros = 6'd35;
    for (int position = 0; position < 36; position++) begin
      if (expanded_var[position]) begin
        leading_zeros = 6'(35 - position);
      end
    end
  end

  assign var_zero = (expanded_var == 36'd0);
  assign var_normalized = 16'((expanded_var << leading_zeros) >> 20);

  logic [15:0] value_s3;
  logic [5:0]  shift_s3;
  logic        floor_s3;

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      value_s3 <= var_normalized;
      shift_s3 <= leading_zeros;
      floor_s3 <= var_zero || (expanded_var < {cfg_var_floor, 4'b0000});
    end
  end

  // ==========================================================================
  // Stages 4 to 7: seed and Newton step
  // ==========================================================================

  logic [15:0] value_s4;
  logic [15:0] seed_s4;
  logic [5:0]  shift_s4;
  logic        floor_s4;

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      value_s4 <= value_s3;
      seed_s4 <= seed_table[value_s3[14:8]];
      shift_s4 <= shift_s3;
      floor_s4 <= floor_s3;
    end
  end

  // v * y0 stays within 2^24 of 2^31 for every normalized v, so its low 25
  // bits give 2^31 - x exactly.
  logic [24:0] newton_product;
  logic [24:0] product_s5;
  logic [15:0] seed_s5;
  logic [5:0]  shift_s5;
  logic        floor_s5;

  assign newton_product = 25'(value_s4) * 25'(seed_s4);

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      product_s5 <= newton_product;
      seed_s5 <= seed_s4;
      shift_s5 <= shift_s4;
      floor_s5 <= floor_s4;
    end
  end

  logic [16:0]        difference;
  logic signed [16:0] difference_s6;
  logic [15:0]        seed_s6;
  logic [5:0]         shift_s6;
  logic               floor_s6;

  assign difference = 17'((25'd0 - product_s5) >> 8);

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      difference_s6 <= $signed(difference);
      seed_s6 <= seed_s5;
      shift_s6 <= shift_s5;
      floor_s6 <= floor_s5;
    end
  end

  logic signed [10:0] refinement;
  logic signed [10:0] correction_s7;
  logic [15:0]        seed_s7;
  logic               floor_s7;

  (* keep *) logic [5:0] shift_s7 [LANES];

  assign refinement = 11'((34'($signed({1'b0, seed_s6})) * 34'(difference_s6)) >>> 23);

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      correction_s7 <= refinement;
      seed_s7 <= seed_s6;
      floor_s7 <= floor_s6;
      for (int lane = 0; lane < LANES; lane++) begin
        shift_s7[lane] <= shift_s6;
      end
    end
  end

  // ==========================================================================
  // Stage 8: reciprocal
  // ==========================================================================

  // y1 lies in 32768 to 65535 for every normalized v, so the clamp to 16
  // bits never acts and is left out.
  logic [15:0] reciprocal;
  logic        floor_s8;
  logic        floor_s9;

  (* keep *) logic [15:0] reciprocal_s8 [LANES];

  assign reciprocal = 16'($signed({1'b0, seed_s7}) + correction_s7);

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      floor_s8 <= floor_s7;
      floor_s9 <= floor_s8;
      for (int lane = 0; lane < LANES; lane++) begin
        reciprocal_s8[lane] <= reciprocal;
      end
    end
  end

  // ==========================================================================
  // Band lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // stage 8: q = cove << (35 - p) >> 24, clamped to 16 bits
    logic [36:0] cov;
    logic [15:0] cov_window;
    logic        cov_overflow;
    logic [15:0] scaled_cov_s8;
    logic        positive_s8;

    assign cov = expanded_cov[37 * lane +: 37];
    assign cov_window = 16'(({35'd0, cov[35:0]} << shift_s7[lane]) >> 24);

    always_comb begin
      cov_overflow = 1'b0;
      for (int position = 0; position < 36; position++) begin
        if (cov[position] && (7'(position) + {1'b0, shift_s7[lane]} >= 7'd40)) begin
          cov_overflow = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (back_end_load) begin
        scaled_cov_s8 <= cov_overflow ? 16'hFFFF : cov_window;
        positive_s8 <= !cov[36] && (cov[35:0] != 36'd0);
      end
    end

    // stage 9: gain product
    logic [16:0] gain_product;
    logic [16:0] gain_full_s9;
    logic        positive_s9;

    assign gain_product = 17'((32'(scaled_cov_s8) * 32'(reciprocal_s8[lane])) >> 15);

    always_ff @(posedge clk) begin
      if (back_end_load) begin
        gain_full_s9 <= gain_product;
        positive_s9 <= positive_s8;
      end
    end

    // stage 10: floor first, then sign, then limit
    always_ff @(posedge clk) begin
      if (back_end_load) begin
        if (floor_s9) begin
          gain[16 * lane +: 16] <= cfg_default_gain;
        end else if (!positive_s9) begin
          gain[16 * lane +: 16] <= 16'd0;
        end else if (gain_full_s9 > {1'b0, cfg_gain_limit}) begin
          gain[16 * lane +: 16] <= cfg_gain_limit;
        end else begin
          gain[16 * lane +: 16] <= gain_full_s9[15:0];
        end
      end
    end

  end

endmodule
