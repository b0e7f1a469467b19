// ============================================================================
// pansharp_revision.sv    metal-programmable revision field of ID
// ============================================================================

// The revision comes in at compile time so that a metal-only change of the
// layout has an RTL to be proved against. Release builds keep the default.
`ifndef PANSHARP_REVISION
`define PANSHARP_REVISION 16'h0001
`endif

module pansharp_revision (
  output logic [15:0] revision
);

  localparam logic [15:0] VALUE = `PANSHARP_REVISION;

  // Each bit is a kept module of its own, so that synthesis leaves one tie
  // cell on one net for each bit instead of folding the constant into the
  // read multiplexer. The layout places a tie cell of the other value beside
  // each, and a metal change of a bit moves its net from one to the other.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    pansharp_revision_bit #(
      .VALUE (VALUE[bit_index])
    ) u_tie (
      .value (revision[bit_index])
    );
  end

endmodule

module pansharp_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (value)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (value)
    );
  end

endmodule
