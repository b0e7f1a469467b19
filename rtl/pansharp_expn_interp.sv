// ============================================================================
// pansharp_expn_interp.sv    bilinear interpolation of one expanded quantity
// ============================================================================

module pansharp_expn_interp #(
  parameter int WIDTH  = 12,
  parameter bit SIGNED = 1'b0,
  parameter int HOLDS  = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             back_end_active,
  input  logic [7:0]       fe_col,

  // vertical weight of the line whose data arrives from column 65
  input  logic [3:0]       line_weight,

  // samples of rows m and m1, complete in columns 0 mod 4
  input  logic [WIDTH-1:0] row_sample,
  input  logic [WIDTH-1:0] next_row_sample,

  output logic [WIDTH+3:0] expanded
);

  // With HOLDS = 0 pixel c is interpolated in column c + 72, for gain stage 2.
  // A HOLDS of 1 or 2 moves that to c + 77 or c + 81, for gain stage 7 or 11,
  // and the column registers then all load in columns 0 mod 4.
  localparam int         DELAY                = (HOLDS == 0) ? 0 : 4 * HOLDS + 1;
  localparam logic [7:0] WEIGHT_UPDATE_COLUMN = 8'd64;
  localparam logic [7:0] FIRST_LOAD_COLUMN    = 8'(68 + 4 * HOLDS);
  localparam logic [7:0] FIRST_MOVE_COLUMN    = (HOLDS == 0) ? 8'd71 : 8'(72 + 4 * HOLDS);
  localparam logic [7:0] LAST_GROUP_COLUMN    = 8'd67;
  localparam logic [7:0] PIXEL_COLUMN_SHIFT   = 8'(71 + DELAY);

  // (4 - w) a + w b, with w given one-hot from 0 to 4. Unused operands are
  // masked rather than multiplied by zero, because rows and columns that are
  // never read hold unknown data.
  function automatic logic [WIDTH+3:0] blend(
    input logic [WIDTH+3:0] a,
    input logic [WIDTH+3:0] b,
    input logic [4:0]       weight
  );
    logic [WIDTH+3:0] term_a;
    logic [WIDTH+3:0] term_b;
    logic [WIDTH+3:0] term_extra;
    term_a = ({(WIDTH + 4){weight[0]}} & (a << 2))
           | ({(WIDTH + 4){weight[1] | weight[2]}} & (a << 1))
           | ({(WIDTH + 4){weight[3]}} & a);
    term_b = ({(WIDTH + 4){weight[1]}} & b)
           | ({(WIDTH + 4){weight[2] | weight[3]}} & (b << 1))
           | ({(WIDTH + 4){weight[4]}} & (b << 2));
    term_extra = ({(WIDTH + 4){weight[1]}} & a)
               | ({(WIDTH + 4){weight[3]}} & b);
    return term_a + term_b + term_extra;
  endfunction

  function automatic logic [WIDTH+3:0] extend(input logic [WIDTH+1:0] value);
    return SIGNED ? {{2{value[WIDTH+1]}}, value} : {2'b00, value};
  endfunction

  // ==========================================================================
  // Weights
  // ==========================================================================

  logic [7:0] pixel_column;
  logic [2:0] next_weight;

  (* keep *) logic [3:0] vertical_weight;
  (* keep *) logic [4:0] horizontal_weight;

  assign pixel_column = fe_col - PIXEL_COLUMN_SHIFT;

  // Columns 252 to 255 take column 62 as their right neighbour, so the
  // weights turn round instead of the registers.
  always_comb begin
    next_weight = {1'b0, pixel_column[1:0]};
    if (pixel_column[7:2] == 6'd63) begin
      next_weight = 3'd4 - {1'b0, pixel_column[1:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_weight <= 4'b0001;
      horizontal_weight <= 5'b00001;
    end else if (advance) begin
      if (fe_col == WEIGHT_UPDATE_COLUMN) begin
        vertical_weight <= line_weight;
      end
      horizontal_weight <= 5'b00001 << next_weight;
    end
  end

  // ==========================================================================
  // Vertical interpolation
  // ==========================================================================

  logic [WIDTH+3:0] row_extended;
  logic [WIDTH+3:0] next_row_extended;
  logic [WIDTH+1:0] vertical;

  assign row_extended = extend({{2{SIGNED & row_sample[WIDTH-1]}}, row_sample});
  assign next_row_extended = extend({{2{SIGNED & next_row_sample[WIDTH-1]}}, next_row_sample});
  assign vertical = (WIDTH + 2)'(blend(row_extended, next_row_extended, {1'b0, vertical_weight}));

  // ==========================================================================
  // Column registers
  // ==========================================================================

  // The weights follow every advance, and the data registers load in the
  // back-end window only.
  logic             back_end_load;
  logic             column_complete;
  logic [WIDTH+1:0] incoming;
  logic [WIDTH+1:0] first;
  logic [WIDTH+1:0] current;
  logic [WIDTH+1:0] next;

  assign back_end_load = advance && back_end_active;
  assign column_complete = back_end_load && (fe_col[1:0] == 2'd0);

  // Column 0 of a line is complete in column 68 + 4 HOLDS, while the last
  // group of the line before still uses both column registers, so it waits
  // in first until that group ends.
  if (HOLDS == 0) begin : g_direct

    assign incoming = vertical;

    always_ff @(posedge clk) begin
      if (column_complete) begin
        if (fe_col == FIRST_LOAD_COLUMN) begin
          first <= incoming;
        end else begin
          next <= incoming;
        end
      end
      if (back_end_load && (fe_col == FIRST_MOVE_COLUMN)) begin
        current <= first;
      end else if (back_end_load && (fe_col[1:0] == 2'd3) && (fe_col != LAST_GROUP_COLUMN)) begin
        current <= next;
      end
    end

  end else begin : g_held

    logic [WIDTH+1:0] hold [HOLDS];

    always_ff @(posedge clk) begin
      if (column_complete) begin
        hold[0] <= vertical;
        for (int index = 1; index < HOLDS; index++) begin
          hold[index] <= hold[index - 1];
        end
      end
    end

    assign incoming = hold[HOLDS - 1];

    always_ff @(posedge clk) begin
      if (column_complete) begin
        if (fe_col == FIRST_LOAD_COLUMN) begin
          first <= incoming;
        end else if (fe_col == FIRST_MOVE_COLUMN) begin
          current <= first;
          next <= incoming;
        end else begin
          current <= next;
          next <= incoming;
        end
      end
    end

  end

  // ==========================================================================
  // Horizontal interpolation
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (back_end_load) begin
      expanded <= blend(extend(current), extend(next), horizontal_weight);
    end
  end

endmodule
