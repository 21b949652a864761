// ============================================================================
// srch_psc_acc.sv : slot energy accumulation and peak picker
// ============================================================================

module srch_psc_acc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mf_stb,
  input  logic [24:0]  mf_energy,
  input  logic [16:0]  mf_hc,
  input  logic         smp_restart,
  input  logic         step1_start,
  input  logic         step1_abort,
  input  logic [3:0]   psc_slots,
  input  logic [3:0]   psc_shift,
  input  logic [5:0]   psc_excl,
  output logic [2:0]   psc_cs,
  output logic         psc_we,
  output logic [3:0]   psc_wmask,
  output logic [8:0]   psc_addr,
  output logic [31:0]  psc_wdata,
  input  logic [95:0]  psc_rdata,
  output logic         step1_busy,
  output logic         step1_done,
  output logic [95:0]  cand_pos,
  output logic [127:0] cand_val
);

  localparam logic [11:0] LAST_POS  = 12'd2559;
  localparam logic [11:0] PICK_END  = 12'd2564;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SLOT,
    ACCUMULATE,
    PICK,
    SORT
  } state_t;

  state_t state;
  logic   stop;

  assign stop = step1_abort | smp_restart;

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic [3:0]  last_slot;
  logic [3:0]  shift;
  logic [5:0]  excl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot <= 4'd0;
      shift     <= 4'd0;
      excl      <= 6'd0;
    end else if (step1_start) begin
      last_slot <= (psc_slots == 4'd0) ? 4'd0 : psc_slots - 4'd1;
      shift     <= psc_shift;
      excl      <= psc_excl;
    end
  end

  // slot starts where hc mod 5,120 = 510
  // read word of wrapper 0, 1 or 2
  function automatic logic [31:0] ram_word(input logic [95:0] rdata, input logic [1:0] ram);
    case (ram)
      2'd0:    return rdata[31:0];
      2'd1:    return rdata[63:32];
      default: return rdata[95:64];
    endcase
  endfunction

  function automatic logic [2:0] ram_select(input logic [1:0] ram);
    case (ram)
      2'd0:    return 3'b001;
      2'd1:    return 3'b010;
      default: return 3'b100;
    endcase
  endfunction

  function automatic logic slot_origin(input logic [16:0] hc);
    logic multiple_of_five;
    case (hc[16:10])
      7'd0, 7'd5, 7'd10, 7'd15, 7'd20, 7'd25, 7'd30, 7'd35,
      7'd40, 7'd45, 7'd50, 7'd55, 7'd60, 7'd65, 7'd70: multiple_of_five = 1'b1;
      default:                                          multiple_of_five = 1'b0;
    endcase
    return multiple_of_five & (hc[9:0] == 10'd510);
  endfunction

  // ==========================================================================
  // Slot energy
  // ==========================================================================

  logic        take;
  logic        sample_phase;
  logic [24:0] energy_first;
  logic [25:0] pair_sum;
  logic        pair_valid;
  logic [15:0] slot_energy;
  logic        slot_energy_valid;
  logic [11:0] acc_pos;
  logic [3:0]  acc_slot;

  assign take = mf_stb & ((state == ACCUMULATE) | ((state == WAIT_SLOT) & slot_origin(mf_hc)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_phase      <= 1'b0;
      pair_valid        <= 1'b0;
      slot_energy_valid <= 1'b0;
    end else begin
      if (state == WAIT_SLOT) begin
        sample_phase <= take;
      end else if (take) begin
        sample_phase <= ~sample_phase;
      end
      pair_valid        <= take & sample_phase & ~stop;
      slot_energy_valid <= pair_valid & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~sample_phase) begin
      energy_first <= mf_energy;
    end
    if (take & sample_phase) begin
      pair_sum <= 26'(energy_first) + 26'(mf_energy);
    end
  end

  // e(j) = min(65,535, (E(n0) + E(n0 + 1)) >> psc_shift)
  logic [25:0] pair_shifted;

  assign pair_shifted = pair_sum >> shift;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      slot_energy <= (pair_shifted[25:16] != 10'd0) ? 16'hFFFF : pair_shifted[15:0];
    end
  end

  // ==========================================================================
  // Read-modify-write of A(j)
  // ==========================================================================

  // The word of the pair is read when its even position completes, and its
  // halves are written with the odd one. The first slot writes without a
  // read.
  logic [10:0] acc_word;
  logic [1:0]  acc_ram;
  logic [15:0] energy_even;
  logic [31:0] old_word;
  logic [16:0] sum_even;
  logic [16:0] sum_odd;
  logic [15:0] new_even;
  logic [15:0] new_odd;
  logic        first_slot;

  assign acc_word   = acc_pos[11:1];
  assign acc_ram    = acc_word[10:9];
  assign first_slot = (acc_slot == 4'd0);
  assign old_word   = ram_word(psc_rdata, acc_ram);
  assign sum_even   = 17'(old_word[15:0]) + 17'(energy_even);
  assign sum_odd    = 17'(old_word[31:16]) + 17'(slot_energy);
  assign new_even   = first_slot ? energy_even : (sum_even[16] ? 16'hFFFF : sum_even[15:0]);
  assign new_odd    = first_slot ? slot_energy : (sum_odd[16] ? 16'hFFFF : sum_odd[15:0]);

  always_ff @(posedge clk) begin
    if (slot_energy_valid & ~acc_pos[0]) begin
      energy_even <= slot_energy;
    end
  end

  // position and slot counters
  logic acc_last;

  assign acc_last = slot_energy_valid & (acc_pos == LAST_POS) & (acc_slot == last_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_pos  <= 12'd0;
      acc_slot <= 4'd0;
    end else if (state == WAIT_SLOT) begin
      acc_pos  <= 12'd0;
      acc_slot <= 4'd0;
    end else if (slot_energy_valid) begin
      if (acc_pos == LAST_POS) begin
        acc_pos  <= 12'd0;
        acc_slot <= acc_slot + 4'd1;
      end else begin
        acc_pos <= acc_pos + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Peak picker
  // ==========================================================================

  // The scan takes one position a cycle. A position is compared with the
  // list a cycle before its update, so an entry written in the cycle
  // between is forwarded.
  logic [11:0] pick_count;
  logic [11:0] load_pos;
  logic        load_valid;
  logic [1:0]  load_ram;
  logic [31:0] load_word;

  assign load_valid = (state == PICK) & (pick_count >= 12'd3) & (pick_count < 12'd2563);
  assign load_ram   = load_pos[11:10];
  assign load_word  = ram_word(psc_rdata, load_ram);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_count <= 12'd0;
      load_pos   <= 12'd0;
    end else if (state != PICK) begin
      pick_count <= 12'd0;
      load_pos   <= 12'hFFD;
    end else begin
      pick_count <= pick_count + 12'd1;
      load_pos   <= load_pos + 12'd1;
    end
  end

  // value stage
  logic               value_valid;
  logic [11:0]        value_pos;
  logic [15:0]        value;
  logic signed [12:0] near_bound;
  logic signed [12:0] far_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= load_valid & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      value_pos  <= load_pos;
      value      <= load_pos[0] ? load_word[31:16] : load_word[15:0];
      near_bound <= 13'(load_pos) - 13'(excl);
      far_bound  <= 13'(load_pos) + 13'(excl) - 13'sd2560;
    end
  end

  // list
  // Packed, so that entry c sits at the same bits as in cand_pos and cand_val.
  logic [7:0]        list_valid;
  logic [7:0][11:0]  list_pos;
  logic [7:0][15:0]  list_val;
  logic [27:0] smaller;

  function automatic int pair_index(input int low, input int high);
    return low * 8 - (low * (low + 1)) / 2 + high - low - 1;
  endfunction

  // compare stage
  logic       cmp_valid;
  logic [11:0] cmp_pos;
  logic [15:0] cmp_val;
  logic [7:0] cmp_close;
  logic [7:0] cmp_greater;
  logic [7:0] cmp_less;
  logic       cmp_close_fwd;
  logic       cmp_greater_fwd;
  logic       cmp_less_fwd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= value_valid & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      cmp_pos         <= value_pos;
      cmp_val         <= value;
      cmp_close_fwd   <= (excl != 6'd0);
      cmp_greater_fwd <= (value > cmp_val);
      cmp_less_fwd    <= (value < cmp_val);
      for (int i = 0; i < 8; i++) begin
        cmp_close[i]   <= (signed'(13'(list_pos[i])) >= near_bound)
                        | (signed'(13'(list_pos[i])) <= far_bound);
        cmp_greater[i] <= (value > list_val[i]);
        cmp_less[i]    <= (value < list_val[i]);
      end
    end
  end

  // update stage
  logic [7:0] written;
  logic [7:0] in_range;
  logic [7:0] greater;
  logic [7:0] less;
  logic [7:0] valid_mask;
  logic [7:0] is_min;
  logic       range_hit;
  logic       beats_range;
  logic       list_full;
  logic       beats_min;
  logic [7:0] first_in_range;
  logic [7:0] first_free;
  logic [7:0] target;
  logic [7:0] evict;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      valid_mask[i] = list_valid[i];
      in_range[i]   = list_valid[i] & (written[i] ? cmp_close_fwd : cmp_close[i]);
      greater[i]    = written[i] ? cmp_greater_fwd : cmp_greater[i];
      less[i]       = written[i] ? cmp_less_fwd : cmp_less[i];
    end

    for (int i = 0; i < 8; i++) begin
      is_min[i] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (k > i) begin
          is_min[i] = is_min[i] & smaller[pair_index(i, k)];
        end else if (k < i) begin
          is_min[i] = is_min[i] & ~smaller[pair_index(k, i)];
        end
      end
    end

    range_hit   = |in_range;
    beats_range = &(~in_range | greater);
    list_full   = &valid_mask;
    beats_min   = |(is_min & greater);

    first_in_range = in_range & (~in_range + 8'd1);
    first_free     = ~valid_mask & (valid_mask + 8'd1);

    target = 8'd0;
    evict  = 8'd0;
    if (cmp_valid) begin
      if (range_hit) begin
        if (beats_range) begin
          target = first_in_range;
          evict  = in_range & ~first_in_range;
        end
      end else if (!list_full) begin
        target = first_free;
      end else if (beats_min) begin
        target = is_min;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 8'd0;
    end else if (state == PICK) begin
      written <= target;
    end else begin
      written <= 8'd0;
    end
  end

  // order matrix, bit pair_index(i, k) set when entry i is below entry k
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (target[s]) begin
        for (int k = 0; k < 8; k++) begin
          if (k > s) begin
            smaller[pair_index(s, k)] <= less[k];
          end else if (k < s) begin
            smaller[pair_index(k, s)] <= ~less[k];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sort
  // ==========================================================================

  // Odd-even transposition over eight rounds. Empty entries go last.
  logic [3:0] sort_round;
  logic [7:0] swap;

  function automatic logic goes_before(input logic a_valid, input logic [15:0] a_val,
                                       input logic [11:0] a_pos, input logic b_valid,
                                       input logic [15:0] b_val, input logic [11:0] b_pos);
    return a_valid & (~b_valid | (a_val > b_val) | ((a_val == b_val) & (a_pos < b_pos)));
  endfunction

  always_comb begin
    swap = 8'd0;
    for (int i = 0; i < 7; i++) begin
      swap[i] = (1'(i) == sort_round[0])
              & goes_before(list_valid[i+1], list_val[i+1], list_pos[i+1],
                            list_valid[i], list_val[i], list_pos[i]);
    end
  end

  // list registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        list_valid[i] <= 1'b0;
        list_pos[i]   <= 12'd0;
        list_val[i]   <= 16'd0;
      end
    end else if (step1_start) begin
      for (int i = 0; i < 8; i++) begin
        list_valid[i] <= 1'b0;
        list_pos[i]   <= 12'd0;
        list_val[i]   <= 16'd0;
      end
    end else if (state == PICK) begin
      for (int i = 0; i < 8; i++) begin
        if (target[i]) begin
          list_valid[i] <= 1'b1;
          list_pos[i]   <= cmp_pos;
          list_val[i]   <= cmp_val;
        end else if (evict[i]) begin
          list_valid[i] <= 1'b0;
          list_pos[i]   <= 12'd0;
          list_val[i]   <= 16'd0;
        end
      end
    end else if (state == SORT) begin
      for (int i = 0; i < 8; i++) begin
        if (swap[i]) begin
          list_valid[i] <= list_valid[(i+1)%8];
          list_pos[i]   <= list_pos[(i+1)%8];
          list_val[i]   <= list_val[(i+1)%8];
        end else if ((i > 0) && swap[(i+7)%8]) begin
          list_valid[i] <= list_valid[(i+7)%8];
          list_pos[i]   <= list_pos[(i+7)%8];
          list_val[i]   <= list_val[(i+7)%8];
        end
      end
    end
  end

  assign cand_pos = list_pos;
  assign cand_val = list_val;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // step1_start follows the smp_stb of step 1's first sample by one cycle.
  // That sample leaves the filter after every sample before it, so no energy
  // still in the filter can start the slot early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      sort_round <= 4'd0;
      step1_done <= 1'b0;
    end else begin
      step1_done <= 1'b0;
      if (stop) begin
        state <= IDLE;
      end else if (step1_start) begin
        state <= WAIT_SLOT;
      end else begin
        case (state)
          WAIT_SLOT: begin
            if (take) begin
              state <= ACCUMULATE;
            end
          end
          ACCUMULATE: begin
            if (acc_last) begin
              state <= PICK;
            end
          end
          PICK: begin
            sort_round <= 4'd0;
            if (pick_count == PICK_END) begin
              state <= SORT;
            end
          end
          SORT: begin
            sort_round <= sort_round + 4'd1;
            if (sort_round == 4'd7) begin
              state      <= IDLE;
              step1_done <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign step1_busy = (state != IDLE);

  // ==========================================================================
  // RAM port
  // ==========================================================================

  logic pick_read;

  assign pick_read = (state == PICK) & ~pick_count[0] & (pick_count < 12'd2560);

  assign psc_wmask = 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psc_cs    <= 3'd0;
      psc_we    <= 1'b0;
      psc_addr  <= 9'd0;
      psc_wdata <= 32'd0;
    end else begin
      psc_cs    <= 3'd0;
      psc_we    <= 1'b0;
      if (pick_read) begin
        psc_cs   <= ram_select(pick_count[11:10]);
        psc_addr <= pick_count[9:1];
      end else if (slot_energy_valid & (state == ACCUMULATE) & ~stop) begin
        if (acc_pos[0]) begin
          psc_cs    <= ram_select(acc_ram);
          psc_we    <= 1'b1;
          psc_addr  <= acc_word[8:0];
          psc_wdata <= {new_odd, new_even};
        end else if (!first_slot) begin
          psc_cs   <= ram_select(acc_ram);
          psc_addr <= acc_word[8:0];
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && (state == PICK)) begin
      assert ((target & (target - 8'd1)) == 8'd0);
    end
  end

endmodule
