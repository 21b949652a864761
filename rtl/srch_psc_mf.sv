// ============================================================================
// srch_psc_mf.sv : primary sync matched filter and sample energy
// ============================================================================

module srch_psc_mf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_stb,
  input  logic [7:0]  smp_data,
  input  logic [16:0] smp_hc,
  output logic        mf_stb,
  output logic [24:0] mf_energy,
  output logic [16:0] mf_hc
);

  // Sign masks of the inner sequence a and the outer sequence b, bit l set
  // where the chip is -1.
  localparam logic [15:0] A_NEG = 16'h6AC0;
  localparam logic [15:0] B_NEG = 16'h28D8;

  // ==========================================================================
  // Sample window
  // ==========================================================================

  // window[p] holds r(n - p) once sample n has entered
  logic       window_clk;
  logic [7:0] window [512];
  logic [16:0] window_hc;

  srch_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (smp_stb),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[0] <= smp_data;
    for (int p = 1; p < 512; p++) begin
      window[p] <= window[p-1];
    end
    window_hc <= smp_hc;
  end

  // ==========================================================================
  // Block correlators
  // ==========================================================================

  // Block m, chip l reads window position 510 - 32 m - 2 l. Each block is
  // summed in quarters of four chips and then whole.
  logic signed [6:0] quarter_i [16][4];
  logic signed [6:0] quarter_q [16][4];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      for (int t = 0; t < 4; t++) begin
        logic signed [6:0] sum_i;
        logic signed [6:0] sum_q;
        sum_i = 7'sd0;
        sum_q = 7'sd0;
        for (int u = 0; u < 4; u++) begin
          if (A_NEG[4*t+u]) begin
            sum_i = sum_i - 7'(signed'(window[510-32*m-8*t-2*u][7:4]));
            sum_q = sum_q - 7'(signed'(window[510-32*m-8*t-2*u][3:0]));
          end else begin
            sum_i = sum_i + 7'(signed'(window[510-32*m-8*t-2*u][7:4]));
            sum_q = sum_q + 7'(signed'(window[510-32*m-8*t-2*u][3:0]));
          end
        end
        quarter_i[m][t] <= sum_i;
        quarter_q[m][t] <= sum_q;
      end
    end
  end

  logic signed [8:0] block_i [16];
  logic signed [8:0] block_q [16];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      block_i[m] <= 9'(quarter_i[m][0]) + 9'(quarter_i[m][1])
                  + 9'(quarter_i[m][2]) + 9'(quarter_i[m][3]);
      block_q[m] <= 9'(quarter_q[m][0]) + 9'(quarter_q[m][1])
                  + 9'(quarter_q[m][2]) + 9'(quarter_q[m][3]);
    end
  end

  // ==========================================================================
  // Outer sum
  // ==========================================================================

  logic signed [10:0] outer_i [4];
  logic signed [10:0] outer_q [4];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic signed [10:0] sum_i;
      logic signed [10:0] sum_q;
      sum_i = 11'sd0;
      sum_q = 11'sd0;
      for (int u = 0; u < 4; u++) begin
        if (B_NEG[4*t+u]) begin
          sum_i = sum_i - 11'(block_i[4*t+u]);
          sum_q = sum_q - 11'(block_q[4*t+u]);
        end else begin
          sum_i = sum_i + 11'(block_i[4*t+u]);
          sum_q = sum_q + 11'(block_q[4*t+u]);
        end
      end
      outer_i[t] <= sum_i;
      outer_q[t] <= sum_q;
    end
  end

  logic signed [12:0] corr_i;
  logic signed [12:0] corr_q;

  always_ff @(posedge clk) begin
    corr_i <= 13'(outer_i[0]) + 13'(outer_i[1]) + 13'(outer_i[2]) + 13'(outer_i[3]);
    corr_q <= 13'(outer_q[0]) + 13'(outer_q[1]) + 13'(outer_q[2]) + 13'(outer_q[3]);
  end

  // ==========================================================================
  // Energy
  // ==========================================================================

  // magnitudes, at most 2,048
  logic [11:0] mag_i;
  logic [11:0] mag_q;

  always_ff @(posedge clk) begin
    mag_i <= corr_i[12] ? 12'(-corr_i) : 12'(corr_i);
    mag_q <= corr_q[12] ? 12'(-corr_q) : 12'(corr_q);
  end

  // Each square is split into 6-bit halves, so that a stage holds one
  // 6 x 6 product.
  logic [11:0] high_high_i;
  logic [11:0] high_low_i;
  logic [11:0] low_low_i;
  logic [11:0] high_high_q;
  logic [11:0] high_low_q;
  logic [11:0] low_low_q;

  always_ff @(posedge clk) begin
    high_high_i <= 12'(mag_i[11:6]) * 12'(mag_i[11:6]);
    high_low_i  <= 12'(mag_i[11:6]) * 12'(mag_i[5:0]);
    low_low_i   <= 12'(mag_i[5:0]) * 12'(mag_i[5:0]);
    high_high_q <= 12'(mag_q[11:6]) * 12'(mag_q[11:6]);
    high_low_q  <= 12'(mag_q[11:6]) * 12'(mag_q[5:0]);
    low_low_q   <= 12'(mag_q[5:0]) * 12'(mag_q[5:0]);
  end

  logic [23:0] square_i;
  logic [23:0] square_q;

  always_ff @(posedge clk) begin
    square_i <= {high_high_i, 12'd0} + {5'd0, high_low_i, 7'd0} + {12'd0, low_low_i};
    square_q <= {high_high_q, 12'd0} + {5'd0, high_low_q, 7'd0} + {12'd0, low_low_q};
  end

  always_ff @(posedge clk) begin
    mf_energy <= 25'(square_i) + 25'(square_q);
  end

  // ==========================================================================
  // Strobe and time base
  // ==========================================================================

  // The energy of sample n leaves nine cycles after its strobe. Samples are
  // at least four cycles apart, so two hold registers carry its hc.
  logic [8:0]  stb_pipe;
  logic [16:0] hc_middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stb_pipe <= 9'd0;
    end else begin
      stb_pipe <= {stb_pipe[7:0], smp_stb};
    end
  end

  always_ff @(posedge clk) begin
    if (stb_pipe[3]) begin
      hc_middle <= window_hc;
    end
    if (stb_pipe[7]) begin
      mf_hc <= hc_middle;
    end
  end

  assign mf_stb = stb_pipe[8];

endmodule
