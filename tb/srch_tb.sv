// ============================================================================
// srch_tb.sv : self-checking top-level testbench of srch
// ============================================================================

`timescale 1ns/1ps

module srch_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  SAMPLE_LINES   = 1 << 20;
  localparam int  PACKET_LINES   = 1 << 14;
  localparam int  EXPECT_LINES   = 1 << 16;
  localparam int  EVENT_LINES    = 1 << 10;
  localparam int  DWELL_MAX      = 1 << 12;
  localparam int  CAPTURE_MAX    = 1 << 10;
  localparam int  STALL_MAX      = 1 << 8;
  localparam int  EPOCH_MAX      = 1 << 8;
  localparam int  RX_WORDS       = 80;
  localparam int  ERROR_LIMIT    = 20;

  localparam real SMP_NOMINAL_NS = 130.208;
  localparam real SMP_PHASE_NS   = 3.217;
  localparam int  SMP_DRIFT_PS   = 24;
  localparam int  SETTLE_CYCLES  = 10000;
  localparam int  FINISH_CYCLES  = 50000;

  localparam int  GROUP_LIMIT    = 2300;
  localparam int  PATH_LIMIT_AT8 = 4500;
  localparam int  PASS_CHIPS     = 1536;
  localparam int  PASS_SLACK     = 16;
  localparam int  STALL_DWELLS   = 8;

  localparam logic [7:0] EVENT_CORE_RESET    = 8'd1;
  localparam logic [7:0] EVENT_SAMPLE_RESET  = 8'd2;
  localparam logic [7:0] EVENT_BOTH_RESETS   = 8'd3;
  localparam logic [7:0] EVENT_CLOCK_STOP    = 8'd4;
  localparam logic [7:0] EVENT_REPORT_STALL  = 8'd5;
  localparam logic [7:0] EVENT_STOPPED_RESET = 8'd6;

  localparam logic [7:0] REPORT_CAPTURE = 8'h92;
  localparam logic [7:0] REPORT_VERIFY  = 8'hA0;
  localparam logic [7:0] REPORT_PATH    = 8'hA1;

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

  string test_name = "";
  bit    verbose = 1'b0;
  int    error_count = 0;
  string first_error = "";
  bit    finished = 1'b0;

  function automatic void fail(string text);
    if (finished)
      return;
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] params      [0:7];
  logic [15:0] sample_line [0:SAMPLE_LINES-1];
  logic [63:0] packet_line [0:PACKET_LINES-1];
  logic [63:0] expect_line [0:EXPECT_LINES-1];
  logic [63:0] event_line  [0:EVENT_LINES-1];

  int sample_count = 0;
  int packet_lines = 0;
  int expect_lines = 0;
  int event_count  = 0;
  int desp_per_gen = 0;
  int tail_cycles  = 0;
  int finish_limit = FINISH_CYCLES;
  int path_passes  = 0;
  real smp_period  = SMP_NOMINAL_NS;

  // configuration packets
  int packet_count = 0;
  int packet_first [0:PACKET_LINES-1];
  int packet_last  [0:PACKET_LINES-1];
  int packet_gate  [0:PACKET_LINES-1];
  bit packet_after [0:PACKET_LINES-1];

  // expected reports
  int          expect_count = 0;
  int          expect_first    [0:EXPECT_LINES-1];
  int          expect_words    [0:EXPECT_LINES-1];
  logic [31:0] expect_header   [0:EXPECT_LINES-1];
  bit          expect_optional [0:EXPECT_LINES-1];
  bit          expect_taken    [0:EXPECT_LINES-1];
  int          expect_open = 0;
  int          expect_scan = 0;

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // packets that wait for a report
  function automatic bit waits_valid();
    for (int p = 0; p < packet_count; p++)
      if (packet_after[p] && (packet_gate[p] >= expect_count || expect_optional[packet_gate[p]])) begin
        fail($sformatf("packets.hex line %0d: waits for expected packet %0d, which is optional or absent",
                       packet_first[p] + 1, packet_gate[p]));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  task automatic load_case(output bit ok);
    string folder;
    string path;
    ok = 1'b0;
    folder = {"tests/cases/", test_name, "/"};

    // sizes
    path = {folder, "params.hex"};
    if (!file_present(path)) begin
      fail({"missing case file ", path});
      return;
    end
    for (int i = 0; i < 8; i++)
      params[i] = 32'hFFFF_FFFF;
    $readmemh(path, params);
    sample_count = params[0];
    packet_lines = params[1];
    expect_lines = params[2];
    event_count  = params[3];
    desp_per_gen = params[4];
    tail_cycles  = params[5];
    finish_limit = FINISH_CYCLES + tail_cycles;
    if (params[6] != 0)
      smp_period = params[6] / 1000.0;
    if (params[7] == 32'hFFFF_FFFF) begin
      fail({path, " holds fewer than 8 words"});
      return;
    end
    if (sample_count < 1 || sample_count > SAMPLE_LINES - 1 || packet_lines > PACKET_LINES - 1
        || expect_lines > EXPECT_LINES - 1 || event_count > EVENT_LINES - 1) begin
      fail($sformatf("case sizes out of the bench's range: %0d %0d %0d %0d",
                     sample_count, packet_lines, expect_lines, event_count));
      return;
    end
    // 9 MHz is the fastest sample rate, and the period walks 24 ps below the stated one.
    if (smp_period < 111.2 || smp_period > 1000.0) begin
      fail($sformatf("case smp_clk period %0.3f ns outside the sample rates that srch takes", smp_period));
      return;
    end
    if (desp_per_gen < 4 || desp_per_gen > 12) begin
      fail($sformatf("case DESP_PER_GEN %0d outside 4 to 12", desp_per_gen));
      return;
    end
    path_passes = (128 + 8 * desp_per_gen - 1) / (8 * desp_per_gen);

    // samples
    path = {folder, "samples.hex"};
    if (!file_present(path)) begin
      fail({"missing case file ", path});
      return;
    end
    sample_line[sample_count - 1] = 16'hFFFF;
    sample_line[sample_count]     = 16'hFFFF;
    $readmemh(path, sample_line);
    if (sample_line[sample_count - 1] == 16'hFFFF || sample_line[sample_count] != 16'hFFFF) begin
      fail({path, " does not hold the stated number of lines"});
      return;
    end

    // packets
    if (packet_lines > 0) begin
      path = {folder, "packets.hex"};
      if (!file_present(path)) begin
        fail({"missing case file ", path});
        return;
      end
      packet_line[packet_lines - 1] = '1;
      packet_line[packet_lines]     = '1;
      $readmemh(path, packet_line);
      if (packet_line[packet_lines - 1] == '1 || packet_line[packet_lines] != '1) begin
        fail({path, " does not hold the stated number of lines"});
        return;
      end
    end

    // expected reports
    if (expect_lines > 0) begin
      path = {folder, "expected.hex"};
      if (!file_present(path)) begin
        fail({"missing case file ", path});
        return;
      end
      expect_line[expect_lines - 1] = '1;
      expect_line[expect_lines]     = '1;
      $readmemh(path, expect_line);
      if (expect_line[expect_lines - 1] == '1 || expect_line[expect_lines] != '1) begin
        fail({path, " does not hold the stated number of lines"});
        return;
      end
    end

    // events
    if (event_count > 0) begin
      path = {folder, "events.hex"};
      if (!file_present(path)) begin
        fail({"missing case file ", path});
        return;
      end
      event_line[event_count - 1] = '1;
      event_line[event_count]     = '1;
      $readmemh(path, event_line);
      if (event_line[event_count - 1] == '1 || event_line[event_count] != '1) begin
        fail({path, " does not hold the stated number of lines"});
        return;
      end
    end

    // packet boundaries
    packet_count = 0;
    for (int line = 0; line < packet_lines; line++) begin
      if (line == 0 || packet_line[line - 1][32]) begin
        packet_first[packet_count] = line;
        packet_gate[packet_count]  = int'(packet_line[line][62:40]);
        packet_after[packet_count] = packet_line[line][63];
      end
      if (packet_line[line][63:40] != packet_line[packet_first[packet_count]][63:40]) begin
        fail($sformatf("packets.hex line %0d: gate differs within a packet", line + 1));
        return;
      end
      if (packet_line[line][32]) begin
        packet_last[packet_count] = line;
        packet_count++;
      end
    end
    if (packet_lines > 0 && !packet_line[packet_lines - 1][32]) begin
      fail("packets.hex ends within a packet");
      return;
    end

    // expected packet boundaries
    expect_count = 0;
    for (int line = 0; line < expect_lines; line++) begin
      if (line == 0 || expect_line[line - 1][32]) begin
        expect_first[expect_count]    = line;
        expect_header[expect_count]   = expect_line[line][31:0];
        expect_optional[expect_count] = expect_line[line][34];
        expect_taken[expect_count]    = 1'b0;
      end
      if (expect_line[line][32]) begin
        expect_words[expect_count] = line - expect_first[expect_count] + 1;
        if (expect_words[expect_count] != int'(expect_header[expect_count][23:16]) + 1) begin
          fail($sformatf("expected.hex line %0d: packet length differs from its header", line + 1));
          return;
        end
        if (expect_words[expect_count] > RX_WORDS) begin
          fail($sformatf("expected.hex line %0d: packet longer than the bench takes", line + 1));
          return;
        end
        if (!expect_optional[expect_count])
          expect_open++;
        expect_count++;
      end
    end
    if (expect_lines > 0 && !expect_line[expect_lines - 1][32]) begin
      fail("expected.hex ends within a packet");
      return;
    end

    if (!waits_valid())
      return;

    $display("case %s: %0d samples, %0d packets, %0d expected reports (%0d required), %0d events, DESP_PER_GEN %0d",
             test_name, sample_count, packet_count, expect_count, expect_open, event_count, desp_per_gen);
    ok = 1'b1;
  endtask

  // ==========================================================================
  // Core clock and cycle count
  // ==========================================================================

  real     clk_period = 13.333;
  longint  clk_count = 0;

  // Edges are placed from absolute time, because a half period of 6.6665 ns
  // rounded to the 1 ps precision at every step would move the period.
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
    clk_count <= clk_count + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  int     core_holds = 1;
  int     sample_holds = 1;
  int     epoch = 0;
  int     since_release = 0;
  longint release_cycle [0:EPOCH_MAX-1];
  bit     checks_armed = 1'b0;

  task automatic core_reset(bit assert_it);
    core_holds += assert_it ? 1 : -1;
    rst_n = (core_holds == 0);
  endtask

  task automatic sample_reset(bit assert_it);
    sample_holds += assert_it ? 1 : -1;
    smp_rst_n = (sample_holds == 0);
  endtask

  always @(negedge rst_n)
    if (epoch < EPOCH_MAX - 1)
      epoch <= epoch + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release <= 0;
    end else begin
      if (since_release == 0)
        release_cycle[epoch] <= clk_count;
      if (since_release < 1000)
        since_release <= since_release + 1;
    end
  end

  // ==========================================================================
  // Sample clock and samples
  // ==========================================================================

  int smp_edges = 0;
  int smp_holds = 0;
  bit samples_started = 1'b0;

  task automatic drive_sample(int line);
    logic [15:0] word;
    word = (line < sample_count) ? sample_line[line] : 16'h0000;
    smp_valid = word[8];
    smp_i     = word[7:4];
    smp_q     = word[3:0];
  endtask

  task automatic sample_cycle();
    #(smp_period / 2.0) smp_clk = 1'b1;
    #(smp_period / 2.0) smp_clk = 1'b0;
  endtask

  // The period walks by one picosecond a cycle so that the smp_clk edges sweep every clk phase.
  task automatic sample_clock();
    int  drift = 0;
    int  step = 1;
    real half;
    forever begin
      half = (smp_period + 0.001 * drift) / 2.0;
      #(half);
      if (smp_holds > 0) begin
        while (smp_holds > 0)
          @(smp_holds);
        #(half);
      end
      smp_clk = 1'b1;
      smp_edges++;
      #(half);
      smp_clk = 1'b0;
      drive_sample(smp_edges);
      drift += step;
      if (drift == SMP_DRIFT_PS || drift == -SMP_DRIFT_PS)
        step = -step;
    end
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================

  int     events_done = 0;
  int     stall_holds = 0;
  int     stall_count = 0;
  int     stall_epoch [0:STALL_MAX-1];
  longint stall_start [0:STALL_MAX-1];
  longint stall_end   [0:STALL_MAX-1];

  task automatic run_event(int index);
    int          start;
    logic [7:0]  code;
    logic [31:0] argument;
    int          phase;
    int          length;
    int          stall;
    start    = int'(event_line[index][63:40]);
    code     = event_line[index][39:32];
    argument = event_line[index][31:0];
    phase    = int'(argument[31:24]);
    length   = int'(argument[23:0]);

    // A stop delays the edge of its own index, and every other event follows
    // that edge.
    while (!samples_started)
      @(samples_started);
    if (code == EVENT_CLOCK_STOP || code == EVENT_STOPPED_RESET) begin
      while (smp_edges < start)
        @(smp_edges);
      smp_holds++;
    end else begin
      while (smp_edges <= start)
        @(smp_edges);
    end

    if (verbose)
      $display("%0.3f ns: event %0d, code %0d, phase %0d, length %0d, after line %0d",
               $realtime, index + 1, code, phase, length, smp_edges);

    // Reset lengths are held as time, not counted in edges, so that a reset
    // asserted late in a cycle still meets its minimum low time.
    case (code)
      EVENT_CORE_RESET: begin
        #(phase * clk_period + 0.5);
        core_reset(1'b1);
        #(length * clk_period);
        core_reset(1'b0);
      end

      EVENT_SAMPLE_RESET: begin
        #(phase * clk_period + 0.5);
        sample_reset(1'b1);
        #(length * smp_period);
        sample_reset(1'b0);
      end

      EVENT_BOTH_RESETS: begin
        #(phase * clk_period + 0.5);
        core_reset(1'b1);
        sample_reset(1'b1);
        #(length * clk_period);
        core_reset(1'b0);
        sample_reset(1'b0);
      end

      // The hold lasts half a period longer than the stop, because the clock
      // then adds its own low half before the delayed edge.
      EVENT_CLOCK_STOP: begin
        #((argument + 0.5) * smp_period);
        smp_holds--;
      end

      EVENT_REPORT_STALL: begin
        @(posedge clk);
        stall = stall_count;
        if (stall_count < STALL_MAX)
          stall_count++;
        stall_epoch[stall] = epoch;
        stall_start[stall] = clk_count + 1;
        stall_holds++;
        repeat (argument) @(posedge clk);
        stall_holds--;
        stall_end[stall] = clk_count + 1;
      end

      EVENT_STOPPED_RESET: begin
        if (smp_clk)
          @(negedge smp_clk);
        #(smp_period / 2.0 + phase * clk_period + 0.5);
        core_reset(1'b1);
        #(length * clk_period);
        core_reset(1'b0);
        repeat (64) @(posedge clk);
        smp_holds--;
      end

      default:
        fail($sformatf("events.hex line %0d: unknown code %0d", index + 1, code));
    endcase

    events_done++;
  endtask

  // ==========================================================================
  // Report link flow control
  // ==========================================================================

  int unsigned flow_state = 32'h1234_5678;
  int          flow_low = 0;

  always @(posedge clk) begin
    flow_state = flow_state ^ (flow_state << 13);
    flow_state = flow_state ^ (flow_state >> 17);
    flow_state = flow_state ^ (flow_state << 5);
    if (flow_low > 0)
      flow_low = flow_low - 1;
    else if (flow_state[3:0] == 4'd0)
      flow_low = 1 + int'(flow_state[10:8]);
    m_axis_tready <= (stall_holds == 0) && (flow_low == 0);
  end

  // ==========================================================================
  // Configuration link
  // ==========================================================================

  int          packets_sent = 0;
  int          send_word = 0;
  int unsigned bubble_state = 32'h9E37_79B9;
  longint      accept_cycle [int];
  int          accept_epoch [int];

  // A packet goes once its smp_clk line is driven or its expected report has arrived.
  function automatic bit gate_open(int packet);
    if (packet_after[packet])
      return expect_taken[packet_gate[packet]];
    return smp_edges >= packet_gate[packet];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast  <= 1'b0;
      send_word = 0;
    end else begin
      int line;
      bit accepted;
      accepted = s_axis_tvalid && s_axis_tready;

      // handshake
      if (accepted) begin
        line = packet_first[packets_sent] + send_word;
        if (line == packet_last[packets_sent]) begin
          accept_cycle[int'(packet_line[packet_first[packets_sent]][15:0])] = clk_count;
          accept_epoch[int'(packet_line[packet_first[packets_sent]][15:0])] = epoch;
          packets_sent++;
          send_word = 0;
        end else begin
          send_word++;
        end
      end

      // next word, with an occasional idle cycle during a packet
      bubble_state = bubble_state ^ (bubble_state << 13);
      bubble_state = bubble_state ^ (bubble_state >> 17);
      bubble_state = bubble_state ^ (bubble_state << 5);
      if (packets_sent < packet_count
          && (send_word > 0 || gate_open(packets_sent))
          && !(send_word > 0 && accepted && bubble_state[2:0] == 3'd0)) begin
        line = packet_first[packets_sent] + send_word;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= packet_line[line][31:0];
        s_axis_tlast  <= packet_line[line][32];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tlast  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Report link receiver and comparison
  // ==========================================================================

  logic [31:0] rx_word [0:RX_WORDS-1];
  int          rx_words = 0;
  int          received = 0;
  int          cut_reports = 0;
  int          lost_optional = 0;

  // dwell and capture records
  int          dwell_count = 0;
  int          dwell_epoch  [0:DWELL_MAX-1];
  logic [31:0] dwell_load   [0:DWELL_MAX-1];
  logic [31:0] dwell_done   [0:DWELL_MAX-1];
  int          dwell_passes [0:DWELL_MAX-1];
  int          dwell_buffer [0:DWELL_MAX-1];
  bit          dwell_early  [0:DWELL_MAX-1];
  int          capture_count = 0;
  int          capture_epoch [0:CAPTURE_MAX-1];
  int          capture_start [0:CAPTURE_MAX-1];
  longint      capture_cycle [0:CAPTURE_MAX-1];
  logic [31:0] group_cycles = '0;
  logic [31:0] path_cycles = '0;

  function automatic int first_difference(int packet);
    for (int w = 1; w < expect_words[packet]; w++) begin
      logic [63:0] line;
      line = expect_line[expect_first[packet] + w];
      if (!line[33] && rx_word[w] !== line[31:0])
        return w;
    end
    return 0;
  endfunction

  function automatic void record_dwell(logic [7:0] kind);
    logic [31:0] interval;
    bit          from_round;
    int          tag;
    int          buffer;
    int          dwell;
    interval   = rx_word[6] - rx_word[5];
    from_round = (kind == REPORT_VERIFY) ? rx_word[1][30] : rx_word[1][31];
    tag        = int'(rx_word[0][15:0]);

    // throughput bounds
    if (kind == REPORT_VERIFY) begin
      if (interval > GROUP_LIMIT)
        fail($sformatf("VERIFY tag %0d: load to result %0d cycles, over %0d", tag, interval, GROUP_LIMIT));
      if (interval > group_cycles)
        group_cycles = interval;
    end else begin
      if (longint'(interval) * desp_per_gen > longint'(PATH_LIMIT_AT8) * 8)
        fail($sformatf("PATH tag %0d: load to result %0d cycles, over %0d x 8 / %0d",
                       tag, interval, PATH_LIMIT_AT8, desp_per_gen));
      if (interval > path_cycles)
        path_cycles = interval;
    end

    // buffer that the dwell read
    buffer = -1;
    for (int c = capture_count - 1; c >= 0; c--)
      if (capture_epoch[c] == epoch && capture_start[c] == int'(rx_word[7][16:0])) begin
        buffer = c;
        break;
      end

    if (dwell_count == DWELL_MAX)
      return;
    dwell = dwell_count;
    dwell_count++;
    dwell_epoch[dwell]  = epoch;
    dwell_load[dwell]   = rx_word[5];
    dwell_done[dwell]   = rx_word[6];
    dwell_passes[dwell] = (kind == REPORT_VERIFY) ? 1 : path_passes;
    dwell_buffer[dwell] = buffer;
    dwell_early[dwell]  = !from_round && buffer >= 0 && accept_cycle.exists(tag)
                          && accept_epoch[tag] == epoch && accept_cycle[tag] < capture_cycle[buffer];
  endfunction

  function automatic void take_report();
    logic [31:0] header;
    logic [7:0]  kind;
    int          match;
    int          word;
    header = rx_word[0];
    kind   = header[31:24];
    received++;
    if (verbose)
      $display("%0.3f ns: report %0d, header %08h, words %08h %08h %08h %08h %08h %08h %08h", $realtime, received,
               header, rx_word[1], rx_word[2], rx_word[3], rx_word[4], rx_word[5], rx_word[6], rx_word[7]);

    // first open expected packet with this header, passing over lost optional ones
    match = -1;
    while (expect_scan < expect_count && expect_taken[expect_scan])
      expect_scan++;
    for (int p = expect_scan; p < expect_count; p++) begin
      if (expect_taken[p] || expect_header[p] != header)
        continue;
      word = first_difference(p);
      if (word == 0) begin
        match = p;
        break;
      end
      if (expect_optional[p]) begin
        expect_taken[p] = 1'b1;
        lost_optional++;
        continue;
      end
      fail($sformatf("report %0d header %08h (expected packet %0d, line %0d) word %0d: got %08h, expected %08h",
                     received, header, p, expect_first[p] + word + 1, word, rx_word[word],
                     expect_line[expect_first[p] + word][31:0]));
      if (verbose)
        for (int w = word + 1; w < expect_words[p]; w++)
          if (!expect_line[expect_first[p] + w][33] && rx_word[w] !== expect_line[expect_first[p] + w][31:0])
            $display("  word %0d: got %08h, expected %08h", w, rx_word[w], expect_line[expect_first[p] + w][31:0]);
      match = p;
      break;
    end

    if (match < 0) begin
      fail($sformatf("report %0d header %08h matches no expected report", received, header));
      return;
    end
    expect_taken[match] = 1'b1;
    if (!expect_optional[match])
      expect_open--;

    // captures and dwells
    if (kind == REPORT_CAPTURE && capture_count < CAPTURE_MAX) begin
      capture_epoch[capture_count] = epoch;
      capture_start[capture_count] = int'(rx_word[1][16:0]);
      capture_cycle[capture_count] = clk_count;
      capture_count++;
    end
    if ((kind == REPORT_VERIFY || kind == REPORT_PATH) && header[23:16] == 8'd7)
      record_dwell(kind);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (rx_words > 0)
        cut_reports++;
      rx_words = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (rx_words < RX_WORDS)
        rx_word[rx_words] = m_axis_tdata;
      rx_words++;
      if (m_axis_tlast) begin
        if (rx_words != int'(rx_word[0][23:16]) + 1)
          fail($sformatf("report header %08h: tlast on word %0d", rx_word[0], rx_words - 1));
        else
          take_report();
        rx_words = 0;
      end else if (rx_words == int'(rx_word[0][23:16]) + 1) begin
        fail($sformatf("report header %08h: no tlast on its last word", rx_word[0]));
      end
    end
  end

  // ==========================================================================
  // Port assertions
  // ==========================================================================

  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (checks_armed) begin

      // nothing moves during reset or the release synchronizer
      if (!rst_n || since_release < 2) begin
        assert (s_axis_tready === 1'b0)
          else fail("s_axis_tready not low during core reset");
        assert (m_axis_tvalid === 1'b0)
          else fail("m_axis_tvalid not low during core reset");
      end

      // known control outputs
      if (rst_n && since_release >= 2) begin
        assert (!$isunknown(s_axis_tready))
          else fail("s_axis_tready unknown");
        assert (!$isunknown(m_axis_tvalid))
          else fail("m_axis_tvalid unknown");
        if (m_axis_tvalid === 1'b1)
          assert (!$isunknown(m_axis_tlast))
            else fail("m_axis_tlast unknown while m_axis_tvalid is high");
      end

      // held report word
      if (rst_n && since_release > 0 && held_valid)
        assert (m_axis_tvalid === 1'b1 && m_axis_tdata === held_data && m_axis_tlast === held_last)
          else fail("m_axis word changed or withdrawn before it was accepted");
    end

    held_valid = rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    held_data  = m_axis_tdata;
    held_last  = m_axis_tlast;
  end

  // ==========================================================================
  // End of run checks
  // ==========================================================================

  task automatic check_load_gaps(output int pairs);
    int order [0:DWELL_MAX-1];
    int key;
    int j;
    pairs = 0;

    // dwells by epoch, then by load stamp
    for (int i = 0; i < dwell_count; i++) begin
      key = i;
      j = i - 1;
      while (j >= 0 && (dwell_epoch[order[j]] > dwell_epoch[key]
             || (dwell_epoch[order[j]] == dwell_epoch[key] && dwell_load[order[j]] > dwell_load[key]))) begin
        order[j + 1] = order[j];
        j--;
      end
      order[j + 1] = key;
    end

    for (int i = 0; i + 1 < dwell_count; i++) begin
      int     a;
      int     b;
      longint gap;
      int     bound;
      bit     stalled;
      a = order[i];
      b = order[i + 1];
      if (dwell_epoch[a] != dwell_epoch[b] || !dwell_early[a] || !dwell_early[b] || dwell_buffer[a] != dwell_buffer[b])
        continue;

      // a report stall holds dispatch by design
      stalled = 1'b0;
      for (int s = 0; s < stall_count; s++)
        if (stall_epoch[s] == dwell_epoch[a]
            && stall_start[s] - release_cycle[dwell_epoch[a]] <= longint'(dwell_load[b])
            && stall_end[s] - release_cycle[dwell_epoch[a]] >= longint'(dwell_load[a]))
          stalled = 1'b1;
      if (stalled)
        continue;

      gap   = longint'(dwell_load[b]) - longint'(dwell_load[a]);
      bound = dwell_passes[a] * (PASS_CHIPS + 4 * desp_per_gen + PASS_SLACK);
      pairs++;
      if (gap > longint'(bound))
        fail($sformatf("load gap %0d cycles after the dwell loaded at %0d, over %0d", gap, dwell_load[a], bound));
    end
  endtask

  task automatic check_stalls();
    for (int s = 0; s < stall_count; s++) begin
      int     during;
      int     after;
      longint base;
      longint load;
      during = 0;
      after  = 0;
      base   = release_cycle[stall_epoch[s]];
      for (int d = 0; d < dwell_count; d++) begin
        if (dwell_epoch[d] != stall_epoch[s])
          continue;
        load = base + longint'(dwell_load[d]);
        if (load >= stall_start[s] && load < stall_end[s])
          during++;
        if (load >= stall_end[s])
          after++;
      end
      $display("report stall %0d: %0d cycles, %0d dwells loaded during it, %0d after it",
               s, stall_end[s] - stall_start[s], during, after);
      if (during > STALL_DWELLS)
        fail($sformatf("report stall %0d: %0d dwells dispatched while the link was blocked", s, during));
      if (test_name == "backpressure" && after == 0)
        fail($sformatf("report stall %0d: no dwell dispatched after the stall to show the hold", s));
    end
  endtask

  function automatic string first_missing();
    for (int p = 0; p < expect_count; p++)
      if (!expect_taken[p] && !expect_optional[p])
        return $sformatf("%0d required reports missing, first expected packet %0d (line %0d, header %08h)",
                         expect_open, p, expect_first[p] + 1, expect_header[p]);
    return "no required report missing";
  endfunction

  task automatic final_checks();
    int pairs;

    // leftovers on the link
    if (rx_words != 0)
      fail($sformatf("report header %08h unfinished at the end", rx_word[0]));
    if (m_axis_tvalid === 1'b1)
      fail("a report word is still offered at the end");
    if (expect_open > 0)
      fail(first_missing());
    for (int p = 0; p < expect_count; p++)
      if (!expect_taken[p] && expect_optional[p])
        lost_optional++;

    // throughput
    check_load_gaps(pairs);
    check_stalls();
    if (test_name == "workload") begin
      if (pairs == 0)
        fail("no pair of dwells queued during a capture, so the load gap went unchecked");
      $display("load gaps checked on %0d dwell pairs", pairs);
      $display("FIGURE group_cycles %0d", group_cycles);
      $display("FIGURE path_cycles %0d", path_cycles);
      $display("FIGURE desp_per_gen %0d", desp_per_gen);
    end

    $display("reports: %0d received, %0d optional not received, %0d cut by reset, %0d dwells, %0d captures",
             received, lost_optional, cut_reports, dwell_count, capture_count);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  real watchdog_ns;
  real line0_time;
  bit  stimulus_started = 1'b0;

  initial begin
    bit ok;
    int unsigned seed;

    // quiet inputs
    rst_n         = 1'b0;
    smp_rst_n     = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    smp_clk       = 1'b0;
    smp_valid     = 1'b0;
    smp_i         = '0;
    smp_q         = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    m_axis_tready = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      flow_state   = seed * 32'h0001_0DCD + 32'h1234_5678;
      bubble_state = seed * 32'h0019_660D + 32'h9E37_79B9;
    end
    load_case(ok);
    if (!ok)
      finish_run();

    // watchdog over the whole stimulus
    watchdog_ns = 3000.0 + (sample_count + 100) * smp_period * 1.01
                  + 1.1 * (finish_limit + SETTLE_CYCLES) * clk_period;
    for (int e = 0; e < event_count; e++)
      if (event_line[e][39:32] == EVENT_CLOCK_STOP)
        watchdog_ns += (event_line[e][31:0] + 2) * smp_period;
      else if (event_line[e][39:32] == EVENT_STOPPED_RESET)
        watchdog_ns += (event_line[e][23:0] + 80) * clk_period + 2.0 * smp_period;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns: %0d of %0d packets sent, %s",
                       watchdog_ns, packets_sent, packet_count, first_missing()));
        final_checks();
        finish_run();
      end
    join_none

    // power-on reset, with smp_clk running so that the sample side sees it
    #(4.0 * clk_period);
    checks_armed = 1'b1;
    repeat (4)
      sample_cycle();
    @(negedge clk);
    core_reset(1'b0);
    sample_reset(1'b0);

    // smp_clk keeps running with smp_valid low up to line 0, because the
    // sample side leaves reset only after two edges of its own synchronizer
    line0_time = $realtime + 1000.0 + SMP_PHASE_NS;
    while ($realtime + 1.5 * smp_period < line0_time)
      sample_cycle();
    drive_sample(0);
    #(line0_time - $realtime - smp_period / 2.0);
    samples_started = 1'b1;
    fork
      sample_clock();
    join_none
    for (int e = 0; e < event_count; e++) begin
      fork
        automatic int index = e;
        run_event(index);
      join_none
    end

    stimulus_started = 1'b1;
  end

  // Stimulus, then every required report. Waits are written as loops on
  // events because Verilator evaluates a pending wait() at every time step
  // and shares the locals of concurrent calls in it. The end of the run is a
  // process of its own, which keeps each generated coroutine small enough
  // for Verilator's function splitting.
  initial begin
    while (!stimulus_started)
      @(stimulus_started);
    fork
      while (smp_edges < sample_count)
        @(smp_edges);
      while (error_count < ERROR_LIMIT)
        @(error_count);
    join_any
    fork
      while (packets_sent < packet_count || events_done < event_count || expect_open > 0)
        @(packets_sent or events_done or expect_open);
      while (error_count < ERROR_LIMIT)
        @(error_count);
      begin
        #(finish_limit * clk_period);
        fail($sformatf("timed out %0d cycles after the last sample: %0d of %0d packets sent, %0d of %0d events done, %s",
                       finish_limit, packets_sent, packet_count, events_done, event_count, first_missing()));
      end
    join_any
    if (error_count == 0)
      #(SETTLE_CYCLES * clk_period);

    final_checks();
    finish_run();
  end

endmodule
