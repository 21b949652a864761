// ============================================================================
// srch_metrics.sv : dwell metrics, logarithm and dwell report
// ============================================================================

module srch_metrics #(
  parameter int DESP_PER_GEN = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dwell_end,
  input  logic        ver_done,
  input  logic        ver_verified,
  input  logic [2:0]  ver_code_index,
  input  logic [3:0]  ver_offset,
  input  logic [19:0] ver_energy,
  input  logic [22:0] ver_others,
  input  logic        path_done,
  output logic        met_rd_req,
  output logic [9:0]  met_rd_addr,
  input  logic        met_rd_grant,
  input  logic        met_rd_valid,
  input  logic [31:0] prf_rd_data,
  input  logic        job_kind,
  input  logic [15:0] job_tag,
  input  logic        job_auto,
  input  logic [2:0]  job_hyp,
  input  logic [5:0]  job_group,
  input  logic [12:0] job_code,
  input  logic [16:0] job_timing,
  input  logic [3:0]  job_slot,
  input  logic [31:0] job_load_cyc,
  input  logic [16:0] job_cap_hc,
  input  logic [19:0] job_cap_power,
  input  logic [2:0]  job_prf_shift,
  input  logic [7:0]  job_path_thr,
  input  logic [31:0] cyc,
  output logic        dw_valid,
  output logic [31:0] dw_data,
  output logic        dw_last,
  output logic        res_valid,
  output logic        res_kind,
  output logic        res_verified,
  output logic        res_auto,
  output logic [2:0]  res_hyp,
  output logic [16:0] res_timing,
  output logic [12:0] res_code
);

  localparam logic [16:0] FRAME_HALF_CHIPS = 17'd76800;
  localparam logic [15:0] ECIO_NONE        = 16'h8000;
  localparam logic [7:0]  TYPE_VERIFY      = 8'hA0;
  localparam logic [7:0]  TYPE_PATH        = 8'hA1;
  localparam logic [7:0]  REPORT_LENGTH    = 8'd7;

  // ---------------------------------------------------------------------------
  // Job context
  // ---------------------------------------------------------------------------

  logic        ctx_kind;
  logic [15:0] ctx_tag;
  logic        ctx_auto;
  logic [2:0]  ctx_hyp;
  logic [5:0]  ctx_group;
  logic [12:0] ctx_code;
  logic [16:0] ctx_timing;
  logic [3:0]  ctx_slot;
  logic [31:0] ctx_load_cyc;
  logic [16:0] ctx_cap_hc;
  logic [21:0] ctx_power3;
  logic [2:0]  ctx_prf_shift;
  logic [7:0]  ctx_path_thr;

  // taken on the dwell's last chip, before the next dwell loads its context
  always_ff @(posedge clk) begin
    if (dwell_end) begin
      ctx_kind      <= job_kind;
      ctx_tag       <= job_tag;
      ctx_auto      <= job_auto;
      ctx_hyp       <= job_hyp;
      ctx_group     <= job_group;
      ctx_code      <= job_code;
      ctx_timing    <= job_timing;
      ctx_slot      <= job_slot;
      ctx_load_cyc  <= job_load_cyc;
      ctx_cap_hc    <= job_cap_hc;
      ctx_power3    <= 22'(job_cap_power) + {1'b0, job_cap_power, 1'b0};
      ctx_prf_shift <= job_prf_shift;
      ctx_path_thr  <= job_path_thr;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    WAIT_RESULT,
    PATH_THRESHOLD,
    PATH_READ,
    PATH_SQUARE_S1,
    PATH_PRODUCT,
    PATH_SQUARE_S0,
    PATH_DIVIDE,
    PATH_ROOT,
    ECIO,
    REPORT
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic        step_last;
  logic        mul_state;
  logic        mul_start;
  logic        sum_flush;
  logic        values_done;
  logic        no_path;

  assign step_last = (step == 5'd30);

  // ---------------------------------------------------------------------------
  // Verification results
  // ---------------------------------------------------------------------------

  logic        res_verified_reg;
  logic [2:0]  ver_code_reg;
  logic [3:0]  ver_offset_reg;
  logic [19:0] ver_energy_reg;
  logic [22:0] ver_others_reg;
  logic [17:0] refined_sum;
  logic [16:0] refined_timing;

  assign refined_sum = 18'(ctx_timing) + 18'(ver_offset);

  always_ff @(posedge clk) begin
    if (ver_done && (state == WAIT_RESULT)) begin
      res_verified_reg <= ver_verified;
      ver_code_reg     <= ver_code_index;
      ver_offset_reg   <= ver_offset;
      ver_energy_reg   <= ver_energy;
      ver_others_reg   <= ver_others;
      refined_timing   <= (refined_sum >= 18'(FRAME_HALF_CHIPS)) ? 17'(refined_sum - 18'(FRAME_HALF_CHIPS))
                                                                  : refined_sum[16:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Shared multiplier
  // ---------------------------------------------------------------------------

  // Shift and add, one multiplier bit per cycle over 30 cycles: the product
  // register starts with the multiplier in its low half.
  logic [36:0] mul_operand;
  logic [29:0] mul_multiplier;
  logic [66:0] product;
  logic [37:0] product_sum;

  logic [22:0] sum_s0;
  logic [29:0] sum_u;
  logic [37:0] sum_b;
  logic [11:0] noise_floor;
  logic [19:0] path_threshold;

  assign noise_floor = 12'(ctx_power3 >> (5'd10 + 5'(ctx_prf_shift)));

  always_comb begin
    case (state)
      PATH_THRESHOLD: begin
        mul_operand    = 37'(noise_floor);
        mul_multiplier = 30'(ctx_path_thr);
      end
      PATH_SQUARE_S1: begin
        mul_operand    = 37'(sum_u);
        mul_multiplier = sum_u;
      end
      PATH_PRODUCT: begin
        mul_operand    = sum_b[36:0];
        mul_multiplier = 30'(sum_s0);
      end
      default: begin
        mul_operand    = 37'(sum_s0);
        mul_multiplier = 30'(sum_s0);
      end
    endcase
  end

  assign product_sum = {1'b0, product[66:30]} + (product[0] ? {1'b0, mul_operand} : 38'd0);

  always_ff @(posedge clk) begin
    if (mul_start) begin
      product <= {37'd0, mul_multiplier};
    end else if (mul_state) begin
      product <= {product_sum, product[29:1]};
    end
  end

  assign path_threshold = product[19:0];

  // ---------------------------------------------------------------------------
  // Profile read
  // ---------------------------------------------------------------------------

  logic [6:0]  words_asked;
  logic        read_gap;
  logic        high_pending;
  logic [15:0] high_value;
  logic [15:0] value;
  logic        value_valid;
  logic [6:0]  value_position;
  logic [7:0]  values_seen;

  assign met_rd_req  = (state == PATH_READ) && !words_asked[6] && !read_gap;
  assign met_rd_addr = {ctx_slot, words_asked[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_asked   <= '0;
      read_gap      <= 1'b0;
      high_pending  <= 1'b0;
      values_seen   <= '0;
    end else begin
      read_gap     <= met_rd_grant;
      high_pending <= met_rd_valid;
      if (state != PATH_READ) begin
        words_asked <= '0;
        values_seen <= '0;
      end else begin
        if (met_rd_grant) begin
          words_asked <= words_asked + 7'd1;
        end
        if (value_valid) begin
          values_seen <= values_seen + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (met_rd_valid) begin
      high_value <= prf_rd_data[31:16];
    end
  end

  // even position from the low half, odd from the high half a cycle later
  assign value          = met_rd_valid ? prf_rd_data[15:0] : high_value;
  assign value_valid    = met_rd_valid || high_pending;
  assign value_position = values_seen[6:0];

  // ---------------------------------------------------------------------------
  // Path sums
  // ---------------------------------------------------------------------------

  // S1 and S2 are taken about position 128 - p, which leaves the spread
  // unchanged: T sums the detected values, U sums T and B sums U, so that
  // S0 = T, S1 = U and S2 = 2 B - U after the last position.
  logic        detected;
  logic [15:0] weight;
  logic [6:0]  weight_position;
  logic        weight_valid;
  logic        weight_detected;
  logic        sum_u_valid;
  logic        sum_b_valid;
  logic [7:0]  path_count;
  logic [15:0] strongest_value;
  logic [6:0]  strongest_position;

  assign detected = {value, 4'd0} > path_threshold;

  always_ff @(posedge clk) begin
    weight          <= detected ? value : 16'd0;
    weight_detected <= detected;
    weight_position <= value_position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      sum_u_valid  <= 1'b0;
      sum_b_valid  <= 1'b0;
    end else begin
      weight_valid <= value_valid && (state == PATH_READ);
      sum_u_valid  <= weight_valid;
      sum_b_valid  <= sum_u_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PATH_THRESHOLD) begin
      sum_s0             <= '0;
      sum_u              <= '0;
      sum_b              <= '0;
      path_count         <= '0;
      strongest_value    <= '0;
      strongest_position <= '0;
    end else if (sum_flush) begin
      sum_b <= {sum_b[36:0], 1'b0} - 38'(sum_u);
    end else begin
      if (weight_valid) begin
        sum_s0 <= sum_s0 + 23'(weight);
        if (weight_detected) begin
          path_count <= path_count + 8'd1;
        end
        if (weight_detected && (weight > strongest_value)) begin
          strongest_value    <= weight;
          strongest_position <= weight_position;
        end
      end
      if (sum_u_valid) begin
        sum_u <= sum_u + 30'(sum_s0);
      end
      if (sum_b_valid) begin
        sum_b <= sum_b + 38'(sum_u);
      end
    end
  end

  assign values_done = (state == PATH_READ) && values_seen[7] && !weight_valid && !sum_u_valid && !sum_b_valid;
  assign no_path     = (path_count == 8'd0);

  // ---------------------------------------------------------------------------
  // Division and square root
  // ---------------------------------------------------------------------------

  // work holds S1^2, then the numerator S0 S2 - S1^2, then the remainder and
  // quotient of 256 (S0 S2 - S1^2) / S0^2
  logic [66:0] work;
  logic [46:0] remainder_shifted;
  logic [47:0] remainder_trial;
  logic [10:0] root_rem;
  logic [9:0]  root;
  logic [12:0] root_rem_shifted;
  logic [13:0] root_trial;

  assign remainder_shifted = {work[65:20], work[19]};
  assign remainder_trial   = {1'b0, remainder_shifted} - {2'b0, product[45:0]};

  // the quotient moves up two bits per root step
  assign root_rem_shifted = {root_rem, work[19:18]};
  assign root_trial       = {1'b0, root_rem_shifted} - {2'b0, root, 2'b01};

  // Each product is taken in the first cycle of the next state, while the
  // multiplier loads its next operands.
  always_ff @(posedge clk) begin
    if ((state == PATH_PRODUCT) && (step == 5'd0)) begin
      work <= {7'd0, product[59:0]};
    end else if ((state == PATH_SQUARE_S0) && (step == 5'd0)) begin
      work <= {7'd0, product[59:0] - work[59:0]};
    end else if ((state == PATH_DIVIDE) && (step == 5'd0)) begin
      work <= {work[58:0], 8'd0};
    end else if (state == PATH_DIVIDE) begin
      if (remainder_trial[47]) begin
        work <= {remainder_shifted, work[18:0], 1'b0};
      end else begin
        work <= {remainder_trial[46:0], work[18:0], 1'b1};
      end
    end else if (state == PATH_ROOT) begin
      work <= {work[66:20], work[17:0], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (state == PATH_DIVIDE) begin
      root_rem <= '0;
      root     <= '0;
    end else if (state == PATH_ROOT) begin
      if (root_trial[13]) begin
        root_rem <= root_rem_shifted[10:0];
        root     <= {root[8:0], 1'b0};
      end else begin
        root_rem <= root_trial[10:0];
        root     <= {root[8:0], 1'b1};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Logarithm and Ec/Io
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] table_a(input logic [4:0] index);
    case (index)
      5'd0:    table_a = 8'd5;
      5'd1:    table_a = 8'd16;
      5'd2:    table_a = 8'd27;
      5'd3:    table_a = 8'd38;
      5'd4:    table_a = 8'd48;
      5'd5:    table_a = 8'd58;
      5'd6:    table_a = 8'd68;
      5'd7:    table_a = 8'd77;
      5'd8:    table_a = 8'd86;
      5'd9:    table_a = 8'd95;
      5'd10:   table_a = 8'd104;
      5'd11:   table_a = 8'd113;
      5'd12:   table_a = 8'd121;
      5'd13:   table_a = 8'd129;
      5'd14:   table_a = 8'd138;
      5'd15:   table_a = 8'd145;
      5'd16:   table_a = 8'd153;
      5'd17:   table_a = 8'd161;
      5'd18:   table_a = 8'd168;
      5'd19:   table_a = 8'd175;
      5'd20:   table_a = 8'd182;
      5'd21:   table_a = 8'd189;
      5'd22:   table_a = 8'd196;
      5'd23:   table_a = 8'd203;
      5'd24:   table_a = 8'd210;
      5'd25:   table_a = 8'd216;
      5'd26:   table_a = 8'd222;
      5'd27:   table_a = 8'd229;
      5'd28:   table_a = 8'd235;
      5'd29:   table_a = 8'd241;
      5'd30:   table_a = 8'd247;
      default: table_a = 8'd253;
    endcase
  endfunction

  // rows 1 to 3 and rows 4 to 7 of the correction table are equal
  function automatic logic signed [3:0] table_b(input logic [2:0] row, input logic [2:0] column);
    logic signed [3:0] first;
    first = (row == 3'd0) ? -4'sd5 : -4'sd4;
    if (row[2]) begin
      case (column)
        3'd0:    table_b = -4'sd3;
        3'd1:    table_b = -4'sd2;
        3'd2:    table_b = -4'sd1;
        3'd3:    table_b = 4'sd0;
        3'd4:    table_b = 4'sd0;
        3'd5:    table_b = 4'sd1;
        3'd6:    table_b = 4'sd2;
        default: table_b = 4'sd3;
      endcase
    end else begin
      case (column)
        3'd0:    table_b = first;
        3'd1:    table_b = -4'sd3;
        3'd2:    table_b = -4'sd2;
        3'd3:    table_b = -4'sd1;
        3'd4:    table_b = 4'sd1;
        3'd5:    table_b = 4'sd2;
        3'd6:    table_b = 4'sd3;
        default: table_b = -first;
      endcase
    end
  endfunction

  logic [22:0]        log_input;
  logic [4:0]         log_msb;
  logic [22:0]        log_normal;
  logic [4:0]         log_k;
  logic [7:0]         log_fraction;
  logic [13:0]        log_value;
  logic [13:0]        log_numerator;
  logic [13:0]        log_denominator;
  logic signed [15:0] ecio_difference;
  logic signed [25:0] ecio_scaled;
  logic signed [17:0] ecio_floor;
  logic [15:0]        ecio;
  logic [22:0]        ecio_energy;
  logic [3:0]         ecio_exponent;
  logic               ecio_empty;

  assign ecio_energy   = ctx_kind ? sum_s0 : 23'(ver_energy_reg);
  assign ecio_exponent = ctx_kind ? (4'd2 + 4'(ctx_prf_shift)) : 4'd2;
  assign ecio_empty    = (ctx_kind ? no_path : (ver_energy_reg == 20'd0)) || (ctx_power3 == 22'd0);

  // a = E* or Esum in the first step, b = 3 P in the second
  assign log_input = (step == 5'd0) ? ecio_energy : 23'(ctx_power3);

  always_comb begin
    log_msb = '0;
    for (int b = 0; b < 23; b++) begin
      if (log_input[b]) begin
        log_msb = 5'(b);
      end
    end
  end

  assign log_normal = log_input << (5'd22 - log_msb);

  always_ff @(posedge clk) begin
    log_k        <= log_msb;
    log_fraction <= log_normal[21:14];
    log_value    <= {1'b0, log_k, 8'd0} + 14'(table_a(log_fraction[7:3]))
                    + 14'(table_b(log_fraction[7:5], log_fraction[2:0]));
    if ((state == ECIO) && (step == 5'd2)) begin
      log_numerator <= log_value + {2'd0, ecio_exponent, 8'd0};
    end
    if ((state == ECIO) && (step == 5'd3)) begin
      log_denominator <= log_value;
    end
    ecio_difference <= signed'(16'(log_numerator)) - signed'(16'(log_denominator));
    ecio_scaled     <= (26'(ecio_difference) <<< 9) + (26'(ecio_difference) <<< 8)
                       + (26'(ecio_difference) <<< 1) + 26'(ecio_difference);
  end

  assign ecio_floor = 18'(ecio_scaled >>> 8);

  always_ff @(posedge clk) begin
    if ((state == ECIO) && (step == 5'd6)) begin
      if (ecio_empty) begin
        ecio <= ECIO_NONE;
      end else if (ecio_floor > 18'sd32767) begin
        ecio <= 16'sd32767;
      end else if (ecio_floor < -18'sd32767) begin
        ecio <= -16'sd32767;
      end else begin
        ecio <= 16'(ecio_floor);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  assign mul_state = (state == PATH_THRESHOLD) || (state == PATH_SQUARE_S1) ||
                     (state == PATH_PRODUCT) || (state == PATH_SQUARE_S0);
  assign mul_start = mul_state && (step == 5'd0);
  assign sum_flush = (state == PATH_READ) && values_done;

  logic [2:0] report_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      step        <= '0;
      report_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (dwell_end) begin
            state <= WAIT_RESULT;
          end
        end
        WAIT_RESULT: begin
          step <= '0;
          if (ver_done && !ctx_kind) begin
            state <= ECIO;
          end else if (path_done && ctx_kind) begin
            state <= PATH_THRESHOLD;
          end
        end
        PATH_THRESHOLD: begin
          step <= step + 5'd1;
          if (step_last) begin
            state <= PATH_READ;
            step  <= '0;
          end
        end
        PATH_READ: begin
          if (values_done) begin
            state <= no_path ? ECIO : PATH_SQUARE_S1;
          end
        end
        PATH_SQUARE_S1, PATH_PRODUCT, PATH_SQUARE_S0: begin
          step <= step + 5'd1;
          if (step_last) begin
            step <= '0;
            case (state)
              PATH_SQUARE_S1: state <= PATH_PRODUCT;
              PATH_PRODUCT:   state <= PATH_SQUARE_S0;
              default:        state <= PATH_DIVIDE;
            endcase
          end
        end
        PATH_DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd20) begin
            state <= PATH_ROOT;
            step  <= '0;
          end
        end
        PATH_ROOT: begin
          step <= step + 5'd1;
          if (step == 5'd9) begin
            state <= ECIO;
            step  <= '0;
          end
        end
        ECIO: begin
          step <= step + 5'd1;
          if (step == 5'd6) begin
            state       <= REPORT;
            step        <= '0;
            report_word <= '0;
          end
        end
        REPORT: begin
          report_word <= report_word + 3'd1;
          if (report_word == 3'd7) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Dwell report
  // ---------------------------------------------------------------------------

  logic [15:0] spread;
  logic [15:0] noise_report;
  logic [31:0] stamp;
  logic [31:0] word;

  assign spread       = no_path ? 16'd0 : 16'(root);
  assign noise_report = 16'(noise_floor);

  always_comb begin
    case (report_word)
      3'd0:    word = {ctx_kind ? TYPE_PATH : TYPE_VERIFY, REPORT_LENGTH, ctx_tag};
      3'd1:    word = ctx_kind ? {ctx_auto, ctx_slot, ctx_hyp, 7'd0, ctx_timing}
                               : {res_verified_reg, ctx_auto, ctx_hyp, ver_code_reg, ver_offset_reg, 3'd0,
                                  refined_timing};
      3'd2:    word = ctx_kind ? {1'b0, strongest_position, path_count, 3'd0, ctx_code}
                               : {12'd0, ver_energy_reg};
      3'd3:    word = ctx_kind ? {spread, ecio} : {9'd0, ver_others_reg};
      3'd4:    word = ctx_kind ? {noise_report, strongest_value} : {10'd0, ctx_group, ecio};
      3'd5:    word = ctx_load_cyc;
      3'd6:    word = stamp;
      default: word = {4'd0, 4'(DESP_PER_GEN), 7'd0, ctx_cap_hc};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dw_valid  <= 1'b0;
      dw_last   <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      dw_valid  <= (state == REPORT);
      dw_last   <= (state == REPORT) && (report_word == 3'd7);
      res_valid <= (state == REPORT) && (report_word == 3'd0);
    end
  end

  // the completion stamp is the cycle in which the header is written
  always_ff @(posedge clk) begin
    if (state == REPORT) begin
      dw_data <= word;
    end
    if (res_valid) begin
      stamp <= cyc;
    end
    if ((state == REPORT) && (report_word == 3'd0)) begin
      res_kind     <= ctx_kind;
      res_verified <= !ctx_kind && res_verified_reg;
      res_auto     <= ctx_auto;
      res_hyp      <= ctx_hyp;
      res_timing   <= ctx_kind ? ctx_timing : refined_timing;
      res_code     <= ctx_kind ? ctx_code : {ctx_group, ver_code_reg, 4'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  one_dwell_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) !dwell_end || (state == IDLE));

endmodule
