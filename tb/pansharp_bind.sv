// ============================================================================
// pansharp_bind.sv    unit checks bound into the level-1 filter and SRAMs
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Level-1 samples per line
// ============================================================================

module pansharp_pyr1_check (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic [7:0] fe_col,
  input logic       column_taps_valid,
  input logic       l1_valid
);

  localparam int         LINE_SAMPLES = 128;
  localparam logic [7:0] LINE_START   = 8'd8;

  // The samples of level-1 line r leave from (r, 9) to (r + 1, 7), so each
  // count runs from column 8 to column 7 of the next line. The taps are
  // valid at (r, 8) only when r is a level-1 line.
  logic tap_line;
  int   sample_count;

  // checks start with the first reset
  logic armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      armed <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tap_line     <= 1'b0;
      sample_count <= 0;
    end
    else if (advance && fe_col == LINE_START) begin
      assert (!armed || sample_count == (tap_line ? LINE_SAMPLES : 0))
        else $error("%0d level-1 samples from column 8 of a line to column 7 of the next, expected %0d",
                    sample_count, tap_line ? LINE_SAMPLES : 0);
      tap_line     <= column_taps_valid;
      sample_count <= int'(l1_valid);
    end
    else if (advance) begin
      sample_count <= sample_count + int'(l1_valid);
    end

endmodule

// ============================================================================
// SRAM read data register
// ============================================================================

module pansharp_sram_check (
  input logic        clk,
  input logic        rst_n,
  input logic        advance,
  input logic        test_mode,
  input logic        scan_en,
  input logic        enable,
  input logic        write,
  input logic        read_pending,
  input logic [63:0] data_out
);

  // read waiting for its advance
  logic read;
  logic read_waiting;

  assign read = enable && !write && !(test_mode && scan_en);

  // checks start with the first reset
  logic armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      armed <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_waiting <= 1'b0;
    else if (read)
      read_waiting <= 1'b1;
    else if (advance)
      read_waiting <= 1'b0;

  // The macro output holds between reads, so a load without a read leaves
  // data_out as it was. The load enable is therefore checked as well as the
  // value.
  always_ff @(posedge clk)
    if (armed && rst_n && advance) begin
      assert (!read_pending || read_waiting)
        else $error("read data register loaded with no read since the last advance");
      assert (read_pending || !read_waiting)
        else $error("read data register not loaded in the first advance after a read");
    end

  // output held between loads
  logic        load_due;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    if (armed && rst_n && !load_due)
      assert (data_out === held_data)
        else $error("read data changed outside the first advance after a read");
    load_due  <= advance && read_waiting;
    held_data <= data_out;
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind pansharp_pyr1 pansharp_pyr1_check u_sample_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .advance           (advance),
  .fe_col            (fe_col),
  .column_taps_valid (column_taps_valid),
  .l1_valid          (l1_valid)
);

bind pansharp_sram pansharp_sram_check u_read_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .advance      (advance),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .enable       (enable),
  .write        (write),
  .read_pending (read_pending),
  .data_out     (data_out)
);
