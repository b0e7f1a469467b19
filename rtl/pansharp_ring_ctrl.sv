// ============================================================================
// pansharp_ring_ctrl.sv    alignment ring schedule, level-1 taps, delayed pan
// ============================================================================

module pansharp_ring_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [16:0] fe_line,
  input  logic [7:0]  fe_col,
  input  logic        fe_real,
  input  logic        stripe_start,
  input  logic        back_end_active,
  input  logic        height_known,
  input  logic [15:0] last_line,
  input  logic [11:0] pan_pixel,

  // u_ring0 request
  output logic        ring0_enable,
  output logic        ring0_write,
  output logic [8:0]  ring0_address,
  output logic [63:0] ring0_data_in,
  output logic [63:0] ring0_mask,
  input  logic [63:0] ring0_data_out,

  // u_ring1 request
  output logic        ring1_enable,
  output logic        ring1_write,
  output logic [8:0]  ring1_address,
  output logic [63:0] ring1_data_in,
  output logic [63:0] ring1_mask,
  input  logic [63:0] ring1_data_out,

  // level-1 taps and back-end pan
  output logic [83:0] column_taps,
  output logic        column_taps_valid,
  output logic [11:0] delayed_pan
);

  // ==========================================================================
  // Position
  // ==========================================================================

  logic [3:0] offset;
  logic [3:0] group;

  assign offset = fe_col[3:0];
  assign group  = fe_col[7:4];

  logic signed [17:0] line_over_last;

  assign line_over_last = signed'({1'b0, fe_line}) - signed'({2'b00, last_line});

  // tap line flags
  logic current_tap_line;
  logic current_top;
  logic current_second;
  logic current_bottom;
  logic next_tap_line;
  logic next_top;
  logic next_second;
  logic next_bottom;

  assign current_tap_line = fe_line[0] && fe_line >= 17'd3 && (!height_known || line_over_last <= 18'sd2);
  assign current_top      = fe_line == 17'd3;
  assign current_second   = fe_line == 17'd5;
  assign current_bottom   = height_known && line_over_last == 18'sd2;

  assign next_tap_line = !fe_line[0] && fe_line >= 17'd2 && (!height_known || line_over_last <= 18'sd1);
  assign next_top      = fe_line == 17'd2;
  assign next_second   = fe_line == 17'd4;
  assign next_bottom   = height_known && line_over_last == 18'sd1;

  // back-end line in range
  logic delay_line_valid;
  logic delay_line_valid_early;

  assign delay_line_valid       = fe_line >= 17'd21 && (!height_known || line_over_last <= 18'sd21);
  assign delay_line_valid_early = fe_line >= 17'd22 && (!height_known || line_over_last <= 18'sd22);

  // ==========================================================================
  // Write packer
  // ==========================================================================

  // Each word is written as soon as its last pixel is in, so six pixels of
  // history are enough.
  logic [11:0] packer [6];
  logic        group_real;

  always_ff @(posedge clk)
    if (advance) begin
      packer[0] <= pan_pixel;
      for (int index = 1; index < 6; index++)
        packer[index] <= packer[index - 1];
    end

  // The last group of a line is written early in the next line, which can be
  // virtual, so its write takes the realness of the line it came from.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      group_real <= 1'b0;
    else if (advance) begin
      if (stripe_start)
        group_real <= 1'b0;
      else if (offset == 4'd15)
        group_real <= fe_real;
    end

  // ==========================================================================
  // Schedule decode
  // ==========================================================================

  // Requests are decoded one advance ahead of issue. Issue offsets in a
  // group period:
  //   0, 2, 3    taps word 2, current group
  //   1          write word 2, previous group
  //   4-6        taps word 0, next group
  //   7          write word 0
  //   8          delayed word 2, current group
  //   9-11       taps word 1, next group
  //   12         write word 1
  //   13, 14     delayed words 0 and 1, next group
  //   15         spare
  // Each taps slot reads two tap lines of adjacent parity, which always sit
  // in different SRAMs.
  logic       tap_read;
  logic       tap_next;
  logic [1:0] tap_pair;
  logic       delay_read;
  logic       write_request;
  logic [1:0] word_slot;

  always_comb begin
    tap_read      = 1'b0;
    tap_next      = 1'b0;
    tap_pair      = 2'd0;
    delay_read    = 1'b0;
    write_request = 1'b0;
    word_slot     = 2'd0;
    case (offset)
      4'd15: begin
        tap_read  = 1'b1;
        tap_next  = 1'b1;
        tap_pair  = 2'd0;
        word_slot = 2'd2;
      end
      4'd0: begin
        write_request = 1'b1;
        word_slot     = 2'd2;
      end
      4'd1, 4'd2: begin
        tap_read  = 1'b1;
        tap_pair  = 2'(offset);
        word_slot = 2'd2;
      end
      4'd3, 4'd4, 4'd5: begin
        tap_read  = 1'b1;
        tap_next  = 1'b1;
        tap_pair  = 2'(offset - 4'd3);
        word_slot = 2'd0;
      end
      4'd6: begin
        write_request = 1'b1;
        word_slot     = 2'd0;
      end
      4'd7: begin
        delay_read = 1'b1;
        word_slot  = 2'd2;
      end
      4'd8, 4'd9, 4'd10: begin
        tap_read  = 1'b1;
        tap_next  = 1'b1;
        tap_pair  = 2'(offset - 4'd8);
        word_slot = 2'd1;
      end
      4'd11: begin
        write_request = 1'b1;
        word_slot     = 2'd1;
      end
      4'd12, 4'd13: begin
        delay_read = 1'b1;
        word_slot  = 2'(offset - 4'd12);
      end
      default: ;
    endcase
  end

  // Tap line t of target line R is mirror(R - 6 + t, H), kept modulo 64,
  // which is all the ring address needs.
  function automatic logic [5:0] tap_line_of(input logic [5:0] line,
                                             input logic [2:0] tap,
                                             input logic       top,
                                             input logic       second,
                                             input logic       bottom);
    logic [5:0] result;
    result = line - 6'd6 + 6'(tap);
    if (top)
      result = (tap < 3'd3) ? 6'(3'd3 - tap) : 6'(tap - 3'd3);
    if (second && tap == 3'd0)
      result = 6'd1;
    if (bottom && tap == 3'd5)
      result = line - 6'd3;
    return result;
  endfunction

  // 24 L + (w >> 1) modulo 512
  function automatic logic [8:0] ring_address_of(input logic [5:0] line, input logic [4:0] word_pair);
    logic [5:0] line_base;
    line_base = line + {line[4:0], 1'b0};
    return {line_base, 3'b000} + 9'(word_pair);
  endfunction

  // taps target
  logic       cross_line;
  logic [3:0] tap_group;
  logic [5:0] tap_target;
  logic       tap_valid;
  logic       tap_top;
  logic       tap_second;
  logic       tap_bottom;
  logic [2:0] tap_first;

  assign cross_line = tap_next && group == 4'd15;
  assign tap_group  = tap_next ? group + 4'd1 : group;
  assign tap_target = fe_line[5:0] + 6'(cross_line);
  assign tap_valid  = cross_line ? next_tap_line : current_tap_line;
  assign tap_top    = cross_line ? next_top : current_top;
  assign tap_second = cross_line ? next_second : current_second;
  assign tap_bottom = cross_line ? next_bottom : current_bottom;
  assign tap_first  = {tap_pair, 1'b0};

  // write target
  logic [3:0] write_group;
  logic [5:0] write_line;
  logic       write_valid;
  logic       write_previous;

  assign write_previous = offset == 4'd0;
  assign write_group    = write_previous ? group - 4'd1 : group;
  assign write_line     = fe_line[5:0] - 6'(write_previous && group == 4'd0);
  assign write_valid    = write_previous ? group_real && !stripe_start : fe_real;

  // delayed-pan target
  // The back end runs 21 lines and 4 groups behind the front end.
  logic       delay_next;
  logic       delay_borrow;
  logic [3:0] delay_group;
  logic [5:0] delay_line;
  logic       delay_valid;

  assign delay_next   = offset != 4'd7;
  assign delay_borrow = delay_next ? group < 4'd3 : group < 4'd4;
  assign delay_group  = delay_next ? group - 4'd3 : group - 4'd4;
  assign delay_line   = fe_line[5:0] - 6'd21 - 6'(delay_borrow);
  assign delay_valid  = delay_borrow ? delay_line_valid_early : delay_line_valid;

  // request pair
  // Each slot carries up to two requests, A and B, and the parity of word
  // plus line sends each to its SRAM.
  logic       request_a_enable;
  logic       request_b_enable;
  logic [5:0] request_a_line;
  logic [5:0] request_b_line;
  logic [3:0] request_group;
  logic [5:0] request_word;
  logic [8:0] request_a_address;
  logic [8:0] request_b_address;
  logic       request_swap;

  always_comb begin
    request_a_enable = 1'b0;
    request_b_enable = 1'b0;
    request_a_line   = fe_line[5:0];
    request_b_line   = fe_line[5:0];
    request_group    = group;
    if (tap_read) begin
      request_a_enable = tap_valid && !(tap_top && tap_pair == 2'd0);
      request_b_enable = tap_valid;
      request_a_line   = tap_line_of(tap_target, tap_first, tap_top, tap_second, tap_bottom);
      request_b_line   = tap_line_of(tap_target, tap_first + 3'd1, tap_top, tap_second, tap_bottom);
      request_group    = tap_group;
    end
    if (write_request) begin
      request_a_enable = write_valid;
      request_a_line   = write_line;
      request_group    = write_group;
    end
    if (delay_read) begin
      request_a_enable = delay_valid;
      request_a_line   = delay_line;
      request_group    = delay_group;
    end
  end

  assign request_word      = {request_group, 1'b0} + 6'(request_group) + 6'(word_slot);
  assign request_a_address = ring_address_of(request_a_line, request_word[5:1]);
  assign request_b_address = ring_address_of(request_b_line, request_word[5:1]);
  assign request_swap      = request_a_line[0] ^ request_word[0];

  // ==========================================================================
  // SRAM requests
  // ==========================================================================

  logic        ring0_request;
  logic        ring1_request;
  logic        write_flag;
  logic [63:0] write_word;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring0_request <= 1'b0;
      ring1_request <= 1'b0;
      write_flag    <= 1'b0;
      ring0_address <= 9'd0;
      ring1_address <= 9'd0;
    end
    else if (advance) begin
      ring0_request <= request_swap ? request_b_enable : request_a_enable;
      ring1_request <= request_swap ? request_a_enable : request_b_enable;
      write_flag    <= write_request;
      ring0_address <= request_swap ? request_b_address : request_a_address;
      ring1_address <= request_swap ? request_a_address : request_b_address;
    end

  // packer[k] holds the pixel of k + 1 advances ago
  always_comb
    case (word_slot)
      2'd0:    write_word = {packer[0][3:0], packer[1], packer[2], packer[3], packer[4], packer[5]};
      2'd1:    write_word = {packer[0][7:0], packer[1], packer[2], packer[3], packer[4], packer[5][11:4]};
      default: write_word = {packer[0], packer[1], packer[2], packer[3], packer[4], packer[5][11:8]};
    endcase

  always_ff @(posedge clk)
    if (advance && write_request)
      write_data <= write_word;

  // The wrapper passes enable straight to the macro, so requests are gated
  // with advance here.
  assign ring0_enable  = ring0_request && advance;
  assign ring1_enable  = ring1_request && advance;
  assign ring0_write   = write_flag;
  assign ring1_write   = write_flag;
  assign ring0_data_in = write_data;
  assign ring1_data_in = write_data;
  assign ring0_mask    = '1;
  assign ring1_mask    = '1;

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // A read issued in advance n is loaded at the end of advance n + 2, so its
  // destination follows the request through three tag stages.
  typedef struct packed {
    logic       valid;
    logic       delay;
    logic [1:0] pair;
    logic [1:0] slot;
    logic       swap;
  } read_tag_t;

  read_tag_t tag_issue;
  read_tag_t tag_wait;
  read_tag_t tag_load;
  read_tag_t tag_next;

  always_comb begin
    tag_next.valid = (tap_read || delay_read) && (request_a_enable || request_b_enable);
    tag_next.delay = delay_read;
    tag_next.pair  = tap_pair;
    tag_next.slot  = word_slot;
    tag_next.swap  = request_swap;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_issue <= '0;
      tag_wait  <= '0;
      tag_load  <= '0;
    end
    else if (advance) begin
      tag_issue <= tag_next;
      tag_wait  <= tag_issue;
      tag_load  <= tag_wait;
    end

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  // Each buffer holds one group as three words. A word of the next group
  // replaces its predecessor between the last and first use of that word.
  logic [63:0] tap_buffer   [6][3];
  logic [63:0] delay_buffer [3];

  always_ff @(posedge clk)
    if (advance && tag_load.valid) begin
      for (int tap = 0; tap < 6; tap++)
        if (!tag_load.delay && tag_load.pair == 2'(tap / 2))
          tap_buffer[tap][tag_load.slot] <= (tap[0] ^ tag_load.swap) ? ring1_data_out : ring0_data_out;
      if (tag_load.delay)
        delay_buffer[tag_load.slot] <= tag_load.swap ? ring1_data_out : ring0_data_out;
    end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // taps register
  logic [11:0] live_pixel;
  logic        output_tap_line;
  logic        output_top;
  logic        output_bottom;
  logic [3:0]   tap_pixel;
  logic [191:0] tap_vector [6];
  logic [11:0]  buffer_pixel [6];
  logic [83:0]  taps_next;

  // The live pixel and the taps load only for a tap line, because u_pyr1
  // reads the taps only while column_taps_valid is set.
  logic live_load;
  logic taps_load;

  assign live_load = advance && current_tap_line;
  assign taps_load = advance && output_tap_line;

  always_ff @(posedge clk)
    if (live_load)
      live_pixel <= pan_pixel;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      output_tap_line <= 1'b0;
      output_top      <= 1'b0;
      output_bottom   <= 1'b0;
    end
    else if (advance) begin
      output_tap_line <= current_tap_line;
      output_top      <= current_top;
      output_bottom   <= current_bottom;
    end

  assign tap_pixel = offset - 4'd1;

  always_comb begin
    for (int tap = 0; tap < 6; tap++)
      tap_vector[tap] = {tap_buffer[tap][2], tap_buffer[tap][1], tap_buffer[tap][0]};
    for (int tap = 0; tap < 6; tap++)
      buffer_pixel[tap] = tap_vector[tap][12 * tap_pixel +: 12];
    for (int tap = 0; tap < 6; tap++)
      taps_next[12 * tap +: 12] = buffer_pixel[tap];
    taps_next[83:72] = output_bottom ? buffer_pixel[2] : live_pixel;
    if (output_top)
      taps_next[11:0] = live_pixel;
  end

  always_ff @(posedge clk)
    if (taps_load)
      column_taps <= taps_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      column_taps_valid <= 1'b0;
    else if (advance)
      column_taps_valid <= output_tap_line;

  // delayed pan register
  logic [3:0]   delay_pixel;
  logic [191:0] delay_vector;

  assign delay_pixel  = offset - 4'd3;
  assign delay_vector = {delay_buffer[2], delay_buffer[1], delay_buffer[0]};

  // loaded in the back-end window only, as is u_inj that reads it
  logic delayed_pan_load;

  assign delayed_pan_load = advance && back_end_active;

  always_ff @(posedge clk)
    if (delayed_pan_load)
      delayed_pan <= delay_vector[12 * delay_pixel +: 12];

  // ==========================================================================
  // Schedule checks
  // ==========================================================================

  // taps start only at the start of a line
  assert property (@(posedge clk)
    !(advance && fe_col == 8'd1) |=> !$rose(column_taps_valid));

  // issue offset 15 is the spare slot
  assert property (@(posedge clk)
    advance && offset == 4'd14 |=> !ring0_request && !ring1_request);

  // a write uses one SRAM only
  assert property (@(posedge clk)
    write_flag |-> !(ring0_request && ring1_request));

endmodule
