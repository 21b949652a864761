// ============================================================================
// srch_despread.sv : complex despreader with symbol sum and hold
// ============================================================================

module srch_despread (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chip_en,
  input  logic        chip_sym_last,
  input  logic [7:0]  sample,
  input  logic        code_i,
  input  logic        code_q,
  input  logic        drain_shift,
  input  logic [27:0] hold_in,
  output logic [27:0] hold_out
);

  logic signed [5:0]  sample_i;
  logic signed [5:0]  sample_q;
  logic signed [5:0]  term_ii;
  logic signed [5:0]  term_qq;
  logic signed [5:0]  term_qi;
  logic signed [5:0]  term_iq;
  logic signed [5:0]  chip_sum_i;
  logic signed [5:0]  chip_sum_q;
  logic               chip_valid;
  logic               chip_last;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  logic signed [13:0] next_sum_i;
  logic signed [13:0] next_sum_q;
  logic               symbol_done;
  logic               hold_load;
  logic               chip_clk;
  logic               sum_clk;
  logic               hold_clk;

  // ---------------------------------------------------------------------------
  // Chip products
  // ---------------------------------------------------------------------------

  // The broadcast sample and code wires are long, so the chip product is
  // registered before the accumulator. It is used only in the cycle after
  // chip_en, so its register is clocked only in the cycles of chip_en.
  assign sample_i = 6'(signed'(sample[7:4]));
  assign sample_q = 6'(signed'(sample[3:0]));

  assign term_ii = code_i ? -sample_i : sample_i;
  assign term_qq = code_q ? -sample_q : sample_q;
  assign term_qi = code_i ? -sample_q : sample_q;
  assign term_iq = code_q ? -sample_i : sample_i;

  srch_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_en),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    chip_sum_i <= term_ii + term_qq;
    chip_sum_q <= term_qi - term_iq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_last  <= 1'b0;
    end else begin
      chip_valid <= chip_en;
      chip_last  <= chip_en && chip_sym_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol sums
  // ---------------------------------------------------------------------------

  assign next_sum_i  = sum_i + 14'(chip_sum_i);
  assign next_sum_q  = sum_q + 14'(chip_sum_q);
  assign symbol_done = chip_last;

  // The sums change only with chip_valid, and symbol_done comes only with
  // chip_valid, so their register is clocked only in the cycles of
  // chip_valid. The load conditions stay as they are behind the gate.
  srch_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (chip_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (symbol_done) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (chip_valid) begin
      sum_i <= next_sum_i;
      sum_q <= next_sum_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold register and drain chain
  // ---------------------------------------------------------------------------

  // The hold register loads at the end of a symbol and shifts in a drain, and
  // is clocked only in those cycles.
  assign hold_load = symbol_done | drain_shift;

  srch_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (symbol_done) begin
      hold_out <= {next_sum_i, next_sum_q};
    end else if (drain_shift) begin
      hold_out <= hold_in;
    end
  end

  load_outside_drain: assert property (@(posedge clk) disable iff (!rst_n) !(symbol_done && drain_shift));

endmodule
