// ============================================================================
// pansharp_expn.sv    expansion row reader and bilinear interpolation
// ============================================================================

module pansharp_expn #(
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

  // expansion row writes
  input  logic                 exp_write,
  input  logic [1:0]           exp_select,
  input  logic [7:0]           exp_address,
  input  logic [63:0]          exp_data,

  // u_exp0
  output logic                 exp0_enable,
  output logic                 exp0_write,
  output logic [8:0]           exp0_address,
  output logic [63:0]          exp0_data_in,
  output logic [63:0]          exp0_mask,
  input  logic [63:0]          exp0_data_out,

  // u_exp1
  output logic                 exp1_enable,
  output logic                 exp1_write,
  output logic [8:0]           exp1_address,
  output logic [63:0]          exp1_data_in,
  output logic [63:0]          exp1_mask,
  input  logic [63:0]          exp1_data_out,

  // u_exp2
  output logic                 exp2_enable,
  output logic                 exp2_write,
  output logic [8:0]           exp2_address,
  output logic [63:0]          exp2_data_in,
  output logic [63:0]          exp2_mask,
  input  logic [63:0]          exp2_data_out,

  // expanded values
  output logic [35:0]          expanded_var,       // gain stage 2
  output logic [15:0]          expanded_level2,    // gain stage 2
  output logic [LANES*37-1:0]  expanded_cov,       // gain stage 7
  output logic [LANES*16-1:0]  expanded_ms         // gain stage 11
);

  // Back-end line r is read from front-end position (r + 21, 63) to
  // (r + 22, 62), word w of column x at column 63 + 4x + w. The last word of
  // column x then sits in data_out at column 68 + 4x, where it is
  // interpolated together with the three staged words.
  localparam logic [16:0] READ_LINE_OFFSET   = 17'd21;
  localparam logic [7:0]  READ_FIRST_COLUMN  = 8'd63;
  localparam logic [7:0]  READ_UPDATE_COLUMN = 8'd62;
  localparam logic [7:0]  DATA_UPDATE_COLUMN = 8'd64;

  function automatic logic [1:0] rotate(input logic [1:0] select);
    return (select == 2'd2) ? 2'd0 : select + 2'd1;
  endfunction

  function automatic logic [1:0] rotate_back(input logic [1:0] select);
    return (select == 2'd0) ? 2'd2 : select - 2'd1;
  endfunction

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  logic [16:0] line_ahead;
  logic        line_ahead_valid;
  logic        line_ahead_first;
  logic        line_ahead_last_row;
  logic [1:0]  row_select_ahead;

  logic        read_active;
  logic [1:0]  read_row_select;
  logic [1:0]  read_next_select;
  logic [1:0]  read_phase;

  assign line_ahead = fe_line - READ_LINE_OFFSET;
  assign line_ahead_valid = (fe_line >= READ_LINE_OFFSET)
                         && !(height_known && (line_ahead > {1'b0, last_line}));
  assign line_ahead_first = (fe_line == READ_LINE_OFFSET);
  assign line_ahead_last_row = height_known && (line_ahead[15:2] == last_line[15:2]);

  always_comb begin
    row_select_ahead = read_row_select;
    if (line_ahead_first) begin
      row_select_ahead = 2'd0;
    end else if (line_ahead[1:0] == 2'd0) begin
      row_select_ahead = rotate(read_row_select);
    end
  end

  // row m in u_exp(m mod 3), row m1 after it, or before it at the bottom edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_row_select <= 2'd0;
      read_next_select <= 2'd1;
      read_phase <= 2'd0;
    end else if (advance && (fe_col == READ_UPDATE_COLUMN)) begin
      read_active <= line_ahead_valid;
      read_row_select <= row_select_ahead;
      read_next_select <= line_ahead_last_row ? rotate_back(row_select_ahead) : rotate(row_select_ahead);
      read_phase <= line_ahead[1:0];
    end
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  logic [7:0]  read_address;
  logic [2:0]  read_request;
  logic [2:0]  write_select;
  logic [2:0]  write_request;
  logic [2:0]  memory_enable;
  logic [8:0]  memory_address [3];

  assign read_address = fe_col - READ_FIRST_COLUMN;

  // Line 4m reads row m alone.
  always_comb begin
    for (int memory = 0; memory < 3; memory++) begin
      read_request[memory] = advance && read_active
                          && ((read_row_select == 2'(memory))
                           || ((read_phase != 2'd0) && (read_next_select == 2'(memory))));
      write_select[memory] = exp_write && (exp_select == 2'(memory));
      write_request[memory] = advance && write_select[memory];
      memory_enable[memory] = read_request[memory] || write_request[memory];
      memory_address[memory] = write_select[memory] ? {1'b0, exp_address} : {1'b0, read_address};
    end
  end

  assign exp0_enable = memory_enable[0];
  assign exp0_write = write_select[0];
  assign exp0_address = memory_address[0];
  assign exp0_data_in = exp_data;
  assign exp0_mask = 64'hFFFF_FFFF_FFFF_FFFF;

  assign exp1_enable = memory_enable[1];
  assign exp1_write = write_select[1];
  assign exp1_address = memory_address[1];
  assign exp1_data_in = exp_data;
  assign exp1_mask = 64'hFFFF_FFFF_FFFF_FFFF;

  assign exp2_enable = memory_enable[2];
  assign exp2_write = write_select[2];
  assign exp2_address = memory_address[2];
  assign exp2_data_in = exp_data;
  assign exp2_mask = 64'hFFFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Read data, gain stage 0
  // ==========================================================================

  logic [1:0]  data_row_select;
  logic [1:0]  data_next_select;
  logic [63:0] row_word;
  logic [63:0] next_word;
  logic [3:0]  line_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_row_select <= 2'd0;
      data_next_select <= 2'd1;
    end else if (advance && (fe_col == DATA_UPDATE_COLUMN)) begin
      data_row_select <= read_row_select;
      data_next_select <= read_next_select;
    end
  end

  always_comb begin
    case (data_row_select)
      2'd1:    row_word = exp1_data_out;
      2'd2:    row_word = exp2_data_out;
      default: row_word = exp0_data_out;
    endcase
    case (data_next_select)
      2'd1:    next_word = exp1_data_out;
      2'd2:    next_word = exp2_data_out;
      default: next_word = exp0_data_out;
    endcase
  end

  assign line_weight = 4'b0001 << read_phase;

  // words 0 to 2 staged, word 3 taken from data_out
  // The staged words and the interpolators load in the back-end window only.
  logic [59:0]  row_ms_word;
  logic [127:0] row_stats_words;
  logic [59:0]  next_ms_word;
  logic [127:0] next_stats_words;
  logic         back_end_load;

  assign back_end_load = advance && back_end_active;

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      case (fe_col[1:0])
        2'd1: begin
          row_ms_word <= row_word[59:0];
          next_ms_word <= next_word[59:0];
        end
        2'd2: begin
          row_stats_words[63:0] <= row_word;
          next_stats_words[63:0] <= next_word;
        end
        2'd3: begin
          row_stats_words[127:64] <= row_word;
          next_stats_words[127:64] <= next_word;
        end
        default: begin
        end
      endcase
    end
  end

  logic [163:0] row_stats;
  logic [163:0] next_stats;

  assign row_stats = {row_word[35:0], row_stats_words};
  assign next_stats = {next_word[35:0], next_stats_words};

  // ==========================================================================
  // Variance and level-2 pan, gain stage 2
  // ==========================================================================

  pansharp_expn_interp #(
    .WIDTH  (32),
    .SIGNED (1'b0),
    .HOLDS  (0)
  ) u_var (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .back_end_active (back_end_active),
    .fe_col          (fe_col),
    .line_weight     (line_weight),
    .row_sample      (row_stats[31:0]),
    .next_row_sample (next_stats[31:0]),
    .expanded        (expanded_var)
  );

  pansharp_expn_interp #(
    .WIDTH  (12),
    .SIGNED (1'b0),
    .HOLDS  (0)
  ) u_level2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .back_end_active (back_end_active),
    .fe_col          (fe_col),
    .line_weight     (line_weight),
    .row_sample      (row_ms_word[59:48]),
    .next_row_sample (next_ms_word[59:48]),
    .expanded        (expanded_level2)
  );

  // ==========================================================================
  // Band lanes
  // ==========================================================================

  // Covariances are needed in gain stage 7 and MS in stage 11, so their
  // columns wait one and two column periods before interpolation instead of
  // passing pixel by pixel through the gain path.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [32:0] row_cov;
    logic [32:0] next_cov;
    logic [11:0] row_ms;
    logic [11:0] next_ms;

    // bands 2 band_pass + lane on two lanes
    if (LANES == 2) begin : g_pass
      assign row_cov = band_pass ? row_stats[32 + 33 * (lane + 2) +: 33] : row_stats[32 + 33 * lane +: 33];
      assign next_cov = band_pass ? next_stats[32 + 33 * (lane + 2) +: 33] : next_stats[32 + 33 * lane +: 33];
      assign row_ms = band_pass ? row_ms_word[12 * (lane + 2) +: 12] : row_ms_word[12 * lane +: 12];
      assign next_ms = band_pass ? next_ms_word[12 * (lane + 2) +: 12] : next_ms_word[12 * lane +: 12];
    end else begin : g_all
      assign row_cov = row_stats[32 + 33 * lane +: 33];
      assign next_cov = next_stats[32 + 33 * lane +: 33];
      assign row_ms = row_ms_word[12 * lane +: 12];
      assign next_ms = next_ms_word[12 * lane +: 12];
    end

    pansharp_expn_interp #(
      .WIDTH  (33),
      .SIGNED (1'b1),
      .HOLDS  (1)
    ) u_cov (
      .clk             (clk),
      .rst_n           (rst_n),
      .advance         (advance),
      .back_end_active (back_end_active),
      .fe_col          (fe_col),
      .line_weight     (line_weight),
      .row_sample      (row_cov),
      .next_row_sample (next_cov),
      .expanded        (expanded_cov[37 * lane +: 37])
    );

    pansharp_expn_interp #(
      .WIDTH  (12),
      .SIGNED (1'b0),
      .HOLDS  (2)
    ) u_ms (
      .clk             (clk),
      .rst_n           (rst_n),
      .advance         (advance),
      .back_end_active (back_end_active),
      .fe_col          (fe_col),
      .line_weight     (line_weight),
      .row_sample      (row_ms),
      .next_row_sample (next_ms),
      .expanded        (expanded_ms[16 * lane +: 16])
    );

  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The row writer never touches a memory in the advance that reads it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read_request & write_request) == 3'd0);
      assert (!read_active || (read_row_select != read_next_select));
      assert ((read_row_select != 2'd3) && (read_next_select != 2'd3));
      assert ((LANES == 2) || !band_pass);
    end
  end

endmodule
