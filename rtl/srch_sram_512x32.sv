// ============================================================================
// srch_sram_512x32.sv : SRAM macro wrapper with read register
// ============================================================================

module srch_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        macro_clk;
  logic        macro_clk_en;
  logic        deselect_pending;
  logic        read_pending;
  logic        read_clk;

  // The macro is clocked in the cycles in which it is selected, and once
  // more after each run of them with cs low, so that it registers csb0 high
  // before clk0 stops. The macro's word line stays on while clk0 is low after
  // a selected edge, so clk0 must never stop there. The register resets high,
  // so the macro is clocked and deselected throughout reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deselect_pending <= 1'b1;
    end else begin
      deselect_pending <= cs;
    end
  end

  assign macro_clk_en = cs | deselect_pending;

  // The check takes cs of the cycle before by $past, not from the register
  // that it checks.
  deselect_after_access: assert property (@(posedge clk) disable iff (!rst_n) !($past(cs) && !macro_clk_en));

  srch_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_clk_en),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Port 0 only. Port 1 is unused, and its clock is held high: the macro
  // enables port 1's word line and sense amplifier only while clk1 is low and
  // its registered select is on, and with no clk1 edge that register keeps
  // its power-up value. A high clk1 keeps both off whatever that value is.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b1),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cs & ~we;
    end
  end

  // Read data arrives after the falling edge, so it goes straight into a
  // register with no logic ahead of it. The register is clocked only in the
  // cycle after a read and holds its word until the next one.
  srch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

endmodule
