// ============================================================================
// bank_hold_check.sv    narrowed banks hold outside their loads
// ============================================================================

`timescale 1ns / 1ps

// Each bank's load condition is rebuilt here from the registers that it
// comes from, not taken from the design's own enable wire, so that a fault
// in the enable logic shows as a bank that changes while it should hold.
// Values are sampled at the falling edge, where every input is settled.
module pansharp_bank_hold_check (
  input logic         clk,
  input logic         rst_n,
  input logic         advance,
  input logic         back_end_active,
  input logic         horizontal_valid,
  input logic [11:0]  l1_data,
  input logic [59:0]  inj_pan_delay,
  input logic [67:0]  inj_detail_delay,
  input logic [15:0]  gain_value,
  input logic [24:0]  gain_product,
  input logic [59:0]  expn_row_word
);

  logic         sampled;
  logic         back_end_load;
  logic         level1_load;
  logic [11:0]  last_l1_data;
  logic [212:0] last_back_end;
  logic [212:0] back_end;
  longint       back_end_holds;
  longint       level1_holds;

  assign back_end = {inj_pan_delay, inj_detail_delay, gain_value, gain_product, expn_row_word};

  initial begin
    sampled = 1'b0;
    back_end_holds = 0;
    level1_holds = 0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      sampled = 1'b0;
    end else begin
      if (sampled && !back_end_load) begin
        back_end_holds++;
        assert (back_end === last_back_end)
          else $error("back-end bank changed outside a back-end load");
      end
      if (sampled && !level1_load) begin
        level1_holds++;
        assert (l1_data === last_l1_data)
          else $error("u_pyr1.l1_data changed outside a level-1 load");
      end
      sampled = 1'b1;
    end
    back_end_load = advance && back_end_active;
    level1_load = advance && horizontal_valid;
    last_back_end = back_end;
    last_l1_data = l1_data;
  end

  final begin
    $display("HOLDS back_end %0d level1 %0d", back_end_holds, level1_holds);
  end

endmodule

bind pansharp pansharp_bank_hold_check u_bank_hold_check (
  .clk              (clk),
  .rst_n            (core_rst_n),
  .advance          (u_seq.advance),
  .back_end_active  (u_seq.back_end_active),
  .horizontal_valid (u_pyr1.horizontal_valid),
  .l1_data          (u_pyr1.l1_data),
  .inj_pan_delay    ({u_inj.pan_delay[0], u_inj.pan_delay[1], u_inj.pan_delay[2],
                      u_inj.pan_delay[3], u_inj.pan_delay[4]}),
  .inj_detail_delay ({u_inj.detail_delay[0], u_inj.detail_delay[7], u_inj.detail_delay[3],
                      u_inj.detail_delay[5]}),
  .gain_value       (u_gain.value_s3),
  .gain_product     (u_gain.product_s5),
  .expn_row_word    (u_expn.row_ms_word)
);
