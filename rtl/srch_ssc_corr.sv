// ============================================================================
// srch_ssc_corr.sv : secondary sync correlator and code energy accumulation
// ============================================================================

module srch_ssc_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_stb,
  input  logic [7:0]  smp_data,
  input  logic [16:0] smp_hc,
  input  logic        smp_restart,
  input  logic        step2_start,
  input  logic        step2_abort,
  input  logic [95:0] cand_pos,
  input  logic [3:0]  ssc_frames,
  input  logic [3:0]  ssc_shift,
  input  logic        cfd_rd,
  input  logic [9:0]  cfd_addr,
  output logic        step2_busy,
  output logic        step2_began,
  output logic [16:0] step2_s_hc,
  output logic        last_frame_next,
  output logic        step2_done,
  output logic [31:0] cfd_rdata,
  output logic        cfd_rvalid,
  output logic [1:0]  ssc_cs,
  output logic        ssc_we,
  output logic [3:0]  ssc_wmask,
  output logic [8:0]  ssc_addr,
  output logic [31:0] ssc_wdata,
  input  logic [63:0] ssc_rdata
);

  // Sign masks of the block sequence zb and the chip sequence bb, bit set
  // where the value is -1.
  localparam logic [15:0] ZB_NEG = 16'hFAC8;
  localparam logic [15:0] BB_NEG = 16'h95C0;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SLOT,
    RUN
  } state_t;

  state_t state;
  logic   stop;

  assign stop = step2_abort | smp_restart;

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic [3:0] frames;
  logic [3:0] shift;
  logic [6:0] last_slot;
  logic [6:0] frame_lead_slot;
  logic       one_frame;
  logic       settings_take;

  // Taken with the last sample before step 2, the one on which the
  // one-frame capture is decided, so that both see the same value.
  assign one_frame = (ssc_frames[3:1] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 4'd1;
      shift  <= 4'd0;
    end else if (settings_take) begin
      if (one_frame) begin
        frames <= 4'd1;
      end else if (ssc_frames > 4'd8) begin
        frames <= 4'd8;
      end else begin
        frames <= ssc_frames;
      end
      shift <= ssc_shift;
    end
  end

  // last slot 15 M - 1, and slot 15 M - 16 that ends just before the last frame
  assign last_slot       = 7'({frames, 4'd0} - {4'd0, frames} - 8'd1);
  assign frame_lead_slot = 7'({frames, 4'd0} - {4'd0, frames} - 8'd16);

  // ==========================================================================
  // Sample stage
  // ==========================================================================

  // hc mod 5,120 = 1,024 (hc[16:10] mod 5) + hc[9:0]
  function automatic logic [2:0] mod_five(input logic [6:0] value);
    return 3'(value % 7'd5);
  endfunction

  function automatic logic [3:0] div_five(input logic [6:0] value);
    return 4'(value / 7'd5);
  endfunction

  logic [12:0] slot_sample;

  assign slot_sample = {mod_five(smp_hc[16:10]), smp_hc[9:0]};

  logic              smp1_valid;
  logic signed [3:0] smp1_i;
  logic signed [3:0] smp1_q;
  logic              smp1_boundary;
  logic              smp1_lead;
  logic [7:0]        smp1_match;
  logic [3:0]        smp1_slot_q;
  logic [16:0]       smp1_hc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp1_valid <= 1'b0;
    end else begin
      smp1_valid <= smp_stb & (state != IDLE) & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_stb) begin
      smp1_i        <= smp_data[7:4];
      smp1_q        <= smp_data[3:0];
      smp1_boundary <= (slot_sample == 13'd0);
      smp1_lead     <= (slot_sample == 13'd5119);
      smp1_slot_q   <= div_five(smp_hc[16:10]);
      smp1_hc       <= smp_hc;
      for (int c = 0; c < 8; c++) begin
        smp1_match[c] <= (slot_sample == {cand_pos[12*c +: 12], 1'b0});
      end
    end
  end

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  logic [6:0] slot_count;
  logic       closed;
  logic       window_open;
  logic       sample_in_step;
  logic       first_frame_now;
  logic       engine_idle;

  assign sample_in_step = smp1_valid & ((state == RUN) | ((state == WAIT_SLOT) & smp1_boundary));
  assign settings_take  = smp1_valid & smp1_lead & (state == WAIT_SLOT) & ~stop & ~step2_start;

  always_comb begin
    if (state == WAIT_SLOT) begin
      window_open     = 1'b1;
      first_frame_now = 1'b1;
    end else if (smp1_boundary) begin
      window_open     = ~closed & (slot_count < last_slot);
      first_frame_now = (slot_count < 7'd14);
    end else begin
      window_open     = ~closed;
      first_frame_now = (slot_count < 7'd15);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      slot_count      <= 7'd0;
      closed          <= 1'b0;
      step2_began     <= 1'b0;
      step2_s_hc      <= 17'd0;
      step2_done      <= 1'b0;
      last_frame_next <= 1'b0;
    end else begin
      step2_began     <= 1'b0;
      step2_done      <= 1'b0;
      last_frame_next <= 1'b0;
      if (stop) begin
        state <= IDLE;
      end else if (step2_start) begin
        state  <= WAIT_SLOT;
        closed <= 1'b0;
      end else begin
        case (state)
          WAIT_SLOT: begin
            if (smp1_valid & smp1_lead & one_frame) begin
              last_frame_next <= 1'b1;
            end
            if (smp1_valid & smp1_boundary) begin
              state       <= RUN;
              slot_count  <= 7'd0;
              step2_began <= 1'b1;
              step2_s_hc  <= smp1_hc;
            end
          end
          RUN: begin
            if (smp1_valid & smp1_boundary & ~closed) begin
              slot_count <= slot_count + 7'd1;
              if (slot_count == last_slot) begin
                closed <= 1'b1;
              end
            end
            if (smp1_valid & smp1_lead & (frames != 4'd1) & (slot_count == frame_lead_slot)) begin
              last_frame_next <= 1'b1;
            end
            if (closed & engine_idle) begin
              state      <= IDLE;
              step2_done <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign step2_busy = (state != IDLE);

  // ==========================================================================
  // Chip accumulators
  // ==========================================================================

  // Candidate c accumulates z_i x r over its window of 512 samples and hands
  // each completed block sum to its own store.
  logic [7:0]        active;
  logic [7:0]        ready;
  logic [8:0]        offset      [8];
  logic [3:0]        window_q    [8];
  logic [7:0]        window_first;
  logic signed [9:0] chip_acc_i  [8];
  logic signed [9:0] chip_acc_q  [8];
  logic [7:0]        window_start;
  logic [7:0]        window_step;
  logic [7:0]        block_push;
  logic signed [9:0] block_i     [8];
  logic signed [9:0] block_q     [8];
  logic [7:0]        transform_done;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [8:0] o;
      logic       negative;
      window_start[c] = sample_in_step & window_open & smp1_match[c] & ~active[c];
      window_step[c]  = sample_in_step & (active[c] | window_start[c]);
      o               = window_start[c] ? 9'd0 : offset[c];
      negative        = ZB_NEG[o[8:5]] ^ BB_NEG[o[4:1]];
      block_push[c]   = window_step[c] & (o[4:0] == 5'd31);
      if (o[4:0] == 5'd0) begin
        block_i[c] = negative ? -10'(smp1_i) : 10'(smp1_i);
        block_q[c] = negative ? -10'(smp1_q) : 10'(smp1_q);
      end else begin
        block_i[c] = negative ? chip_acc_i[c] - 10'(smp1_i) : chip_acc_i[c] + 10'(smp1_i);
        block_q[c] = negative ? chip_acc_q[c] - 10'(smp1_q) : chip_acc_q[c] + 10'(smp1_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 8'd0;
      ready        <= 8'd0;
      window_first <= 8'd0;
      for (int c = 0; c < 8; c++) begin
        offset[c]   <= 9'd0;
        window_q[c] <= 4'd0;
      end
    end else if (stop | step2_start) begin
      active <= 8'd0;
      ready  <= 8'd0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (window_start[c]) begin
          window_q[c]     <= smp1_slot_q;
          window_first[c] <= first_frame_now;
        end
        if (window_step[c]) begin
          offset[c] <= (window_start[c] ? 9'd0 : offset[c]) + 9'd1;
          if (offset[c] == 9'd511 && !window_start[c]) begin
            active[c] <= 1'b0;
            ready[c]  <= 1'b1;
          end else begin
            active[c] <= 1'b1;
          end
        end
        if (transform_done[c]) begin
          ready[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (window_step[c]) begin
        chip_acc_i[c] <= block_i[c];
        chip_acc_q[c] <= block_q[c];
      end
    end
  end

  // ==========================================================================
  // Block sum stores
  // ==========================================================================

  // Sixteen block sums per candidate in a shift register. The transform
  // reads entry 0 and rotates the store once per code.
  logic [7:0]        store_rotate;
  logic signed [9:0] store_head_i [8];
  logic signed [9:0] store_head_q [8];

  for (genvar c = 0; c < 8; c++) begin : g_store
    logic              store_clk;
    logic signed [9:0] store_i [16];
    logic signed [9:0] store_q [16];

    srch_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (block_push[c] | store_rotate[c]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      for (int b = 0; b < 15; b++) begin
        store_i[b] <= store_i[b+1];
        store_q[b] <= store_q[b+1];
      end
      store_i[15] <= store_rotate[c] ? store_i[0] : block_i[c];
      store_q[15] <= store_rotate[c] ? store_q[0] : block_q[c];
    end

    assign store_head_i[c] = store_i[0];
    assign store_head_q[c] = store_q[0];
  end

  // ==========================================================================
  // Hadamard transform
  // ==========================================================================

  // Y_k = sum over b of (-1)^popcount(k AND b) B_b, one term a cycle
  logic        tf_busy;
  logic [2:0]  tf_cand;
  logic [3:0]  tf_code;
  logic [3:0]  tf_block;
  logic        tf_issue;
  logic [6:0]  tf_row;
  logic        tf_first;
  logic        tf_drain;
  logic [3:0]  drain_count;
  logic [2:0]  next_cand;

  always_comb begin
    next_cand = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (ready[c]) begin
        next_cand = 3'(c);
      end
    end
  end

  assign tf_issue = tf_busy & ~tf_drain;

  always_comb begin
    store_rotate   = 8'd0;
    transform_done = 8'd0;
    if (tf_issue) begin
      store_rotate[tf_cand] = 1'b1;
    end
    if (tf_drain & (drain_count == 4'd9)) begin
      transform_done[tf_cand] = 1'b1;
    end
  end

  // The last energy needs 8 cycles from the last term to its write, so the
  // candidate is held until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tf_busy        <= 1'b0;
      tf_drain       <= 1'b0;
      tf_cand        <= 3'd0;
      tf_code        <= 4'd0;
      tf_block       <= 4'd0;
      drain_count    <= 4'd0;
    end else begin
      if (stop | step2_start) begin
        tf_busy  <= 1'b0;
        tf_drain <= 1'b0;
      end else if (!tf_busy) begin
        if (ready != 8'd0) begin
          tf_busy  <= 1'b1;
          tf_cand  <= next_cand;
          tf_code  <= 4'd0;
          tf_block <= 4'd0;
        end
      end else if (!tf_drain) begin
        tf_block <= tf_block + 4'd1;
        if (tf_block == 4'd15) begin
          tf_code <= tf_code + 4'd1;
          if (tf_code == 4'd15) begin
            tf_drain    <= 1'b1;
            drain_count <= 4'd0;
          end
        end
      end else begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'd9) begin
          tf_busy  <= 1'b0;
          tf_drain <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!tf_busy && ready != 8'd0) begin
      tf_row   <= {next_cand, 4'd0} - 7'(next_cand) + 7'(window_q[next_cand]);
      tf_first <= window_first[next_cand];
    end
  end

  // term stage
  logic              term_valid;
  logic              term_first;
  logic              term_last;
  logic              term_negative;
  logic signed [9:0] term_i;
  logic signed [9:0] term_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= tf_issue & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (tf_issue) begin
      term_first    <= (tf_block == 4'd0);
      term_last     <= (tf_block == 4'd15);
      term_negative <= ^(tf_code & tf_block);
      term_i        <= store_head_i[tf_cand];
      term_q        <= store_head_q[tf_cand];
    end
  end

  // accumulate
  logic signed [13:0] code_acc_i;
  logic signed [13:0] code_acc_q;
  logic signed [13:0] code_sum_i;
  logic signed [13:0] code_sum_q;
  logic               code_valid;

  always_comb begin
    code_sum_i = term_first ? 14'sd0 : code_acc_i;
    code_sum_q = term_first ? 14'sd0 : code_acc_q;
    if (term_negative) begin
      code_sum_i = code_sum_i - 14'(term_i);
      code_sum_q = code_sum_q - 14'(term_q);
    end else begin
      code_sum_i = code_sum_i + 14'(term_i);
      code_sum_q = code_sum_q + 14'(term_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= term_valid & term_last & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      code_acc_i <= code_sum_i;
      code_acc_q <= code_sum_q;
    end
  end

  // ==========================================================================
  // Code energy
  // ==========================================================================

  // magnitudes, at most 4,096
  logic [12:0] mag_i;
  logic [12:0] mag_q;
  logic [4:0]  energy_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_pipe <= 5'd0;
    end else begin
      energy_pipe <= {energy_pipe[3:0], code_valid & ~stop};
    end
  end

  always_ff @(posedge clk) begin
    mag_i <= code_acc_i[13] ? 13'(-code_acc_i) : 13'(code_acc_i);
    mag_q <= code_acc_q[13] ? 13'(-code_acc_q) : 13'(code_acc_q);
  end

  // squares from 7-bit and 6-bit halves
  logic [12:0] high_high_i;
  logic [12:0] high_low_i;
  logic [11:0] low_low_i;
  logic [12:0] high_high_q;
  logic [12:0] high_low_q;
  logic [11:0] low_low_q;

  always_ff @(posedge clk) begin
    high_high_i <= 13'(mag_i[12:6]) * 13'(mag_i[12:6]);
    high_low_i  <= 13'(mag_i[12:6]) * 13'(mag_i[5:0]);
    low_low_i   <= 12'(mag_i[5:0]) * 12'(mag_i[5:0]);
    high_high_q <= 13'(mag_q[12:6]) * 13'(mag_q[12:6]);
    high_low_q  <= 13'(mag_q[12:6]) * 13'(mag_q[5:0]);
    low_low_q   <= 12'(mag_q[5:0]) * 12'(mag_q[5:0]);
  end

  logic [24:0] square_i;
  logic [24:0] square_q;
  logic [25:0] code_energy;
  logic [25:0] code_shifted;
  logic [15:0] code_e;

  always_ff @(posedge clk) begin
    square_i    <= {high_high_i[12:0], 12'd0} + {5'd0, high_low_i, 7'd0} + {13'd0, low_low_i};
    square_q    <= {high_high_q[12:0], 12'd0} + {5'd0, high_low_q, 7'd0} + {13'd0, low_low_q};
    code_energy <= 26'(square_i) + 26'(square_q);
  end

  // e_k = min(65,535, (Re^2 + Im^2) >> ssc_shift)
  assign code_shifted = code_energy >> shift;

  always_ff @(posedge clk) begin
    if (energy_pipe[3]) begin
      code_e <= (code_shifted[25:16] != 10'd0) ? 16'hFFFF : code_shifted[15:0];
    end
  end

  // ==========================================================================
  // Read-modify-write of A(c, q, k)
  // ==========================================================================

  // Codes come in order, so an even code reads the word of its pair and the
  // odd code writes both halves. The first frame writes without a read.
  logic        e_valid;
  logic [3:0]  e_code;
  logic [15:0] e_even;
  logic [9:0]  e_word;
  logic [31:0] old_word;
  logic [16:0] sum_even;
  logic [16:0] sum_odd;
  logic [15:0] new_even;
  logic [15:0] new_odd;

  assign e_valid  = energy_pipe[4];
  assign e_word   = {tf_row, e_code[3:1]};
  assign old_word = ssc_rdata[32*e_word[9] +: 32];
  assign sum_even = 17'(old_word[15:0]) + 17'(e_even);
  assign sum_odd  = 17'(old_word[31:16]) + 17'(code_e);
  assign new_even = tf_first ? e_even : (sum_even[16] ? 16'hFFFF : sum_even[15:0]);
  assign new_odd  = tf_first ? code_e : (sum_odd[16] ? 16'hFFFF : sum_odd[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_code <= 4'd0;
    end else if (!tf_busy) begin
      e_code <= 4'd0;
    end else if (e_valid) begin
      e_code <= e_code + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid & ~e_code[0]) begin
      e_even <= code_e;
    end
  end

  assign engine_idle = (active == 8'd0) & (ready == 8'd0) & ~tf_busy;

  // ==========================================================================
  // RAM port
  // ==========================================================================

  // The decoder reads only while the step is idle. Its data is the
  // registered word of the wrapper, three cycles after cfd_rd.
  logic [2:0] cfd_pipe;
  logic [2:0] cfd_bank_pipe;

  assign ssc_wmask = 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ssc_cs    <= 2'd0;
      ssc_we    <= 1'b0;
      ssc_addr  <= 9'd0;
      ssc_wdata <= 32'd0;
    end else begin
      ssc_cs    <= 2'd0;
      ssc_we    <= 1'b0;
      if (e_valid & tf_busy & ~stop) begin
        if (e_code[0]) begin
          ssc_cs[e_word[9]] <= 1'b1;
          ssc_we            <= 1'b1;
          ssc_addr          <= e_word[8:0];
          ssc_wdata         <= {new_odd, new_even};
        end else if (!tf_first) begin
          ssc_cs[e_word[9]] <= 1'b1;
          ssc_addr          <= e_word[8:0];
        end
      end else if (cfd_rd & ~step2_busy) begin
        ssc_cs[cfd_addr[9]] <= 1'b1;
        ssc_addr            <= cfd_addr[8:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfd_pipe      <= 3'd0;
      cfd_bank_pipe <= 3'd0;
    end else begin
      cfd_pipe      <= {cfd_pipe[1:0], cfd_rd & ~step2_busy};
      cfd_bank_pipe <= {cfd_bank_pipe[1:0], cfd_addr[9]};
    end
  end

  assign cfd_rvalid = cfd_pipe[2];
  assign cfd_rdata  = ssc_rdata[32*cfd_bank_pipe[2] +: 32];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((block_push & store_rotate) == 8'd0);
      assert (!(cfd_rd && step2_busy));
    end
  end

endmodule
