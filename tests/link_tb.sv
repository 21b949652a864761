// ============================================================================
// link_tb.sv : configuration link acceptance under back-pressure
// ============================================================================

`timescale 1ns/1ps

module link_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real SMP_PERIOD_NS  = 130.208;
  localparam int  WATCHDOG       = 100000;
  localparam int  QUEUE_WATCHDOG = 250000;
  localparam int  REPORT_WAIT    = 20000;
  localparam int  MAX_WORDS      = 32;
  localparam int  MAX_REPORTS    = 16;
  localparam int  ERROR_LIMIT    = 20;

  localparam int  FRAME          = 76800;
  localparam int  SLOT           = 5120;
  localparam int  STEP1_ORIGIN   = 510;
  localparam int  CAPTURE_SIZE   = 4096;
  localparam int  GROUP_LIMIT    = 2300;


  localparam logic [31:0] ID_VALUE    = 32'h5352_4348;
  localparam logic [31:0] PSC_RESET   = 32'h0010_0601;
  localparam logic [31:0] SSC_RESET   = 32'h0000_0701;
  localparam logic [31:0] PATH_RESET  = 32'h8020_6004;
  localparam logic [31:0] PSC_WRITTEN = 32'h0005_0302;
  localparam logic [31:0] SSC_WRITTEN = 32'h0000_0902;
  localparam logic [31:0] PATH_WRITTEN = 32'h8020_5005;
  localparam logic [31:0] VER_BASE    = 32'h0000_0040;
  localparam logic [31:0] VER_FINAL   = 32'h0000_1840;

  localparam logic [7:0] OP_WRITE  = 8'h01;
  localparam logic [7:0] OP_READ   = 8'h02;
  localparam logic [7:0] OP_SEARCH = 8'h10;
  localparam logic [7:0] OP_ABORT  = 8'h11;
  localparam logic [7:0] OP_VERIFY = 8'h20;
  localparam logic [7:0] OP_PATH   = 8'h21;

  localparam logic [7:0] RPT_REG_DATA = 8'h81;
  localparam logic [7:0] RPT_ERROR    = 8'h82;
  localparam logic [7:0] RPT_STATUS   = 8'h83;
  localparam logic [7:0] RPT_STEP1    = 8'h90;
  localparam logic [7:0] RPT_CAPTURE  = 8'h92;
  localparam logic [7:0] RPT_VERIFY   = 8'hA0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        smp_clk;
  logic        smp_rst_n;
  logic        smp_valid;
  logic [3:0]  smp_i;
  logic [3:0]  smp_q;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready;

  srch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit    verbose = 1'b0;
  string run_part = "inputs";
  int    watchdog = WATCHDOG;
  int    hold_cycles = 400;
  int    slow_every = 16;
  int    error_count = 0;
  string first_error = "";
  string part = "reset";

  function automatic void fail(string text);
    if (error_count == 0)
      first_error = {part, ": ", text};
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, %s: %s", $realtime, part, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    clk_period = 11.111;
  longint cycle = 0;

  // Edges are placed from absolute time, so that rounding to 1 ps does not
  // move the period.
  initial begin
    real edge_time;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time += clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    smp_clk = 1'b0;
    forever begin
      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b1;
      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Sample n carries values drawn from n, as in the capture testbench, so a
  // capture's power tells where it started.
  function automatic logic [7:0] sample_value(longint n);
    logic [31:0] mixed;
    mixed = 32'(n) * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85EB_CA6B;
    return mixed[23:16];
  endfunction

  function automatic int capture_power(longint first);
    logic [7:0] value;
    int sum;
    sum = 0;
    for (longint n = first; n < first + CAPTURE_SIZE; n++) begin
      value = sample_value(n);
      sum += int'($signed(value[7:4])) ** 2 + int'($signed(value[3:0])) ** 2;
    end
    return sum;
  endfunction

  bit     smp_on = 1'b0;
  longint smp_sent = 0;

  always @(negedge smp_clk) begin
    if (smp_on) begin
      smp_valid <= 1'b1;
      {smp_i, smp_q} <= sample_value(smp_sent);
      smp_sent++;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Report link receiver
  // ==========================================================================

  typedef enum int { TREADY_OPEN, TREADY_HELD, TREADY_SLOW } flow_t;

  flow_t       flow = TREADY_OPEN;
  logic [31:0] rx_word   [0:MAX_REPORTS-1][0:MAX_WORDS-1];
  int          rx_length [0:MAX_REPORTS-1];
  longint      rx_cycle  [0:MAX_REPORTS-1];
  int          rx_reports = 0;
  int          rx_words = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else begin
      case (flow)
        TREADY_OPEN: m_axis_tready <= 1'b1;
        TREADY_HELD: m_axis_tready <= 1'b0;
        TREADY_SLOW: m_axis_tready <= (cycle % slow_every) == 0;
        default:     m_axis_tready <= 1'b1;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (rx_reports < MAX_REPORTS && rx_words < MAX_WORDS)
        rx_word[rx_reports][rx_words] <= m_axis_tdata;
      rx_words++;
      if (m_axis_tlast) begin
        if (rx_reports < MAX_REPORTS) begin
          rx_length[rx_reports] <= rx_words;
          rx_cycle[rx_reports]  <= cycle;
        end
        if (verbose)
          $display("%0.3f ns: report %0d, %0d words, in cycle %0d", $realtime, rx_reports, rx_words, cycle);
        rx_reports++;
        rx_words = 0;
      end
    end
  end

  // ==========================================================================
  // Configuration link driver
  // ==========================================================================

  logic [31:0] packet [0:MAX_WORDS-1];
  int          packet_words = 0;
  bit          job_on_way = 1'b0;

  // A word without tlast may wait two cycles, because the link decodes each
  // word one behind the pins and refuses a word once where the packet end
  // that it could be is blocked or responses are owed. The last word of a
  // VERIFY or PATH may wait two while the last word of the job before it is
  // still on its way to the parser, and any other last word as long as its
  // action or report must.
  function automatic int word_limit(bit last, bit is_job);
    if (last)
      return (is_job && job_on_way) ? 2 : -1;
    return 2;
  endfunction

  // Words are driven and tready is read at the falling edge, half a period
  // away from the rising edge at which both sides sample. Driven just after
  // the rising edge, a word reached the pin registers in that same edge in
  // one of the two simulators.
  int     send_word;
  int     send_waited;
  int     send_limit;
  bit     send_last;
  bit     send_job;
  longint taken_first;
  longint taken_last;
  longint samples_at_last;

  // The cycle in which a word moves is the one at whose end tready and
  // tvalid are both high. last_limit bounds a last word that word_limit
  // leaves open.
  task automatic send(string name, bit check_last = 1'b0, int last_limit = -1);
    send_job  = packet[0][31:24] == OP_VERIFY || packet[0][31:24] == OP_PATH;
    send_word = 0;
    while (send_word < packet_words) begin
      send_last     = send_word == packet_words - 1;
      s_axis_tdata  = packet[send_word];
      s_axis_tlast  = send_last;
      s_axis_tvalid = 1'b1;
      send_waited   = 0;
      while (!s_axis_tready) begin
        send_waited++;
        if (send_waited > watchdog) begin
          fail($sformatf("%s word %0d never accepted", name, send_word));
          finish_run();
        end
        @(negedge clk);
      end
      if (send_word == 0)
        taken_first = cycle;
      taken_last      = cycle;
      samples_at_last = smp_sent;
      @(negedge clk);
      send_limit = word_limit(send_last, send_job);
      if (send_last && last_limit >= 0)
        send_limit = last_limit;
      if (verbose)
        $display("%0.3f ns: %s word %0d taken after %0d cycles", $realtime, name, send_word, send_waited);
      if (send_limit >= 0 && (check_last || !send_last) && send_waited > send_limit)
        fail($sformatf("%s word %0d waited %0d cycles, at most %0d allowed", name, send_word, send_waited,
                       send_limit));
      send_word++;
    end
    job_on_way    = send_job;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic idle(int cycles);
    job_on_way = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void packet2(logic [31:0] header, logic [31:0] word1);
    packet[0] = header;
    packet[1] = word1;
    packet_words = 2;
  endfunction

  // ==========================================================================
  // Report checks
  // ==========================================================================

  int checked = 0;

  task automatic wait_reports(int count, int limit = REPORT_WAIT);
    int waited;
    waited = 0;
    while (rx_reports < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    if (rx_reports < count)
      fail($sformatf("%0d of %0d reports received", rx_reports, count));
  endtask

  // next received report against its header, with the payload checked by the caller
  function automatic int take(logic [31:0] header);
    int r;
    r = checked;
    checked++;
    if (r >= rx_reports) begin
      fail($sformatf("report %08h not received", header));
      return -1;
    end
    if (rx_word[r][0] !== header) begin
      fail($sformatf("report %0d: header %08h, expected %08h", r, rx_word[r][0], header));
      return -1;
    end
    if (rx_length[r] != int'(header[23:16]) + 1) begin
      fail($sformatf("report %08h: %0d words", header, rx_length[r]));
      return -1;
    end
    return r;
  endfunction

  function automatic void expect_word(int r, int word, logic [31:0] value, string what);
    if (r >= 0 && rx_word[r][word] !== value)
      fail($sformatf("report %08h word %0d (%s): got %08h, expected %08h", rx_word[r][0], word, what,
                     rx_word[r][word], value));
  endfunction

  function automatic void expect_defaults(int r);
    expect_word(r, 1, ID_VALUE, "ID");
    expect_word(r, 3, PSC_RESET, "PSC");
    expect_word(r, 4, SSC_RESET, "SSC");
    expect_word(r, 6, PATH_RESET, "PATH");
    expect_word(r, 7, 32'h0, "STATUS");
    expect_word(r, 8, 32'h0, "SLOT");
    for (int a = 9; a < 16; a++)
      expect_word(r, a + 1, 32'h0, "unused address");
  endfunction

  // ==========================================================================
  // Job queue full at a SEARCH
  // ==========================================================================

  localparam int          QUEUE_JOBS      = 8;
  localparam int          RESTART_DELAY   = 20;
  localparam int          DWELL_WAIT      = 40000;
  localparam logic [15:0] TAG_SEARCH      = 16'h0110;
  localparam logic [15:0] TAG_WRITE       = 16'h0111;
  localparam logic [15:0] TAG_READ        = 16'h0112;
  localparam logic [15:0] TAG_ABORT       = 16'h0113;
  localparam logic [15:0] TAG_STATUS      = 16'h0114;
  localparam logic [31:0] STATUS_RESTART  = 32'h0000_0002;
  localparam logic [31:0] STATUS_ABORTED  = 32'h0000_000A;

  // The SEARCH is taken before sample 510, where step 1 starts, so step 1
  // takes samples 510 to 5,629 and the round's capture starts at the next
  // slot boundary.
  localparam int          ROUND_CAPTURE   = 2 * SLOT;

  // VERIFY k (1 to 9) of the queue part
  function automatic logic [15:0] verify_tag(int k);
    return 16'h0100 + 16'(k);
  endfunction

  function automatic logic [5:0] verify_group(int k);
    return 6'(7 * k + 3);
  endfunction

  function automatic logic [16:0] verify_timing(int k);
    return 17'(8000 * k + 1234);
  endfunction

  // The verdict, code, offset, energies and Ec/Io of a dwell on these
  // samples are not predicted here, so only the fields that the packet,
  // the capture and the build fix are compared.
  function automatic void check_verify(int r, int k, int desp_per_gen);
    logic [31:0] first;
    int          timing;
    if (r < 0)
      return;
    first  = rx_word[r][1];
    timing = (int'(verify_timing(k)) - desp_per_gen / 2 + int'(first[23:20]) + FRAME) % FRAME;
    if (first[30:27] !== 4'd0 || first[19:17] !== 3'd0)
      fail($sformatf("VERIFY 0x%04h report word 1 %08h: round or candidate bits set", verify_tag(k), first));
    if (int'(first[23:20]) >= desp_per_gen || first[16:0] !== 17'(timing))
      fail($sformatf("VERIFY 0x%04h report word 1 %08h: offset %0d and timing %0d, expected T' + d = %0d",
                     verify_tag(k), first, first[23:20], first[16:0], timing));
    if (rx_word[r][4][31:16] !== {10'd0, verify_group(k)})
      fail($sformatf("VERIFY 0x%04h report word 4 %08h: group %0d expected", verify_tag(k), rx_word[r][4],
                     verify_group(k)));
    expect_word(r, 7, {4'd0, 4'(desp_per_gen), 7'd0, 17'(ROUND_CAPTURE)}, "DESP_PER_GEN and capture start");
    if (rx_word[r][6] - rx_word[r][5] > GROUP_LIMIT)
      fail($sformatf("VERIFY 0x%04h: load to result %0d cycles, over %0d", verify_tag(k),
                     rx_word[r][6] - rx_word[r][5], GROUP_LIMIT));
  endfunction

  // no ERROR report for a tag among those received
  function automatic void expect_no_error(logic [15:0] tag, string name);
    for (int n = 0; n < rx_reports && n < MAX_REPORTS; n++)
      if (rx_word[n][0][31:24] == RPT_ERROR && rx_word[n][0][15:0] == tag)
        fail($sformatf("%s refused with ERROR code %0d although a search round runs", name, rx_word[n][1][7:0]));
  endfunction

  task automatic queue_part();
    logic [31:0] registers [0:5];
    int          desp_per_gen;
    longint      search_cycle;
    longint      header_cycle;
    longint      end_cycle;
    longint      end_samples;
    string       name;
    int          r;

    // restart report, then samples from hc 0
    part = "queue restart";
    wait_reports(1);
    r = take({RPT_STATUS, 8'd1, 16'h0000});
    expect_word(r, 1, STATUS_RESTART, "STATUS after the restart");
    smp_on = 1'b1;

    // registers 0 to 5 as reset, written back below
    part = "queue registers";
    packet2({OP_READ, 8'd1, TAG_READ}, 32'h0000_0600);
    send("READ 0x0112");
    wait_reports(2);
    r = take({RPT_REG_DATA, 8'd6, TAG_READ});
    for (int a = 0; a < 6; a++)
      registers[a] = r >= 0 ? rx_word[r][a + 1] : 32'h0;
    desp_per_gen = int'(registers[1][7:0]);
    expect_word(r, 1, ID_VALUE, "ID");
    expect_word(r, 3, PSC_RESET, "PSC");
    expect_word(r, 4, SSC_RESET, "SSC");
    expect_word(r, 5, registers[1][15:8] == 8'd1 ? VER_FINAL : VER_BASE, "VER");
    expect_word(r, 6, PATH_RESET, "PATH");
    if (desp_per_gen < 1 || desp_per_gen > 15 || registers[1][31:16] !== 16'd0 || registers[1][15:8] > 8'd1)
      fail($sformatf("BUILD %08h", registers[1]));

    // eight jobs fill the queue
    part = "queue full";
    for (int k = 1; k <= QUEUE_JOBS; k++) begin
      packet2({OP_VERIFY, 8'd1, verify_tag(k)}, {9'd0, verify_group(k), verify_timing(k)});
      send($sformatf("VERIFY 0x%04h", verify_tag(k)), 1'b1);
    end
    idle(20);

    // SEARCH, and the ninth VERIFY right behind it
    part = "queue SEARCH";
    packet[0] = {OP_SEARCH, 8'd0, TAG_SEARCH};
    packet_words = 1;
    send("SEARCH 0x0110", 1'b1, 2);
    search_cycle = taken_last;
    if (samples_at_last > STEP1_ORIGIN - 64)
      fail($sformatf("SEARCH taken after %0d samples, too late for step 1 at hc %0d", samples_at_last,
                     STEP1_ORIGIN));
    name = $sformatf("VERIFY 0x%04h", verify_tag(QUEUE_JOBS + 1));
    packet2({OP_VERIFY, 8'd1, verify_tag(QUEUE_JOBS + 1)},
            {9'd0, verify_group(QUEUE_JOBS + 1), verify_timing(QUEUE_JOBS + 1)});
    send(name);
    header_cycle = taken_first;
    end_cycle    = taken_last;
    end_samples  = samples_at_last;
    if (verbose)
      $display("%0.3f ns: SEARCH taken in cycle %0d, %s header in %0d and last word in %0d", $realtime,
               search_cycle, name, header_cycle, end_cycle);

    // A dwell can leave the queue only after the round's capture, so the
    // last word must still be held here. Taken early, it waits in the
    // parser, where an assertion stops the simulation two cycles later, so
    // the run ends at once with its verdict.
    if (end_samples < ROUND_CAPTURE + CAPTURE_SIZE) begin
      fail({$sformatf("%s last word taken in cycle %0d, %0d after the SEARCH, while the job queue was full", name,
                      end_cycle, end_cycle - search_cycle),
            $sformatf(" (sample %0d, the last of the round's capture, not yet sent)",
                      ROUND_CAPTURE + CAPTURE_SIZE - 1)});
      finish_run();
    end

    // WRITE right behind it, every word within two cycles
    part = "queue WRITE";
    packet[0] = {OP_WRITE, 8'd7, TAG_WRITE};
    packet[1] = 32'h0000_0000;
    for (int a = 0; a < 6; a++)
      packet[a + 2] = registers[a];
    packet_words = 8;
    send("WRITE 0x0111", 1'b1, 2);

    // round and dwell reports
    part = "queue reports";
    wait_reports(checked + 2 + QUEUE_JOBS + 1, DWELL_WAIT);
    expect_no_error(verify_tag(QUEUE_JOBS + 1), name);
    r = take({RPT_STEP1, 8'd8, TAG_SEARCH});
    for (int c = 1; c <= 8 && r >= 0; c++)
      if (rx_word[r][c][31:28] !== 4'd0 || rx_word[r][c][27:16] >= 12'd2560)
        fail($sformatf("STEP1 word %0d %08h: no chip position", c, rx_word[r][c]));
    r = take({RPT_CAPTURE, 8'd2, TAG_SEARCH});
    expect_word(r, 1, 32'(ROUND_CAPTURE), "capture start at the first slot boundary of step 2");
    expect_word(r, 2, 32'(capture_power(ROUND_CAPTURE)), "power");
    for (int k = 1; k <= QUEUE_JOBS + 1; k++) begin
      r = take({RPT_VERIFY, 8'd7, verify_tag(k)});
      check_verify(r, k, desp_per_gen);
      if (k == 1 && r >= 0 && rx_cycle[r] <= end_cycle)
        fail($sformatf("%s last word taken in cycle %0d, after the first dwell reported in cycle %0d", name,
                       end_cycle, rx_cycle[r]));
    end

    // ABORT ends the round
    part = "queue ABORT";
    packet[0] = {OP_ABORT, 8'd0, TAG_ABORT};
    packet_words = 1;
    send("ABORT 0x0113", 1'b1, 2);
    packet2({OP_READ, 8'd1, TAG_STATUS}, 32'h0000_0106);
    send("READ 0x0114");
    wait_reports(checked + 1);
    r = take({RPT_REG_DATA, 8'd1, TAG_STATUS});
    expect_word(r, 1, STATUS_ABORTED, "STATUS with RESTART and BUFFER, no round");

    // nothing else on the link
    idle(1000);
    if (rx_reports != checked)
      fail($sformatf("%0d reports received, %0d expected", rx_reports, checked));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int r;

    verbose = $test$plusargs("verbose");
    void'($value$plusargs("part=%s", run_part));
    if (run_part == "queue")
      watchdog = QUEUE_WATCHDOG;
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("slow=%d", slow_every));
    if (slow_every < 1)
      slow_every = 1;

    // quiet inputs
    rst_n         = 1'b0;
    smp_rst_n     = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    smp_valid     = 1'b0;
    smp_i         = '0;
    smp_q         = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;

    fork
      begin
        repeat (watchdog) @(posedge clk);
        fail($sformatf("watchdog after %0d cycles", watchdog));
        finish_run();
      end
    join_none

    // Both resets over four smp_clk periods. The queue part releases
    // smp_rst_n later, so that the core sees a sample restart and sends its
    // STATUS report for certain (interface specification section 1.3).
    #(4.0 * SMP_PERIOD_NS);
    @(negedge clk);
    rst_n = 1'b1;
    if (run_part == "queue")
      repeat (RESTART_DELAY) @(negedge clk);
    smp_rst_n = 1'b1;
    repeat (20) @(negedge clk);

    if (run_part == "queue") begin
      queue_part();
      finish_run();
    end else if (run_part != "inputs") begin
      fail($sformatf("no part %s", run_part));
      finish_run();
    end

    // Jobs back to back with nothing waiting
    part = "jobs";
    packet2(32'h2001_0011, {9'd0, 6'd3, 17'd1000});
    send("VERIFY 0x11", 1'b1);
    packet2(32'h2001_0012, {9'd0, 6'd5, 17'd2000});
    send("VERIFY 0x12", 1'b1);
    packet[0] = 32'h2102_0013;
    packet[1] = 32'h0001_0010;
    packet[2] = 32'd3000;
    packet_words = 3;
    send("PATH 0x13", 1'b1);
    idle(100);

    // Input A: a malformed packet and a WRITE while REG_DATA waits on a
    // blocked m_axis
    part = "input A";
    flow = TREADY_HELD;
    packet2(32'h0201_0023, 32'h0000_1000);
    send("READ 0x23");
    idle(30);
    packet[0] = 32'h0806_0025;
    for (int w = 1; w <= 6; w++)
      packet[w] = w;
    packet_words = 7;
    fork
      begin
        repeat (hold_cycles) @(negedge clk);
        flow = TREADY_OPEN;
      end
    join_none
    send("unknown opcode 0x25");
    packet[0] = 32'h0107_0026;
    packet[1] = 32'h0000_0000;
    packet[2] = 32'hFFFF_FFFF;
    packet[3] = 32'hFFFF_FFFF;
    packet[4] = PSC_WRITTEN;
    packet[5] = SSC_WRITTEN;
    packet[6] = 32'h0000_0040;
    packet[7] = PATH_WRITTEN;
    packet_words = 8;
    send("WRITE 0x26");
    packet2(32'h0201_0027, 32'h0000_0402);
    send("READ 0x27");
    while (flow != TREADY_OPEN)
      @(negedge clk);
    wait_reports(3);
    r = take(32'h8110_0023);
    expect_defaults(r);
    r = take(32'h8201_0025);
    expect_word(r, 1, 32'h0000_0801, "code 1, opcode 0x08");
    r = take(32'h8104_0027);
    expect_word(r, 1, PSC_WRITTEN, "PSC");
    expect_word(r, 2, SSC_WRITTEN, "SSC");
    expect_word(r, 4, PATH_WRITTEN, "PATH");
    idle(100);

    // Input B: a READ with tlast one word late while REG_DATA leaves slowly
    part = "input B";
    flow = TREADY_SLOW;
    packet2(32'h0201_0028, 32'h0000_1000);
    send("READ 0x28");
    idle(30);
    packet[0] = 32'h0201_0029;
    packet[1] = 32'h0000_0100;
    packet[2] = 32'h0000_0000;
    packet_words = 3;
    send("READ 0x29 one word long");
    packet2(32'h0201_002A, 32'h0000_0106);
    send("READ 0x2A");
    wait_reports(6);
    r = take(32'h8110_0028);
    expect_word(r, 1, ID_VALUE, "ID");
    expect_word(r, 3, PSC_WRITTEN, "PSC");
    r = take(32'h8201_0029);
    expect_word(r, 1, 32'h0000_0204, "code 4, opcode 0x02");
    r = take(32'h8101_002A);
    expect_word(r, 1, 32'h0000_0000, "STATUS");

    // Input C: the WRITE with a bad address is the response that fills the
    // queue, so the link must hold the malformed packet after it at its last
    // word instead of stopping the WRITE behind it
    part = "input C";
    flow = TREADY_HELD;
    fork
      begin
        repeat (hold_cycles) @(negedge clk);
        flow = TREADY_OPEN;
      end
    join_none
    for (int k = 1; k <= 3; k++) begin
      packet[0] = 32'h0800_0030 + k;
      packet_words = 1;
      send($sformatf("unknown opcode 0x%02h", 8'h30 + k));
    end
    packet[0] = 32'h0102_0034;
    packet[1] = 32'h0000_0020;
    packet[2] = 32'h0000_0001;
    packet_words = 3;
    send("WRITE 0x34 at address 0x20");
    packet[0] = 32'h0800_0035;
    packet_words = 1;
    send("unknown opcode 0x35");
    packet[0] = 32'h0105_0036;
    packet[1] = 32'h0000_0002;
    packet[2] = PSC_RESET;
    packet[3] = SSC_RESET;
    packet[4] = 32'h0000_0040;
    packet[5] = PATH_RESET;
    packet_words = 6;
    send("WRITE 0x36");
    packet2(32'h0201_0037, 32'h0000_0402);
    send("READ 0x37");
    while (flow != TREADY_OPEN)
      @(negedge clk);
    wait_reports(12);
    for (int k = 1; k <= 3; k++) begin
      r = take(32'h8201_0030 + k);
      expect_word(r, 1, 32'h0000_0801, "code 1, opcode 0x08");
    end
    r = take(32'h8201_0034);
    expect_word(r, 1, 32'h0000_0105, "code 5, opcode 0x01");
    r = take(32'h8201_0035);
    expect_word(r, 1, 32'h0000_0801, "code 1, opcode 0x08");
    r = take(32'h8104_0037);
    expect_word(r, 1, PSC_RESET, "PSC");
    expect_word(r, 2, SSC_RESET, "SSC");
    expect_word(r, 3, 32'h0000_0040, "VER");
    expect_word(r, 4, PATH_RESET, "PATH");

    // nothing else on the link
    flow = TREADY_OPEN;
    idle(1000);
    if (rx_reports != checked)
      fail($sformatf("%0d reports received, %0d expected", rx_reports, checked));
    finish_run();
  end

endmodule
