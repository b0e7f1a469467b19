// ============================================================================
// stripe_done_lanes2.sv    two band lanes for the stripe done cases
// ============================================================================

module stripe_done_lanes2;

  defparam pansharp_stripe_done_tb.LANES = 2;

endmodule
