// ============================================================================
// srch.sv : WCDMA cell-search and path-search block
// ============================================================================

module srch #(
  parameter int DESP_PER_GEN = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int NTAP = 8 * DESP_PER_GEN;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Core reset and cycle counter
  // ==========================================================================

  logic        core_rst_n;
  logic [31:0] cyc;

  srch_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cyc <= '0;
    end else begin
      cyc <= cyc + 32'd1;
    end
  end

  // ==========================================================================
  // Signals
  // ==========================================================================

  // sample interface
  logic         smp_stb;
  logic [7:0]   smp_data;
  logic [16:0]  smp_hc;
  logic [16:0]  hc_next;
  logic         smp_restart;
  logic         overflow_pulse;

  // slot and frame search
  logic         mf_stb;
  logic [24:0]  mf_energy;
  logic [16:0]  mf_hc;
  logic         step1_start;
  logic         step1_abort;
  logic         step1_busy;
  logic         step1_done;
  logic [95:0]  cand_pos;
  logic [127:0] cand_val;
  logic         step2_start;
  logic         step2_abort;
  logic         step2_busy;
  logic         step2_began;
  logic [16:0]  step2_s_hc;
  logic         last_frame_next;
  logic         step2_done;
  logic         cfd_start;
  logic         cfd_abort;
  logic         cfd_rd;
  logic [9:0]   cfd_addr;
  logic [31:0]  cfd_rdata;
  logic         cfd_rvalid;
  logic         cfd_busy;
  logic         cfd_done;
  logic [47:0]  hyp_group;
  logic [31:0]  hyp_shift;
  logic [159:0] hyp_metric;

  // configuration
  logic         cmd_search;
  logic         cmd_abort;
  logic         cmd_capture;
  logic         cmd_verify;
  logic         cmd_path;
  logic [15:0]  cmd_tag;
  logic [16:0]  cmd_timing;
  logic [12:0]  cmd_code;
  logic [5:0]   cmd_group;
  logic [3:0]   cmd_slot;
  logic         cfg_job_claim;
  logic         job_space;
  logic         cap_free;
  logic         round_busy;
  logic         cap_valid;
  logic         slot_inc;
  logic [3:0]   psc_slots;
  logic [3:0]   psc_shift;
  logic [5:0]   psc_excl;
  logic [3:0]   ssc_frames;
  logic [3:0]   ssc_shift;
  logic [7:0]   ver_thr;
  logic [2:0]   prf_shift;
  logic [7:0]   path_thr;
  logic [7:0]   ps_pre;
  logic         auto_path;
  logic [3:0]   slot;

  // capture and passes
  logic         cap_start;
  logic         cap_abort;
  logic         cap_busy;
  logic         cap_done;
  logic [16:0]  cap_hc;
  logic [19:0]  cap_power;
  logic         pass_start;
  logic [11:0]  pass_sample;
  logic         pass_busy;
  logic [NTAP*8-1:0] win_tap;
  logic         chip_en;
  logic         chip_sym_last;
  logic         chip_pass_last;

  // generator bank
  logic [143:0] gen_x_start;
  logic [143:0] gen_y_start;
  logic [143:0] gen_x_reload;
  logic         gen_reload_en;
  logic [10:0]  gen_reload_chip;
  logic [7:0]   code_i;
  logic [7:0]   code_q;
  logic [NTAP*28-1:0] hold_flat;
  logic         drain_shift;

  // job context
  logic         path_mode;
  logic [1:0]   pass_index;
  logic         pass_last;
  logic         job_kind;
  logic [15:0]  job_tag;
  logic         job_auto;
  logic [2:0]   job_hyp;
  logic [5:0]   job_group;
  logic [12:0]  job_code;
  logic [16:0]  job_timing;
  logic [3:0]   job_slot;
  logic [31:0]  job_load_cyc;
  logic [16:0]  job_cap_hc;
  logic [19:0]  job_cap_power;
  logic [7:0]   job_ver_thr;
  logic [2:0]   job_prf_shift;
  logic [7:0]   job_path_thr;
  logic [2:0]   job_passes;

  // results
  logic         dwell_end;
  logic         ver_done;
  logic         ver_verified;
  logic [2:0]   ver_code_index;
  logic [3:0]   ver_offset;
  logic [19:0]  ver_energy;
  logic [22:0]  ver_others;
  logic         path_done;
  logic         met_rd_req;
  logic [9:0]   met_rd_addr;
  logic         met_rd_grant;
  logic         met_rd_valid;
  logic         prf_rd_req;
  logic [9:0]   prf_rd_addr;
  logic         prf_rd_grant;
  logic         prf_rd_valid;
  logic [31:0]  prf_rd_data;
  logic         dw_valid;
  logic [31:0]  dw_data;
  logic         dw_last;
  logic         res_valid;
  logic         res_kind;
  logic         res_verified;
  logic         res_auto;
  logic [2:0]   res_hyp;
  logic [16:0]  res_timing;
  logic [12:0]  res_code;

  // reports
  logic         credit_avail;
  logic         credit_take;
  logic         credit_release;
  logic         srch_rpt_valid;
  logic [31:0]  srch_rpt_data;
  logic         srch_rpt_last;
  logic         srch_rpt_take;
  logic         cfg_rpt_valid;
  logic [31:0]  cfg_rpt_data;
  logic         cfg_rpt_last;
  logic         cfg_rpt_take;
  logic         prof_req;
  logic [3:0]   prof_slot;
  logic [15:0]  prof_tag;
  logic         prof_busy;

  // memories
  logic [2:0]   psc_cs;
  logic         psc_we;
  logic [3:0]   psc_wmask;
  logic [8:0]   psc_addr;
  logic [31:0]  psc_wdata;
  logic [95:0]  psc_rdata;
  logic [1:0]   ssc_cs;
  logic         ssc_we;
  logic [3:0]   ssc_wmask;
  logic [8:0]   ssc_addr;
  logic [31:0]  ssc_wdata;
  logic [63:0]  ssc_rdata;
  logic [1:0]   buf_cs;
  logic         buf_we;
  logic [3:0]   buf_wmask;
  logic [8:0]   buf_addr;
  logic [31:0]  buf_wdata;
  logic [63:0]  buf_rdata;
  logic [1:0]   prf_cs;
  logic         prf_we;
  logic [3:0]   prf_wmask;
  logic [8:0]   prf_addr;
  logic [31:0]  prf_wdata;
  logic [63:0]  prf_rdata;

  // ==========================================================================
  // Sample interface and synchronization search
  // ==========================================================================

  srch_smp_if u_smp_if (
    .smp_clk        (smp_clk),
    .smp_rst_n_pin  (smp_rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .clk            (clk),
    .rst_n_pin      (rst_n),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .smp_stb        (smp_stb),
    .smp_data       (smp_data),
    .smp_hc         (smp_hc),
    .hc_next        (hc_next),
    .smp_restart    (smp_restart),
    .overflow_pulse (overflow_pulse)
  );

  srch_psc_mf u_psc_mf (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .smp_stb   (smp_stb),
    .smp_data  (smp_data),
    .smp_hc    (smp_hc),
    .mf_stb    (mf_stb),
    .mf_energy (mf_energy),
    .mf_hc     (mf_hc)
  );

  srch_psc_acc u_psc_acc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mf_stb      (mf_stb),
    .mf_energy   (mf_energy),
    .mf_hc       (mf_hc),
    .smp_restart (smp_restart),
    .step1_start (step1_start),
    .step1_abort (step1_abort),
    .psc_slots   (psc_slots),
    .psc_shift   (psc_shift),
    .psc_excl    (psc_excl),
    .psc_cs      (psc_cs),
    .psc_we      (psc_we),
    .psc_wmask   (psc_wmask),
    .psc_addr    (psc_addr),
    .psc_wdata   (psc_wdata),
    .psc_rdata   (psc_rdata),
    .step1_busy  (step1_busy),
    .step1_done  (step1_done),
    .cand_pos    (cand_pos),
    .cand_val    (cand_val)
  );

  srch_ssc_corr u_ssc_corr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .smp_stb         (smp_stb),
    .smp_data        (smp_data),
    .smp_hc          (smp_hc),
    .smp_restart     (smp_restart),
    .step2_start     (step2_start),
    .step2_abort     (step2_abort),
    .cand_pos        (cand_pos),
    .ssc_frames      (ssc_frames),
    .ssc_shift       (ssc_shift),
    .cfd_rd          (cfd_rd),
    .cfd_addr        (cfd_addr),
    .step2_busy      (step2_busy),
    .step2_began     (step2_began),
    .step2_s_hc      (step2_s_hc),
    .last_frame_next (last_frame_next),
    .step2_done      (step2_done),
    .cfd_rdata       (cfd_rdata),
    .cfd_rvalid      (cfd_rvalid),
    .ssc_cs          (ssc_cs),
    .ssc_we          (ssc_we),
    .ssc_wmask       (ssc_wmask),
    .ssc_addr        (ssc_addr),
    .ssc_wdata       (ssc_wdata),
    .ssc_rdata       (ssc_rdata)
  );

  srch_cfd u_cfd (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cfd_start  (cfd_start),
    .cfd_abort  (cfd_abort),
    .cfd_rdata  (cfd_rdata),
    .cfd_rvalid (cfd_rvalid),
    .cfd_rd     (cfd_rd),
    .cfd_addr   (cfd_addr),
    .cfd_busy   (cfd_busy),
    .cfd_done   (cfd_done),
    .hyp_group  (hyp_group),
    .hyp_shift  (hyp_shift),
    .hyp_metric (hyp_metric)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  srch_cfg_rx #(
    .DESP_PER_GEN (DESP_PER_GEN)
  ) u_cfg_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .overflow_pulse (overflow_pulse),
    .smp_restart    (smp_restart),
    .hc_next        (hc_next),
    .job_space      (job_space),
    .cap_free       (cap_free),
    .round_busy     (round_busy),
    .cap_valid      (cap_valid),
    .slot_inc       (slot_inc),
    .cfg_job_claim  (cfg_job_claim),
    .cmd_search     (cmd_search),
    .cmd_abort      (cmd_abort),
    .cmd_capture    (cmd_capture),
    .cmd_verify     (cmd_verify),
    .cmd_path       (cmd_path),
    .cmd_tag        (cmd_tag),
    .cmd_timing     (cmd_timing),
    .cmd_code       (cmd_code),
    .cmd_group      (cmd_group),
    .cmd_slot       (cmd_slot),
    .psc_slots      (psc_slots),
    .psc_shift      (psc_shift),
    .psc_excl       (psc_excl),
    .ssc_frames     (ssc_frames),
    .ssc_shift      (ssc_shift),
    .ver_thr        (ver_thr),
    .prf_shift      (prf_shift),
    .path_thr       (path_thr),
    .ps_pre         (ps_pre),
    .auto_path      (auto_path),
    .slot           (slot),
    .cfg_rpt_valid  (cfg_rpt_valid),
    .cfg_rpt_data   (cfg_rpt_data),
    .cfg_rpt_last   (cfg_rpt_last),
    .cfg_rpt_take   (cfg_rpt_take),
    .prof_req       (prof_req),
    .prof_slot      (prof_slot),
    .prof_tag       (prof_tag),
    .prof_busy      (prof_busy)
  );

  srch_sched #(
    .DESP_PER_GEN (DESP_PER_GEN)
  ) u_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cyc             (cyc),
    .smp_stb         (smp_stb),
    .smp_hc          (smp_hc),
    .smp_restart     (smp_restart),
    .cmd_search      (cmd_search),
    .cmd_abort       (cmd_abort),
    .cmd_capture     (cmd_capture),
    .cmd_verify      (cmd_verify),
    .cmd_path        (cmd_path),
    .cmd_tag         (cmd_tag),
    .cmd_timing      (cmd_timing),
    .cmd_code        (cmd_code),
    .cmd_group       (cmd_group),
    .cmd_slot        (cmd_slot),
    .cfg_job_claim   (cfg_job_claim),
    .job_space       (job_space),
    .cap_free        (cap_free),
    .round_busy      (round_busy),
    .cap_valid       (cap_valid),
    .ver_thr         (ver_thr),
    .prf_shift       (prf_shift),
    .path_thr        (path_thr),
    .ps_pre          (ps_pre),
    .auto_path       (auto_path),
    .slot            (slot),
    .slot_inc        (slot_inc),
    .step1_start     (step1_start),
    .step1_abort     (step1_abort),
    .step1_done      (step1_done),
    .cand_pos        (cand_pos),
    .cand_val        (cand_val),
    .step2_start     (step2_start),
    .step2_abort     (step2_abort),
    .last_frame_next (last_frame_next),
    .step2_done      (step2_done),
    .cfd_start       (cfd_start),
    .cfd_abort       (cfd_abort),
    .cfd_done        (cfd_done),
    .hyp_group       (hyp_group),
    .hyp_shift       (hyp_shift),
    .hyp_metric      (hyp_metric),
    .cap_start       (cap_start),
    .cap_abort       (cap_abort),
    .cap_done        (cap_done),
    .cap_hc          (cap_hc),
    .cap_power       (cap_power),
    .pass_start      (pass_start),
    .pass_sample     (pass_sample),
    .pass_busy       (pass_busy),
    .chip_pass_last  (chip_pass_last),
    .gen_x_start     (gen_x_start),
    .gen_y_start     (gen_y_start),
    .gen_x_reload    (gen_x_reload),
    .gen_reload_en   (gen_reload_en),
    .gen_reload_chip (gen_reload_chip),
    .path_mode       (path_mode),
    .pass_index      (pass_index),
    .pass_last       (pass_last),
    .job_kind        (job_kind),
    .job_tag         (job_tag),
    .job_auto        (job_auto),
    .job_hyp         (job_hyp),
    .job_group       (job_group),
    .job_code        (job_code),
    .job_timing      (job_timing),
    .job_slot        (job_slot),
    .job_load_cyc    (job_load_cyc),
    .job_cap_hc      (job_cap_hc),
    .job_cap_power   (job_cap_power),
    .job_ver_thr     (job_ver_thr),
    .job_prf_shift   (job_prf_shift),
    .job_path_thr    (job_path_thr),
    .job_passes      (job_passes),
    .res_valid       (res_valid),
    .res_kind        (res_kind),
    .res_verified    (res_verified),
    .res_auto        (res_auto),
    .res_hyp         (res_hyp),
    .res_timing      (res_timing),
    .res_code        (res_code),
    .dw_valid        (dw_valid),
    .dw_last         (dw_last),
    .credit_avail    (credit_avail),
    .credit_take     (credit_take),
    .credit_release  (credit_release),
    .srch_rpt_valid  (srch_rpt_valid),
    .srch_rpt_data   (srch_rpt_data),
    .srch_rpt_last   (srch_rpt_last),
    .srch_rpt_take   (srch_rpt_take)
  );

  srch_rpt_tx u_rpt_tx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .dw_valid       (dw_valid),
    .dw_data        (dw_data),
    .dw_last        (dw_last),
    .credit_take    (credit_take),
    .credit_release (credit_release),
    .credit_avail   (credit_avail),
    .srch_rpt_valid (srch_rpt_valid),
    .srch_rpt_data  (srch_rpt_data),
    .srch_rpt_last  (srch_rpt_last),
    .srch_rpt_take  (srch_rpt_take),
    .cfg_rpt_valid  (cfg_rpt_valid),
    .cfg_rpt_data   (cfg_rpt_data),
    .cfg_rpt_last   (cfg_rpt_last),
    .cfg_rpt_take   (cfg_rpt_take),
    .prof_req       (prof_req),
    .prof_slot      (prof_slot),
    .prof_tag       (prof_tag),
    .prof_busy      (prof_busy),
    .prf_rd_req     (prf_rd_req),
    .prf_rd_addr    (prf_rd_addr),
    .prf_rd_grant   (prf_rd_grant),
    .prf_rd_valid   (prf_rd_valid),
    .prf_rd_data    (prf_rd_data)
  );

  // ==========================================================================
  // Buffer and generator bank
  // ==========================================================================

  srch_buf #(
    .DESP_PER_GEN (DESP_PER_GEN)
  ) u_buf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_stb        (smp_stb),
    .smp_data       (smp_data),
    .smp_hc         (smp_hc),
    .cap_start      (cap_start),
    .cap_abort      (cap_abort),
    .pass_start     (pass_start),
    .pass_sample    (pass_sample),
    .buf_cs         (buf_cs),
    .buf_we         (buf_we),
    .buf_wmask      (buf_wmask),
    .buf_addr       (buf_addr),
    .buf_wdata      (buf_wdata),
    .buf_rdata      (buf_rdata),
    .cap_busy       (cap_busy),
    .cap_done       (cap_done),
    .cap_hc         (cap_hc),
    .cap_power      (cap_power),
    .pass_busy      (pass_busy),
    .win_tap        (win_tap),
    .chip_en        (chip_en),
    .chip_sym_last  (chip_sym_last),
    .chip_pass_last (chip_pass_last)
  );

  // Despreader m = DESP_PER_GEN i + d reads tap d in verification and tap m in
  // path search. The hold registers form one chain that drains from m = NTAP-1.
  for (genvar i = 0; i < 8; i++) begin : g_gen
    srch_codegen u_codegen (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .load        (pass_start),
      .x_start     (gen_x_start[18*i +: 18]),
      .y_start     (gen_y_start[18*i +: 18]),
      .x_reload    (gen_x_reload[18*i +: 18]),
      .reload_en   (gen_reload_en),
      .reload_chip (gen_reload_chip),
      .chip_en     (chip_en),
      .code_i      (code_i[i]),
      .code_q      (code_q[i])
    );

    for (genvar d = 0; d < DESP_PER_GEN; d++) begin : g_desp
      localparam int M = DESP_PER_GEN * i + d;

      logic [7:0]  tap;
      logic [27:0] hold_in;

      assign tap = path_mode ? win_tap[8*M +: 8] : win_tap[8*d +: 8];

      if (M == 0) begin : g_first
        assign hold_in = 28'd0;
      end else begin : g_next
        assign hold_in = hold_flat[28*(M-1) +: 28];
      end

      srch_despread u_despread (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .chip_en       (chip_en),
        .chip_sym_last (chip_sym_last),
        .sample        (tap),
        .code_i        (code_i[i]),
        .code_q        (code_q[i]),
        .drain_shift   (drain_shift),
        .hold_in       (hold_in),
        .hold_out      (hold_flat[28*M +: 28])
      );
    end
  end

  // ==========================================================================
  // Energy, profiles and metrics
  // ==========================================================================

  srch_energy #(
    .DESP_PER_GEN (DESP_PER_GEN)
  ) u_energy (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .chip_sym_last  (chip_sym_last),
    .chip_pass_last (chip_pass_last),
    .hold_chain     (hold_flat[28*(NTAP-1) +: 28]),
    .drain_shift    (drain_shift),
    .pass_start     (pass_start),
    .path_mode      (path_mode),
    .pass_index     (pass_index),
    .pass_last      (pass_last),
    .job_slot       (job_slot),
    .job_prf_shift  (job_prf_shift),
    .job_ver_thr    (job_ver_thr),
    .prf_cs         (prf_cs),
    .prf_we         (prf_we),
    .prf_wmask      (prf_wmask),
    .prf_addr       (prf_addr),
    .prf_wdata      (prf_wdata),
    .prf_rdata      (prf_rdata),
    .met_rd_req     (met_rd_req),
    .met_rd_addr    (met_rd_addr),
    .met_rd_grant   (met_rd_grant),
    .met_rd_valid   (met_rd_valid),
    .prf_rd_req     (prf_rd_req),
    .prf_rd_addr    (prf_rd_addr),
    .prf_rd_grant   (prf_rd_grant),
    .prf_rd_valid   (prf_rd_valid),
    .prf_rd_data    (prf_rd_data),
    .dwell_end      (dwell_end),
    .ver_done       (ver_done),
    .ver_verified   (ver_verified),
    .ver_code_index (ver_code_index),
    .ver_offset     (ver_offset),
    .ver_energy     (ver_energy),
    .ver_others     (ver_others),
    .path_done      (path_done)
  );

  srch_metrics #(
    .DESP_PER_GEN (DESP_PER_GEN)
  ) u_metrics (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .dwell_end      (dwell_end),
    .ver_done       (ver_done),
    .ver_verified   (ver_verified),
    .ver_code_index (ver_code_index),
    .ver_offset     (ver_offset),
    .ver_energy     (ver_energy),
    .ver_others     (ver_others),
    .path_done      (path_done),
    .met_rd_req     (met_rd_req),
    .met_rd_addr    (met_rd_addr),
    .met_rd_grant   (met_rd_grant),
    .met_rd_valid   (met_rd_valid),
    .prf_rd_data    (prf_rd_data),
    .job_kind       (job_kind),
    .job_tag        (job_tag),
    .job_auto       (job_auto),
    .job_hyp        (job_hyp),
    .job_group      (job_group),
    .job_code       (job_code),
    .job_timing     (job_timing),
    .job_slot       (job_slot),
    .job_load_cyc   (job_load_cyc),
    .job_cap_hc     (job_cap_hc),
    .job_cap_power  (job_cap_power),
    .job_prf_shift  (job_prf_shift),
    .job_path_thr   (job_path_thr),
    .cyc            (cyc),
    .dw_valid       (dw_valid),
    .dw_data        (dw_data),
    .dw_last        (dw_last),
    .res_valid      (res_valid),
    .res_kind       (res_kind),
    .res_verified   (res_verified),
    .res_auto       (res_auto),
    .res_hyp        (res_hyp),
    .res_timing     (res_timing),
    .res_code       (res_code)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  srch_sram_512x32 u_ram_psc0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (psc_cs[0]),
    .we        (psc_we),
    .wmask     (psc_wmask),
    .addr      (psc_addr),
    .wdata     (psc_wdata),
    .rdata     (psc_rdata[31:0])
  );

  srch_sram_512x32 u_ram_psc1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (psc_cs[1]),
    .we        (psc_we),
    .wmask     (psc_wmask),
    .addr      (psc_addr),
    .wdata     (psc_wdata),
    .rdata     (psc_rdata[63:32])
  );

  srch_sram_512x32 u_ram_psc2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (psc_cs[2]),
    .we        (psc_we),
    .wmask     (psc_wmask),
    .addr      (psc_addr),
    .wdata     (psc_wdata),
    .rdata     (psc_rdata[95:64])
  );

  srch_sram_512x32 u_ram_ssc0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (ssc_cs[0]),
    .we        (ssc_we),
    .wmask     (ssc_wmask),
    .addr      (ssc_addr),
    .wdata     (ssc_wdata),
    .rdata     (ssc_rdata[31:0])
  );

  srch_sram_512x32 u_ram_ssc1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (ssc_cs[1]),
    .we        (ssc_we),
    .wmask     (ssc_wmask),
    .addr      (ssc_addr),
    .wdata     (ssc_wdata),
    .rdata     (ssc_rdata[63:32])
  );

  srch_sram_512x32 u_ram_buf0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (buf_cs[0]),
    .we        (buf_we),
    .wmask     (buf_wmask),
    .addr      (buf_addr),
    .wdata     (buf_wdata),
    .rdata     (buf_rdata[31:0])
  );

  srch_sram_512x32 u_ram_buf1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (buf_cs[1]),
    .we        (buf_we),
    .wmask     (buf_wmask),
    .addr      (buf_addr),
    .wdata     (buf_wdata),
    .rdata     (buf_rdata[63:32])
  );

  srch_sram_512x32 u_ram_prf0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (prf_cs[0]),
    .we        (prf_we),
    .wmask     (prf_wmask),
    .addr      (prf_addr),
    .wdata     (prf_wdata),
    .rdata     (prf_rdata[31:0])
  );

  srch_sram_512x32 u_ram_prf1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cs        (prf_cs[1]),
    .we        (prf_we),
    .wmask     (prf_wmask),
    .addr      (prf_addr),
    .wdata     (prf_wdata),
    .rdata     (prf_rdata[63:32])
  );

endmodule
