// ============================================================================
// srch_cfd.sv : comma-free decoder of code group and frame timing
// ============================================================================

module srch_cfd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfd_start,
  input  logic         cfd_abort,
  input  logic [31:0]  cfd_rdata,
  input  logic         cfd_rvalid,
  output logic         cfd_rd,
  output logic [9:0]   cfd_addr,
  output logic         cfd_busy,
  output logic         cfd_done,
  output logic [47:0]  hyp_group,
  output logic [31:0]  hyp_shift,
  output logic [159:0] hyp_metric
);

  // SSC number (1 to 16) of slot t in code group g, from 3GPP TS 25.213,
  // section 5.2.3.2, Table 4 (allocation of SSCs for secondary SCH).
  localparam logic [4:0] SSC_ALLOCATION [64][15] = '{
    '{ 1,  1,  2,  8,  9, 10, 15,  8, 10, 16,  2,  7, 15,  7, 16},
    '{ 1,  1,  5, 16,  7,  3, 14, 16,  3, 10,  5, 12, 14, 12, 10},
    '{ 1,  2,  1, 15,  5,  5, 12, 16,  6, 11,  2, 16, 11, 15, 12},
    '{ 1,  2,  3,  1,  8,  6,  5,  2,  5,  8,  4,  4,  6,  3,  7},
    '{ 1,  2, 16,  6,  6, 11, 15,  5, 12,  1, 15, 12, 16, 11,  2},
    '{ 1,  3,  4,  7,  4,  1,  5,  5,  3,  6,  2,  8,  7,  6,  8},
    '{ 1,  4, 11,  3,  4, 10,  9,  2, 11,  2, 10, 12, 12,  9,  3},
    '{ 1,  5,  6,  6, 14,  9, 10,  2, 13,  9,  2,  5, 14,  1, 13},
    '{ 1,  6, 10, 10,  4, 11,  7, 13, 16, 11, 13,  6,  4,  1, 16},
    '{ 1,  6, 13,  2, 14,  2,  6,  5,  5, 13, 10,  9,  1, 14, 10},
    '{ 1,  7,  8,  5,  7,  2,  4,  3,  8,  3,  2,  6,  6,  4,  5},
    '{ 1,  7, 10,  9, 16,  7,  9, 15,  1,  8, 16,  8, 15,  2,  2},
    '{ 1,  8, 12,  9,  9,  4, 13, 16,  5,  1, 13,  5, 12,  4,  8},
    '{ 1,  8, 14, 10, 14,  1, 15, 15,  8,  5, 11,  4, 10,  5,  4},
    '{ 1,  9,  2, 15, 15, 16, 10,  7,  8,  1, 10,  8,  2, 16,  9},
    '{ 1,  9, 15,  6, 16,  2, 13, 14, 10, 11,  7,  4,  5, 12,  3},
    '{ 1, 10,  9, 11, 15,  7,  6,  4, 16,  5,  2, 12, 13,  3, 14},
    '{ 1, 11, 14,  4, 13,  2,  9, 10, 12, 16,  8,  5,  3, 15,  6},
    '{ 1, 12, 12, 13, 14,  7,  2,  8, 14,  2,  1, 13, 11,  8, 11},
    '{ 1, 12, 15,  5,  4, 14,  3, 16,  7,  8,  6,  2, 10, 11, 13},
    '{ 1, 15,  4,  3,  7,  6, 10, 13, 12,  5, 14, 16,  8,  2, 11},
    '{ 1, 16,  3, 12, 11,  9, 13,  5,  8,  2, 14,  7,  4, 10, 15},
    '{ 2,  2,  5, 10, 16, 11,  3, 10, 11,  8,  5, 13,  3, 13,  8},
    '{ 2,  2, 12,  3, 15,  5,  8,  3,  5, 14, 12,  9,  8,  9, 14},
    '{ 2,  3,  6, 16, 12, 16,  3, 13, 13,  6,  7,  9,  2, 12,  7},
    '{ 2,  3,  8,  2,  9, 15, 14,  3, 14,  9,  5,  5, 15,  8, 12},
    '{ 2,  4,  7,  9,  5,  4,  9, 11,  2, 14,  5, 14, 11, 16, 16},
    '{ 2,  4, 13, 12, 12,  7, 15, 10,  5,  2, 15,  5, 13,  7,  4},
    '{ 2,  5,  9,  9,  3, 12,  8, 14, 15, 12, 14,  5,  3,  2, 15},
    '{ 2,  5, 11,  7,  2, 11,  9,  4, 16,  7, 16,  9, 14, 14,  4},
    '{ 2,  6,  2, 13,  3,  3, 12,  9,  7, 16,  6,  9, 16, 13, 12},
    '{ 2,  6,  9,  7,  7, 16, 13,  3, 12,  2, 13, 12,  9, 16,  6},
    '{ 2,  7, 12, 15,  2, 12,  4, 10, 13, 15, 13,  4,  5,  5, 10},
    '{ 2,  7, 14, 16,  5,  9,  2,  9, 16, 11, 11,  5,  7,  4, 14},
    '{ 2,  8,  5, 12,  5,  2, 14, 14,  8, 15,  3,  9, 12, 15,  9},
    '{ 2,  9, 13,  4,  2, 13,  8, 11,  6,  4,  6,  8, 15, 15, 11},
    '{ 2, 10,  3,  2, 13, 16,  8, 10,  8, 13, 11, 11, 16,  3,  5},
    '{ 2, 11, 15,  3, 11,  6, 14, 10, 15, 10,  6,  7,  7, 14,  3},
    '{ 2, 16,  4,  5, 16, 14,  7, 11,  4, 11, 14,  9,  9,  7,  5},
    '{ 3,  3,  4,  6, 11, 12, 13,  6, 12, 14,  4,  5, 13,  5, 14},
    '{ 3,  3,  6,  5, 16,  9, 15,  5,  9, 10,  6,  4, 15,  4, 10},
    '{ 3,  4,  5, 14,  4,  6, 12, 13,  5, 13,  6, 11, 11, 12, 14},
    '{ 3,  4,  9, 16, 10,  4, 16, 15,  3,  5, 10,  5, 15,  6,  6},
    '{ 3,  4, 16, 10,  5, 10,  4,  9,  9, 16, 15,  6,  3,  5, 15},
    '{ 3,  5, 12, 11, 14,  5, 11, 13,  3,  6, 14,  6, 13,  4,  4},
    '{ 3,  6,  4, 10,  6,  5,  9, 15,  4, 15,  5, 16, 16,  9, 10},
    '{ 3,  7,  8,  8, 16, 11, 12,  4, 15, 11,  4,  7, 16,  3, 15},
    '{ 3,  7, 16, 11,  4, 15,  3, 15, 11, 12, 12,  4,  7,  8, 16},
    '{ 3,  8,  7, 15,  4,  8, 15, 12,  3, 16,  4, 16, 12, 11, 11},
    '{ 3,  8, 15,  4, 16,  4,  8,  7,  7, 15, 12, 11,  3, 16, 12},
    '{ 3, 10, 10, 15, 16,  5,  4,  6, 16,  4,  3, 15,  9,  6,  9},
    '{ 3, 13, 11,  5,  4, 12,  4, 11,  6,  6,  5,  3, 14, 13, 12},
    '{ 3, 14,  7,  9, 14, 10, 13,  8,  7,  8, 10,  4,  4, 13,  9},
    '{ 5,  5,  8, 14, 16, 13,  6, 14, 13,  7,  8, 15,  6, 15,  7},
    '{ 5,  6, 11,  7, 10,  8,  5,  8,  7, 12, 12, 10,  6,  9, 11},
    '{ 5,  6, 13,  8, 13,  5,  7,  7,  6, 16, 14, 15,  8, 16, 15},
    '{ 5,  7,  9, 10,  7, 11,  6, 12,  9, 12, 11,  8,  8,  6, 10},
    '{ 5,  9,  6,  8, 10,  9,  8, 12,  5, 11, 10, 11, 12,  7,  7},
    '{ 5, 10, 10, 12,  8, 11,  9,  7,  8,  9,  5, 12,  6,  7,  6},
    '{ 5, 10, 12,  6,  5, 12,  8,  9,  7,  6,  7,  8, 11, 11,  9},
    '{ 5, 13, 15, 15, 14,  8,  6,  7, 16,  8,  7, 13, 14,  5, 16},
    '{ 9, 10, 13, 10, 11, 15, 15,  9, 16, 12, 14, 13, 16, 14, 11},
    '{ 9, 11, 12, 15, 12,  9, 13, 13, 11, 14, 10, 16, 15, 14, 16},
    '{ 9, 12, 10, 15, 13, 14,  9, 14, 15, 11, 11, 13, 12, 16, 10}
  };

  // ==========================================================================
  // Term addresses
  // ==========================================================================

  // For candidate c, group g and shift s, term q reads A(c, q, k) with
  // k = SSC(g, (q - s) mod 15) - 1. The slot index t runs with q and holds
  // at the end of a hypothesis, because (-(s + 1)) mod 15 = (14 - s) mod 15.
  logic       issuing;
  logic [2:0] issue_cand;
  logic [5:0] issue_group;
  logic [3:0] issue_shift;
  logic [3:0] issue_term;
  logic [3:0] issue_slot;
  logic [6:0] issue_row;
  logic       issue_hyp_last;
  logic       issue_cand_last;
  logic [3:0] code;

  assign issue_hyp_last  = (issue_term == 4'd14);
  assign issue_cand_last = issue_hyp_last & (issue_shift == 4'd14) & (issue_group == 6'd63);
  always_comb begin
    code = 4'd0;
    for (int t = 0; t < 15; t++) begin
      if (issue_slot == 4'(t)) begin
        code = 4'(SSC_ALLOCATION[issue_group][t] - 5'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      issue_cand  <= 3'd0;
      issue_group <= 6'd0;
      issue_shift <= 4'd0;
      issue_term  <= 4'd0;
      issue_slot  <= 4'd0;
      issue_row   <= 7'd0;
    end else if (cfd_abort) begin
      issuing <= 1'b0;
    end else if (cfd_start) begin
      issuing     <= 1'b1;
      issue_cand  <= 3'd0;
      issue_group <= 6'd0;
      issue_shift <= 4'd0;
      issue_term  <= 4'd0;
      issue_slot  <= 4'd0;
      issue_row   <= 7'd0;
    end else if (issuing) begin
      if (issue_hyp_last) begin
        issue_term <= 4'd0;
        if (issue_cand_last) begin
          issue_row   <= issue_row + 7'd1;
          issue_group <= 6'd0;
          issue_shift <= 4'd0;
          issue_cand  <= issue_cand + 3'd1;
          if (issue_cand == 3'd7) begin
            issuing <= 1'b0;
          end
        end else begin
          issue_row <= issue_row - 7'd14;
          if (issue_shift == 4'd14) begin
            issue_shift <= 4'd0;
            issue_group <= issue_group + 6'd1;
          end else begin
            issue_shift <= issue_shift + 4'd1;
          end
        end
      end else begin
        issue_term <= issue_term + 4'd1;
        issue_row  <= issue_row + 7'd1;
        issue_slot <= (issue_slot == 4'd14) ? 4'd0 : issue_slot + 4'd1;
      end
    end
  end

  // Read data returns three cycles after cfd_rd, so the half select is
  // delayed by four from the address.
  logic [3:0] half_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfd_rd    <= 1'b0;
      cfd_addr  <= 10'd0;
      half_pipe <= 4'd0;
    end else begin
      cfd_rd    <= issuing & ~cfd_abort;
      cfd_addr  <= {issue_row, code[3:1]};
      half_pipe <= {half_pipe[2:0], code[0]};
    end
  end

  // ==========================================================================
  // Metric
  // ==========================================================================

  // Terms return in issue order with no gaps, so the receive side keeps its
  // own count of terms and hypotheses.
  logic        term_valid;
  logic [15:0] term;
  logic [3:0]  recv_term;
  logic [3:0]  recv_shift;
  logic [5:0]  recv_group;
  logic [19:0] metric_acc;
  logic [19:0] metric_sum;
  logic        metric_valid;
  logic [19:0] metric;
  logic [5:0]  metric_group;
  logic [3:0]  metric_shift;
  logic        metric_first;
  logic        metric_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= cfd_rvalid & cfd_busy & ~cfd_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (cfd_rvalid) begin
      term <= half_pipe[3] ? cfd_rdata[31:16] : cfd_rdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_term  <= 4'd0;
      recv_shift <= 4'd0;
      recv_group <= 6'd0;
    end else if (cfd_start) begin
      recv_term  <= 4'd0;
      recv_shift <= 4'd0;
      recv_group <= 6'd0;
    end else if (term_valid) begin
      if (recv_term == 4'd14) begin
        recv_term <= 4'd0;
        if (recv_shift == 4'd14) begin
          recv_shift <= 4'd0;
          recv_group <= recv_group + 6'd1;
        end else begin
          recv_shift <= recv_shift + 4'd1;
        end
      end else begin
        recv_term <= recv_term + 4'd1;
      end
    end
  end

  assign metric_sum = ((recv_term == 4'd0) ? 20'd0 : metric_acc) + 20'(term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= term_valid & (recv_term == 4'd14) & ~cfd_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      metric_acc <= metric_sum;
    end
    if (term_valid & (recv_term == 4'd14)) begin
      metric       <= metric_sum;
      metric_group <= recv_group;
      metric_shift <= recv_shift;
      metric_first <= (recv_group == 6'd0) & (recv_shift == 4'd0);
      metric_last  <= (recv_group == 6'd63) & (recv_shift == 4'd14);
    end
  end

  // ==========================================================================
  // Best hypothesis
  // ==========================================================================

  // Hypotheses arrive in order of g and then s, and only a strictly larger
  // metric replaces the best.
  logic [19:0] best_metric;
  logic [5:0]  best_group;
  logic [3:0]  best_shift;
  logic        replace;
  logic [19:0] final_metric;
  logic [5:0]  final_group;
  logic [3:0]  final_shift;

  assign replace      = metric_first | (metric > best_metric);
  assign final_metric = replace ? metric : best_metric;
  assign final_group  = replace ? metric_group : best_group;
  assign final_shift  = replace ? metric_shift : best_shift;

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      best_metric <= final_metric;
      best_group  <= final_group;
      best_shift  <= final_shift;
    end
  end

  // Results shift in candidate order, so candidate c ends in slot c.
  logic results_push;
  logic results_clk;
  logic [29:0] results [8];

  assign results_push = metric_valid & metric_last;

  srch_clock_gate u_results_gate (
    .clk         (clk),
    .enable      (results_push),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  always_ff @(posedge results_clk) begin
    for (int c = 0; c < 7; c++) begin
      results[c] <= results[c+1];
    end
    results[7] <= {final_group, final_shift, final_metric};
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      hyp_group[6*c +: 6]   = results[c][29:24];
      hyp_shift[4*c +: 4]   = results[c][23:20];
      hyp_metric[20*c +: 20] = results[c][19:0];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [2:0] results_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfd_busy      <= 1'b0;
      cfd_done      <= 1'b0;
      results_count <= 3'd0;
    end else begin
      cfd_done <= 1'b0;
      if (cfd_abort) begin
        cfd_busy <= 1'b0;
      end else if (cfd_start) begin
        cfd_busy      <= 1'b1;
        results_count <= 3'd0;
      end else if (results_push) begin
        results_count <= results_count + 3'd1;
        if (results_count == 3'd7) begin
          cfd_busy <= 1'b0;
          cfd_done <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!issuing || cfd_busy);
    end
  end

endmodule
