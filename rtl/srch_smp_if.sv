// ============================================================================
// srch_smp_if.sv : sample capture, clock-crossing FIFO and time base
// ============================================================================

module srch_smp_if (
  input  logic        smp_clk,
  input  logic        smp_rst_n_pin,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        clk,
  input  logic        rst_n_pin,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        smp_stb,
  output logic [7:0]  smp_data,
  output logic [16:0] smp_hc,
  output logic [16:0] hc_next,
  output logic        smp_restart,
  output logic        overflow_pulse
);

  localparam logic [16:0] HC_LAST = 17'd76799;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Either pin clears the whole FIFO. The combined reset is asserted into
  // both domains at once and released by each domain's own synchronizer.
  // In test mode each side takes only the reset pin of its own clock,
  // because rst_n lies across the die from the sample side.
  logic fifo_rst_n_pin;
  logic wr_rst_n;
  logic rd_rst_n;

  assign fifo_rst_n_pin = rst_n_pin & smp_rst_n_pin;

  srch_reset_sync u_wr_reset_sync (
    .clk        (smp_clk),
    .rst_n_in   (fifo_rst_n_pin),
    .test_mode  (test_mode),
    .test_rst_n (smp_rst_n_pin),
    .rst_n_out  (wr_rst_n)
  );

  srch_reset_sync u_rd_reset_sync (
    .clk        (clk),
    .rst_n_in   (fifo_rst_n_pin),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pin),
    .rst_n_out  (rd_rst_n)
  );

  // ==========================================================================
  // Sample side (smp_clk)
  // ==========================================================================

  // boundary registers
  logic       in_valid;
  logic [3:0] in_i;
  logic [3:0] in_q;

  always_ff @(posedge smp_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      in_valid <= 1'b0;
      in_i     <= 4'd0;
      in_q     <= 4'd0;
    end else begin
      in_valid <= smp_valid;
      in_i     <= smp_i;
      in_q     <= smp_q;
    end
  end

  // write pointer and full flag
  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_wr;
  logic       fifo_full;
  logic       fifo_write;
  logic       drop_pending;

  assign fifo_full   = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign fifo_write  = in_valid & ~fifo_full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge smp_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (fifo_write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // A dropped sample is flagged on the next word written, so the overflow
  // reaches the core through the FIFO and needs no crossing of its own.
  always_ff @(posedge smp_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      drop_pending <= 1'b0;
    end else if (fifo_write) begin
      drop_pending <= 1'b0;
    end else if (in_valid) begin
      drop_pending <= 1'b1;
    end
  end

  // storage, bit 8 flags a drop ahead of the sample
  logic [8:0] fifo_mem [8];

  always_ff @(posedge smp_clk) begin
    if (fifo_write) begin
      fifo_mem[wr_bin[2:0]] <= {drop_pending, in_i, in_q};
    end
  end

  srch_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (smp_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  // read pointer, one read at most every four cycles
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_rd;
  logic [1:0] read_wait;
  logic       fifo_empty;
  logic       fifo_read;

  assign fifo_empty  = (rd_gray == wr_gray_rd);
  assign fifo_read   = ~fifo_empty & (read_wait == 2'd0);
  assign rd_bin_next = rd_bin + 4'd1;

  srch_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin    <= 4'd0;
      rd_gray   <= 4'd0;
      read_wait <= 2'd0;
    end else if (fifo_read) begin
      rd_bin    <= rd_bin_next;
      rd_gray   <= rd_bin_next ^ (rd_bin_next >> 1);
      read_wait <= 2'd3;
    end else if (read_wait != 2'd0) begin
      read_wait <= read_wait - 2'd1;
    end
  end

  // Two stage flops that only rst_n clears take the FIFO output. An
  // asynchronous clear by smp_rst_n can catch the first stage in its setup
  // window, and the second stage resolves it before any core flop sees it.
  logic       stage1_valid;
  logic [8:0] stage1_word;
  logic       stage2_valid;
  logic [8:0] stage2_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_word  <= 9'd0;
      stage2_valid <= 1'b0;
      stage2_word  <= 9'd0;
    end else begin
      stage1_valid <= fifo_read;
      if (fifo_read) begin
        stage1_word <= fifo_mem[rd_bin[2:0]];
      end
      stage2_valid <= stage1_valid;
      stage2_word  <= stage1_word;
    end
  end

  // restart synchronizer
  logic smp_reset_seen;

  srch_sync #(.WIDTH(1)) u_restart_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~smp_rst_n_pin),
    .q     (smp_reset_seen)
  );

  assign smp_restart = smp_reset_seen;

  // The sample that was in flight when smp_rst_n fell can reach the second
  // stage one edge before the restart synchronizer shows the reset. One
  // more stage lets the restart drop it.
  logic       hold_valid;
  logic [8:0] hold_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_word  <= 9'd0;
    end else begin
      hold_valid <= stage2_valid & ~smp_reset_seen;
      hold_word  <= stage2_word;
    end
  end

  // ==========================================================================
  // Time base
  // ==========================================================================

  logic sample_take;

  assign sample_take = hold_valid & ~smp_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_stb        <= 1'b0;
      overflow_pulse <= 1'b0;
      smp_data       <= 8'd0;
      smp_hc         <= 17'd0;
      hc_next        <= 17'd0;
    end else begin
      smp_stb        <= sample_take;
      overflow_pulse <= sample_take & hold_word[8];
      if (smp_reset_seen) begin
        hc_next <= 17'd0;
      end else if (sample_take) begin
        smp_data <= hold_word[7:0];
        smp_hc   <= hc_next;
        hc_next  <= (hc_next == HC_LAST) ? 17'd0 : hc_next + 17'd1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [3:0] wr_bin_rd;

  assign wr_bin_rd = {wr_gray_rd[3],
                      ^wr_gray_rd[3:2],
                      ^wr_gray_rd[3:1],
                      ^wr_gray_rd[3:0]};

  // the core never sees more than eight entries
  always_ff @(posedge clk) begin
    if (rd_rst_n) begin
      assert (4'(wr_bin_rd - rd_bin) <= 4'd8);
    end
  end

  // samples leave at least four cycles apart
  logic [1:0] stb_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stb_gap <= 2'd0;
    end else if (smp_stb) begin
      stb_gap <= 2'd3;
    end else if (stb_gap != 2'd0) begin
      stb_gap <= stb_gap - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && smp_stb) begin
      assert (stb_gap == 2'd0);
    end
  end

endmodule
