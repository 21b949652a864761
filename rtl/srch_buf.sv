// ============================================================================
// srch_buf.sv : sample buffer capture and despreader window
// ============================================================================

module srch_buf #(
  parameter int DESP_PER_GEN = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         smp_stb,
  input  logic [7:0]                   smp_data,
  input  logic [16:0]                  smp_hc,
  input  logic                         cap_start,
  input  logic                         cap_abort,
  input  logic                         pass_start,
  input  logic [11:0]                  pass_sample,
  output logic [1:0]                   buf_cs,
  output logic                         buf_we,
  output logic [3:0]                   buf_wmask,
  output logic [8:0]                   buf_addr,
  output logic [31:0]                  buf_wdata,
  input  logic [63:0]                  buf_rdata,
  output logic                         cap_busy,
  output logic                         cap_done,
  output logic [16:0]                  cap_hc,
  output logic [19:0]                  cap_power,
  output logic                         pass_busy,
  output logic [64*DESP_PER_GEN-1:0]   win_tap,
  output logic                         chip_en,
  output logic                         chip_sym_last,
  output logic                         chip_pass_last
);

  localparam int NTAP = 8 * DESP_PER_GEN;

  // The window and 1,536 chips take 768 + NTAP / 4 words, and a start on the
  // last sample of a word takes one more.
  localparam logic [9:0] PASS_WORDS = 10'(768 + 2 * DESP_PER_GEN);
  localparam logic [6:0] FILL_PAIRS = 7'(NTAP / 2 - 1);
  localparam logic [10:0] LAST_CHIP = 11'd1535;

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  logic              take_sample;
  logic [12:0]       cap_count;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic [7:0]        sample_power;
  logic [7:0]        power_term;
  logic              power_valid;
  logic              power_first;
  logic              power_last;

  assign take_sample = cap_busy && smp_stb && !cap_start && !cap_abort && !cap_count[12];

  assign sample_i     = 8'(signed'(smp_data[7:4]));
  assign sample_q     = 8'(signed'(smp_data[3:0]));
  assign sample_power = 8'(sample_i * sample_i) + 8'(sample_q * sample_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_busy    <= 1'b0;
      cap_count   <= '0;
      power_valid <= 1'b0;
      power_first <= 1'b0;
      power_last  <= 1'b0;
      cap_done    <= 1'b0;
    end else begin
      power_valid <= take_sample;
      power_first <= take_sample && (cap_count == 13'd0);
      power_last  <= take_sample && (cap_count == 13'd4095);
      cap_done    <= 1'b0;
      if (cap_abort) begin
        cap_busy <= 1'b0;
      end else if (cap_start) begin
        cap_busy  <= 1'b1;
        cap_count <= '0;
      end else begin
        if (take_sample) begin
          cap_count <= cap_count + 13'd1;
        end
        if (power_valid && power_last && cap_busy) begin
          cap_busy <= 1'b0;
          cap_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      power_term <= sample_power;
    end
    if (take_sample && (cap_count == 13'd0)) begin
      cap_hc <= smp_hc;
    end
    if (power_valid) begin
      cap_power <= (power_first ? 20'd0 : cap_power) + 20'(power_term);
    end
  end

  // ---------------------------------------------------------------------------
  // Pass read sequence
  // ---------------------------------------------------------------------------

  logic       read_issue;
  logic [9:0] issue_word;
  logic [9:0] next_word;
  logic [9:0] words_left;
  logic       read_cycle;
  logic       read_bank;
  logic       fetch_wait;
  logic       fetch_wait_bank;
  logic       fetch_low;
  logic       fetch_low_bank;
  logic       fetch_high;
  logic       fetch_high_bank;
  logic [1:0] start_skip;

  // A pass reads one word every other cycle, and each word gives two pairs.
  assign read_issue = pass_start || (pass_busy && (words_left != 10'd0) && !read_cycle);
  assign issue_word = pass_start ? pass_sample[11:2] : next_word;
  assign start_skip = 2'(pass_sample[1]) + 2'(pass_sample[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word       <= '0;
      words_left      <= '0;
      read_cycle      <= 1'b0;
      read_bank       <= 1'b0;
      fetch_wait      <= 1'b0;
      fetch_wait_bank <= 1'b0;
      fetch_low       <= 1'b0;
      fetch_low_bank  <= 1'b0;
      fetch_high      <= 1'b0;
      fetch_high_bank <= 1'b0;
    end else begin
      if (pass_start) begin
        words_left <= PASS_WORDS - 10'd1 + 10'(start_skip == 2'd2);
      end else if (read_issue) begin
        words_left <= words_left - 10'd1;
      end
      if (read_issue) begin
        next_word <= issue_word + 10'd1;
      end
      read_cycle      <= read_issue;
      read_bank       <= issue_word[9];
      fetch_wait      <= read_cycle;
      fetch_wait_bank <= read_bank;
      fetch_low       <= fetch_wait;
      fetch_low_bank  <= fetch_wait_bank;
      fetch_high      <= fetch_low;
      fetch_high_bank <= fetch_low_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // RAM port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_cs <= '0;
      buf_we <= 1'b0;
    end else begin
      buf_cs <= '0;
      buf_we <= 1'b0;
      if (take_sample) begin
        buf_cs <= cap_count[11] ? 2'b10 : 2'b01;
        buf_we <= 1'b1;
      end else if (read_issue) begin
        buf_cs <= issue_word[9] ? 2'b10 : 2'b01;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_sample) begin
      buf_addr  <= cap_count[10:2];
      buf_wmask <= 4'b0001 << cap_count[1:0];
      buf_wdata <= {4{smp_data}};
    end else if (read_issue) begin
      buf_addr <= issue_word[8:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  logic                 pair_valid;
  logic                 pair_bank;
  logic [31:0]          pair_word;
  logic [15:0]          pair;
  logic                 odd_start;
  logic [7:0]           carry_sample;
  logic [7:0]           feed_first;
  logic [7:0]           feed_second;
  logic                 window_clk;
  logic [8*NTAP-1:0]    window;

  assign pair_valid = fetch_low || fetch_high;
  assign pair_bank  = fetch_low ? fetch_low_bank : fetch_high_bank;
  assign pair_word  = pair_bank ? buf_rdata[63:32] : buf_rdata[31:0];
  assign pair       = fetch_low ? pair_word[15:0] : pair_word[31:16];

  // an odd start pairs the second sample of one pair with the first of the next
  assign feed_first  = odd_start ? carry_sample : pair[7:0];
  assign feed_second = odd_start ? pair[7:0] : pair[15:8];

  srch_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    carry_sample <= pair[15:8];
    window       <= {feed_second, feed_first, window[8*NTAP-1:16]};
  end

  assign win_tap = window;

  // ---------------------------------------------------------------------------
  // Chip sequence
  // ---------------------------------------------------------------------------

  logic        chips_running;
  logic [6:0]  fill_left;
  logic [10:0] chip_index;
  logic        chip_next;

  assign chip_next = pair_valid && chips_running && (fill_left == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy      <= 1'b0;
      chips_running  <= 1'b0;
      odd_start      <= 1'b0;
      fill_left      <= '0;
      chip_index     <= '0;
      chip_en        <= 1'b0;
      chip_sym_last  <= 1'b0;
      chip_pass_last <= 1'b0;
    end else begin
      chip_en        <= chip_next;
      chip_sym_last  <= chip_next && (chip_index[7:0] == 8'hFF);
      chip_pass_last <= chip_next && (chip_index == LAST_CHIP);
      if (pass_start) begin
        pass_busy     <= 1'b1;
        chips_running <= 1'b1;
        odd_start     <= pass_sample[0];
        fill_left     <= FILL_PAIRS + 7'(start_skip);
        chip_index    <= '0;
      end else begin
        if (pair_valid && (fill_left != 7'd0)) begin
          fill_left <= fill_left - 7'd1;
        end
        if (chip_next) begin
          chip_index <= chip_index + 11'd1;
          if (chip_index == LAST_CHIP) begin
            chips_running <= 1'b0;
          end
        end
        if (chip_pass_last) begin
          pass_busy <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  start_when_idle:      assert property (@(posedge clk) disable iff (!rst_n) !(pass_start && pass_busy));
  capture_apart:        assert property (@(posedge clk) disable iff (!rst_n) !(take_sample && (read_issue || pass_busy)));
  pass_sample_in_range: assert property (@(posedge clk) disable iff (!rst_n)
                                         !pass_start || (pass_sample <= 12'(4096 - NTAP - 3070)));

endmodule
