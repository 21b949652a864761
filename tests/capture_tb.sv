// ============================================================================
// capture_tb.sv : capture start against sample arrival and round
// ============================================================================

`timescale 1ns/1ps

module capture_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam longint SMP_PERIOD_PS = 130208;
  localparam int     WATCHDOG      = 2000000;
  localparam int     MAX_WORDS     = 32;
  localparam int     MAX_REPORTS   = 256;
  localparam int     ERROR_LIMIT   = 20;

  localparam int FRAME        = 76800;
  localparam int SLOT         = 5120;
  localparam int STEP1_ORIGIN = 510;
  localparam int CAPTURE_SIZE = 4096;

  localparam logic [7:0] OP_READ    = 8'h02;
  localparam logic [7:0] OP_SEARCH  = 8'h10;
  localparam logic [7:0] OP_ABORT   = 8'h11;
  localparam logic [7:0] OP_CAPTURE = 8'h12;

  localparam logic [7:0] RPT_REG_DATA = 8'h81;
  localparam logic [7:0] RPT_STEP1    = 8'h90;
  localparam logic [7:0] RPT_CAPTURE  = 8'h92;

  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_TIME   = 8'h08;

  localparam int STATUS_ROUND  = 2;
  localparam int STATUS_BUFFER = 3;

  // The sample side writes the FIFO on the smp_clk edge after the one that
  // carries a sample, and the sample counts at the core on the sixth clk edge
  // after that write (two synchronizer stages, four stage registers). A
  // sample whose write edge lies within this margin of a clk edge is never
  // used as a capture start, because a synchronizer could then miss the edge
  // and add a cycle.
  localparam longint EDGE_MARGIN_PS = 500;
  localparam int     ARRIVAL_EDGES  = 6;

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

  function automatic void note(string text);
    $display("%0.3f ns, %s: %s", $realtime, part, text);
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
  real    clk_half_ps;
  longint cycle = 0;

  // clk edges are placed from absolute time in ps, so that rounding does not
  // move the period and the bench knows where every later edge falls
  function automatic longint clk_rise_ps(longint number);
    return longint'($floor((2.0 * real'(number) - 1.0) * clk_half_ps + 0.5));
  endfunction

  initial begin
    longint half;
    longint now_ps;
    longint edge_ps;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half_ps = clk_period * 500.0;
    clk = 1'b0;
    half = 0;
    now_ps = 0;
    forever begin
      half++;
      edge_ps = longint'($floor(real'(half) * clk_half_ps + 0.5));
      #(real'(edge_ps - now_ps) / 1000.0);
      now_ps = edge_ps;
      clk = ~clk;
    end
  end

  // Rising edge c (from 1) begins cycle c.
  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic longint smp_rise_ps(longint index);
    return SMP_PERIOD_PS / 2 + index * SMP_PERIOD_PS;
  endfunction

  initial begin
    smp_clk = 1'b0;
    #(real'(SMP_PERIOD_PS / 2) / 1000.0);
    forever begin
      smp_clk = 1'b1;
      #(real'(SMP_PERIOD_PS / 2) / 1000.0);
      smp_clk = 1'b0;
      #(real'(SMP_PERIOD_PS / 2) / 1000.0);
    end
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Sample n carries values drawn from n, so a capture's power tells at
  // which sample it started.
  function automatic logic [7:0] sample_value(longint n);
    logic [31:0] mixed;
    mixed = 32'(n) * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85EB_CA6B;
    return mixed[23:16];
  endfunction

  function automatic int sample_power(longint n);
    logic [7:0] value;
    value = sample_value(n);
    return int'($signed(value[7:4])) ** 2 + int'($signed(value[3:0])) ** 2;
  endfunction

  function automatic int capture_power(longint first);
    int sum;
    sum = 0;
    for (longint n = first; n < first + CAPTURE_SIZE; n++)
      sum += sample_power(n);
    return sum;
  endfunction

  // Samples run without a gap from smp_clk edge first_edge on, so sample n
  // is carried by edge first_edge + n.
  bit     smp_on = 1'b0;
  longint first_edge = -1;
  longint smp_edges = 0;
  longint smp_sent = 0;

  always @(posedge smp_clk)
    smp_edges <= smp_edges + 1;

  always @(negedge smp_clk) begin
    if (smp_on) begin
      if (first_edge < 0)
        first_edge = smp_edges;
      smp_valid <= 1'b1;
      {smp_i, smp_q} <= sample_value(smp_sent);
      smp_sent++;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // number of the first clk rising edge after a time
  function automatic longint clk_edge_after(longint time_ps);
    longint number;
    number = longint'($floor((real'(time_ps) + clk_half_ps) / (2.0 * clk_half_ps)));
    if (number < 1)
      number = 1;
    while (clk_rise_ps(number) <= time_ps)
      number++;
    while (number > 1 && clk_rise_ps(number - 1) > time_ps)
      number--;
    return number;
  endfunction

  // cycle in which sample n reaches the core
  function automatic longint arrival(longint n);
    return clk_edge_after(smp_rise_ps(first_edge + n + 1)) + ARRIVAL_EDGES - 1;
  endfunction

  function automatic bit write_clear(longint n);
    longint write_ps;
    longint number;
    write_ps = smp_rise_ps(first_edge + n + 1);
    number = clk_edge_after(write_ps);
    return (clk_rise_ps(number) - write_ps >= EDGE_MARGIN_PS)
        && (write_ps - clk_rise_ps(number - 1) >= EDGE_MARGIN_PS);
  endfunction

  // samples that have reached the core by the current cycle
  function automatic longint arrived();
    longint n;
    n = smp_sent;
    while (n > 0 && arrival(n - 1) > cycle)
      n--;
    return n;
  endfunction

  function automatic int hc_of(longint n);
    return int'(n % FRAME);
  endfunction

  // the next sample after n with time base hc
  function automatic longint sample_at(longint n, int hc);
    return n + longint'((hc - hc_of(n) + FRAME) % FRAME);
  endfunction

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_sample(longint n);
    wait_cycle(arrival(n) + 1);
  endtask

  // ==========================================================================
  // Report link receiver
  // ==========================================================================

  logic [31:0] rx_word   [0:MAX_REPORTS-1][0:MAX_WORDS-1];
  int          rx_length [0:MAX_REPORTS-1];
  longint      rx_cycle  [0:MAX_REPORTS-1];
  int          rx_reports = 0;
  int          rx_words = 0;
  int          checked = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (rx_reports < MAX_REPORTS && rx_words < MAX_WORDS)
        rx_word[rx_reports][rx_words] = m_axis_tdata;
      rx_words++;
      if (m_axis_tlast) begin
        if (rx_reports < MAX_REPORTS) begin
          rx_length[rx_reports] = rx_words;
          rx_cycle[rx_reports]  = cycle;
        end
        if (verbose)
          $display("%0.3f ns: report %08h, %0d words", $realtime, rx_word[rx_reports][0], rx_words);
        rx_reports++;
        rx_words = 0;
      end
    end
  end

  // the next unread report, or -1 when none has come
  function automatic int next_report();
    int r;
    if (checked >= rx_reports)
      return -1;
    r = checked;
    checked++;
    if (r >= MAX_REPORTS) begin
      fail($sformatf("more than %0d reports", MAX_REPORTS));
      return -1;
    end
    if (rx_length[r] != int'(rx_word[r][0][23:16]) + 1)
      fail($sformatf("report %08h: %0d words", rx_word[r][0], rx_length[r]));
    return r;
  endfunction

  function automatic bit is_report(int r, logic [7:0] kind, logic [15:0] tag);
    return r >= 0 && rx_word[r][0][31:24] == kind && rx_word[r][0][15:0] == tag;
  endfunction

  // ==========================================================================
  // Configuration link driver
  // ==========================================================================

  // Words are driven and tready is read at the falling edge, half a period
  // away from the rising edge at which both sides sample.
  task automatic offer(logic [31:0] data, bit last, output longint taken);
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready)
      @(negedge clk);
    taken = cycle;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic send1(logic [31:0] header);
    longint taken;
    offer(header, 1'b1, taken);
  endtask

  task automatic send2(logic [31:0] header, logic [31:0] word1);
    longint taken;
    offer(header, 1'b0, taken);
    offer(word1, 1'b1, taken);
  endtask

  // The last word is offered in cycle action - 2, so that it is taken at the
  // end of that cycle and the action falls in cycle action (interface
  // section 1.4). It returns the cycle at whose end the word was taken.
  task automatic send2_at(logic [31:0] header, logic [31:0] word1, longint action, output longint taken);
    longint header_taken;
    wait_cycle(action - 8);
    offer(header, 1'b0, header_taken);
    wait_cycle(action - 2);
    offer(word1, 1'b1, taken);
  endtask

  // ==========================================================================
  // Reports
  // ==========================================================================

  logic [15:0] next_tag = 16'h0100;

  function automatic logic [15:0] new_tag();
    next_tag++;
    return next_tag;
  endfunction

  // next unread report of a kind, or any CAPTURE for kind 0; a report of
  // another kind that comes first fails, STEP1 aside
  function automatic int poll_report(logic [7:0] kind, logic [15:0] tag);
    int r;
    while (checked < rx_reports) begin
      r = next_report();
      if (r < 0)
        continue;
      if (kind == 8'h00 ? rx_word[r][0][31:24] == RPT_CAPTURE : is_report(r, kind, tag))
        return r;
      if (rx_word[r][0][31:24] != RPT_STEP1)
        fail($sformatf("report %08h where %02h with tag %04h was expected", rx_word[r][0], kind, tag));
    end
    return -1;
  endfunction

  task automatic wait_report(logic [7:0] kind, logic [15:0] tag, longint limit, output int r);
    longint waited;
    waited = 0;
    if (limit < 0)
      limit = 0;
    r = poll_report(kind, tag);
    while (r < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
      r = poll_report(kind, tag);
    end
    if (r < 0)
      fail($sformatf("no report %02h with tag %04h within %0d cycles", kind, tag, limit));
  endtask

  // Every report so far must have been expected.
  task automatic expect_quiet();
    int r;
    while (checked < rx_reports) begin
      r = next_report();
      if (r >= 0 && rx_word[r][0][31:24] != RPT_STEP1)
        fail($sformatf("unexpected report %08h", rx_word[r][0]));
    end
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [31:0] read_word(logic [7:0] address);
    return {19'd0, 5'd1, address};
  endfunction

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [15:0] tag;
    int r;
    tag = new_tag();
    send2({OP_READ, 8'd1, tag}, read_word(address));
    value = 'x;
    wait_report(RPT_REG_DATA, tag, 2000, r);
    if (r >= 0)
      value = rx_word[r][1];
  endtask

  // READ whose action falls in a given cycle
  task automatic read_at(logic [7:0] address, longint action, output logic [31:0] value);
    logic [15:0] tag;
    longint taken;
    int r;
    tag = new_tag();
    send2_at({OP_READ, 8'd1, tag}, read_word(address), action, taken);
    if (taken + 2 != action)
      fail($sformatf("READ taken in cycle %0d, not %0d", taken, action - 2));
    value = 'x;
    wait_report(RPT_REG_DATA, tag, 2000, r);
    if (r >= 0)
      value = rx_word[r][1];
  endtask

  task automatic expect_status(bit buffer, string when);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[STATUS_BUFFER] !== buffer || status[STATUS_ROUND] !== 1'b0)
      fail($sformatf("STATUS %08h %s, expected BUFFER %0d and no round", status, when, buffer));
  endtask

  task automatic abort();
    send1({OP_ABORT, 8'd0, new_tag()});
  endtask

  // CAPTURE report against its tag, start and power
  function automatic void check_capture(int r, logic [15:0] tag, longint first, string what);
    if (rx_word[r][0][15:0] !== tag)
      fail($sformatf("%s: CAPTURE report of tag %04h, expected %04h", what, rx_word[r][0][15:0], tag));
    if (rx_word[r][1] !== 32'(hc_of(first)) || rx_word[r][2] !== 32'(capture_power(first)))
      fail($sformatf("%s: CAPTURE report start %0d power %0d, expected %0d and %0d (%s)", what, rx_word[r][1],
                     rx_word[r][2], hc_of(first), capture_power(first), started_at(rx_word[r][2], first)));
    if (rx_cycle[r] < arrival(first + CAPTURE_SIZE - 1))
      fail($sformatf("%s: CAPTURE report in cycle %0d, before its last sample (cycle %0d)", what, rx_cycle[r],
                     arrival(first + CAPTURE_SIZE - 1)));
  endfunction

  task automatic expect_capture(logic [15:0] tag, longint first, longint limit, string what);
    int r;
    wait_report(RPT_CAPTURE, tag, limit, r);
    if (r >= 0)
      check_capture(r, tag, first, what);
  endtask

  // the samples near an expected start whose power a report gives
  function automatic string started_at(logic [31:0] power, longint first);
    string text;
    text = "";
    foreach (NEAR[k])
      if (first + NEAR[k] >= 0 && capture_power(first + NEAR[k]) == power)
        text = {text, $sformatf(" %0d", NEAR[k])};
    return text == "" ? "power of no start near it" : {"power of a start at", text, " samples"};
  endfunction

  localparam int NEAR [11] = '{-3, -2, -1, 0, 1, 2, 3, FRAME - 1, FRAME, FRAME + 1, -FRAME};

  // A start is used only where the power tells it from its neighbours and
  // from the same start a frame later.
  function automatic bit power_clear(longint first);
    int power;
    power = capture_power(first);
    foreach (NEAR[k])
      if (NEAR[k] != 0 && first + NEAR[k] >= 0 && capture_power(first + NEAR[k]) == power)
        return 1'b0;
    return 1'b1;
  endfunction

  // first usable start from sample n on
  function automatic longint usable_start(longint n);
    while (!write_clear(n) || !write_clear(n - 1) || !power_clear(n))
      n++;
    return n;
  endfunction

  // ==========================================================================
  // Capture against sample B
  // ==========================================================================

  // The action of a CAPTURE falls a number of cycles before sample B reaches
  // the core, or after sample B - 1 does. It must start at B in the same
  // frame when B comes three or more cycles after the action, and else not
  // before B of the next frame, while the capture before it stays valid.
  task automatic capture_timing(int offset, bit after_previous);
    longint first;
    longint action;
    longint taken;
    logic [15:0] tag;
    logic [31:0] status;
    bit same_frame;
    int r;

    first = usable_start(arrived() + 64);
    action = after_previous ? arrival(first - 1) + offset : arrival(first) - offset;
    offset = int'(arrival(first) - action);
    part = $sformatf("capture %0d cycles before B", offset);
    if (action < arrival(first - 1) || action > arrival(first))
      fail($sformatf("action in cycle %0d lies outside samples B - 1 and B (cycles %0d and %0d)", action,
                     arrival(first - 1), arrival(first)));
    same_frame = offset >= 3;
    tag = new_tag();
    send2_at({OP_CAPTURE, 8'd1, tag}, 32'(hc_of(first)), action, taken);
    if (taken + 2 != action)
      fail($sformatf("CAPTURE taken in cycle %0d, not %0d", taken, action - 2));
    if (verbose)
      note($sformatf("B %0d (sample %0d) reaches the core in cycle %0d, B - 1 in %0d, action in %0d", hc_of(first),
                     first, arrival(first), arrival(first - 1), taken + 2));

    wait_sample(first + 32);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_BUFFER] !== !same_frame)
      fail($sformatf("STATUS %08h 32 samples after B: BUFFER must be %0d", status, !same_frame));

    if (same_frame) begin
      expect_capture(tag, first, arrival(first + CAPTURE_SIZE + 64) - cycle, "start at B");
    end else if (frame_wait && offset == 0) begin
      expect_capture(tag, first + FRAME, arrival(first + FRAME + CAPTURE_SIZE + 64) - cycle, "start a frame later");
    end else begin
      expect_quiet();
      abort();
      expect_status(1'b1, "after ABORT of the pending capture");
    end
  endtask

  // ==========================================================================
  // Host capture around the round's capture
  // ==========================================================================

  typedef enum int { HOST_FIRST, ROUND_FIRST, HELD } order_t;

  // The round runs from a SEARCH with the reset settings (one slot of step 1,
  // one frame of step 2), so its capture is due at S, the first slot boundary
  // after step 1. The host CAPTURE asks for a start 100 samples after S, and
  // its last word is offered a given number of cycles after sample S - 1
  // reaches the core. Either capture may go first, but they never overlap:
  // the host capture starts at its own start or, if that passed during the
  // round's capture, a frame later, and the round's at a slot boundary. With
  // follow set, the bench also waits for the capture that goes second.
  task automatic round_against_host(int offset, bit follow, output order_t order);
    longint origin;
    longint round_start;
    longint host_first;
    longint taken;
    logic [15:0] round_tag;
    logic [15:0] host_tag;
    logic [31:0] status;
    int r;
    int hc;

    part = $sformatf("host CAPTURE %0d cycles after S - 1", offset);
    origin = arrived() + 48;
    while (hc_of(origin) % SLOT != STEP1_ORIGIN)
      origin++;
    wait_sample(origin - 48);
    round_tag = new_tag();
    send1({OP_SEARCH, 8'd0, round_tag});
    round_start = origin + 2 * SLOT - STEP1_ORIGIN;
    host_first = usable_start(round_start + 100);

    host_tag = new_tag();
    send2_at({OP_CAPTURE, 8'd1, host_tag}, 32'(hc_of(host_first)), arrival(round_start - 1) + offset + 2, taken);
    order = (taken == arrival(round_start - 1) + offset) ? HOST_FIRST : HELD;
    if (verbose)
      note($sformatf("S %0d (sample %0d), S - 1 reaches the core in cycle %0d, CAPTURE taken in cycle %0d",
                     hc_of(round_start), round_start, arrival(round_start - 1), taken));
    if (order == HELD && taken < arrival(round_start + CAPTURE_SIZE - 1))
      fail($sformatf("CAPTURE held, but taken in cycle %0d while the round's capture ran", taken));

    // the first CAPTURE report tells the order
    wait_report(8'h00, 16'h0000, arrival(host_first + CAPTURE_SIZE + 64) - cycle, r);
    if (r < 0) begin
      order = HELD;
    end else if (rx_word[r][0][15:0] == round_tag) begin
      if (order == HOST_FIRST)
        order = ROUND_FIRST;
      check_capture(r, round_tag, round_start, "round's capture at S");
      read_register(ADDR_STATUS, status);
      if (status[STATUS_BUFFER] !== 1'b1)
        fail($sformatf("STATUS %08h after the round's capture: a capture runs", status));
      if (follow)
        expect_capture(host_tag, host_first + FRAME, arrival(host_first + FRAME + CAPTURE_SIZE + 64) - cycle,
                       "host capture a frame later");
    end else begin
      if (order == HELD)
        fail("the host CAPTURE was held, yet its capture went before the round's");
      check_capture(r, host_tag, host_first, "host capture before the round's");
      if (follow) begin
        wait_report(RPT_CAPTURE, round_tag, arrival(host_first + CAPTURE_SIZE + 2 * SLOT) - cycle, r);
        if (r >= 0) begin
          hc = int'(rx_word[r][1]);
          if (hc % SLOT != 0 || sample_at(host_first + CAPTURE_SIZE, hc) < round_start + SLOT)
            fail($sformatf("round's capture at %0d, not a slot boundary after the host capture", hc));
          else
            check_capture(r, round_tag, sample_at(host_first + CAPTURE_SIZE, hc), "round's capture later");
        end
      end
    end
    if (verbose)
      note($sformatf("order %s", order.name()));

    abort();
    expect_status(1'b1, "after ABORT of the round");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam int ROUND_OFFSETS  [3] = '{-1, 0, 4};
  localparam int WINDOW_OFFSETS [6] = '{-1, 0, 1, 2, 3, 4};
  localparam int WINDOW_BEHIND      = 4;

  // order of the captures for a host CAPTURE taken offset cycles after S - 1
  function automatic order_t window_order(int offset);
    if (offset < 0)
      return HOST_FIRST;
    if (offset < WINDOW_BEHIND)
      return ROUND_FIRST;
    return HELD;
  endfunction

  bit     frame_wait = 1'b0;
  string  run_part = "timing";
  order_t orders [6];
  int     behind;

  initial begin
    logic [15:0] tag;
    logic [31:0] value;
    longint n;
    int r;
    order_t order;

    verbose = $test$plusargs("verbose");
    frame_wait = $test$plusargs("frame_wait");
    void'($value$plusargs("part=%s", run_part));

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
        repeat (WATCHDOG) @(posedge clk);
        fail($sformatf("watchdog after %0d cycles", WATCHDOG));
        finish_run();
      end
    join_none

    // both resets over four smp_clk periods
    #(4.0 * real'(SMP_PERIOD_PS) / 1000.0);
    @(negedge clk);
    rst_n     = 1'b1;
    smp_rst_n = 1'b1;
    repeat (100) @(negedge clk);

    // CAPTURE at hc 0 before the first sample, which also leaves a valid
    // capture for the parts below
    part = "capture at hc 0";
    tag = new_tag();
    send2({OP_CAPTURE, 8'd1, tag}, 32'd0);
    smp_on = 1'b1;
    @(negedge smp_clk);
    expect_capture(tag, 0, 60000, "start with the first sample");

    case (run_part)

      // capture against sample B, starts a frame later first
      "timing": begin
        part = "time base";
        n = usable_start(arrived() + 64);
        read_at(ADDR_TIME, arrival(n) - 1, value);
        if (value !== 32'(hc_of(n)))
          fail($sformatf("TIME %0d in the cycle before sample %0d reaches the core, expected %0d", value, n,
                         hc_of(n)));
        n = usable_start(arrived() + 64);
        read_at(ADDR_TIME, arrival(n), value);
        if (value !== 32'(hc_of(n) + 1))
          fail($sformatf("TIME %0d in the cycle in which sample %0d reaches the core, expected %0d", value, n,
                         hc_of(n) + 1));
        for (int offset = 0; offset <= 4; offset++)
          capture_timing(offset, 1'b0);
        capture_timing(1, 1'b1);
        capture_timing(0, 1'b1);
      end

      // A host capture pending long before the round's is due goes first.
      // Near S - 1 the order may change once, from host first to round
      // first and then to a CAPTURE held until the round's capture ends.
      "round": begin
        round_against_host(-2000, 1'b1, order);
        if (order != HOST_FIRST)
          fail($sformatf("pending host capture: order %s, expected the host capture first", order.name()));
        foreach (ROUND_OFFSETS[k]) begin
          round_against_host(ROUND_OFFSETS[k], frame_wait && ROUND_OFFSETS[k] == 0, orders[k]);
          if (k > 0 && orders[k] < orders[k - 1])
            fail($sformatf("order %s after %s one position earlier", orders[k].name(), orders[k - 1].name()));
        end
      end

      // A CAPTURE accepted from the cycle in which S - 1 reaches the core to
      // three cycles later is taken and put behind the round's capture. One
      // accepted earlier is pending at the request and goes first, and one
      // accepted later meets a pending capture and is held.
      "window": begin
        behind = 0;
        foreach (WINDOW_OFFSETS[k]) begin
          round_against_host(WINDOW_OFFSETS[k], 1'b0, orders[k]);
          if (orders[k] == ROUND_FIRST)
            behind++;
        end
        part = "window";
        foreach (WINDOW_OFFSETS[k])
          if (orders[k] != window_order(WINDOW_OFFSETS[k]))
            fail($sformatf("CAPTURE %0d cycles after S - 1: order %s, expected %s", WINDOW_OFFSETS[k],
                           orders[k].name(), window_order(WINDOW_OFFSETS[k]).name()));
        if (behind != WINDOW_BEHIND)
          fail($sformatf("%0d acceptance cycles put the host capture behind the round's, expected %0d", behind,
                         WINDOW_BEHIND));
      end

      default: fail($sformatf("no part %s", run_part));
    endcase

    // nothing else on the link
    wait_cycle(cycle + 2000);
    expect_quiet();
    finish_run();
  end

endmodule
