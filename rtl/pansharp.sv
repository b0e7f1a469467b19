// ============================================================================
// pansharp.sv    pan-sharpening engine top level
// ============================================================================

module pansharp #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  // pan input
  input  logic        pan_valid,
  output logic        pan_ready,
  input  logic [11:0] pan_data,
  input  logic        pan_eol,
  input  logic        pan_eos,

  // MS input
  input  logic        ms_valid,
  output logic        ms_ready,
  input  logic [47:0] ms_data,

  // sharpened output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic        out_eol,
  output logic        out_eos,

  // APB4
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  pansharp_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset_n_sync (core_rst_n)
  );

  pansharp_reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_n      (presetn),
    .reset_n_sync (apb_rst_n)
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // input buffers
  logic [11:0] pan_head;
  logic        pan_head_eol;
  logic        pan_head_eos;
  logic [1:0]  pan_count;
  logic        pan_pop;
  logic [47:0] ms_head;
  logic        ms_head_valid;
  logic        ms_pop;

  // position broadcast
  logic        advance;
  logic [16:0] fe_line;
  logic [7:0]  fe_col;
  logic        fe_real;
  logic        stripe_start;
  logic        height_known;
  logic [15:0] last_line;
  logic        band_pass;
  logic        back_end_active;

  // snapshot and events
  logic        snapshot_request;
  logic        snapshot_done;
  logic        event_stripe_done;
  logic        event_marker_error;
  logic        core_busy;
  logic [15:0] cfg_gain_limit;
  logic [31:0] cfg_var_floor;
  logic [15:0] cfg_default_gain;

  // unit streams
  logic [83:0] column_taps;
  logic        column_taps_valid;
  logic [11:0] delayed_pan;
  logic        l1_valid;
  logic [11:0] l1_data;
  logic        l2_valid;
  logic [11:0] l2_data;
  logic        exp_write;
  logic [1:0]  exp_select;
  logic [7:0]  exp_address;
  logic [63:0] exp_data;
  logic [13:0] ms_rows;
  logic [1:0]  out_count;

  // back end
  logic [35:0]         expanded_var;
  logic [LANES*37-1:0] expanded_cov;
  logic [LANES*16-1:0] expanded_ms;
  logic [15:0]         expanded_level2;
  logic [LANES*16-1:0] gain;

  // memory requests
  logic        ring0_enable;
  logic        ring0_write;
  logic [8:0]  ring0_address;
  logic [63:0] ring0_data_in;
  logic [63:0] ring0_mask;
  logic [63:0] ring0_data_out;
  logic        ring1_enable;
  logic        ring1_write;
  logic [8:0]  ring1_address;
  logic [63:0] ring1_data_in;
  logic [63:0] ring1_mask;
  logic [63:0] ring1_data_out;
  logic        hist_enable;
  logic        hist_write;
  logic [8:0]  hist_address;
  logic [63:0] hist_data_in;
  logic [63:0] hist_mask;
  logic [63:0] hist_data_out;
  logic        win_enable;
  logic        win_write;
  logic [8:0]  win_address;
  logic [63:0] win_data_in;
  logic [63:0] win_mask;
  logic [63:0] win_data_out;
  logic        csum_enable;
  logic        csum_write;
  logic [8:0]  csum_address;
  logic [63:0] csum_data_in;
  logic [63:0] csum_mask;
  logic [63:0] csum_data_out;
  logic        exp0_enable;
  logic        exp0_write;
  logic [8:0]  exp0_address;
  logic [63:0] exp0_data_in;
  logic [63:0] exp0_mask;
  logic [63:0] exp0_data_out;
  logic        exp1_enable;
  logic        exp1_write;
  logic [8:0]  exp1_address;
  logic [63:0] exp1_data_in;
  logic [63:0] exp1_mask;
  logic [63:0] exp1_data_out;
  logic        exp2_enable;
  logic        exp2_write;
  logic [8:0]  exp2_address;
  logic [63:0] exp2_data_in;
  logic [63:0] exp2_mask;
  logic [63:0] exp2_data_out;

  // ==========================================================================
  // Units
  // ==========================================================================

  pansharp_in u_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pan_valid     (pan_valid),
    .pan_ready     (pan_ready),
    .pan_data      (pan_data),
    .pan_eol       (pan_eol),
    .pan_eos       (pan_eos),
    .ms_valid      (ms_valid),
    .ms_ready      (ms_ready),
    .ms_data       (ms_data),
    .pan_head      (pan_head),
    .pan_head_eol  (pan_head_eol),
    .pan_head_eos  (pan_head_eos),
    .pan_count     (pan_count),
    .pan_pop       (pan_pop),
    .ms_head       (ms_head),
    .ms_head_valid (ms_head_valid),
    .ms_pop        (ms_pop)
  );

  pansharp_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pan_head           (pan_head),
    .pan_head_eol       (pan_head_eol),
    .pan_head_eos       (pan_head_eos),
    .pan_count          (pan_count),
    .pan_pop            (pan_pop),
    .out_count          (out_count),
    .ms_rows            (ms_rows),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_eos            (out_eos),
    .snapshot_request   (snapshot_request),
    .snapshot_done      (snapshot_done),
    .event_stripe_done  (event_stripe_done),
    .event_marker_error (event_marker_error),
    .core_busy          (core_busy),
    .advance            (advance),
    .fe_line            (fe_line),
    .fe_col             (fe_col),
    .fe_real            (fe_real),
    .stripe_start       (stripe_start),
    .height_known       (height_known),
    .last_line          (last_line),
    .band_pass          (band_pass),
    .back_end_active    (back_end_active),
    .ring0_enable       (ring0_enable),
    .ring0_write        (ring0_write),
    .ring0_address      (ring0_address),
    .ring0_data_in      (ring0_data_in),
    .ring0_mask         (ring0_mask),
    .ring0_data_out     (ring0_data_out),
    .ring1_enable       (ring1_enable),
    .ring1_write        (ring1_write),
    .ring1_address      (ring1_address),
    .ring1_data_in      (ring1_data_in),
    .ring1_mask         (ring1_mask),
    .ring1_data_out     (ring1_data_out),
    .column_taps        (column_taps),
    .column_taps_valid  (column_taps_valid),
    .delayed_pan        (delayed_pan)
  );

  pansharp_pyr1 u_pyr1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .advance           (advance),
    .fe_col            (fe_col),
    .column_taps       (column_taps),
    .column_taps_valid (column_taps_valid),
    .l1_valid          (l1_valid),
    .l1_data           (l1_data)
  );

  pansharp_pyr2 u_pyr2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .fe_line       (fe_line),
    .fe_col        (fe_col),
    .height_known  (height_known),
    .last_line     (last_line),
    .l1_valid      (l1_valid),
    .l1_data       (l1_data),
    .hist_enable   (hist_enable),
    .hist_write    (hist_write),
    .hist_address  (hist_address),
    .hist_data_in  (hist_data_in),
    .hist_mask     (hist_mask),
    .hist_data_out (hist_data_out),
    .l2_valid      (l2_valid),
    .l2_data       (l2_data)
  );

  pansharp_regr #(
    .LANES (LANES)
  ) u_regr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .fe_line       (fe_line),
    .fe_col        (fe_col),
    .fe_real       (fe_real),
    .stripe_start  (stripe_start),
    .height_known  (height_known),
    .last_line     (last_line),
    .band_pass     (band_pass),
    .l2_valid      (l2_valid),
    .l2_data       (l2_data),
    .ms_head       (ms_head),
    .ms_head_valid (ms_head_valid),
    .ms_pop        (ms_pop),
    .win_enable    (win_enable),
    .win_write     (win_write),
    .win_address   (win_address),
    .win_data_in   (win_data_in),
    .win_mask      (win_mask),
    .win_data_out  (win_data_out),
    .csum_enable   (csum_enable),
    .csum_write    (csum_write),
    .csum_address  (csum_address),
    .csum_data_in  (csum_data_in),
    .csum_mask     (csum_mask),
    .csum_data_out (csum_data_out),
    .exp_write     (exp_write),
    .exp_select    (exp_select),
    .exp_address   (exp_address),
    .exp_data      (exp_data),
    .ms_rows       (ms_rows)
  );

  pansharp_expn #(
    .LANES (LANES)
  ) u_expn (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .advance         (advance),
    .back_end_active (back_end_active),
    .fe_line         (fe_line),
    .fe_col          (fe_col),
    .height_known    (height_known),
    .last_line       (last_line),
    .band_pass       (band_pass),
    .exp_write       (exp_write),
    .exp_select      (exp_select),
    .exp_address     (exp_address),
    .exp_data        (exp_data),
    .exp0_enable     (exp0_enable),
    .exp0_write      (exp0_write),
    .exp0_address    (exp0_address),
    .exp0_data_in    (exp0_data_in),
    .exp0_mask       (exp0_mask),
    .exp0_data_out   (exp0_data_out),
    .exp1_enable     (exp1_enable),
    .exp1_write      (exp1_write),
    .exp1_address    (exp1_address),
    .exp1_data_in    (exp1_data_in),
    .exp1_mask       (exp1_mask),
    .exp1_data_out   (exp1_data_out),
    .exp2_enable     (exp2_enable),
    .exp2_write      (exp2_write),
    .exp2_address    (exp2_address),
    .exp2_data_in    (exp2_data_in),
    .exp2_mask       (exp2_mask),
    .exp2_data_out   (exp2_data_out),
    .expanded_var    (expanded_var),
    .expanded_cov    (expanded_cov),
    .expanded_ms     (expanded_ms),
    .expanded_level2 (expanded_level2)
  );

  pansharp_gain #(
    .LANES (LANES)
  ) u_gain (
    .clk              (clk),
    .advance          (advance),
    .back_end_active  (back_end_active),
    .cfg_gain_limit   (cfg_gain_limit),
    .cfg_var_floor    (cfg_var_floor),
    .cfg_default_gain (cfg_default_gain),
    .expanded_var     (expanded_var),
    .expanded_cov     (expanded_cov),
    .gain             (gain)
  );

  pansharp_inj #(
    .LANES (LANES)
  ) u_inj (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .advance         (advance),
    .back_end_active (back_end_active),
    .fe_line         (fe_line),
    .fe_col          (fe_col),
    .height_known    (height_known),
    .last_line       (last_line),
    .band_pass       (band_pass),
    .delayed_pan     (delayed_pan),
    .expanded_ms     (expanded_ms),
    .expanded_level2 (expanded_level2),
    .gain            (gain),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_eol         (out_eol),
    .out_eos         (out_eos),
    .out_count       (out_count)
  );

  pansharp_regs u_regs (
    .pclk               (pclk),
    .presetn_sync       (apb_rst_n),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .pstrb              (pstrb),
    .pprot              (pprot),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .irq                (irq),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .snapshot_request   (snapshot_request),
    .snapshot_done      (snapshot_done),
    .cfg_gain_limit     (cfg_gain_limit),
    .cfg_var_floor      (cfg_var_floor),
    .cfg_default_gain   (cfg_default_gain),
    .event_stripe_done  (event_stripe_done),
    .event_marker_error (event_marker_error),
    .core_busy          (core_busy)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  pansharp_sram u_ring0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (ring0_enable),
    .write     (ring0_write),
    .address   (ring0_address),
    .data_in   (ring0_data_in),
    .mask      (ring0_mask),
    .data_out  (ring0_data_out)
  );
  pansharp_sram u_ring1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (ring1_enable),
    .write     (ring1_write),
    .address   (ring1_address),
    .data_in   (ring1_data_in),
    .mask      (ring1_mask),
    .data_out  (ring1_data_out)
  );
  pansharp_sram u_hist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (hist_enable),
    .write     (hist_write),
    .address   (hist_address),
    .data_in   (hist_data_in),
    .mask      (hist_mask),
    .data_out  (hist_data_out)
  );
  pansharp_sram u_win (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (win_enable),
    .write     (win_write),
    .address   (win_address),
    .data_in   (win_data_in),
    .mask      (win_mask),
    .data_out  (win_data_out)
  );
  pansharp_sram u_csum (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (csum_enable),
    .write     (csum_write),
    .address   (csum_address),
    .data_in   (csum_data_in),
    .mask      (csum_mask),
    .data_out  (csum_data_out)
  );
  pansharp_sram u_exp0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (exp0_enable),
    .write     (exp0_write),
    .address   (exp0_address),
    .data_in   (exp0_data_in),
    .mask      (exp0_mask),
    .data_out  (exp0_data_out)
  );
  pansharp_sram u_exp1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (exp1_enable),
    .write     (exp1_write),
    .address   (exp1_address),
    .data_in   (exp1_data_in),
    .mask      (exp1_mask),
    .data_out  (exp1_data_out)
  );
  pansharp_sram u_exp2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .advance   (advance),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (exp2_enable),
    .write     (exp2_write),
    .address   (exp2_address),
    .data_in   (exp2_data_in),
    .mask      (exp2_mask),
    .data_out  (exp2_data_out)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched in the layout, which drives these outputs.
  assign scan_out = 9'd0;

endmodule
