// ============================================================================
// srch_energy.sv : symbol energies, decision and profile writes
// ============================================================================

module srch_energy #(
  parameter int DESP_PER_GEN = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chip_sym_last,
  input  logic        chip_pass_last,
  input  logic [27:0] hold_chain,
  output logic        drain_shift,
  input  logic        pass_start,
  input  logic        path_mode,
  input  logic [1:0]  pass_index,
  input  logic        pass_last,
  input  logic [3:0]  job_slot,
  input  logic [2:0]  job_prf_shift,
  input  logic [7:0]  job_ver_thr,
  output logic [1:0]  prf_cs,
  output logic        prf_we,
  output logic [3:0]  prf_wmask,
  output logic [8:0]  prf_addr,
  output logic [31:0] prf_wdata,
  input  logic [63:0] prf_rdata,
  input  logic        met_rd_req,
  input  logic [9:0]  met_rd_addr,
  output logic        met_rd_grant,
  output logic        met_rd_valid,
  input  logic        prf_rd_req,
  input  logic [9:0]  prf_rd_addr,
  output logic        prf_rd_grant,
  output logic        prf_rd_valid,
  output logic [31:0] prf_rd_data,
  output logic        dwell_end,
  output logic        ver_done,
  output logic        ver_verified,
  output logic [2:0]  ver_code_index,
  output logic [3:0]  ver_offset,
  output logic [19:0] ver_energy,
  output logic [22:0] ver_others,
  output logic        path_done
);

  localparam int NTAP = 8 * DESP_PER_GEN;

  localparam logic [6:0] LAST_VALUE  = 7'(NTAP - 1);
  localparam logic [3:0] LAST_OFFSET = 4'(DESP_PER_GEN - 1);

  // ---------------------------------------------------------------------------
  // Pass and drain context
  // ---------------------------------------------------------------------------

  logic       pass_path;
  logic [1:0] pass_number;
  logic       pass_final;
  logic [2:0] symbol_count;

  logic       drain_first;
  logic       drain_final;
  logic       drain_path;
  logic       drain_dwell_end;
  logic [8:0] drain_base;
  logic [3:0] drain_slot;
  logic [2:0] drain_prf_shift;
  logic [7:0] drain_ver_thr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_path    <= 1'b0;
      pass_number  <= '0;
      pass_final   <= 1'b0;
      symbol_count <= '0;
    end else if (pass_start) begin
      pass_path    <= path_mode;
      pass_number  <= pass_index;
      pass_final   <= pass_last;
      symbol_count <= '0;
    end else if (chip_sym_last) begin
      symbol_count <= symbol_count + 3'd1;
    end
  end

  // The next pass can start before this symbol's drain ends, so the drain
  // works from a copy taken on the symbol's last chip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_first     <= 1'b0;
      drain_final     <= 1'b0;
      drain_path      <= 1'b0;
      drain_dwell_end <= 1'b0;
      drain_base      <= '0;
      drain_slot      <= '0;
      drain_prf_shift <= '0;
      drain_ver_thr   <= '0;
    end else if (chip_sym_last) begin
      drain_first     <= (symbol_count == 3'd0);
      drain_final     <= chip_pass_last;
      drain_path      <= pass_path;
      drain_dwell_end <= chip_pass_last && pass_final;
      drain_base      <= 9'(pass_number) * 9'(NTAP);
      drain_slot      <= job_slot;
      drain_prf_shift <= job_prf_shift;
      drain_ver_thr   <= job_ver_thr;
    end
  end

  // Not registered, because the next dwell can load its job context in the
  // cycle after the last chip.
  assign dwell_end = chip_pass_last && pass_final;

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  logic       symbol_wait;
  logic       drain_active;
  logic [6:0] drain_count;

  // Hold registers load in the cycle after the symbol's last chip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_wait  <= 1'b0;
      drain_active <= 1'b0;
      drain_count  <= '0;
    end else begin
      symbol_wait <= chip_sym_last;
      if (symbol_wait) begin
        drain_active <= 1'b1;
        drain_count  <= '0;
      end else if (drain_active) begin
        drain_count <= drain_count + 7'd1;
        if (drain_count == LAST_VALUE) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  assign drain_shift = drain_active;

  // ---------------------------------------------------------------------------
  // Squares
  // ---------------------------------------------------------------------------

  logic signed [13:0] hold_i;
  logic signed [13:0] hold_q;
  logic [12:0]        mag_i;
  logic [12:0]        mag_q;
  logic [11:0]        high_high_i;
  logic [12:0]        high_low_i;
  logic [13:0]        low_low_i;
  logic [11:0]        high_high_q;
  logic [12:0]        high_low_q;
  logic [13:0]        low_low_q;
  logic [11:0]        high_high_sum;
  logic [13:0]        high_low_sum;
  logic [14:0]        low_low_sum;
  logic [17:0]        energy_term;
  logic [4:1]         stage_valid;
  logic [4:1]         stage_first;

  assign hold_i = hold_chain[27:14];
  assign hold_q = hold_chain[13:0];

  // A magnitude of up to 4,096 is split at bit 7, and the square is
  // (128 h + l)^2 = 2^14 h^2 + 2^8 h l + l^2, so the three products are
  // small and the shift by 8 falls on l^2 alone.
  always_ff @(posedge clk) begin
    mag_i <= 13'(hold_i[13] ? -hold_i : hold_i);
    mag_q <= 13'(hold_q[13] ? -hold_q : hold_q);

    high_high_i <= 12'(mag_i[12:7] * mag_i[12:7]);
    high_low_i  <= 13'(mag_i[12:7] * mag_i[6:0]);
    low_low_i   <= 14'(mag_i[6:0] * mag_i[6:0]);
    high_high_q <= 12'(mag_q[12:7] * mag_q[12:7]);
    high_low_q  <= 13'(mag_q[12:7] * mag_q[6:0]);
    low_low_q   <= 14'(mag_q[6:0] * mag_q[6:0]);

    high_high_sum <= 12'(high_high_i) + 12'(high_high_q);
    high_low_sum  <= 14'(high_low_i) + 14'(high_low_q);
    low_low_sum   <= 15'(low_low_i) + 15'(low_low_q);

    energy_term <= {high_high_sum, 6'd0} + 18'(high_low_sum) + 18'(low_low_sum[14:8]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], drain_active};
      stage_first <= {stage_first[3:1], drain_active && (drain_count == 7'd0)};
    end
  end

  // ---------------------------------------------------------------------------
  // Energy chain
  // ---------------------------------------------------------------------------

  logic        chain_clk;
  logic [19:0] chain [NTAP];
  logic [19:0] chain_new;
  logic [19:0] final_energy;
  logic        final_valid;
  logic        final_first;

  // the chain turns once per symbol, so its head is always this value's sum
  assign chain_new = drain_first ? 20'(energy_term) : chain[0] + 20'(energy_term);

  srch_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int n = 0; n < NTAP - 1; n++) begin
      chain[n] <= chain[n + 1];
    end
    chain[NTAP - 1] <= chain_new;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      final_energy <= chain_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_first <= 1'b0;
    end else begin
      final_valid <= stage_valid[4] && drain_final;
      final_first <= stage_first[4];
    end
  end

  // ---------------------------------------------------------------------------
  // Verification results
  // ---------------------------------------------------------------------------

  logic [6:0]  next_despreader;
  logic [3:0]  next_offset;
  logic [2:0]  next_code;
  logic [6:0]  despreader;
  logic [3:0]  offset;
  logic [2:0]  code;
  logic        take_value;
  logic [19:0] code_best;
  logic [3:0]  code_best_offset;
  logic [19:0] candidate;
  logic [3:0]  candidate_offset;
  logic        code_ready;
  logic [19:0] code_max;
  logic [3:0]  code_max_offset;
  logic [2:0]  code_max_index;
  logic [22:0] code_total;
  logic        decide_start;

  // despreader DESP_PER_GEN * code + offset, in drain order
  assign despreader = final_first ? LAST_VALUE : next_despreader;
  assign offset     = final_first ? LAST_OFFSET : next_offset;
  assign code       = final_first ? 3'd7 : next_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_despreader <= '0;
      next_offset     <= '0;
      next_code       <= '0;
    end else if (final_valid) begin
      next_despreader <= despreader - 7'd1;
      if (offset == 4'd0) begin
        next_offset <= LAST_OFFSET;
        next_code   <= code - 3'd1;
      end else begin
        next_offset <= offset - 4'd1;
        next_code   <= code;
      end
    end
  end

  // Offsets arrive from the highest down, so ">=" keeps the lowest on a tie.
  assign take_value       = (offset == LAST_OFFSET) || (final_energy >= code_best);
  assign candidate        = take_value ? final_energy : code_best;
  assign candidate_offset = take_value ? offset : code_best_offset;

  always_ff @(posedge clk) begin
    if (final_valid && !drain_path) begin
      code_best        <= candidate;
      code_best_offset <= candidate_offset;
    end
    if (final_valid && !drain_path && (offset == 4'd0)) begin
      code_max        <= candidate;
      code_max_offset <= candidate_offset;
      code_max_index  <= code;
    end
  end

  // Codes arrive from 7 down to 0, so ">=" keeps the lowest on a tie.
  always_ff @(posedge clk) begin
    if (code_ready) begin
      if ((code_max_index == 3'd7) || (code_max >= ver_energy)) begin
        ver_energy     <= code_max;
        ver_offset     <= code_max_offset;
        ver_code_index <= code_max_index;
      end
      code_total <= ((code_max_index == 3'd7) ? 23'd0 : code_total) + 23'(code_max);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_ready   <= 1'b0;
      decide_start <= 1'b0;
    end else begin
      code_ready   <= final_valid && !drain_path && (offset == 4'd0);
      decide_start <= code_ready && (code_max_index == 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Verification decision
  // ---------------------------------------------------------------------------

  logic        deciding;
  logic [2:0]  decide_step;
  logic        decide_compare;
  logic [30:0] threshold;
  logic [26:0] best_scaled;

  // ver_thr x N7 by shift and add, one bit of ver_thr per cycle
  assign best_scaled = {ver_energy, 7'd0} - {3'd0, ver_energy, 4'd0};

  always_ff @(posedge clk) begin
    if (decide_start) begin
      ver_others <= code_total - 23'(ver_energy);
      threshold  <= '0;
    end else if (deciding && drain_ver_thr[decide_step]) begin
      threshold <= threshold + (31'(ver_others) << decide_step);
    end
    if (decide_compare) begin
      ver_verified <= 31'(best_scaled) > threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding       <= 1'b0;
      decide_step    <= '0;
      decide_compare <= 1'b0;
      ver_done       <= 1'b0;
    end else begin
      decide_compare <= deciding && (decide_step == 3'd7);
      ver_done       <= decide_compare;
      if (decide_start) begin
        deciding    <= 1'b1;
        decide_step <= '0;
      end else if (deciding) begin
        decide_step <= decide_step + 3'd1;
        if (decide_step == 3'd7) begin
          deciding <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Profile values
  // ---------------------------------------------------------------------------

  logic [19:0] shifted_energy;
  logic [15:0] profile_value;
  logic [8:0]  position;
  logic [15:0] odd_value;
  logic        write_req;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic        write_last;

  assign shifted_energy = final_energy >> drain_prf_shift;
  assign profile_value  = (shifted_energy[19:16] != 4'd0) ? 16'hFFFF : shifted_energy[15:0];
  assign position       = drain_base + 9'(despreader);

  // Values arrive odd position first, and a pair is written as one word.
  always_ff @(posedge clk) begin
    if (final_valid && drain_path && despreader[0]) begin
      odd_value <= profile_value;
    end
    if (final_valid && drain_path && !despreader[0]) begin
      write_addr <= {drain_slot, position[6:1]};
      write_data <= {odd_value, profile_value};
    end
  end

  // Positions of 128 and above in the last pass are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req  <= 1'b0;
      write_last <= 1'b0;
      path_done  <= 1'b0;
    end else begin
      write_req  <= final_valid && drain_path && !despreader[0] && (position < 9'd128);
      write_last <= final_valid && drain_path && (despreader == 7'd0) && drain_dwell_end;
      path_done  <= write_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Profile RAM port
  // ---------------------------------------------------------------------------

  logic       grant_write;
  logic [9:0] read_addr;
  logic [2:0] met_pending;
  logic [2:0] rpt_pending;
  logic [2:0] bank_pending;

  // the energy unit's writes first, then metrics, then the report unit
  assign grant_write  = write_req;
  assign met_rd_grant = met_rd_req && !write_req;
  assign prf_rd_grant = prf_rd_req && !write_req && !met_rd_req;
  assign read_addr    = met_rd_req ? met_rd_addr : prf_rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prf_cs       <= '0;
      prf_we       <= 1'b0;
      met_pending  <= '0;
      rpt_pending  <= '0;
      bank_pending <= '0;
    end else begin
      prf_cs <= '0;
      prf_we <= 1'b0;
      if (grant_write) begin
        prf_cs <= write_addr[9] ? 2'b10 : 2'b01;
        prf_we <= 1'b1;
      end else if (met_rd_grant || prf_rd_grant) begin
        prf_cs <= read_addr[9] ? 2'b10 : 2'b01;
      end
      met_pending  <= {met_pending[1:0], met_rd_grant};
      rpt_pending  <= {rpt_pending[1:0], prf_rd_grant};
      bank_pending <= {bank_pending[1:0], read_addr[9]};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_write) begin
      prf_addr  <= write_addr[8:0];
      prf_wdata <= write_data;
      prf_wmask <= 4'b1111;
    end else if (met_rd_grant || prf_rd_grant) begin
      prf_addr <= read_addr[8:0];
    end
  end

  // read data three cycles after the grant
  assign met_rd_valid = met_pending[2];
  assign prf_rd_valid = rpt_pending[2];
  assign prf_rd_data  = bank_pending[2] ? prf_rdata[63:32] : prf_rdata[31:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  drain_before_symbol: assert property (@(posedge clk) disable iff (!rst_n) !(chip_sym_last && drain_active));
  results_before_pass: assert property (@(posedge clk) disable iff (!rst_n) !(chip_sym_last && (deciding || final_valid)));

endmodule
