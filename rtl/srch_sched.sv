// ============================================================================
// srch_sched.sv : search sequencer, job queue and dwell dispatch
// ============================================================================

module srch_sched #(
  parameter int DESP_PER_GEN = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  cyc,

  input  logic         smp_stb,
  input  logic [16:0]  smp_hc,
  input  logic         smp_restart,

  input  logic         cmd_search,
  input  logic         cmd_abort,
  input  logic         cmd_capture,
  input  logic         cmd_verify,
  input  logic         cmd_path,
  input  logic [15:0]  cmd_tag,
  input  logic [16:0]  cmd_timing,
  input  logic [12:0]  cmd_code,
  input  logic [5:0]   cmd_group,
  input  logic [3:0]   cmd_slot,
  input  logic         cfg_job_claim,
  output logic         job_space,
  output logic         cap_free,
  output logic         round_busy,
  output logic         cap_valid,

  input  logic [7:0]   ver_thr,
  input  logic [2:0]   prf_shift,
  input  logic [7:0]   path_thr,
  input  logic [7:0]   ps_pre,
  input  logic         auto_path,
  input  logic [3:0]   slot,
  output logic         slot_inc,

  output logic         step1_start,
  output logic         step1_abort,
  input  logic         step1_done,
  input  logic [95:0]  cand_pos,
  input  logic [127:0] cand_val,

  output logic         step2_start,
  output logic         step2_abort,
  input  logic         last_frame_next,
  input  logic         step2_done,

  output logic         cfd_start,
  output logic         cfd_abort,
  input  logic         cfd_done,
  input  logic [47:0]  hyp_group,
  input  logic [31:0]  hyp_shift,
  input  logic [159:0] hyp_metric,

  output logic         cap_start,
  output logic         cap_abort,
  input  logic         cap_done,
  input  logic [16:0]  cap_hc,
  input  logic [19:0]  cap_power,

  output logic         pass_start,
  output logic [11:0]  pass_sample,
  input  logic         pass_busy,
  input  logic         chip_pass_last,

  output logic [143:0] gen_x_start,
  output logic [143:0] gen_y_start,
  output logic [143:0] gen_x_reload,
  output logic         gen_reload_en,
  output logic [10:0]  gen_reload_chip,

  output logic         path_mode,
  output logic [1:0]   pass_index,
  output logic         pass_last,
  output logic         job_kind,
  output logic [15:0]  job_tag,
  output logic         job_auto,
  output logic [2:0]   job_hyp,
  output logic [5:0]   job_group,
  output logic [12:0]  job_code,
  output logic [16:0]  job_timing,
  output logic [3:0]   job_slot,
  output logic [31:0]  job_load_cyc,
  output logic [16:0]  job_cap_hc,
  output logic [19:0]  job_cap_power,
  output logic [7:0]   job_ver_thr,
  output logic [2:0]   job_prf_shift,
  output logic [7:0]   job_path_thr,
  output logic [2:0]   job_passes,

  input  logic         res_valid,
  input  logic         res_kind,
  input  logic         res_verified,
  input  logic         res_auto,
  input  logic [2:0]   res_hyp,
  input  logic [16:0]  res_timing,
  input  logic [12:0]  res_code,
  input  logic         dw_valid,
  input  logic         dw_last,

  input  logic         credit_avail,
  output logic         credit_take,
  output logic         credit_release,

  output logic         srch_rpt_valid,
  output logic [31:0]  srch_rpt_data,
  output logic         srch_rpt_last,
  input  logic         srch_rpt_take
);

  localparam int          NTAP        = 8 * DESP_PER_GEN;
  localparam int          PATH_PASSES = (128 + NTAP - 1) / NTAP;
  localparam logic [16:0] FRAME_LEN   = 17'd76800;
  localparam logic [16:0] HALF_TAPS   = 17'(DESP_PER_GEN / 2);

  // ==========================================================================
  // Jump matrices
  // ==========================================================================

  // Row r of a matrix (bits 18r+17 to 18r) holds the old state bits whose
  // parity gives new state bit r.
  function automatic logic [323:0] step_matrix(input logic [17:0] feedback);
    logic [323:0] m;
    m = '0;
    for (int r = 0; r < 17; r++) begin
      m[18*r + r + 1] = 1'b1;
    end
    m[18*17 +: 18] = feedback;
    return m;
  endfunction

  function automatic logic [323:0] matrix_product(input logic [323:0] a, input logic [323:0] b);
    logic [323:0] c;
    c = '0;
    for (int r = 0; r < 18; r++) begin
      for (int k = 0; k < 18; k++) begin
        if (a[18*r + k]) begin
          c[18*r +: 18] = c[18*r +: 18] ^ b[18*k +: 18];
        end
      end
    end
    return c;
  endfunction

  function automatic logic [323:0] jump_matrix(input logic [17:0] feedback, input int squarings);
    logic [323:0] m;
    m = step_matrix(feedback);
    for (int i = 0; i < squarings; i++) begin
      m = matrix_product(m, m);
    end
    return m;
  endfunction

  function automatic logic [17:0] apply(input logic [323:0] m, input logic [17:0] state);
    logic [17:0] t;
    for (int r = 0; r < 18; r++) begin
      t[r] = ^(m[18*r +: 18] & state);
    end
    return t;
  endfunction

  localparam logic [17:0]  X_FEEDBACK  = 18'h00081;
  localparam logic [17:0]  Y_FEEDBACK  = 18'h004A1;
  localparam logic [17:0]  X_ZERO      = 18'h00001;
  localparam logic [17:0]  Y_ZERO      = 18'h3FFFF;
  localparam logic [323:0] X_JUMP_1    = jump_matrix(X_FEEDBACK, 0);
  localparam logic [323:0] X_JUMP_16   = jump_matrix(X_FEEDBACK, 4);
  localparam logic [323:0] X_JUMP_256  = jump_matrix(X_FEEDBACK, 8);
  localparam logic [323:0] X_JUMP_4096 = jump_matrix(X_FEEDBACK, 12);
  localparam logic [323:0] Y_JUMP_256  = jump_matrix(Y_FEEDBACK, 8);
  localparam logic [323:0] Y_JUMP_4096 = jump_matrix(Y_FEEDBACK, 12);

  // last sample of a time-base slot (hc mod 5,120 = 5,119)
  function automatic logic slot_end(input logic [16:0] hc);
    logic [6:0] upper;
    upper = hc[16:10];
    return (hc[9:0] == 10'h3FF) && ((upper % 7'd5) == 7'd4);
  endfunction

  // first sample of a step 1 slot (hc mod 5,120 = 510)
  function automatic logic slot_origin(input logic [16:0] hc);
    logic [6:0] upper;
    upper = hc[16:10];
    return (hc[9:0] == 10'd510) && ((upper % 7'd5) == 7'd0);
  endfunction

  // frame timing T = 5,120 s + 2 j
  function automatic logic [16:0] frame_timing(input logic [3:0] shift, input logic [11:0] position);
    logic [6:0] upper;
    upper = {1'b0, shift, 2'b00} + {3'b000, shift} + {4'b0000, position[11:9]};
    return {upper, position[8:0], 1'b0};
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  logic flush;

  assign flush = cmd_abort | smp_restart;

  // ==========================================================================
  // Job queue
  // ==========================================================================

  localparam int ENTRY_BITS = 55;

  logic [8*ENTRY_BITS-1:0] queue_flat;
  logic [2:0]    queue_wr;
  logic [2:0]    queue_rd;
  logic [3:0]    queue_count;
  logic          cfg_push;
  logic          internal_push;
  logic          internal_push_ok;
  logic          queue_push;
  logic          queue_pop;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] pop_entry;
  logic [ENTRY_BITS-1:0] cfg_entry;
  logic [ENTRY_BITS-1:0] auto_entry;
  logic [ENTRY_BITS-1:0] hyp_entry;
  logic          auto_push;
  logic          hyp_push;
  logic [7:0]    queue_gclk;

  // entry: kind, tag, auto, hyp, code (group in bits 5:0), timing, slot
  assign cfg_push         = (cmd_verify | cmd_path) & ~flush;
  assign internal_push_ok = ~cfg_push & ~flush & ((queue_count < 4'd7) | ((queue_count == 4'd7) & ~cfg_job_claim));
  assign queue_push       = cfg_push | internal_push;
  assign push_entry       = cfg_push ? cfg_entry : (auto_push ? auto_entry : hyp_entry);
  assign pop_entry        = queue_flat[ENTRY_BITS*queue_rd +: ENTRY_BITS];
  assign job_space        = (queue_count != 4'd8);

  assign cfg_entry = {cmd_path, cmd_tag, 1'b0, 3'd0, cmd_path ? cmd_code : {7'd0, cmd_group}, cmd_timing, cmd_slot};

  for (genvar e = 0; e < 8; e++) begin : g_queue
    logic [ENTRY_BITS-1:0] entry;

    srch_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_wr == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (queue_gclk[e])
    );

    always_ff @(posedge queue_gclk[e]) begin
      entry <= push_entry;
    end

    assign queue_flat[ENTRY_BITS*e +: ENTRY_BITS] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
    end else if (flush) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr + 3'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // ==========================================================================
  // Capture control
  // ==========================================================================

  logic        cfg_cap_req;
  logic [16:0] cfg_cap_before;
  logic        cfg_cap_zero;
  logic [16:0] cfg_cap_hc;
  logic [15:0] cfg_cap_tag;
  logic        time_fresh;
  logic        next_is_start;
  logic        round_cap_req;
  logic        cap_running;
  logic        cap_began;
  logic        cap_first;
  logic        cap_missed;
  logic        cap_stop;
  logic        cap_complete;
  logic        buffer_ready;
  logic        cap_is_round;
  logic [15:0] cap_run_tag;
  logic        cap_rpt_pending;
  logic        cap_rpt_round;
  logic [15:0] cap_rpt_tag;
  logic [1:0]  cap_rank;
  logic [16:0] cap_hc_q;
  logic [19:0] cap_power_q;
  logic        capture_ok;
  logic        cfg_cap_fire;
  logic        round_cap_fire;
  logic        round_cap_now;
  logic        round_cap_sent;
  logic        bank_idle;
  logic        jobs_idle;

  logic [3:0]  round_state;
  logic [15:0] round_tag;

  localparam logic [3:0] R_IDLE   = 4'd0;
  localparam logic [3:0] R_STEP1  = 4'd1;
  localparam logic [3:0] R_STEP2  = 4'd2;
  localparam logic [3:0] R_DECODE = 4'd3;
  localparam logic [3:0] R_WAIT   = 4'd4;
  localparam logic [3:0] R_QUEUE  = 4'd5;
  localparam logic [3:0] R_JOBS   = 4'd6;
  localparam logic [3:0] R_DONE   = 4'd7;
  localparam logic [3:0] R_ORIGIN = 4'd8;

  logic [2:0]  shadow_state;
  logic        dwell_active;
  logic        pass_running;

  localparam logic [2:0] P_IDLE   = 3'd0;
  localparam logic [2:0] P_PHASE  = 3'd1;
  localparam logic [2:0] P_BASE   = 3'd2;
  localparam logic [2:0] P_RELOAD = 3'd3;
  localparam logic [2:0] P_OFFSET = 3'd4;
  localparam logic [2:0] P_START  = 3'd5;
  localparam logic [2:0] P_CREDIT = 3'd6;
  localparam logic [2:0] P_READY  = 3'd7;

  // Queued jobs that have no capture to read do not hold a capture back,
  // because otherwise a VERIFY sent before the first CAPTURE would block
  // every capture until an ABORT.
  assign bank_idle  = ~dwell_active & ~pass_running & ~pass_busy & ~pass_start;
  assign jobs_idle  = ((queue_count == 4'd0) | ~cap_valid) & (shadow_state == P_IDLE);
  assign capture_ok = bank_idle & jobs_idle & ~cap_running & ~cap_start & ~cap_rpt_pending & ~flush;

  // The next sample has hc = B once sample B - 1 has arrived, or, for B = 0,
  // while no sample has arrived since a reset of the time base. A host
  // capture arms in any such cycle, so a CAPTURE whose action falls between
  // samples B - 1 and B still starts at B.
  assign next_is_start  = time_fresh ? (cfg_cap_zero & ~smp_stb) : (smp_hc == cfg_cap_before);

  assign round_cap_now  = last_frame_next & (round_state == R_STEP2) & ~round_cap_req & ~round_cap_sent
                        & ~(cap_running & cap_is_round) & ~(cap_rpt_pending & cap_rpt_round);
  assign round_cap_fire = capture_ok & ((round_cap_now & ~cfg_cap_req)
                        | (round_cap_req & smp_stb & slot_end(smp_hc)));
  assign cfg_cap_fire   = capture_ok & ~round_cap_fire & cfg_cap_req & next_is_start;
  assign cap_free       = ~cfg_cap_req & ~round_cap_req & ~cap_running & ~cap_start;

  // A capture is pending until its first sample. The buffer skips a sample
  // that arrives with cap_start, so an armed capture that meets sample B in
  // that cycle is dropped and a host capture waits for B of the next frame.
  // ABORT drops a pending capture and the round's own one, while a running
  // host capture completes.
  assign cap_first    = cap_running & ~cap_began & smp_stb;
  assign cap_missed   = cap_start & smp_stb;
  assign cap_stop     = (smp_restart & (cap_running | cap_start)) | cap_missed
                      | (cmd_abort & (cap_start | (cap_running & (cap_is_round | ~(cap_began | smp_stb)))));
  assign cap_complete = cap_done & cap_running & ~cap_stop;
  assign buffer_ready = cap_valid & ~cap_running & ~cap_start;

  logic        cap_gclk;
  logic        rpt_done_capture;
  logic        rpt_done_round;

  srch_clock_gate u_cap_gate (
    .clk         (clk),
    .enable      (cap_done & cap_running),
    .test_enable (scan_en),
    .gated_clk   (cap_gclk)
  );

  always_ff @(posedge cap_gclk) begin
    cap_hc_q    <= cap_hc;
    cap_power_q <= cap_power;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cap_req     <= 1'b0;
      cfg_cap_before  <= '0;
      cfg_cap_zero    <= 1'b0;
      cfg_cap_hc      <= '0;
      cfg_cap_tag     <= '0;
      time_fresh      <= 1'b1;
      round_cap_req   <= 1'b0;
      cap_running     <= 1'b0;
      cap_began       <= 1'b0;
      cap_is_round    <= 1'b0;
      cap_run_tag     <= '0;
      cap_start       <= 1'b0;
      cap_abort       <= 1'b0;
      cap_valid       <= 1'b0;
      cap_rpt_pending <= 1'b0;
      cap_rpt_round   <= 1'b0;
      cap_rpt_tag     <= '0;
      round_cap_sent  <= 1'b0;
    end else begin
      cap_start <= cfg_cap_fire | round_cap_fire;
      cap_abort <= cap_stop;

      // time base restarted, no sample yet
      if (smp_restart) begin
        time_fresh <= 1'b1;
      end else if (smp_stb) begin
        time_fresh <= 1'b0;
      end

      // requests
      if (flush) begin
        cfg_cap_req   <= 1'b0;
        round_cap_req <= 1'b0;
      end else begin
        if (cmd_capture) begin
          cfg_cap_req    <= 1'b1;
          cfg_cap_tag    <= cmd_tag;
          cfg_cap_hc     <= cmd_timing;
          cfg_cap_zero   <= (cmd_timing == 17'd0);
          cfg_cap_before <= (cmd_timing == 17'd0) ? (FRAME_LEN - 17'd1) : (cmd_timing - 17'd1);
        end else if (cap_first & ~cap_is_round) begin
          cfg_cap_req <= 1'b0;
        end
        if (round_cap_fire) begin
          round_cap_req <= 1'b0;
        end else if (round_cap_now) begin
          round_cap_req <= 1'b1;
        end
      end

      // running capture
      if (cap_stop) begin
        cap_running <= 1'b0;
      end else if (cap_start) begin
        cap_running <= 1'b1;
      end else if (cap_done) begin
        cap_running <= 1'b0;
      end
      if (cap_start) begin
        cap_began <= 1'b0;
      end else if (cap_first) begin
        cap_began <= 1'b1;
      end
      if (cfg_cap_fire | round_cap_fire) begin
        cap_is_round <= round_cap_fire;
        cap_run_tag  <= round_cap_fire ? round_tag : cfg_cap_tag;
      end

      // valid buffer, overwritten from the first sample on
      if (smp_restart | cap_first) begin
        cap_valid <= 1'b0;
      end else if (cap_complete) begin
        cap_valid <= 1'b1;
      end

      // capture report
      if (cap_complete) begin
        cap_rpt_pending <= 1'b1;
        cap_rpt_round   <= cap_is_round;
        cap_rpt_tag     <= cap_run_tag;
      end else if (rpt_done_capture) begin
        cap_rpt_pending <= 1'b0;
      end

      if (round_state == R_IDLE) begin
        round_cap_sent <= 1'b0;
      end else if (rpt_done_capture & cap_rpt_round) begin
        round_cap_sent <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Search round
  // ==========================================================================

  logic        search_req;
  logic        owed_step1;
  logic        owed_step2;
  logic        owed_done;
  logic [2:0]  scan_cand;
  logic [2:0]  scan_rank;
  logic        scan_push;
  logic [7:0]  scan_taken;
  logic        best_found;
  logic [2:0]  best_cand;
  logic [19:0] best_metric;
  logic [19:0] scan_metric;
  logic        scan_better;
  logic [4:0]  round_jobs;
  logic [4:0]  round_results;
  logic [4:0]  round_reports;
  logic [3:0]  round_verified;
  logic        round_collect;
  logic        round_report_seen;
  logic        auto_result;
  logic        auto_request;
  logic        auto_pending;

  assign round_busy    = (round_state != R_IDLE) | search_req;
  assign round_collect = (round_state == R_QUEUE) | (round_state == R_JOBS);
  assign scan_metric   = hyp_metric[20*scan_cand +: 20];
  assign scan_better   = ~scan_taken[scan_cand] & (~best_found | (scan_metric > best_metric));
  assign hyp_push      = (round_state == R_QUEUE) & scan_push & ~auto_pending & internal_push_ok;
  assign auto_result   = res_valid & res_auto & round_collect;
  assign auto_request  = auto_result & ~res_kind & res_verified & auto_path;

  assign hyp_entry = {1'b0, round_tag, 1'b1, best_cand, {7'd0, hyp_group[6*best_cand +: 6]},
                      frame_timing(hyp_shift[4*best_cand +: 4], cand_pos[12*best_cand +: 12]), 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_state    <= R_IDLE;
      round_tag      <= '0;
      search_req     <= 1'b0;
      step1_start    <= 1'b0;
      step2_start    <= 1'b0;
      cfd_start      <= 1'b0;
      step1_abort    <= 1'b0;
      step2_abort    <= 1'b0;
      cfd_abort      <= 1'b0;
      owed_step1     <= 1'b0;
      owed_step2     <= 1'b0;
      owed_done      <= 1'b0;
      scan_cand      <= '0;
      scan_rank      <= '0;
      scan_push      <= 1'b0;
      scan_taken     <= '0;
      best_found     <= 1'b0;
      best_cand      <= '0;
      best_metric    <= '0;
      round_jobs     <= '0;
      round_results  <= '0;
      round_reports  <= '0;
      round_verified <= '0;
    end else begin
      step1_start <= 1'b0;
      step2_start <= 1'b0;
      cfd_start   <= 1'b0;
      step1_abort <= flush & (round_state == R_STEP1);
      step2_abort <= flush & (round_state == R_STEP2);
      cfd_abort   <= flush & (round_state == R_DECODE);

      if (cmd_search) begin
        search_req <= 1'b1;
        round_tag  <= cmd_tag;
      end else if (cmd_abort) begin
        search_req <= 1'b0;
      end

      // owed round reports
      if (rpt_done_round) begin
        if (owed_step1) begin
          owed_step1 <= 1'b0;
        end else if (owed_step2) begin
          owed_step2 <= 1'b0;
        end else begin
          owed_done <= 1'b0;
        end
      end

      // collected results
      if (auto_result) begin
        round_results <= round_results + 5'd1;
        if (~res_kind & res_verified) begin
          round_verified <= round_verified + 4'd1;
        end
      end
      if (round_report_seen & round_collect) begin
        round_reports <= round_reports + 5'd1;
      end
      if (internal_push) begin
        round_jobs <= round_jobs + 5'd1;
      end

      if (flush & (round_state != R_DONE)) begin
        round_state <= R_IDLE;
      end else begin
        case (round_state)
          R_IDLE: begin
            // The next round waits until the last round's reports have left,
            // because the step units still hold their fields.
            if (search_req & ~cmd_abort & ~smp_restart & ~owed_step1 & ~owed_step2 & ~owed_done) begin
              search_req     <= 1'b0;
              round_jobs     <= '0;
              round_results  <= '0;
              round_reports  <= '0;
              round_verified <= '0;
              round_state    <= R_ORIGIN;
            end
          end

          // Step 1 starts, and latches its settings, with its first sample.
          R_ORIGIN: begin
            if (smp_stb & slot_origin(smp_hc)) begin
              step1_start <= 1'b1;
              round_state <= R_STEP1;
            end
          end

          R_STEP1: begin
            if (step1_done) begin
              step2_start <= 1'b1;
              owed_step1  <= 1'b1;
              round_state <= R_STEP2;
            end
          end

          R_STEP2: begin
            if (step2_done) begin
              cfd_start   <= 1'b1;
              round_state <= R_DECODE;
            end
          end

          R_DECODE: begin
            if (cfd_done) begin
              owed_step2  <= 1'b1;
              round_state <= R_WAIT;
            end
          end

          // verification reports follow STEP2 and the round's CAPTURE report
          R_WAIT: begin
            if (~owed_step2 & round_cap_sent) begin
              scan_cand   <= '0;
              scan_rank   <= '0;
              scan_push   <= 1'b0;
              scan_taken  <= '0;
              best_found  <= 1'b0;
              round_state <= R_QUEUE;
            end
          end

          // selection by decreasing metric, the lower candidate on a tie
          R_QUEUE: begin
            if (~scan_push) begin
              if (scan_better) begin
                best_found  <= 1'b1;
                best_cand   <= scan_cand;
                best_metric <= scan_metric;
              end
              scan_cand <= scan_cand + 3'd1;
              if (scan_cand == 3'd7) begin
                scan_push <= 1'b1;
              end
            end else if (hyp_push) begin
              scan_taken[best_cand] <= 1'b1;
              best_found            <= 1'b0;
              scan_push             <= 1'b0;
              scan_rank             <= scan_rank + 3'd1;
              if (scan_rank == 3'd7) begin
                round_state <= R_JOBS;
              end
            end
          end

          R_JOBS: begin
            if (~auto_pending & ~auto_request & ~internal_push & ~auto_result & ~round_report_seen
                & (round_results == round_jobs) & (round_reports == round_jobs)) begin
              owed_done   <= 1'b1;
              round_state <= R_DONE;
            end
          end

          R_DONE: begin
            if (~owed_done) begin
              round_state <= R_IDLE;
            end
          end

          default: begin
            round_state <= R_IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Automatic path requests
  // ==========================================================================

  // A round verifies at most eight hypotheses, so eight entries hold every
  // request while host packets keep the job queue full. SLOT is taken with
  // the result, as ps_pre and auto_path are.
  localparam int AUTO_BITS = 37;

  logic [8*AUTO_BITS-1:0] auto_flat;
  logic [2:0]    auto_wr;
  logic [2:0]    auto_rd;
  logic [3:0]    auto_count;
  logic [AUTO_BITS-1:0] auto_new;
  logic [AUTO_BITS-1:0] auto_head;
  logic [17:0]   window_diff;
  logic [16:0]   window_start;

  // window start W = T' + d* - ps_pre, modulo the frame
  assign window_diff   = {1'b0, res_timing} - {10'd0, ps_pre};
  assign window_start  = window_diff[17] ? (window_diff[16:0] + FRAME_LEN) : window_diff[16:0];
  assign auto_new      = {window_start, res_code, res_hyp, slot};
  assign auto_head     = auto_flat[AUTO_BITS*auto_rd +: AUTO_BITS];
  assign auto_pending  = (auto_count != 4'd0);
  assign auto_push     = auto_pending & internal_push_ok;
  assign internal_push = auto_push | hyp_push;
  assign slot_inc      = auto_request & ~flush;

  assign auto_entry = {1'b1, round_tag, 1'b1, auto_head[6:4], auto_head[19:7], auto_head[36:20], auto_head[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_wr    <= '0;
      auto_rd    <= '0;
      auto_count <= '0;
    end else if (flush | ~round_collect) begin
      auto_wr    <= '0;
      auto_rd    <= '0;
      auto_count <= '0;
    end else begin
      if (auto_request) begin
        auto_wr <= auto_wr + 3'd1;
      end
      if (auto_push) begin
        auto_rd <= auto_rd + 3'd1;
      end
      auto_count <= auto_count + 4'(auto_request) - 4'(auto_push);
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_auto
    logic [AUTO_BITS-1:0] entry;

    always_ff @(posedge clk) begin
      if (auto_request & (auto_wr == 3'(e))) begin
        entry <= auto_new;
      end
    end

    assign auto_flat[AUTO_BITS*e +: AUTO_BITS] = entry;
  end

  // ==========================================================================
  // Dwell preparation
  // ==========================================================================

  logic          shadow_kind;
  logic [15:0]   shadow_tag;
  logic          shadow_auto;
  logic [2:0]    shadow_hyp;
  logic [12:0]   shadow_code;
  logic [16:0]   shadow_raw_timing;
  logic [3:0]    shadow_slot;
  logic [16:0]   shadow_timing;
  logic [8:0]    shadow_first;
  logic [7:0]    shadow_phase;
  logic [1:0]    shadow_step;
  logic [17:0]   offset_diff;
  logic [9:0]    offset_negated;
  logic [17:0]   x_work;
  logic [15:0]   x_steps;
  logic [17:0]   y_work;
  logic [7:0]    y_steps;
  logic [2:0]    shift_count;
  logic [143:0]  shadow_reload;
  logic [143:0]  shadow_start;
  logic [17:0]   x_next;
  logic [15:0]   x_steps_next;
  logic [17:0]   y_next;
  logic [7:0]    y_steps_next;
  logic [17:0]   x_chain;
  logic          load_dwell;
  logic          load_pass;
  logic          more_passes;
  logic          shadow_gclk;
  logic          reload_gclk;
  logic          start_gclk;
  logic [16:0]   hyp_timing_raw;

  // The shadow registers drive the generator load ports, so the next dwell is
  // prepared only after the last pass of the current one has loaded.
  assign queue_pop = (shadow_state == P_IDLE) & ~more_passes & (queue_count != 4'd0) & buffer_ready & ~flush;

  srch_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (shadow_gclk)
  );

  always_ff @(posedge shadow_gclk) begin
    shadow_kind       <= pop_entry[54];
    shadow_tag        <= pop_entry[53:38];
    shadow_auto       <= pop_entry[37];
    shadow_hyp        <= pop_entry[36:34];
    shadow_code       <= pop_entry[33:21];
    shadow_raw_timing <= pop_entry[20:4];
    shadow_slot       <= pop_entry[3:0];
  end

  // x stepper, lowest non-zero hex digit first
  always_comb begin
    x_steps_next = x_steps;
    if (x_steps[3:0] != 4'd0) begin
      x_next            = apply(X_JUMP_1, x_work);
      x_steps_next[3:0] = x_steps[3:0] - 4'd1;
    end else if (x_steps[7:4] != 4'd0) begin
      x_next            = apply(X_JUMP_16, x_work);
      x_steps_next[7:4] = x_steps[7:4] - 4'd1;
    end else if (x_steps[11:8] != 4'd0) begin
      x_next             = apply(X_JUMP_256, x_work);
      x_steps_next[11:8] = x_steps[11:8] - 4'd1;
    end else begin
      x_next              = apply(X_JUMP_4096, x_work);
      x_steps_next[15:12] = x_steps[15:12] - 4'd1;
    end
  end

  // y stepper over the two digits of k0 / 256
  always_comb begin
    y_steps_next = y_steps;
    if (y_steps[3:0] != 4'd0) begin
      y_next            = apply(Y_JUMP_256, y_work);
      y_steps_next[3:0] = y_steps[3:0] - 4'd1;
    end else begin
      y_next            = apply(Y_JUMP_4096, y_work);
      y_steps_next[7:4] = y_steps[7:4] - 4'd1;
    end
  end

  // codes 16 (8 G + i) of a group are 16 steps apart
  assign x_chain = shadow_kind ? x_work : apply(X_JUMP_16, x_work);

  srch_clock_gate u_reload_gate (
    .clk         (clk),
    .enable      (shadow_state == P_RELOAD),
    .test_enable (scan_en),
    .gated_clk   (reload_gclk)
  );

  srch_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (shadow_state == P_START),
    .test_enable (scan_en),
    .gated_clk   (start_gclk)
  );

  always_ff @(posedge reload_gclk) begin
    shadow_reload <= {x_work, shadow_reload[143:18]};
  end

  always_ff @(posedge start_gclk) begin
    shadow_start <= {x_work, shadow_start[143:18]};
  end

  // phase of the dwell: u = (H - B) mod 512, k0 / 256 = -floor((H - B) / 512) mod 150
  assign hyp_timing_raw = shadow_raw_timing - HALF_TAPS;
  assign offset_diff    = {1'b0, shadow_timing} - {1'b0, cap_hc_q};
  assign offset_negated = 10'd0 - {offset_diff[17], offset_diff[17:9]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_state  <= P_IDLE;
      shadow_step   <= '0;
      shadow_timing <= '0;
      shadow_first  <= '0;
      shadow_phase  <= '0;
      x_work        <= '0;
      x_steps       <= '0;
      y_work        <= '0;
      y_steps       <= '0;
      shift_count   <= '0;
    end else begin
      if (flush) begin
        shadow_state <= P_IDLE;
      end else begin
        case (shadow_state)
          P_IDLE: begin
            if (queue_pop) begin
              shadow_step  <= '0;
              shadow_state <= P_PHASE;
            end
          end

          P_PHASE: begin
            shadow_step <= shadow_step + 2'd1;
            case (shadow_step)
              2'd0: begin
                if (shadow_kind) begin
                  shadow_timing <= shadow_raw_timing;
                end else if (shadow_raw_timing < HALF_TAPS) begin
                  shadow_timing <= shadow_raw_timing + FRAME_LEN - HALF_TAPS;
                end else begin
                  shadow_timing <= hyp_timing_raw;
                end
              end
              2'd1: begin
                shadow_first <= offset_diff[8:0];
                if (offset_negated[9]) begin
                  shadow_phase <= 8'(offset_negated + 10'd150);
                end else if (offset_negated == 10'd150) begin
                  shadow_phase <= 8'd0;
                end else begin
                  shadow_phase <= offset_negated[7:0];
                end
              end
              default: begin
                x_work       <= X_ZERO;
                x_steps      <= shadow_kind ? {3'd0, shadow_code} : {3'd0, shadow_code[5:0], 7'd0};
                y_work       <= Y_ZERO;
                y_steps      <= shadow_phase;
                shadow_state <= P_BASE;
              end
            endcase
          end

          P_BASE: begin
            if (x_steps != 16'd0) begin
              x_work  <= x_next;
              x_steps <= x_steps_next;
            end
            if (y_steps != 8'd0) begin
              y_work  <= y_next;
              y_steps <= y_steps_next;
            end
            if ((x_steps == 16'd0) & (y_steps == 8'd0)) begin
              shift_count  <= '0;
              shadow_state <= P_RELOAD;
            end
          end

          P_RELOAD: begin
            x_work      <= x_chain;
            shift_count <= shift_count + 3'd1;
            if (shift_count == 3'd7) begin
              shadow_state <= P_OFFSET;
              shadow_step  <= '0;
            end
          end

          P_OFFSET: begin
            if (shadow_step == 2'd0) begin
              x_work      <= shadow_reload[17:0];
              x_steps     <= {shadow_phase, 8'd0};
              shadow_step <= 2'd1;
            end else if (x_steps != 16'd0) begin
              x_work  <= x_next;
              x_steps <= x_steps_next;
            end else begin
              shift_count  <= '0;
              shadow_state <= P_START;
            end
          end

          P_START: begin
            x_work      <= x_chain;
            shift_count <= shift_count + 3'd1;
            if (shift_count == 3'd7) begin
              shadow_state <= P_CREDIT;
            end
          end

          P_CREDIT: begin
            if (credit_take) begin
              shadow_state <= P_READY;
            end
          end

          P_READY: begin
            if (load_dwell) begin
              shadow_state <= P_IDLE;
            end
          end

          default: begin
            shadow_state <= P_IDLE;
          end
        endcase
      end
    end
  end

  // a reserved dwell that a flush removes gives its report space back
  assign credit_take = (shadow_state == P_CREDIT) & credit_avail & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_release <= 1'b0;
    end else begin
      credit_release <= flush & (shadow_state == P_READY);
    end
  end

  // ==========================================================================
  // Bank loading
  // ==========================================================================

  logic        load_gclk;
  logic [2:0]  current_passes;
  logic [1:0]  current_pass;
  logic [2:0]  reload_frames;
  logic [4:0]  load_wait;

  assign more_passes     = dwell_active & (({1'b0, current_pass} + 3'd1) != current_passes);
  assign load_pass       = ~pass_running & ~pass_busy & ~pass_start & more_passes;
  assign load_dwell      = ~pass_running & ~pass_busy & ~pass_start & ~dwell_active & (shadow_state == P_READY) & ~flush;
  assign gen_x_start     = shadow_start;
  assign gen_x_reload    = shadow_reload;
  assign gen_y_start     = {8{y_work}};
  assign gen_reload_en   = (shadow_phase >= 8'd145);
  assign gen_reload_chip = {reload_frames, 8'd0};

  srch_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_dwell),
    .test_enable (scan_en),
    .gated_clk   (load_gclk)
  );

  // k0 + 1,536 > 38,400 means k0 / 256 of 145 or more
  assign reload_frames = 3'(8'd150 - shadow_phase);

  always_ff @(posedge load_gclk) begin
    job_kind      <= shadow_kind;
    job_tag       <= shadow_tag;
    job_auto      <= shadow_auto;
    job_hyp       <= shadow_hyp;
    job_group     <= shadow_kind ? 6'd0 : shadow_code[5:0];
    job_code      <= shadow_kind ? shadow_code : {shadow_code[5:0], 7'd0};
    job_timing    <= shadow_timing;
    job_slot      <= shadow_slot;
    job_load_cyc  <= cyc + 32'd1;
    job_cap_hc    <= cap_hc_q;
    job_cap_power <= cap_power_q;
    job_ver_thr   <= ver_thr;
    job_prf_shift <= prf_shift;
    job_path_thr  <= path_thr;
    job_passes    <= shadow_kind ? 3'(PATH_PASSES) : 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start     <= 1'b0;
      pass_sample    <= '0;
      pass_index     <= '0;
      pass_last      <= 1'b0;
      path_mode      <= 1'b0;
      dwell_active   <= 1'b0;
      pass_running   <= 1'b0;
      current_passes <= 3'd1;
      current_pass   <= '0;
    end else begin
      pass_start <= load_dwell | load_pass;

      if (load_dwell) begin
        pass_sample    <= {3'd0, shadow_first};
        pass_index     <= '0;
        pass_last      <= ~shadow_kind | (PATH_PASSES == 1);
        path_mode      <= shadow_kind;
        current_passes <= shadow_kind ? 3'(PATH_PASSES) : 3'd1;
        current_pass   <= '0;
        dwell_active   <= 1'b1;
      end else if (load_pass) begin
        pass_sample  <= pass_sample + 12'(NTAP);
        pass_index   <= current_pass + 2'd1;
        pass_last    <= (({1'b0, current_pass} + 3'd2) == current_passes);
        current_pass <= current_pass + 2'd1;
      end

      if (pass_start) begin
        pass_running <= 1'b1;
      end else if (chip_pass_last) begin
        pass_running <= 1'b0;
        if (pass_last) begin
          dwell_active <= 1'b0;
        end
      end
    end
  end

  // cycles that a loadable pass or a reserved dwell has waited on an idle bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait <= '0;
    end else if ((more_passes | (shadow_state == P_READY)) & ~pass_running & ~pass_start & ~flush) begin
      load_wait <= (load_wait == 5'd31) ? load_wait : load_wait + 5'd1;
    end else begin
      load_wait <= '0;
    end
  end

  next_load_within_8: assert property (@(posedge clk) disable iff (!rst_n) load_wait <= 5'd7);

  // ==========================================================================
  // Dwell reports in flight
  // ==========================================================================

  logic [3:0] flight_auto;
  logic [1:0] flight_wr;
  logic [1:0] flight_rd;
  logic [2:0] flight_count;
  logic       flight_pop;

  assign flight_pop        = dw_valid & dw_last;
  assign round_report_seen = flight_pop & flight_auto[flight_rd];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_auto  <= '0;
      flight_wr    <= '0;
      flight_rd    <= '0;
      flight_count <= '0;
    end else begin
      if (load_dwell) begin
        flight_auto[flight_wr] <= shadow_auto;
        flight_wr              <= flight_wr + 2'd1;
      end
      if (flight_pop) begin
        flight_rd <= flight_rd + 2'd1;
      end
      flight_count <= flight_count + 3'(load_dwell) - 3'(flight_pop);
    end
  end

  // ==========================================================================
  // Search reports
  // ==========================================================================

  logic [4:0]  rpt_index;
  logic [1:0]  rpt_kind;
  logic [1:0]  rpt_kind_q;
  logic [1:0]  rpt_kind_sel;
  logic [4:0]  rpt_length;
  logic [2:0]  rpt_cand;
  logic [31:0] rpt_word;
  logic [7:0]  rpt_type;

  localparam logic [1:0] K_STEP1   = 2'd0;
  localparam logic [1:0] K_STEP2   = 2'd1;
  localparam logic [1:0] K_DONE    = 2'd2;
  localparam logic [1:0] K_CAPTURE = 2'd3;

  // the capture report waits only for the round reports that were owed before it
  always_comb begin
    if (cap_rpt_pending & (cap_rank == 2'd0)) begin
      rpt_kind_sel = K_CAPTURE;
    end else if (owed_step1) begin
      rpt_kind_sel = K_STEP1;
    end else if (owed_step2) begin
      rpt_kind_sel = K_STEP2;
    end else if (owed_done) begin
      rpt_kind_sel = K_DONE;
    end else begin
      rpt_kind_sel = K_CAPTURE;
    end
  end

  assign rpt_kind = (rpt_index == 5'd0) ? rpt_kind_sel : rpt_kind_q;

  always_comb begin
    case (rpt_kind)
      K_STEP1: begin
        rpt_type   = 8'h90;
        rpt_length = 5'd8;
      end
      K_STEP2: begin
        rpt_type   = 8'h91;
        rpt_length = 5'd16;
      end
      K_DONE: begin
        rpt_type   = 8'h93;
        rpt_length = 5'd1;
      end
      default: begin
        rpt_type   = 8'h92;
        rpt_length = 5'd2;
      end
    endcase
  end

  assign rpt_cand = (rpt_kind == K_STEP1) ? 3'(rpt_index - 5'd1) : 3'((rpt_index - 5'd1) >> 1);

  always_comb begin
    rpt_word = '0;
    if (rpt_index == 5'd0) begin
      rpt_word = {rpt_type, 3'd0, rpt_length, (rpt_kind == K_CAPTURE) ? cap_rpt_tag : round_tag};
    end else begin
      case (rpt_kind)
        K_STEP1: begin
          rpt_word = {4'd0, cand_pos[12*rpt_cand +: 12], cand_val[16*rpt_cand +: 16]};
        end
        K_STEP2: begin
          if (rpt_index[0]) begin
            rpt_word = {hyp_group[6*rpt_cand +: 6], hyp_shift[4*rpt_cand +: 4], 5'd0,
                        frame_timing(hyp_shift[4*rpt_cand +: 4], cand_pos[12*rpt_cand +: 12])};
          end else begin
            rpt_word = {12'd0, hyp_metric[20*rpt_cand +: 20]};
          end
        end
        K_DONE: begin
          rpt_word = {28'd0, round_verified};
        end
        default: begin
          rpt_word = (rpt_index == 5'd1) ? {15'd0, cap_hc_q} : {12'd0, cap_power_q};
        end
      endcase
    end
  end

  assign srch_rpt_valid   = owed_step1 | owed_step2 | owed_done | cap_rpt_pending;
  assign srch_rpt_data    = rpt_word;
  assign srch_rpt_last    = (rpt_index == rpt_length);
  assign rpt_done_capture = srch_rpt_take & srch_rpt_last & (rpt_kind == K_CAPTURE);
  assign rpt_done_round   = srch_rpt_take & srch_rpt_last & (rpt_kind != K_CAPTURE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_index  <= '0;
      rpt_kind_q <= K_STEP1;
      cap_rank   <= '0;
    end else begin
      if (srch_rpt_take) begin
        if (srch_rpt_last) begin
          rpt_index <= '0;
        end else begin
          rpt_index <= rpt_index + 5'd1;
        end
        if (rpt_index == 5'd0) begin
          rpt_kind_q <= rpt_kind_sel;
        end
      end

      if (cap_complete) begin
        cap_rank <= 2'(owed_step1) + 2'(owed_step2) + 2'(owed_done) - 2'(rpt_done_round);
      end else if (rpt_done_round & (cap_rank != 2'd0)) begin
        cap_rank <= cap_rank - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  queue_no_overflow:  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push & ~queue_pop & (queue_count == 4'd8)));
  queue_no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(queue_pop & (queue_count == 4'd0)));
  auto_no_overflow:   assert property (@(posedge clk) disable iff (!rst_n) !(auto_request & ~auto_push & (auto_count == 4'd8)));
  states_held:        assert property (@(posedge clk) disable iff (!rst_n) !(pass_start & (shadow_state != P_IDLE)));
  flight_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(load_dwell & (flight_count == 3'd4)));
  host_capture_at_b:  assert property (@(posedge clk) disable iff (!rst_n) !(cap_first & ~cap_is_round & (smp_hc != cfg_cap_hc)));

endmodule
