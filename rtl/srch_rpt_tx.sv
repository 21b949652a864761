// ============================================================================
// srch_rpt_tx.sv : report FIFO, source arbiter and profile reader
// ============================================================================

module srch_rpt_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        dw_valid,
  input  logic [31:0] dw_data,
  input  logic        dw_last,
  input  logic        credit_take,
  input  logic        credit_release,
  output logic        credit_avail,

  input  logic        srch_rpt_valid,
  input  logic [31:0] srch_rpt_data,
  input  logic        srch_rpt_last,
  output logic        srch_rpt_take,

  input  logic        cfg_rpt_valid,
  input  logic [31:0] cfg_rpt_data,
  input  logic        cfg_rpt_last,
  output logic        cfg_rpt_take,

  input  logic        prof_req,
  input  logic [3:0]  prof_slot,
  input  logic [15:0] prof_tag,
  output logic        prof_busy,

  output logic        prf_rd_req,
  output logic [9:0]  prf_rd_addr,
  input  logic        prf_rd_grant,
  input  logic        prf_rd_valid,
  input  logic [31:0] prf_rd_data
);

  // ==========================================================================
  // Dwell report FIFO
  // ==========================================================================

  logic [16*33-1:0] fifo_flat;
  logic [3:0]       fifo_wr;
  logic [3:0]       fifo_rd;
  logic [4:0]       fifo_count;
  logic [4:0]       fifo_alloc;
  logic [4:0]       fifo_alloc_next;
  logic [1:0]       fifo_packets;
  logic [32:0]      fifo_head;
  logic             fifo_pop;
  logic [15:0]      fifo_gclk;

  for (genvar e = 0; e < 16; e++) begin : g_fifo
    logic [32:0] entry;

    srch_clock_gate u_gate (
      .clk         (clk),
      .enable      (dw_valid & (fifo_wr == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (fifo_gclk[e])
    );

    always_ff @(posedge fifo_gclk[e]) begin
      entry <= {dw_last, dw_data};
    end

    assign fifo_flat[33*e +: 33] = entry;
  end

  assign fifo_head = fifo_flat[33*fifo_rd +: 33];

  // Reserved and stored words together. A take reserves a whole report, and
  // each word leaves the count as it is sent.
  assign fifo_alloc_next = fifo_alloc + (credit_take ? 5'd8 : 5'd0) - (credit_release ? 5'd8 : 5'd0) - 5'(fifo_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr      <= '0;
      fifo_rd      <= '0;
      fifo_count   <= '0;
      fifo_alloc   <= '0;
      fifo_packets <= '0;
      credit_avail <= 1'b0;
    end else begin
      if (dw_valid) begin
        fifo_wr <= fifo_wr + 4'd1;
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 4'd1;
      end
      fifo_count   <= fifo_count + 5'(dw_valid) - 5'(fifo_pop);
      fifo_packets <= fifo_packets + 2'(dw_valid & dw_last) - 2'(fifo_pop & fifo_head[32]);
      fifo_alloc   <= fifo_alloc_next;
      credit_avail <= (fifo_alloc_next <= 5'd8);
    end
  end

  // ==========================================================================
  // Profile reader
  // ==========================================================================

  logic        prof_pending;
  logic [3:0]  prof_slot_q;
  logic [15:0] prof_tag_q;
  logic [6:0]  prof_issued;
  logic [2:0]  prof_flight;
  logic [2:0]  prof_count;
  logic [31:0] prof_buffer [4];
  logic [1:0]  prof_wr;
  logic [1:0]  prof_rd;
  logic [6:0]  prof_index;
  logic        prof_pop;
  logic        prof_word_ready;
  logic [31:0] prof_word;
  logic        prof_last;

  assign prof_busy   = prof_pending;
  assign prf_rd_req  = prof_pending & ~prof_issued[6] & (({1'b0, prof_count} + {1'b0, prof_flight}) < 4'd4);
  assign prf_rd_addr = {prof_slot_q, prof_issued[5:0]};

  always_ff @(posedge clk) begin
    if (prf_rd_valid) begin
      prof_buffer[prof_wr] <= prf_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_pending <= 1'b0;
      prof_slot_q  <= '0;
      prof_tag_q   <= '0;
      prof_issued  <= '0;
      prof_flight  <= '0;
      prof_count   <= '0;
      prof_wr      <= '0;
      prof_rd      <= '0;
    end else begin
      if (prof_req & ~prof_pending) begin
        prof_pending <= 1'b1;
        prof_slot_q  <= prof_slot;
        prof_tag_q   <= prof_tag;
        prof_issued  <= '0;
      end else if (prof_pop & prof_last) begin
        prof_pending <= 1'b0;
      end

      if (prf_rd_req & prf_rd_grant) begin
        prof_issued <= prof_issued + 7'd1;
      end
      prof_flight <= prof_flight + 3'(prf_rd_req & prf_rd_grant) - 3'(prf_rd_valid);

      if (prf_rd_valid) begin
        prof_wr <= prof_wr + 2'd1;
      end
      if (prof_pop & (prof_index >= 7'd2)) begin
        prof_rd <= prof_rd + 2'd1;
      end
      prof_count <= prof_count + 3'(prf_rd_valid) - 3'(prof_pop & (prof_index >= 7'd2));
    end
  end

  // header, slot word, then 64 profile words
  always_comb begin
    if (prof_index == 7'd0) begin
      prof_word       = {8'hB0, 8'd65, prof_tag_q};
      prof_word_ready = 1'b1;
    end else if (prof_index == 7'd1) begin
      prof_word       = {28'd0, prof_slot_q};
      prof_word_ready = 1'b1;
    end else begin
      prof_word       = prof_buffer[prof_rd];
      prof_word_ready = (prof_count != 3'd0);
    end
  end

  assign prof_last = (prof_index == 7'd65);

  // ==========================================================================
  // Source arbiter
  // ==========================================================================

  localparam logic [2:0] S_NONE    = 3'd0;
  localparam logic [2:0] S_FIFO    = 3'd1;
  localparam logic [2:0] S_SEARCH  = 3'd2;
  localparam logic [2:0] S_CONFIG  = 3'd3;
  localparam logic [2:0] S_PROFILE = 3'd4;

  logic [2:0]  source;
  logic        out_free;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_move;

  assign out_free = ~m_axis_tvalid | m_axis_tready;

  always_comb begin
    case (source)
      S_FIFO: begin
        word_ready = (fifo_count != 5'd0);
        word_data  = fifo_head[31:0];
        word_last  = fifo_head[32];
      end
      S_SEARCH: begin
        word_ready = srch_rpt_valid;
        word_data  = srch_rpt_data;
        word_last  = srch_rpt_last;
      end
      S_CONFIG: begin
        word_ready = cfg_rpt_valid;
        word_data  = cfg_rpt_data;
        word_last  = cfg_rpt_last;
      end
      S_PROFILE: begin
        word_ready = prof_word_ready;
        word_data  = prof_word;
        word_last  = prof_last;
      end
      default: begin
        word_ready = 1'b0;
        word_data  = 32'd0;
        word_last  = 1'b0;
      end
    endcase
  end

  // A word leaves its source whenever the skid register is empty. The
  // sources, the FIFO count and credit_avail therefore never see
  // m_axis_tready, which reaches only the output slice.
  assign word_move     = ~skid_valid & word_ready;
  assign fifo_pop      = word_move & (source == S_FIFO);
  assign srch_rpt_take = word_move & (source == S_SEARCH);
  assign cfg_rpt_take  = word_move & (source == S_CONFIG);
  assign prof_pop      = word_move & (source == S_PROFILE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source     <= S_NONE;
      prof_index <= '0;
    end else begin
      // sources in priority order, chosen between packets
      if (source == S_NONE) begin
        if (fifo_packets != 2'd0) begin
          source <= S_FIFO;
        end else if (srch_rpt_valid) begin
          source <= S_SEARCH;
        end else if (cfg_rpt_valid) begin
          source <= S_CONFIG;
        end else if (prof_pending) begin
          source <= S_PROFILE;
        end
      end else if (word_move & word_last) begin
        source <= S_NONE;
      end

      if (prof_pop) begin
        prof_index <= prof_last ? 7'd0 : prof_index + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Output slice
  // ==========================================================================

  // skid register, loaded when a word moves while the output word is held
  always_ff @(posedge clk) begin
    if (word_move & ~out_free) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= '0;
    end else begin
      skid_valid <= ~out_free & (skid_valid | word_move);
      if (out_free) begin
        m_axis_tvalid <= skid_valid | word_move;
        if (skid_valid) begin
          m_axis_tlast <= skid_last;
          m_axis_tdata <= skid_data;
        end else if (word_move) begin
          m_axis_tlast <= word_last;
          m_axis_tdata <= word_data;
        end
      end
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  fifo_no_overflow:    assert property (@(posedge clk) disable iff (!rst_n) !(dw_valid & (fifo_count == 5'd16)));
  fifo_write_reserved: assert property (@(posedge clk) disable iff (!rst_n) !(dw_valid & (fifo_alloc <= fifo_count)));
  credit_reserved:     assert property (@(posedge clk) disable iff (!rst_n) !(credit_take & ~credit_avail));
  alloc_in_range:      assert property (@(posedge clk) disable iff (!rst_n) fifo_alloc <= 5'd16);
  slice_no_overflow:   assert property (@(posedge clk) disable iff (!rst_n) !(word_move & skid_valid));
  held_word_stable:    assert property (@(posedge clk) disable iff (!rst_n)
                                        !($past(m_axis_tvalid & ~m_axis_tready)
                                          && !(m_axis_tvalid && (m_axis_tdata === $past(m_axis_tdata))
                                               && (m_axis_tlast === $past(m_axis_tlast)))));

endmodule
