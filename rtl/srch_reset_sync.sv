// ============================================================================
// srch_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module srch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // asserted asynchronously, released on the second clk edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the tester drives each domain's reset from a pin of its own.
  assign rst_n_out = test_mode ? test_rst_n : stage2;

endmodule
