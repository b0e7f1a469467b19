// ============================================================================
// bank_load_probe.sv    loads of the register banks with narrowed enables
// ============================================================================

`timescale 1ns / 1ps

module pansharp_bank_load_probe #(
  parameter int BANKS = 10
) (
  input logic             clk,
  input logic             rst_n,
  input logic             advance,
  input logic [BANKS-1:0] load
);

  localparam string NAMES [BANKS] = '{
    "u_seq.u_ring_ctrl.live_pixel",
    "u_seq.u_ring_ctrl.column_taps",
    "u_pyr1.vertical",
    "u_pyr1.window",
    "u_pyr1.horizontal",
    "u_seq.u_ring_ctrl.delayed_pan",
    "u_expn.staged_and_expanded",
    "u_expn.u_var.columns",
    "u_gain.stages",
    "u_inj.stages"
  };

  longint advances;
  longint loads [BANKS];

  initial begin
    advances = 0;
    for (int bank = 0; bank < BANKS; bank++)
      loads[bank] = 0;
  end

  // counted after the first reset
  always @(posedge clk)
    if (rst_n) begin
      if (advance)
        advances++;
      for (int bank = 0; bank < BANKS; bank++)
        if (load[bank]) begin
          loads[bank]++;
          assert (advance)
            else $error("%s loads outside an advance", NAMES[bank]);
        end
    end

  final begin
    $display("LOADS advances %0d", advances);
    for (int bank = 0; bank < BANKS; bank++)
      $display("LOADS %-32s %0d", NAMES[bank], loads[bank]);
  end

endmodule

bind pansharp pansharp_bank_load_probe u_bank_load_probe (
  .clk     (clk),
  .rst_n   (core_rst_n),
  .advance (advance),
  .load    ({u_inj.back_end_load,
             u_gain.back_end_load,
             u_expn.u_var.column_complete,
             u_expn.back_end_load,
             u_seq.u_ring_ctrl.delayed_pan_load,
             u_pyr1.horizontal_load,
             u_pyr1.window_load,
             u_pyr1.vertical_load,
             u_seq.u_ring_ctrl.taps_load,
             u_seq.u_ring_ctrl.live_load})
);
