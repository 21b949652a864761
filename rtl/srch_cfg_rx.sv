// ============================================================================
// srch_cfg_rx.sv : configuration packet parser and register file
// ============================================================================

module srch_cfg_rx #(
  parameter int DESP_PER_GEN = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        overflow_pulse,
  input  logic        smp_restart,
  input  logic [16:0] hc_next,

  input  logic        job_space,
  input  logic        cap_free,
  input  logic        round_busy,
  input  logic        cap_valid,
  input  logic        slot_inc,
  output logic        cfg_job_claim,

  output logic        cmd_search,
  output logic        cmd_abort,
  output logic        cmd_capture,
  output logic        cmd_verify,
  output logic        cmd_path,
  output logic [15:0] cmd_tag,
  output logic [16:0] cmd_timing,
  output logic [12:0] cmd_code,
  output logic [5:0]  cmd_group,
  output logic [3:0]  cmd_slot,

  output logic [3:0]  psc_slots,
  output logic [3:0]  psc_shift,
  output logic [5:0]  psc_excl,
  output logic [3:0]  ssc_frames,
  output logic [3:0]  ssc_shift,
  output logic [7:0]  ver_thr,
  output logic [2:0]  prf_shift,
  output logic [7:0]  path_thr,
  output logic [7:0]  ps_pre,
  output logic        auto_path,
  output logic [3:0]  slot,

  output logic        cfg_rpt_valid,
  output logic [31:0] cfg_rpt_data,
  output logic        cfg_rpt_last,
  input  logic        cfg_rpt_take,

  output logic        prof_req,
  output logic [3:0]  prof_slot,
  output logic [15:0] prof_tag,
  input  logic        prof_busy
);

  localparam logic [7:0]  OP_WRITE   = 8'h01;
  localparam logic [7:0]  OP_READ    = 8'h02;
  localparam logic [7:0]  OP_SEARCH  = 8'h10;
  localparam logic [7:0]  OP_ABORT   = 8'h11;
  localparam logic [7:0]  OP_CAPTURE = 8'h12;
  localparam logic [7:0]  OP_VERIFY  = 8'h20;
  localparam logic [7:0]  OP_PATH    = 8'h21;
  localparam logic [7:0]  OP_PROFILE = 8'h30;
  localparam logic [16:0] FRAME_LEN  = 17'd76800;

  // what a packet's tlast word takes when it reaches the parser
  localparam logic [2:0] C_NONE    = 3'd0;
  localparam logic [2:0] C_READ    = 3'd1;
  localparam logic [2:0] C_JOB     = 3'd2;
  localparam logic [2:0] C_CAPTURE = 3'd3;
  localparam logic [2:0] C_PROFILE = 3'd4;
  localparam logic [2:0] C_ERROR   = 3'd5;
  localparam logic [2:0] C_SEARCH  = 3'd6;

  localparam logic [2:0] K_OTHER   = 3'd0;
  localparam logic [2:0] K_WRITE   = 3'd1;
  localparam logic [2:0] K_READ    = 3'd2;
  localparam logic [2:0] K_CAPTURE = 3'd3;
  localparam logic [2:0] K_JOB     = 3'd4;
  localparam logic [2:0] K_PROFILE = 3'd5;

  localparam int RESPONSE_DEPTH = 3;

  logic job_dead;

  // A VERIFY or PATH can never be queued while the queue is full and nothing
  // can give it a capture, so it is discarded with error code 7.
  assign job_dead = ~job_space & ~cap_valid & cap_free & ~round_busy;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // s_axis reaches nothing but these registers. They also load a refused word
  // (rx_held), so that its tlast is seen before it is accepted.
  logic        rx_valid;
  logic        rx_held;
  logic [31:0] rx_data;
  logic        rx_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_held  <= 1'b0;
    end else begin
      rx_valid <= s_axis_tvalid & s_axis_tready;
      rx_held  <= s_axis_tvalid & ~s_axis_tready;
    end
  end

  // loaded every cycle, so that s_axis_tvalid drives no enable
  always_ff @(posedge clk) begin
    rx_data <= s_axis_tdata;
    rx_last <= s_axis_tlast;
  end

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Entry 0 is the word at the parser. Three entries are needed because
  // s_axis_tready is set from a count that is two words behind the pins.
  localparam int BUFFER_DEPTH = 3;

  logic [2:0]  buffer_count;
  logic [2:0]  buffer_count_after;
  logic [2:0]  buffer_count_next;
  logic [31:0] buffer_data  [BUFFER_DEPTH];
  logic        buffer_last  [BUFFER_DEPTH];
  logic [2:0]  buffer_class [BUFFER_DEPTH];
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic [2:0]  in_class;
  logic        in_take;
  logic        stall;
  logic        room_next;
  logic [2:0]  rx_class;

  assign in_valid           = (buffer_count != 3'd0);
  assign in_data            = buffer_data[0];
  assign in_last            = buffer_last[0];
  assign in_class           = buffer_class[0];
  assign in_take            = in_valid & ~stall;
  assign buffer_count_after = buffer_count - 3'(in_take);
  assign buffer_count_next  = buffer_count_after + 3'(rx_valid);

  // room for a word accepted now and one in the next cycle
  assign room_next = (buffer_count_next + 3'(s_axis_tready)) <= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  // each word carries the class of its end
  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH - 1; e++) begin
      if (in_take) begin
        buffer_data[e]  <= buffer_data[e + 1];
        buffer_last[e]  <= buffer_last[e + 1];
        buffer_class[e] <= buffer_class[e + 1];
      end
    end
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (rx_valid & (buffer_count_after == 3'(e))) begin
        buffer_data[e]  <= rx_data;
        buffer_last[e]  <= rx_last;
        buffer_class[e] <= rx_class;
      end
    end
  end

  // ==========================================================================
  // Packet tracker
  // ==========================================================================

  // The tracker repeats the parser's checks on the word in the pin registers,
  // so that each packet end is classed by what it takes before it is accepted.
  logic       track_in_packet;
  logic       track_ok;
  logic       track_first;
  logic [7:0] track_left;
  logic [2:0] track_kind;

  logic       next_in_packet;
  logic       next_ok;
  logic       next_first;
  logic [7:0] next_left;
  logic [2:0] next_kind;

  logic [7:0] rx_opcode;
  logic [7:0] rx_length;
  logic [2:0] rx_kind;
  logic       rx_header_ok;
  logic       rx_timing_bad;
  logic       rx_address_bad;
  logic       rx_at_stated;
  logic [6:0] pending_buffer;
  logic       job_dead_at_rx;

  assign rx_opcode      = rx_data[31:24];
  assign rx_length      = rx_data[23:16];
  assign rx_timing_bad  = (rx_data[16:0] >= FRAME_LEN);
  assign rx_at_stated   = (track_left == 8'd1);
  assign rx_address_bad = track_first & (track_kind == K_WRITE)
                        & (({1'b0, rx_data[7:0]} + {1'b0, track_left}) > 9'd17);

  always_comb begin
    rx_kind      = K_OTHER;
    rx_header_ok = 1'b0;
    case (rx_opcode)
      OP_WRITE: begin
        rx_kind      = K_WRITE;
        rx_header_ok = (rx_length >= 8'd2) & (rx_length <= 8'd17);
      end
      OP_READ: begin
        rx_kind      = K_READ;
        rx_header_ok = (rx_length == 8'd1);
      end
      OP_CAPTURE: begin
        rx_kind      = K_CAPTURE;
        rx_header_ok = (rx_length == 8'd1);
      end
      OP_VERIFY: begin
        rx_kind      = K_JOB;
        rx_header_ok = (rx_length == 8'd1);
      end
      OP_PATH: begin
        rx_kind      = K_JOB;
        rx_header_ok = (rx_length == 8'd2);
      end
      OP_PROFILE: begin
        rx_kind      = K_PROFILE;
        rx_header_ok = (rx_length == 8'd1);
      end
      OP_SEARCH, OP_ABORT: begin
        rx_header_ok = (rx_length == 8'd0);
      end
      default: begin
        rx_header_ok = 1'b0;
      end
    endcase
  end

  // A SEARCH or CAPTURE end ahead of a job's end gives the job a way into
  // the queue once it acts, so the job end is then classed as a job that may
  // wait and not as an error.
  assign job_dead_at_rx = job_dead & ~pending_buffer[C_SEARCH] & ~pending_buffer[C_CAPTURE];

  // class of the word in the pin registers and the state after it
  always_comb begin
    rx_class = C_NONE;
    if (~track_in_packet) begin
      next_in_packet = ~rx_last;
      next_ok        = rx_header_ok & (rx_length != 8'd0);
      next_first     = 1'b1;
      next_left      = rx_length;
      next_kind      = rx_kind;
      if (rx_last) begin
        if (rx_header_ok & (rx_opcode == OP_ABORT)) begin
          rx_class = C_NONE;
        end else if (rx_header_ok & (rx_opcode == OP_SEARCH) & ~round_busy & ~pending_buffer[C_SEARCH]) begin
          rx_class = C_SEARCH;
        end else begin
          rx_class = C_ERROR;
        end
      end
    end else begin
      next_in_packet = ~rx_last;
      next_ok        = track_ok & ~rx_address_bad & ~(rx_at_stated & ~rx_last);
      next_first     = 1'b0;
      next_left      = track_left - 8'(track_left != 8'd0);
      next_kind      = track_kind;
      if (rx_last) begin
        if (~track_ok | ~rx_at_stated) begin
          rx_class = C_ERROR;
        end else begin
          case (track_kind)
            K_WRITE: begin
              rx_class = C_NONE;
            end
            K_READ: begin
              rx_class = C_READ;
            end
            K_CAPTURE: begin
              rx_class = rx_timing_bad ? C_ERROR : C_CAPTURE;
            end
            K_JOB: begin
              rx_class = (rx_timing_bad | job_dead_at_rx) ? C_ERROR : C_JOB;
            end
            K_PROFILE: begin
              rx_class = C_PROFILE;
            end
            default: begin
              rx_class = C_ERROR;
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_in_packet <= 1'b0;
      track_ok        <= 1'b0;
      track_first     <= 1'b0;
      track_left      <= '0;
      track_kind      <= K_OTHER;
    end else if (rx_valid) begin
      track_in_packet <= next_in_packet;
      track_ok        <= next_ok;
      track_first     <= next_first;
      track_left      <= next_left;
      track_kind      <= next_kind;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // tready is set a word behind the pins, so the word accepted now and the
  // one after it arrive unseen. They are accepted only if any packet end among
  // them can be taken. Otherwise the next word is refused once, classed in the
  // pin registers and then taken, unless it ends a packet that must wait.
  logic       rx_in_flight;
  logic       peek;
  logic       two_unseen;
  logic [6:0] pending;
  logic [6:0] blocked;
  logic       job_dead_unseen;
  logic [3:0] reports_flight;
  logic [3:0] reports_owed;
  logic [1:0] response_queued;
  logic       seen_in_packet;
  logic       seen_ok;
  logic [7:0] seen_left;
  logic [2:0] seen_kind;
  logic [2:0] first_class;
  logic [2:0] second_class;
  logic       second_any;
  logic       blind_ok;
  logic       peek_ok;

  function automatic logic [2:0] kind_class(input logic [2:0] kind);
    case (kind)
      K_READ:    return C_READ;
      K_CAPTURE: return C_CAPTURE;
      K_JOB:     return C_JOB;
      K_PROFILE: return C_PROFILE;
      default:   return C_NONE;
    endcase
  endfunction

  // a refused word counts as in flight in the cycle that takes it
  assign rx_in_flight = rx_valid | (rx_held & s_axis_tready);
  assign peek         = rx_held & ~s_axis_tready;
  assign two_unseen   = s_axis_tready & ~rx_held;

  // packet ends in the buffer and in flight
  always_comb begin
    pending_buffer = '0;
    reports_flight = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (buffer_count > 3'(e)) begin
        pending_buffer[buffer_class[e]] = 1'b1;
        reports_flight = reports_flight + 4'((buffer_class[e] == C_ERROR) | (buffer_class[e] == C_READ));
      end
    end
    pending = pending_buffer;
    if (rx_in_flight) begin
      pending[rx_class] = 1'b1;
      reports_flight    = reports_flight + 4'((rx_class == C_ERROR) | (rx_class == C_READ));
    end
  end

  assign reports_owed = reports_flight + 4'(response_queued);

  // A READ needs an empty response queue for its snapshot. A job end is an
  // ERROR while the job cannot be queued, unless a SEARCH or CAPTURE end
  // ahead of it can still change that.
  assign job_dead_unseen = job_dead & ~pending[C_SEARCH] & ~pending[C_CAPTURE];

  always_comb begin
    blocked            = '0;
    blocked[C_READ]    = (reports_owed != 4'd0);
    blocked[C_JOB]     = ~job_dead_unseen & (~job_space | pending[C_JOB]);
    blocked[C_CAPTURE] = ~cap_free | pending[C_CAPTURE];
    blocked[C_PROFILE] = prof_busy | pending[C_PROFILE];
    blocked[C_ERROR]   = (reports_owed >= 4'(RESPONSE_DEPTH));
  end

  // packet state that the unseen words follow
  assign seen_in_packet = rx_in_flight ? next_in_packet : track_in_packet;
  assign seen_ok        = rx_in_flight ? next_ok        : track_ok;
  assign seen_left      = rx_in_flight ? next_left      : track_left;
  assign seen_kind      = rx_in_flight ? next_kind      : track_kind;

  // ends that the unseen words can be, a header's next word any one-word payload
  assign first_class  = (seen_in_packet & seen_ok & (seen_left == 8'd1)) ? kind_class(seen_kind) : C_NONE;
  assign second_class = (seen_in_packet & seen_ok & (seen_left == 8'd2)) ? kind_class(seen_kind) : C_NONE;
  assign second_any   = ~seen_in_packet;

  // every unseen word can also end a malformed packet and take a response entry
  assign blind_ok = ((reports_owed + 4'(two_unseen)) < 4'(RESPONSE_DEPTH))
                  & ~blocked[first_class]
                  & ~(two_unseen & (second_any ? (|blocked[C_PROFILE:C_READ]) : blocked[second_class]));
  assign peek_ok  = ~blocked[rx_class];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= room_next & (peek ? peek_ok : blind_ok);
    end
  end

  // ==========================================================================
  // Parser
  // ==========================================================================

  logic        parse_in_packet;
  logic        parse_discard;
  logic [7:0]  parse_opcode;
  logic [7:0]  parse_length;
  logic [15:0] parse_tag;
  logic [7:0]  parse_index;
  logic [2:0]  parse_error;
  logic        parse_field_bad;
  logic [12:0] field_code;
  logic [3:0]  field_slot;
  logic [7:0]  write_addr;

  logic [7:0]  header_opcode;
  logic [7:0]  header_length;
  logic        header_known;
  logic        header_length_ok;
  logic [2:0]  header_error;
  logic        word_timing_bad;
  logic        word_bad;
  logic        at_last_stated;
  logic        is_write_data;

  logic        end_error;
  logic [2:0]  end_code;
  logic        end_exec;
  logic        end_packet;
  logic        start_discard;
  logic [2:0]  discard_code;
  logic        enter_packet;
  logic        exec_ok;
  logic        response_read;
  logic        write_commit;

  assign header_opcode = in_data[31:24];
  assign header_length = in_data[23:16];

  always_comb begin
    header_known     = 1'b1;
    header_length_ok = 1'b0;
    case (header_opcode)
      OP_WRITE: begin
        header_length_ok = (header_length >= 8'd2);
      end
      OP_READ, OP_CAPTURE, OP_VERIFY, OP_PROFILE: begin
        header_length_ok = (header_length == 8'd1);
      end
      OP_SEARCH, OP_ABORT: begin
        header_length_ok = (header_length == 8'd0);
      end
      OP_PATH: begin
        header_length_ok = (header_length == 8'd2);
      end
      default: begin
        header_known = 1'b0;
      end
    endcase
  end

  assign header_error = ~header_known ? 3'd1 : (~header_length_ok ? 3'd2 : 3'd0);

  // field ranges of the payload word now at the parser
  assign word_timing_bad = (in_data[16:0] >= FRAME_LEN);
  assign at_last_stated  = (parse_index == parse_length);
  assign is_write_data   = (parse_opcode == OP_WRITE) & (parse_index >= 8'd2);

  always_comb begin
    word_bad = 1'b0;
    case (parse_opcode)
      OP_WRITE: begin
        if (parse_index == 8'd1) begin
          word_bad = ({1'b0, in_data[7:0]} + {1'b0, parse_length}) > 9'd17;
        end
      end
      OP_READ: begin
        word_bad = (in_data[12:8] == 5'd0) | (in_data[12:8] > 5'd16)
                 | (({1'b0, in_data[7:0]} + {4'd0, in_data[12:8]}) > 9'd16);
      end
      OP_CAPTURE, OP_VERIFY: begin
        word_bad = word_timing_bad;
      end
      OP_PATH: begin
        word_bad = (parse_index == 8'd2) & word_timing_bad;
      end
      default: begin
        word_bad = 1'b0;
      end
    endcase
  end

  // outcome of the word at the parser
  always_comb begin
    end_error     = 1'b0;
    end_code      = 3'd0;
    end_exec      = 1'b0;
    start_discard = 1'b0;
    discard_code  = 3'd0;
    enter_packet  = 1'b0;
    if (~parse_in_packet) begin
      if (in_last) begin
        if (header_error != 3'd0) begin
          end_error = 1'b1;
          end_code  = header_error;
        end else if (header_length != 8'd0) begin
          end_error = 1'b1;
          end_code  = 3'd3;
        end else if ((header_opcode == OP_SEARCH) & round_busy) begin
          end_error = 1'b1;
          end_code  = 3'd6;
        end else begin
          end_exec = 1'b1;
        end
      end else if (header_error != 3'd0) begin
        start_discard = 1'b1;
        discard_code  = header_error;
      end else if (header_length == 8'd0) begin
        start_discard = 1'b1;
        discard_code  = 3'd4;
      end else begin
        enter_packet = 1'b1;
      end
    end else if (parse_discard) begin
      if (in_last) begin
        end_error = 1'b1;
        end_code  = parse_error;
      end
    end else if (in_last & ~at_last_stated) begin
      end_error = 1'b1;
      end_code  = 3'd3;
    end else if (~in_last & at_last_stated) begin
      start_discard = 1'b1;
      discard_code  = 3'd4;
    end else if (in_last) begin
      if (parse_field_bad | word_bad) begin
        end_error = 1'b1;
        end_code  = 3'd5;
      end else if (((parse_opcode == OP_VERIFY) | (parse_opcode == OP_PATH)) & job_dead) begin
        end_error = 1'b1;
        end_code  = 3'd7;
      end else begin
        end_exec = 1'b1;
      end
    end
  end

  assign end_packet = end_error | end_exec;

  // actions that wait hold the word at the parser
  always_comb begin
    exec_ok = 1'b1;
    case (parse_in_packet ? parse_opcode : header_opcode)
      OP_READ: begin
        exec_ok = (response_queued == 2'd0);
      end
      // An accepted CAPTURE found no capture pending or running, so only a
      // round can have claimed the capture since. The host capture is then
      // pending behind the round's, and the parser never waits.
      OP_CAPTURE: begin
        exec_ok = 1'b1;
      end
      OP_VERIFY, OP_PATH: begin
        exec_ok = job_space;
      end
      OP_PROFILE: begin
        exec_ok = ~prof_busy;
      end
      default: begin
        exec_ok = 1'b1;
      end
    endcase
  end

  assign stall = in_valid & ((end_error & (response_queued == 2'(RESPONSE_DEPTH))) | (end_exec & ~exec_ok));

  assign cmd_search    = in_take & end_exec & ~parse_in_packet & (header_opcode == OP_SEARCH);
  assign cmd_abort     = in_take & end_exec & ~parse_in_packet & (header_opcode == OP_ABORT);
  assign cmd_capture   = in_take & end_exec & parse_in_packet & (parse_opcode == OP_CAPTURE);
  assign cmd_verify    = in_take & end_exec & parse_in_packet & (parse_opcode == OP_VERIFY);
  assign cmd_path      = in_take & end_exec & parse_in_packet & (parse_opcode == OP_PATH);
  assign prof_req      = in_take & end_exec & parse_in_packet & (parse_opcode == OP_PROFILE);
  assign response_read = in_take & end_exec & parse_in_packet & (parse_opcode == OP_READ);
  assign write_commit  = in_take & end_exec & parse_in_packet & (parse_opcode == OP_WRITE);

  // timing in bits 16:0 of the last word of CAPTURE, VERIFY and PATH
  assign cmd_tag    = parse_in_packet ? parse_tag : in_data[15:0];
  assign cmd_timing = in_data[16:0];
  assign cmd_group  = in_data[22:17];
  assign cmd_code   = field_code;
  assign cmd_slot   = field_slot;
  assign prof_slot  = in_data[3:0];
  assign prof_tag   = parse_tag;

  // From the cycle before a job's last word can be accepted until it is
  // queued, so that the search round leaves the last entry to it. Behind a
  // header that word can be any packet's second word.
  assign cfg_job_claim = (first_class == C_JOB)
                       | (two_unseen & ((second_class == C_JOB) | (second_any & round_busy)))
                       | (peek & (rx_class == C_JOB))
                       | pending[C_JOB];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_in_packet <= 1'b0;
      parse_discard   <= 1'b0;
      parse_opcode    <= '0;
      parse_length    <= '0;
      parse_tag       <= '0;
      parse_index     <= '0;
      parse_error     <= '0;
      parse_field_bad <= 1'b0;
      field_code      <= '0;
      field_slot      <= '0;
      write_addr      <= '0;
    end else if (in_take) begin
      if (~parse_in_packet) begin
        parse_opcode    <= header_opcode;
        parse_length    <= header_length;
        parse_tag       <= in_data[15:0];
        parse_index     <= 8'd1;
        parse_field_bad <= (header_opcode == OP_WRITE) & (header_length > 8'd17);
      end else begin
        parse_index     <= parse_index + 8'd1;
        parse_field_bad <= parse_field_bad | word_bad;
        if ((parse_opcode == OP_PATH) & (parse_index == 8'd1)) begin
          field_code <= in_data[12:0];
          field_slot <= in_data[19:16];
        end
        if ((parse_opcode == OP_WRITE) & (parse_index == 8'd1)) begin
          write_addr <= in_data[7:0];
        end else if (is_write_data) begin
          write_addr <= write_addr + 8'd1;
        end
      end

      if (end_packet) begin
        parse_in_packet <= 1'b0;
        parse_discard   <= 1'b0;
      end else if (start_discard) begin
        parse_in_packet <= 1'b1;
        parse_discard   <= 1'b1;
        parse_error     <= discard_code;
      end else if (enter_packet) begin
        parse_in_packet <= 1'b1;
        parse_discard   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [13:0] stage_psc;
  logic [7:0]  stage_ssc;
  logic [7:0]  stage_ver;
  logic [19:0] stage_path;
  logic [1:0]  stage_clear;
  logic [3:0]  stage_slot;
  logic [7:2]  stage_written;
  logic        commit;
  logic        stage_write;
  logic        restart_seen;
  logic        restart_rise;
  logic        overflow_flag;
  logic        restart_flag;
  logic [3:0]  status_bits;
  logic [3:0]  write_slots;
  logic [3:0]  write_frames;

  assign stage_write  = in_take & parse_in_packet & ~parse_discard & is_write_data & (write_addr[7:4] == 4'd0);
  assign restart_rise = smp_restart & ~restart_seen;
  assign status_bits  = {cap_valid, round_busy, restart_flag, overflow_flag};
  assign write_slots  = (in_data[3:0] == 4'd0) ? 4'd1 : in_data[3:0];
  assign write_frames = (in_data[3:0] == 4'd0) ? 4'd1 : ((in_data[3:0] > 4'd8) ? 4'd8 : in_data[3:0]);

  // staging, so that a WRITE that fails changes nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_psc     <= '0;
      stage_ssc     <= '0;
      stage_ver     <= '0;
      stage_path    <= '0;
      stage_clear   <= '0;
      stage_slot    <= '0;
      stage_written <= '0;
      commit        <= 1'b0;
    end else begin
      commit <= write_commit;
      if (in_take & ~parse_in_packet) begin
        stage_written <= '0;
      end else if (stage_write) begin
        case (write_addr[3:0])
          4'h2: begin
            stage_psc        <= {in_data[21:16], in_data[11:8], write_slots};
            stage_written[2] <= 1'b1;
          end
          4'h3: begin
            stage_ssc        <= {in_data[11:8], write_frames};
            stage_written[3] <= 1'b1;
          end
          4'h4: begin
            stage_ver        <= in_data[7:0];
            stage_written[4] <= 1'b1;
          end
          4'h5: begin
            stage_path       <= {in_data[31], in_data[23:16], in_data[15:8], in_data[2:0]};
            stage_written[5] <= 1'b1;
          end
          4'h6: begin
            stage_clear      <= in_data[1:0];
            stage_written[6] <= 1'b1;
          end
          4'h7: begin
            stage_slot       <= in_data[3:0];
            stage_written[7] <= 1'b1;
          end
          default: begin
            stage_written <= stage_written;
          end
        endcase
      end
    end
  end

  // live registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psc_slots     <= 4'd1;
      psc_shift     <= 4'd6;
      psc_excl      <= 6'd16;
      ssc_frames    <= 4'd1;
      ssc_shift     <= 4'd7;
      ver_thr       <= 8'h40;
      prf_shift     <= 3'd4;
      path_thr      <= 8'h60;
      ps_pre        <= 8'h20;
      auto_path     <= 1'b1;
      slot          <= 4'd0;
      overflow_flag <= 1'b0;
      restart_flag  <= 1'b0;
      restart_seen  <= 1'b0;
    end else begin
      restart_seen <= smp_restart;

      if (commit & stage_written[2]) begin
        psc_slots <= stage_psc[3:0];
        psc_shift <= stage_psc[7:4];
        psc_excl  <= stage_psc[13:8];
      end
      if (commit & stage_written[3]) begin
        ssc_frames <= stage_ssc[3:0];
        ssc_shift  <= stage_ssc[7:4];
      end
      if (commit & stage_written[4]) begin
        ver_thr <= stage_ver;
      end
      if (commit & stage_written[5]) begin
        prf_shift <= stage_path[2:0];
        path_thr  <= stage_path[10:3];
        ps_pre    <= stage_path[18:11];
        auto_path <= stage_path[19];
      end

      // a host write wins over the automatic increment
      if (commit & stage_written[7]) begin
        slot <= stage_slot;
      end else if (slot_inc) begin
        slot <= slot + 4'd1;
      end

      // a flag raised in the cycle of its clear stays set
      if (overflow_pulse) begin
        overflow_flag <= 1'b1;
      end else if (commit & stage_written[6] & stage_clear[0]) begin
        overflow_flag <= 1'b0;
      end
      if (restart_rise) begin
        restart_flag <= 1'b1;
      end else if (commit & stage_written[6] & stage_clear[1]) begin
        restart_flag <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read snapshot
  // ==========================================================================

  logic        snapshot_gclk;
  logic [13:0] snapshot_psc;
  logic [7:0]  snapshot_ssc;
  logic [7:0]  snapshot_ver;
  logic [19:0] snapshot_path;
  logic [3:0]  snapshot_status;
  logic [3:0]  snapshot_slot;
  logic [16:0] snapshot_time;

  srch_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (response_read),
    .test_enable (scan_en),
    .gated_clk   (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snapshot_psc    <= {psc_excl, psc_shift, psc_slots};
    snapshot_ssc    <= {ssc_shift, ssc_frames};
    snapshot_ver    <= ver_thr;
    snapshot_path   <= {auto_path, ps_pre, path_thr, prf_shift};
    snapshot_status <= status_bits;
    snapshot_slot   <= slot;
    snapshot_time   <= hc_next;
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic        response_valid;
  logic        response_error;
  logic [15:0] response_tag;
  logic [2:0]  response_code;
  logic [7:0]  response_opcode;
  logic [3:0]  response_addr;
  logic [4:0]  response_count;
  logic        response_pop;
  logic [1:0]  response_slot;
  logic [15:0] spare_tag    [RESPONSE_DEPTH - 1];
  logic [2:0]  spare_code   [RESPONSE_DEPTH - 1];
  logic [7:0]  spare_opcode [RESPONSE_DEPTH - 1];
  logic [15:0] error_tag;
  logic [7:0]  error_opcode;
  logic        status_pending;
  logic [4:0]  out_index;
  logic        out_status_q;
  logic        out_status;
  logic [4:0]  out_length;
  logic [3:0]  read_addr;
  logic [31:0] read_word;

  // Entry 0 is sent next. Entries behind it hold ERROR reports only, because
  // a READ waits for an empty queue, which its single snapshot needs.
  assign response_valid = (response_queued != 2'd0);
  assign response_pop   = cfg_rpt_take & cfg_rpt_last & ~out_status;
  assign response_slot  = response_queued - 2'(response_pop);
  assign error_tag      = parse_in_packet ? parse_tag : in_data[15:0];
  assign error_opcode   = parse_in_packet ? parse_opcode : header_opcode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_queued <= '0;
      response_error  <= 1'b0;
      response_tag    <= '0;
      response_code   <= '0;
      response_opcode <= '0;
      response_addr   <= '0;
      response_count  <= '0;
      for (int e = 0; e < RESPONSE_DEPTH - 1; e++) begin
        spare_tag[e]    <= '0;
        spare_code[e]   <= '0;
        spare_opcode[e] <= '0;
      end
    end else begin
      response_queued <= response_slot + 2'((in_take & end_error) | response_read);

      // move up behind the entry sent
      if (response_pop) begin
        response_error  <= 1'b1;
        response_tag    <= spare_tag[0];
        response_code   <= spare_code[0];
        response_opcode <= spare_opcode[0];
        for (int e = 0; e < RESPONSE_DEPTH - 2; e++) begin
          spare_tag[e]    <= spare_tag[e + 1];
          spare_code[e]   <= spare_code[e + 1];
          spare_opcode[e] <= spare_opcode[e + 1];
        end
      end

      if (in_take & end_error) begin
        if (response_slot == 2'd0) begin
          response_error  <= 1'b1;
          response_tag    <= error_tag;
          response_code   <= end_code;
          response_opcode <= error_opcode;
        end
        for (int e = 0; e < RESPONSE_DEPTH - 1; e++) begin
          if (response_slot == 2'(e + 1)) begin
            spare_tag[e]    <= error_tag;
            spare_code[e]   <= end_code;
            spare_opcode[e] <= error_opcode;
          end
        end
      end else if (response_read) begin
        response_error <= 1'b0;
        response_tag   <= parse_tag;
        response_addr  <= in_data[3:0];
        response_count <= in_data[12:8];
      end
    end
  end

  assign out_status = (out_index == 5'd0) ? status_pending : out_status_q;
  assign out_length = (out_status | response_error) ? 5'd1 : response_count;
  assign read_addr  = response_addr + 4'(out_index - 5'd1);

  always_comb begin
    case (read_addr)
      4'h0: begin
        read_word = 32'h53524348;
      end
      4'h1: begin
        read_word = {24'd0, 8'(DESP_PER_GEN)};
      end
      4'h2: begin
        read_word = {10'd0, snapshot_psc[13:8], 4'd0, snapshot_psc[7:4], 4'd0, snapshot_psc[3:0]};
      end
      4'h3: begin
        read_word = {20'd0, snapshot_ssc[7:4], 4'd0, snapshot_ssc[3:0]};
      end
      4'h4: begin
        read_word = {24'd0, snapshot_ver};
      end
      4'h5: begin
        read_word = {snapshot_path[19], 7'd0, snapshot_path[18:11], snapshot_path[10:3], 5'd0, snapshot_path[2:0]};
      end
      4'h6: begin
        read_word = {28'd0, snapshot_status};
      end
      4'h7: begin
        read_word = {28'd0, snapshot_slot};
      end
      4'h8: begin
        read_word = {15'd0, snapshot_time};
      end
      default: begin
        read_word = 32'd0;
      end
    endcase
  end

  always_comb begin
    if (out_index == 5'd0) begin
      if (out_status) begin
        cfg_rpt_data = {8'h83, 8'd1, 16'd0};
      end else if (response_error) begin
        cfg_rpt_data = {8'h82, 8'd1, response_tag};
      end else begin
        cfg_rpt_data = {8'h81, 3'd0, response_count, response_tag};
      end
    end else if (out_status) begin
      cfg_rpt_data = {28'd0, status_bits};
    end else if (response_error) begin
      cfg_rpt_data = {16'd0, response_opcode, 5'd0, response_code};
    end else begin
      cfg_rpt_data = read_word;
    end
  end

  assign cfg_rpt_valid = status_pending | response_valid;
  assign cfg_rpt_last  = (out_index == out_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      out_index      <= '0;
      out_status_q   <= 1'b0;
    end else begin
      if (restart_rise) begin
        status_pending <= 1'b1;
      end else if (cfg_rpt_take & cfg_rpt_last & out_status) begin
        status_pending <= 1'b0;
      end

      if (cfg_rpt_take) begin
        out_index <= cfg_rpt_last ? 5'd0 : out_index + 5'd1;
        if (out_index == 5'd0) begin
          out_status_q <= status_pending;
        end
      end
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  no_accept_when_full: assert property (@(posedge clk) disable iff (!rst_n)
                                        !(rx_valid & ~in_take & (buffer_count == 3'(BUFFER_DEPTH))));
  ready_with_room:     assert property (@(posedge clk) disable iff (!rst_n)
                                        !(s_axis_tready & ((buffer_count + 3'(rx_valid)) > 3'd2)));

  parser_never_waits:  assert property (@(posedge clk) disable iff (!rst_n) !stall);

endmodule
