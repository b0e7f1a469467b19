// ============================================================================
// pansharp_regr.sv    MS writer, column sums and regression statistics
// ============================================================================

module pansharp_regr #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [16:0] fe_line,
  input  logic [7:0]  fe_col,
  input  logic        fe_real,
  input  logic        stripe_start,
  input  logic        height_known,
  input  logic [15:0] last_line,
  input  logic        band_pass,

  // level-2 samples
  input  logic        l2_valid,
  input  logic [11:0] l2_data,

  // MS FIFO head
  input  logic [47:0] ms_head,
  input  logic        ms_head_valid,
  output logic        ms_pop,

  // u_win
  output logic        win_enable,
  output logic        win_write,
  output logic [8:0]  win_address,
  output logic [63:0] win_data_in,
  output logic [63:0] win_mask,
  input  logic [63:0] win_data_out,

  // u_csum
  output logic        csum_enable,
  output logic        csum_write,
  output logic [8:0]  csum_address,
  output logic [63:0] csum_data_in,
  output logic [63:0] csum_mask,
  input  logic [63:0] csum_data_out,

  // expansion row writes
  output logic        exp_write,
  output logic [1:0]  exp_select,
  output logic [7:0]  exp_address,
  output logic [63:0] exp_data,

  output logic [13:0] ms_rows
);

  // ==========================================================================
  // Sizes and layouts
  // ==========================================================================

  // Each multiplier takes one product per advance. A row or a window
  // column needs LANES + 1 products, which take two advances.
  localparam int MULTIPLIERS = (LANES + 2) / 2;

  localparam logic [63:0] MS_MASK = 64'h0000_FFFF_FFFF_FFFF;
  localparam logic [63:0] L2_MASK = 64'h0FFF_0000_0000_0000;

  // Column-sum words, four-row sums of 14 and 26 bits:
  //   word 0 (u_win 384 + n)    Sp [13:0], Spp [39:14], Sm_0 [53:40]
  //   word 1 (u_csum n)         Smp_b for b + 1 < MULTIPLIERS, 26 bits each
  //   word 2 (u_csum 64 + n)    Sm_b for b >= 1, 14 bits each
  //   word 3 (u_csum 128 + n)   Smp_b for b + 1 >= MULTIPLIERS, 26 bits each
  // Every field of a word is needed in the same advance of the burst and is
  // final in the same advance of the rebuild.
  localparam logic [2:0] SUM_ROW = 3'd6;

  // ==========================================================================
  // Row groups
  // ==========================================================================

  // Group R holds lines 4R + 9 to 4R + 12: the burst of level-2 row R on
  // its first line, the burst's tail and the column-sum rebuild.
  logic [2:0]  group_slot;    // R mod 6
  logic [1:0]  group_third;   // R mod 3
  logic [1:0]  group_count;   // R, held at 3 from then on
  logic        group_end;

  assign group_end = (fe_col == 8'd255) && (fe_line[1:0] == 2'd0) && (fe_line >= 17'd12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_slot <= 3'd0;
      group_third <= 2'd0;
      group_count <= 2'd0;
    end else if (advance && stripe_start) begin
      group_slot <= 3'd0;
      group_third <= 2'd0;
      group_count <= 2'd0;
    end else if (advance && group_end) begin
      group_slot <= (group_slot == 3'd5) ? 3'd0 : group_slot + 3'd1;
      group_third <= (group_third == 2'd2) ? 2'd0 : group_third + 2'd1;
      if (group_count != 2'd3) begin
        group_count <= group_count + 2'd1;
      end
    end
  end

  // group kind, where group M starts 10 lines after last_line = 4M - 1
  logic [16:0] line_offset;
  logic        group_valid;
  logic        group_real;
  logic        group_first_virtual;
  logic        group_second_virtual;
  logic        group_stats;
  logic        group_rebuild;
  logic        group_four_rows;

  assign line_offset = fe_line - {1'b0, last_line};
  assign group_valid = (fe_line >= 17'd9);
  assign group_real = group_valid && !(height_known && (line_offset >= 17'd10));
  assign group_first_virtual = height_known && (line_offset >= 17'd10) && (line_offset <= 17'd13);
  assign group_second_virtual = height_known && (line_offset >= 17'd14) && (line_offset <= 17'd17);
  assign group_stats = (group_real || group_first_virtual || group_second_virtual) && (group_count >= 2'd2);
  assign group_rebuild = (group_real || group_first_virtual) && (group_count != 2'd0);
  assign group_four_rows = (group_count >= 2'd2);

  function automatic logic [2:0] slot_back(input logic [2:0] slot, input logic [2:0] back);
    logic [3:0] sum;
    sum = {1'b0, slot} + 4'd6 - {1'b0, back};
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  function automatic logic [1:0] third_ahead(input logic [1:0] third, input logic [1:0] ahead);
    logic [2:0] sum;
    sum = {1'b0, third} + {1'b0, ahead};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // slot of the new row: R, or the mirrored rows M - 2 and M - 3
  logic [2:0] new_row_slot;

  always_comb begin
    new_row_slot = group_slot;
    if (group_first_virtual) begin
      new_row_slot = slot_back(group_slot, 3'd2);
    end else if (group_second_virtual) begin
      new_row_slot = slot_back(group_slot, 3'd4);
    end
  end

  // rebuild rows, R - 1 first because it is also copied to u_exp
  //   R = 1:        R - 1, R,     R
  //   R = 2:        R - 1, R - 1, R - 2, R
  //   R = 3 to M-1: R - 1, R - 3, R - 2, R
  //   R = M:        R - 1, R - 3, R - 2, R - 2
  logic [2:0] rebuild_slot [4];

  always_comb begin
    rebuild_slot[0] = slot_back(group_slot, 3'd1);
    rebuild_slot[1] = slot_back(group_slot, 3'd3);
    rebuild_slot[2] = slot_back(group_slot, 3'd2);
    rebuild_slot[3] = group_slot;
    if (group_count == 2'd1) begin
      rebuild_slot[1] = group_slot;
      rebuild_slot[2] = group_slot;
    end else if (group_count == 2'd2) begin
      rebuild_slot[1] = slot_back(group_slot, 3'd1);
    end
    if (group_first_virtual) begin
      rebuild_slot[3] = slot_back(group_slot, 3'd2);
    end
  end

  // ==========================================================================
  // MS writer
  // ==========================================================================

  logic [13:0] write_row;
  logic [5:0]  write_column;
  logic [2:0]  write_slot;
  logic        write_ready;
  logic        write_now;
  logic        scheduled_win;

  // Row R waits for line 4R + 1 because its slot holds row R - 6 until the
  // rebuild of group R - 3 ends on line 4R.
  assign write_ready = ms_head_valid
                    && (fe_line >= {1'b0, write_row, 2'b01})
                    && (fe_real || (write_row <= last_line[15:2]));
  assign write_now = write_ready && !scheduled_win;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= 14'd0;
      write_column <= 6'd0;
      write_slot <= 3'd0;
    end else if (advance && stripe_start) begin
      write_row <= 14'd0;
      write_column <= 6'd0;
      write_slot <= 3'd0;
    end else if (write_now) begin
      write_column <= write_column + 6'd1;
      if (write_column == 6'd63) begin
        write_row <= write_row + 14'd1;
        write_slot <= (write_slot == 3'd5) ? 3'd0 : write_slot + 3'd1;
      end
    end
  end

  assign ms_rows = write_row;
  assign ms_pop = write_now;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Position within the group, 0 at (4R + 9, 0). Every strobe and request
  // below is decoded for the next advance and registered, so it is held
  // through stalls and acts in that advance.
  logic [9:0] position;
  logic [9:0] next_position;
  logic [7:0] quad;
  logic [1:0] phase;
  logic [6:0] octet;
  logic [2:0] step;

  assign position = {fe_line[1:0] - 2'd1, fe_col};
  assign next_position = position + 10'd1;
  assign quad = next_position[9:2];
  assign phase = next_position[1:0];
  assign octet = next_position[9:3];
  assign step = next_position[2:0];

  function automatic logic quad_from(input logic [7:0] value, input logic [7:0] first);
    return (value >= first) && (value <= first + 8'd63);
  endfunction

  // burst columns by event, each 4 advances apart
  logic       burst_new_read;
  logic       burst_sum_read;
  logic       burst_row_load;
  logic       burst_l2_write;
  logic       burst_row_first;
  logic       burst_row_second;
  logic       burst_form_a;
  logic       burst_form_b;
  logic       burst_form_c;
  logic       burst_window;
  logic       burst_stat_first;
  logic       burst_stat_second;
  logic       burst_use_first;
  logic       burst_use_second;
  logic [2:0] burst_exp_word;
  logic [5:0] new_column;
  logic [5:0] sum_column;
  logic [5:0] window_column;
  logic [5:0] exp_column;
  logic [5:0] use_column;

  assign new_column = 6'(quad - 8'd4);
  assign sum_column = 6'(quad - 8'd5);
  assign window_column = 6'(quad - 8'd8);
  assign exp_column = 6'(quad - 8'd10);
  assign use_column = 6'(quad - 8'd9);

  // Column k: new row read at 4k + 19, L2(R, k) at 4k + 21, sums formed
  // at 4k + 23 to 4k + 25. Window column n = k - 2 at 4n + 35, written to
  // u_exp at 4n + 39 to 4n + 41. Phase 1 of u_win is left to the MS writer.
  assign burst_new_read = group_stats && (phase == 2'd3) && quad_from(quad, 8'd4);
  assign burst_sum_read = group_stats && (phase == 2'd0) && quad_from(quad, 8'd5);
  assign burst_row_load = group_stats && (phase == 2'd1) && quad_from(quad, 8'd5);
  assign burst_l2_write = group_real && (phase == 2'd2) && quad_from(quad, 8'd5);
  assign burst_row_first = group_stats && (phase == 2'd2) && quad_from(quad, 8'd5);
  assign burst_row_second = group_stats && (phase == 2'd3) && quad_from(quad, 8'd5);
  assign burst_form_a = burst_row_second;
  assign burst_form_b = group_stats && (phase == 2'd0) && quad_from(quad, 8'd6);
  assign burst_form_c = group_stats && (phase == 2'd1) && quad_from(quad, 8'd6);
  assign burst_window = group_stats && (phase == 2'd3) && quad_from(quad, 8'd8);
  assign burst_stat_first = group_stats && (phase == 2'd0) && quad_from(quad, 8'd9);
  assign burst_stat_second = group_stats && (phase == 2'd1) && quad_from(quad, 8'd9);
  assign burst_use_first = group_stats && (phase == 2'd2) && quad_from(quad, 8'd9);
  assign burst_use_second = group_stats && (phase == 2'd3) && quad_from(quad, 8'd9);

  always_comb begin
    burst_exp_word = 3'd0;
    if (group_stats && (phase == 2'd3) && quad_from(quad, 8'd9)) begin
      burst_exp_word = 3'b001;
    end else if (group_stats && (phase == 2'd0) && quad_from(quad, 8'd10)) begin
      burst_exp_word = 3'b010;
    end else if (group_stats && (phase == 2'd1) && quad_from(quad, 8'd10)) begin
      burst_exp_word = 3'b100;
    end
  end

  // Rebuild columns are 8 advances apart from (4R + 10, 64). Row j of a
  // column is read at step 2j and loaded at 2j + 2, its linear terms are
  // added two steps later and its products three and four steps later.
  // The previous column finishes in steps 0 to 4 and is written back in
  // steps 5 to 7.
  logic       rebuild_current;
  logic       rebuild_previous;
  logic [5:0] current_column;
  logic [5:0] previous_column;

  assign rebuild_current = group_rebuild && (octet >= 7'd40) && (octet <= 7'd103);
  assign rebuild_previous = group_rebuild && (octet >= 7'd41) && (octet <= 7'd104);
  assign current_column = 6'(octet - 7'd40);
  assign previous_column = 6'(octet - 7'd41);

  logic       rebuild_read;
  logic [1:0] rebuild_row;
  logic       rebuild_row_load;
  logic       rebuild_row_first;
  logic       rebuild_row_second;
  logic       rebuild_linear;
  logic       rebuild_products_first;
  logic       rebuild_products_second;
  logic       rebuild_linear_zero;
  logic       rebuild_first_zero;
  logic       rebuild_second_zero;
  logic       rebuild_copy;
  logic       rebuild_sum_write;
  logic [1:0] rebuild_csum_word;

  always_comb begin
    rebuild_read = 1'b0;
    rebuild_row = 2'd0;
    rebuild_row_load = 1'b0;
    rebuild_row_first = 1'b0;
    rebuild_row_second = 1'b0;
    rebuild_linear = 1'b0;
    rebuild_products_first = 1'b0;
    rebuild_products_second = 1'b0;
    rebuild_linear_zero = 1'b0;
    rebuild_first_zero = 1'b0;
    rebuild_second_zero = 1'b0;
    rebuild_copy = 1'b0;
    rebuild_sum_write = 1'b0;
    rebuild_csum_word = 2'd0;
    case (step)
      3'd0: begin
        rebuild_read = rebuild_current;
        rebuild_row = 2'd0;
        rebuild_row_load = rebuild_previous && group_four_rows;
        rebuild_row_second = rebuild_previous;
        rebuild_linear = rebuild_previous;
        rebuild_products_second = rebuild_previous;
      end
      3'd1: begin
        rebuild_row_first = rebuild_previous && group_four_rows;
        rebuild_products_first = rebuild_previous;
      end
      3'd2: begin
        rebuild_read = rebuild_current;
        rebuild_row = 2'd1;
        rebuild_row_load = rebuild_current;
        rebuild_row_second = rebuild_previous && group_four_rows;
        rebuild_linear = rebuild_previous && group_four_rows;
        rebuild_products_second = rebuild_previous;
      end
      3'd3: begin
        rebuild_row_first = rebuild_current;
        rebuild_copy = rebuild_current;
        rebuild_products_first = rebuild_previous && group_four_rows;
      end
      3'd4: begin
        rebuild_read = rebuild_current;
        rebuild_row = 2'd2;
        rebuild_row_load = rebuild_current;
        rebuild_row_second = rebuild_current;
        rebuild_linear = rebuild_current;
        rebuild_linear_zero = 1'b1;
        rebuild_products_second = rebuild_previous && group_four_rows;
      end
      3'd5: begin
        rebuild_row_first = rebuild_current;
        rebuild_products_first = rebuild_current;
        rebuild_first_zero = 1'b1;
        rebuild_sum_write = rebuild_previous;
        rebuild_csum_word = 2'd2;
      end
      3'd6: begin
        rebuild_read = rebuild_current && group_four_rows;
        rebuild_row = 2'd3;
        rebuild_row_load = rebuild_current;
        rebuild_row_second = rebuild_current;
        rebuild_linear = rebuild_current;
        rebuild_products_second = rebuild_current;
        rebuild_second_zero = 1'b1;
        rebuild_csum_word = 2'd1;
      end
      default: begin
        rebuild_row_first = rebuild_current;
        rebuild_products_first = rebuild_current;
        rebuild_csum_word = 2'd3;
      end
    endcase
  end

  // ==========================================================================
  // Registered strobes
  // ==========================================================================

  logic       row_load;
  logic       row_from_l2;
  logic       operand_row_first;
  logic       operand_row_second;
  logic       operand_stat_first;
  logic       operand_stat_second;
  logic       sum_linear_a;
  logic       sum_linear_b;
  logic       sum_products_first;
  logic       sum_products_second;
  logic       sum_from_memory;
  logic       sum_double;
  logic       linear_zero;
  logic       first_zero;
  logic       second_zero;
  logic       shift_columns;
  logic       window_load;
  logic [2:0] window_double;
  logic [1:0] window_enable;
  logic       stat_use_first;
  logic       stat_use_second;

  // Window weights of columns n + 2 down to n - 2. Mirrored columns count
  // twice, and only the three newest can be doubled and the two oldest
  // left out.
  logic [2:0] weight_double;
  logic [1:0] weight_enable;

  always_comb begin
    case (window_column)
      6'd0: begin
        weight_double = 3'b011;
        weight_enable = 2'b00;
      end
      6'd1: begin
        weight_double = 3'b100;
        weight_enable = 2'b01;
      end
      6'd62: begin
        weight_double = 3'b010;
        weight_enable = 2'b01;
      end
      6'd63: begin
        weight_double = 3'b110;
        weight_enable = 2'b00;
      end
      default: begin
        weight_double = 3'b000;
        weight_enable = 2'b11;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_load <= 1'b0;
      row_from_l2 <= 1'b0;
      operand_row_first <= 1'b0;
      operand_row_second <= 1'b0;
      operand_stat_first <= 1'b0;
      operand_stat_second <= 1'b0;
      sum_linear_a <= 1'b0;
      sum_linear_b <= 1'b0;
      sum_products_first <= 1'b0;
      sum_products_second <= 1'b0;
      sum_from_memory <= 1'b0;
      sum_double <= 1'b0;
      linear_zero <= 1'b0;
      first_zero <= 1'b0;
      second_zero <= 1'b0;
      shift_columns <= 1'b0;
      window_load <= 1'b0;
      window_double <= 3'd0;
      window_enable <= 2'd0;
      stat_use_first <= 1'b0;
      stat_use_second <= 1'b0;
    end else if (advance) begin
      row_load <= burst_row_load || rebuild_row_load;
      row_from_l2 <= burst_row_load && group_real;
      operand_row_first <= burst_row_first || rebuild_row_first;
      operand_row_second <= burst_row_second || rebuild_row_second;
      operand_stat_first <= burst_stat_first;
      operand_stat_second <= burst_stat_second;
      sum_linear_a <= burst_form_a || rebuild_linear;
      sum_linear_b <= burst_form_b || rebuild_linear;
      sum_products_first <= burst_form_b || rebuild_products_first;
      sum_products_second <= burst_form_c || rebuild_products_second;
      sum_from_memory <= burst_form_a || burst_form_b || burst_form_c;
      sum_double <= (group_count == 2'd2) && (burst_form_a || burst_form_b || burst_form_c);
      linear_zero <= rebuild_linear_zero;
      first_zero <= rebuild_first_zero;
      second_zero <= rebuild_second_zero;
      shift_columns <= burst_form_a;
      window_load <= burst_window;
      window_double <= weight_double;
      window_enable <= weight_enable;
      stat_use_first <= burst_use_first;
      stat_use_second <= burst_use_second;
    end
  end

  // ==========================================================================
  // Row operands and multipliers
  // ==========================================================================

  logic [11:0] row_l;
  logic [11:0] row_b [LANES];
  logic [11:0] lane_band [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_band
    if (LANES == 2) begin : g_two_pass
      assign lane_band[lane] = band_pass ? win_data_out[12 * (lane + 2) +: 12] : win_data_out[12 * lane +: 12];
    end else begin : g_one_pass
      assign lane_band[lane] = win_data_out[12 * lane +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && row_load) begin
      row_l <= row_from_l2 ? l2_data : win_data_out[59:48];
      for (int lane = 0; lane < LANES; lane++) begin
        row_b[lane] <= lane_band[lane];
      end
    end
  end

  // window sums, loaded at the window step
  logic [16:0] window_sp;
  logic [28:0] window_spp;
  logic [16:0] window_sm  [LANES];
  logic [28:0] window_smp [LANES];

  // Every multiplier shares its second operand (L or Sp). Product index
  // 0 is the square, index b + 1 belongs to band lane b.
  logic [16:0] operand_x [MULTIPLIERS];
  logic [16:0] operand_y;
  logic [32:0] product   [MULTIPLIERS];

  function automatic logic [16:0] row_operand(input int index, input logic [11:0] l,
                                              input logic [11:0] bands [LANES]);
    if (index == 0) begin
      return {5'd0, l};
    end else if (index <= LANES) begin
      return {5'd0, bands[index - 1]};
    end
    return 17'd0;
  endfunction

  function automatic logic [16:0] stat_operand(input int index, input logic [16:0] sp,
                                               input logic [16:0] sm [LANES]);
    if (index == 0) begin
      return sp;
    end else if (index <= LANES) begin
      return sm[index - 1];
    end
    return 17'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      if (operand_row_first || operand_row_second) begin
        operand_y <= {5'd0, row_l};
      end else if (operand_stat_first || operand_stat_second) begin
        operand_y <= window_sp;
      end
      for (int index = 0; index < MULTIPLIERS; index++) begin
        if (operand_row_first) begin
          operand_x[index] <= row_operand(index, row_l, row_b);
        end else if (operand_row_second) begin
          operand_x[index] <= row_operand(index + MULTIPLIERS, row_l, row_b);
        end else if (operand_stat_first) begin
          operand_x[index] <= stat_operand(index, window_sp, window_sm);
        end else if (operand_stat_second) begin
          operand_x[index] <= stat_operand(index + MULTIPLIERS, window_sp, window_sm);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int index = 0; index < MULTIPLIERS; index++) begin
        product[index] <= operand_x[index] * operand_y;
      end
    end
  end

  // ==========================================================================
  // Column sums
  // ==========================================================================

  // Entry 0 is the column being formed in the burst and the accumulator of
  // the rebuild. Entries 1 to 4 hold the four columns before it.
  logic [14:0] column_sp  [5];
  logic [26:0] column_spp [5];
  logic [14:0] column_sm  [5][LANES];
  logic [26:0] column_smp [5][LANES];

  // new terms, doubled in the burst of row 2
  logic [14:0] term_sp;
  logic [26:0] term_spp;
  logic [14:0] term_sm  [LANES];
  logic [26:0] term_smp [LANES];

  always_comb begin
    term_sp = sum_double ? {2'd0, row_l, 1'b0} : {3'd0, row_l};
    term_spp = sum_double ? {2'd0, product[0][23:0], 1'b0} : {3'd0, product[0][23:0]};
    for (int lane = 0; lane < LANES; lane++) begin
      term_sm[lane] = sum_double ? {2'd0, row_b[lane], 1'b0} : {3'd0, row_b[lane]};
      if (lane + 1 < MULTIPLIERS) begin
        term_smp[lane] = sum_double ? {2'd0, product[lane + 1][23:0], 1'b0}
                                   : {3'd0, product[lane + 1][23:0]};
      end else begin
        term_smp[lane] = sum_double ? {2'd0, product[lane + 1 - MULTIPLIERS][23:0], 1'b0}
                                    : {3'd0, product[lane + 1 - MULTIPLIERS][23:0]};
      end
    end
  end

  // base of each sum: the stored four-row sum in the burst, zero for the
  // first row of the rebuild, else the sum so far
  logic [14:0] base_sp;
  logic [26:0] base_spp;
  logic [14:0] base_sm  [LANES];
  logic [26:0] base_smp [LANES];

  always_comb begin
    base_sp = linear_zero ? 15'd0 : column_sp[0];
    base_spp = first_zero ? 27'd0 : column_spp[0];
    if (sum_from_memory) begin
      base_sp = {1'b0, win_data_out[13:0]};
      base_spp = {1'b0, win_data_out[39:14]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      base_sm[lane] = linear_zero ? 15'd0 : column_sm[0][lane];
      if (lane + 1 < MULTIPLIERS) begin
        base_smp[lane] = first_zero ? 27'd0 : column_smp[0][lane];
      end else begin
        base_smp[lane] = second_zero ? 27'd0 : column_smp[0][lane];
      end
      if (sum_from_memory) begin
        if (lane == 0) begin
          base_sm[lane] = {1'b0, win_data_out[53:40]};
        end else begin
          base_sm[lane] = {1'b0, csum_data_out[14 * (lane - 1) +: 14]};
        end
        if (lane + 1 < MULTIPLIERS) begin
          base_smp[lane] = {1'b0, csum_data_out[26 * lane +: 26]};
        end else begin
          base_smp[lane] = {1'b0, csum_data_out[26 * (lane + 1 - MULTIPLIERS) +: 26]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (shift_columns) begin
        for (int entry = 4; entry > 0; entry--) begin
          column_sp[entry] <= column_sp[entry - 1];
          column_spp[entry] <= column_spp[entry - 1];
          column_sm[entry] <= column_sm[entry - 1];
          column_smp[entry] <= column_smp[entry - 1];
        end
      end
      if (sum_linear_b) begin
        column_sp[0] <= base_sp + term_sp;
      end
      if (sum_products_first) begin
        column_spp[0] <= base_spp + term_spp;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if ((lane == 0) ? sum_linear_b : sum_linear_a) begin
          column_sm[0][lane] <= base_sm[lane] + term_sm[lane];
        end
        if ((lane + 1 < MULTIPLIERS) ? sum_products_first : sum_products_second) begin
          column_smp[0][lane] <= base_smp[lane] + term_smp[lane];
        end
      end
    end
  end

  // four-row sums leaving in the rebuild
  logic [63:0] sum_word [4];

  always_comb begin
    sum_word[0] = {10'd0, column_sm[0][0][13:0], column_spp[0][25:0], column_sp[0][13:0]};
    sum_word[1] = 64'd0;
    sum_word[2] = 64'd0;
    sum_word[3] = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane >= 1) begin
        sum_word[2][14 * (lane - 1) +: 14] = column_sm[0][lane][13:0];
      end
      if (lane + 1 < MULTIPLIERS) begin
        sum_word[1][26 * lane +: 26] = column_smp[0][lane][25:0];
      end else begin
        sum_word[3][26 * (lane + 1 - MULTIPLIERS) +: 26] = column_smp[0][lane][25:0];
      end
    end
  end

  // ==========================================================================
  // Window and statistics
  // ==========================================================================

  function automatic logic [16:0] weigh_sum(input logic [14:0] value, input logic twice);
    return twice ? {1'b0, value, 1'b0} : {2'd0, value};
  endfunction

  function automatic logic [28:0] weigh_square(input logic [26:0] value, input logic twice);
    return twice ? {1'b0, value, 1'b0} : {2'd0, value};
  endfunction

  logic [16:0] next_window_sp;
  logic [28:0] next_window_spp;
  logic [16:0] next_window_sm  [LANES];
  logic [28:0] next_window_smp [LANES];

  always_comb begin
    next_window_sp = 17'd0;
    next_window_spp = 29'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_window_sm[lane] = 17'd0;
      next_window_smp[lane] = 29'd0;
    end
    for (int entry = 0; entry < 3; entry++) begin
      next_window_sp = next_window_sp + weigh_sum(column_sp[entry], window_double[entry]);
      next_window_spp = next_window_spp + weigh_square(column_spp[entry], window_double[entry]);
      for (int lane = 0; lane < LANES; lane++) begin
        next_window_sm[lane] = next_window_sm[lane]
                             + weigh_sum(column_sm[entry][lane], window_double[entry]);
        next_window_smp[lane] = next_window_smp[lane]
                              + weigh_square(column_smp[entry][lane], window_double[entry]);
      end
    end
    for (int entry = 3; entry < 5; entry++) begin
      if (window_enable[entry - 3]) begin
        next_window_sp = next_window_sp + {2'd0, column_sp[entry]};
        next_window_spp = next_window_spp + {2'd0, column_spp[entry]};
        for (int lane = 0; lane < LANES; lane++) begin
          next_window_sm[lane] = next_window_sm[lane] + {2'd0, column_sm[entry][lane]};
          next_window_smp[lane] = next_window_smp[lane] + {2'd0, column_smp[entry][lane]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && window_load) begin
      window_sp <= next_window_sp;
      window_spp <= next_window_spp;
      window_sm <= next_window_sm;
      window_smp <= next_window_smp;
    end
  end

  // 25 S - product, kept to 33 bits: var and cov_b are known to fit, so
  // the wrap of the wider terms cancels
  function automatic logic [32:0] moment(input logic [28:0] square_sum, input logic [32:0] term);
    logic [32:0] wide;
    wide = {4'd0, square_sum};
    return (wide << 4) + (wide << 3) + wide - term;
  endfunction

  // Each multiplier's product goes through its own moment unit: var and
  // the first covariances at the first use, the rest at the second.
  logic [32:0] result [MULTIPLIERS];

  always_comb begin
    for (int index = 0; index < MULTIPLIERS; index++) begin
      result[index] = 33'd0;
      if (stat_use_second) begin
        if (index + MULTIPLIERS <= LANES) begin
          result[index] = moment(window_smp[index + MULTIPLIERS - 1], product[index]);
        end
      end else if (index == 0) begin
        result[index] = moment(window_spp, product[index]);
      end else if (index <= LANES) begin
        result[index] = moment(window_smp[index - 1], product[index]);
      end
    end
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  logic        win_request;
  logic        win_request_write;
  logic        win_request_full;
  logic [8:0]  win_request_address;
  logic [59:0] win_request_data;
  logic        csum_request;
  logic        csum_request_write;
  logic [8:0]  csum_request_address;
  logic [51:0] csum_request_data;

  logic       next_win_request;
  logic       next_win_write;
  logic       next_win_full;
  logic [8:0] next_win_address;
  logic       next_csum_request;
  logic       next_csum_write;
  logic [8:0] next_csum_address;

  always_comb begin
    next_win_request = 1'b0;
    next_win_write = 1'b0;
    next_win_full = 1'b0;
    next_win_address = {SUM_ROW, sum_column};
    if (burst_new_read) begin
      next_win_request = 1'b1;
      next_win_address = {new_row_slot, new_column};
    end else if (burst_sum_read) begin
      next_win_request = 1'b1;
      next_win_address = {SUM_ROW, sum_column};
    end else if (burst_l2_write) begin
      next_win_request = 1'b1;
      next_win_write = 1'b1;
      next_win_address = {group_slot, sum_column};
    end else if (rebuild_read) begin
      next_win_request = 1'b1;
      next_win_address = {rebuild_slot[rebuild_row], current_column};
    end else if (rebuild_sum_write) begin
      next_win_request = 1'b1;
      next_win_write = 1'b1;
      next_win_full = 1'b1;
      next_win_address = {SUM_ROW, previous_column};
    end
  end

  // u_csum: burst reads of words 2, 1, 3 at phases 1 to 3, rebuild writes
  // of words 2, 1, 3 at steps 5 to 7
  always_comb begin
    next_csum_request = 1'b0;
    next_csum_write = 1'b0;
    next_csum_address = {1'b0, 2'd0, sum_column};
    if (group_stats && quad_from(quad, 8'd5) && (phase != 2'd0)) begin
      next_csum_request = 1'b1;
      case (phase)
        2'd1:    next_csum_address = {1'b0, 2'd1, sum_column};
        2'd2:    next_csum_address = {1'b0, 2'd0, sum_column};
        default: next_csum_address = {1'b0, 2'd2, sum_column};
      endcase
    end else if (rebuild_previous && (step >= 3'd5)) begin
      next_csum_request = 1'b1;
      next_csum_write = 1'b1;
      next_csum_address = {1'b0, 2'(rebuild_csum_word - 2'd1), previous_column};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_request <= 1'b0;
      win_request_write <= 1'b0;
      win_request_full <= 1'b0;
      win_request_address <= 9'd0;
      csum_request <= 1'b0;
      csum_request_write <= 1'b0;
      csum_request_address <= 9'd0;
    end else if (advance) begin
      win_request <= next_win_request;
      win_request_write <= next_win_write;
      win_request_full <= next_win_full;
      win_request_address <= next_win_address;
      csum_request <= next_csum_request;
      csum_request_write <= next_csum_write;
      csum_request_address <= next_csum_address;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (burst_l2_write) begin
        win_request_data <= {l2_data, 48'd0};
      end else if (rebuild_sum_write) begin
        win_request_data <= sum_word[0][59:0];
      end
      if (rebuild_previous && (step >= 3'd5)) begin
        csum_request_data <= sum_word[rebuild_csum_word][51:0];
      end
    end
  end

  // MS writes take every cycle that the schedule leaves free
  assign scheduled_win = advance && win_request;

  assign win_enable = scheduled_win || write_now;
  assign win_write = scheduled_win ? win_request_write : 1'b1;
  assign win_address = scheduled_win ? win_request_address : {write_slot, write_column};
  assign win_data_in = scheduled_win ? {4'd0, win_request_data} : {16'd0, ms_head};
  assign win_mask = !scheduled_win ? MS_MASK : (win_request_full ? 64'hFFFF_FFFF_FFFF_FFFF : L2_MASK);

  assign csum_enable = advance && csum_request;
  assign csum_write = csum_request_write;
  assign csum_address = csum_request_address;
  assign csum_data_in = {12'd0, csum_request_data};
  assign csum_mask = 64'hFFFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Expansion row writes
  // ==========================================================================

  // Words 1 to 3 hold {cov_3, cov_2, cov_1, cov_0, var}. Word 1 leaves
  // straight from the first use and word 2 from the second, so only the
  // covariance bits of later words are held.
  logic [63:0] statistics_word [3];

  if (LANES == 4) begin : g_four_lanes
    logic [33:0] held_first;
    logic [35:0] held_second;

    always_ff @(posedge clk) begin
      if (advance && stat_use_first) begin
        held_first <= {result[2], result[1][32]};
      end
      if (advance && stat_use_second) begin
        held_second <= {result[1], result[0][32:30]};
      end
    end

    assign statistics_word[0] = {result[1][31:0], result[0][31:0]};
    assign statistics_word[1] = {result[0][29:0], held_first};
    assign statistics_word[2] = {28'd0, held_second};
  end else begin : g_two_lanes
    // lanes 0 and 1 stand for bands 2 band_pass and 2 band_pass + 1, in
    // the places of those bands
    logic [32:0] held_first;
    logic [32:0] held_second;

    always_ff @(posedge clk) begin
      if (advance && stat_use_first) begin
        held_first <= result[1];
      end
      if (advance && stat_use_second) begin
        held_second <= result[0];
      end
    end

    assign statistics_word[0] = {band_pass ? 32'd0 : result[1][31:0], result[0][31:0]};
    assign statistics_word[1] = band_pass ? {held_first[29:0], 34'd0} : {30'd0, result[0], held_first[32]};
    assign statistics_word[2] = band_pass ? {28'd0, held_second, held_first[32:30]} : 64'd0;
  end

  // words 1 to 3 of statistics row R - 2, word 0 of row R - 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_write <= 1'b0;
      exp_select <= 2'd0;
      exp_address <= 8'd0;
    end else if (advance) begin
      exp_write <= (burst_exp_word != 3'd0) || rebuild_copy;
      if (rebuild_copy) begin
        exp_select <= third_ahead(group_third, 2'd2);
        exp_address <= {current_column, 2'd0};
      end else if (burst_exp_word[0]) begin
        exp_select <= third_ahead(group_third, 2'd1);
        exp_address <= {use_column, 2'd1};
      end else begin
        exp_select <= third_ahead(group_third, 2'd1);
        exp_address <= {exp_column, burst_exp_word[2] || burst_exp_word[1], burst_exp_word[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (rebuild_copy) begin
        exp_data <= {4'd0, win_data_out[59:0]};
      end else if (burst_exp_word[0]) begin
        exp_data <= statistics_word[0];
      end else if (burst_exp_word[1]) begin
        exp_data <= statistics_word[1];
      end else if (burst_exp_word[2]) begin
        exp_data <= statistics_word[2];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [2:0] win_claims;
  logic [1:0] csum_claims;
  logic [1:0] exp_claims;

  assign win_claims = {2'd0, burst_new_read} + {2'd0, burst_sum_read} + {2'd0, burst_l2_write}
                    + {2'd0, rebuild_read} + {2'd0, rebuild_sum_write};
  assign csum_claims = {1'b0, group_stats && quad_from(quad, 8'd5) && (phase != 2'd0)}
                     + {1'b0, rebuild_previous && (step >= 3'd5)};
  assign exp_claims = {1'b0, burst_exp_word != 3'd0} + {1'b0, rebuild_copy};

  // one scheduled access per memory and advance
  win_single: assert property (@(posedge clk) disable iff (!rst_n)
    advance |-> (win_claims <= 3'd1));
  csum_single: assert property (@(posedge clk) disable iff (!rst_n)
    advance |-> (csum_claims <= 2'd1));
  exp_single: assert property (@(posedge clk) disable iff (!rst_n)
    advance |-> (exp_claims <= 2'd1));

  // L2(R, k) is present when the burst stores it
  l2_present: assert property (@(posedge clk) disable iff (!rst_n)
    (advance && burst_l2_write) |-> l2_valid);

  // MS row R is complete before its burst reads it
  ms_row_complete: assert property (@(posedge clk) disable iff (!rst_n)
    (advance && burst_new_read && group_real) |-> (fe_line < {1'b0, ms_rows, 2'b00} + 17'd9));

  // statistics words from (4R + 9, 0) to (4R + 10, 40), word 0 on lines
  // 4R + 10 to 4R + 12
  exp_word_zero: assert property (@(posedge clk) disable iff (!rst_n)
    (advance && exp_write && (exp_address[1:0] == 2'd0)) |-> (position >= 10'd256));
  exp_statistics: assert property (@(posedge clk) disable iff (!rst_n)
    (advance && exp_write && (exp_address[1:0] != 2'd0)) |-> (position <= 10'd296));

  // MS writes only in cycles that the schedule leaves free
  ms_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
    write_now |-> (!scheduled_win && (fe_line >= {1'b0, write_row, 2'b01})));

  one_pass: assert property (@(posedge clk) disable iff (!rst_n)
    (LANES == 2) || !band_pass);

endmodule
