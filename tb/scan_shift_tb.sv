// ============================================================================
// scan_shift_tb.sv : scan chain flush of the layout netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MOST_FLOPS = 4096;
  localparam real PERIOD_NS  = 50.0;

  logic        clk;
  logic        smp_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] s_axis_tdata;
  logic [31:0] m_axis_tdata;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;

  srch dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_clk       (smp_clk),
    .smp_rst_n     (1'b1),
    .smp_valid     (1'b0),
    .smp_i         (4'd0),
    .smp_q         (4'd0),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1)
  );

  // ==========================================================================
  // Clocks, both chains' domains at the shift period
  // ==========================================================================

  initial begin
    clk     = 1'b0;
    smp_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk     = ~clk;
      smp_clk = ~smp_clk;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int   length [CHAINS];
  logic driven [CHAINS][MOST_FLOPS * 2];
  int   errors;
  int   cycles;
  logic [15:0] pattern;

  initial begin
    errors  = 0;
    cycles  = 0;
    pattern = 16'hACE1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
    end

    // Every chain is shifted for twice its length. An input taken at edge k
    // must leave scan_out after edge k + length - 1.
    for (int cycle = 0; cycle < 2 * MOST_FLOPS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== driven[chain][cycle - length[chain]]) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN ERROR chain %0d cycle %0d: got %b, expected %b", chain, cycle,
                       scan_out[chain], driven[chain][cycle - length[chain]]);
            end
          end
        end
      end
      pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain]        = pattern[chain] ^ pattern[chain + 8];
        driven[chain][cycle]  = scan_in[chain];
      end
      cycles++;
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains flushed over %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
