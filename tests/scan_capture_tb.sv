// ============================================================================
// scan_capture_tb.sv : scan load, capture and unload of the layout netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int  CHAINS     = 8;
  localparam int  MOST_FLOPS = 4096;
  localparam real PERIOD_NS  = 50.0;
  localparam int  HELD_CHAIN = 0;

  logic        clk;
  logic        smp_clk;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] m_axis_tdata;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;

  srch dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (scan_en),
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
  // Settings
  // ==========================================================================

  int          length [CHAINS];
  int          longest;
  int          seed;
  int          patterns;
  string       stream_name;
  int          stream;
  logic [31:0] state;

  task automatic read_settings();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("CAPTURE FAIL no +length%0d given", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MOST_FLOPS) begin
        $display("CAPTURE FAIL chain %0d of %0d flops", chain, length[chain]);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 4;
    end
    stream = 0;
    if ($value$plusargs("stream=%s", stream_name)) begin
      stream = $fopen(stream_name, "w");
    end
    // a zero state would stay zero
    state = (seed == 0) ? 32'h2545F491 : 32'(seed);
  endtask

  // xorshift32, so that every simulator draws the same patterns
  function automatic logic random_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic value);
    logic feedback;
    feedback = crc[0] ^ value;
    crc      = crc >> 1;
    return feedback ? crc ^ 32'hEDB88320 : crc;
  endfunction

  // ==========================================================================
  // Clock period
  // ==========================================================================

  // scan_in and scan_en change a quarter period before the rising edge, and
  // scan_out is read there, with both clocks low
  task automatic period(input logic smp_edge);
    #(PERIOD_NS / 4.0);
    clk     = 1'b1;
    smp_clk = smp_edge;
    #(PERIOD_NS / 2.0);
    clk     = 1'b0;
    smp_clk = 1'b0;
    #(PERIOD_NS / 4.0);
  endtask

  // ==========================================================================
  // Load, capture and unload
  // ==========================================================================

  // loaded[chain][k] is the bit loaded into the flop k places before
  // scan_out. A shift cycle reads place k of the last capture before the new
  // load writes place k - (longest - length), so one array holds both.
  logic        loaded   [CHAINS][MOST_FLOPS];
  logic        unloaded [CHAINS][MOST_FLOPS];
  int          changed  [CHAINS];
  int          unknown  [CHAINS];
  logic [31:0] crc      [CHAINS];
  int          all_bits;
  int          all_unknown;
  int          held_errors;

  initial begin
    read_settings();
    clk         = 1'b0;
    smp_clk     = 1'b0;
    scan_en     = 1'b1;
    scan_in     = '0;
    all_bits    = 0;
    all_unknown = 0;
    held_errors = 0;

    for (int pattern = 0; pattern <= patterns; pattern++) begin

      // unload of the last capture and load of the next pattern
      for (int chain = 0; chain < CHAINS; chain++) begin
        changed[chain] = 0;
        unknown[chain] = 0;
        crc[chain]     = '1;
      end
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int place;
          if (cycle < length[chain]) begin
            unloaded[chain][cycle] = scan_out[chain];
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end
            if (scan_out[chain] !== loaded[chain][cycle]) begin
              changed[chain]++;
            end
            crc[chain] = crc_step(crc[chain], scan_out[chain] === 1'b1);
          end
          scan_in[chain] = random_bit();
          place          = cycle - (longest - length[chain]);
          if (place >= 0) begin
            loaded[chain][place] = scan_in[chain];
          end
        end
        period(1'b1);
      end

      // signature of the last capture
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          $display("CAPTURE SIGNATURE pattern %0d chain %0d crc %08h unknown %0d changed %0d of %0d",
                   pattern - 1, chain, ~crc[chain], unknown[chain], changed[chain], length[chain]);
          if (stream != 0) begin
            $fwrite(stream, "pattern %0d chain %0d ", pattern - 1, chain);
            for (int place = 0; place < length[chain]; place++) begin
              $fwrite(stream, "%b", unloaded[chain][place]);
            end
            $fwrite(stream, "\n");
          end
          all_bits    += length[chain];
          all_unknown += unknown[chain];
        end
        held_errors += changed[HELD_CHAIN];
      end

      // One capture edge on clk alone. smp_clk stays low, so the sample
      // side's chain must unload its load unchanged, and no path between the
      // two clocks, which no constraint times, is captured.
      if (pattern < patterns) begin
        scan_en = 1'b0;
        period(1'b0);
        scan_en = 1'b1;
      end
    end

    if (stream != 0) begin
      $fclose(stream);
    end
    if (held_errors != 0) begin
      $display("CAPTURE FAIL chain %0d changed in %0d bits, though its clock stayed low", HELD_CHAIN, held_errors);
    end else begin
      $display("CAPTURE DONE %0d patterns of seed %0d, %0d bits unloaded, %0d unknown", patterns, seed, all_bits,
               all_unknown);
    end
    $finish;
  end

endmodule
