// ============================================================================
// srch_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module srch_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated, not modelled, because a simulator gives an
  // inferred latch its new value on the opening edge.
  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
