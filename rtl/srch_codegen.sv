// ============================================================================
// srch_codegen.sv : downlink scrambling code generator
// ============================================================================

module srch_codegen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [17:0] x_start,
  input  logic [17:0] y_start,
  input  logic [17:0] x_reload,
  input  logic        reload_en,
  input  logic [10:0] reload_chip,
  input  logic        chip_en,
  output logic        code_i,
  output logic        code_q
);

  localparam logic [17:0] X_MASK_Q  = 18'h08050;
  localparam logic [17:0] Y_MASK_Q  = 18'h0FF60;
  localparam logic [17:0] Y_INITIAL = 18'h3FFFF;

  logic [17:0] x_state;
  logic [17:0] y_state;
  logic [17:0] x_step;
  logic [17:0] y_step;
  logic [17:0] x_next;
  logic [17:0] y_next;
  logic [17:0] x_frame;
  logic        reload_armed;
  logic [10:0] chips_to_reload;
  logic        reload_now;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  assign x_step = {x_state[7] ^ x_state[0], x_state[17:1]};
  assign y_step = {y_state[10] ^ y_state[7] ^ y_state[5] ^ y_state[0], y_state[17:1]};

  // the chip after this one starts a new code frame
  assign reload_now = reload_armed && (chips_to_reload == 11'd1);

  always_comb begin
    if (load) begin
      x_next = x_start;
      y_next = y_start;
    end else if (reload_now) begin
      x_next = x_frame;
      y_next = Y_INITIAL;
    end else begin
      x_next = x_step;
      y_next = y_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // The reload state is kept from the load, because the bank load ports may
  // already carry the next dwell's states while this pass runs.
  always_ff @(posedge clk) begin
    if (load) begin
      x_frame <= x_reload;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_armed    <= 1'b0;
      chips_to_reload <= '0;
    end else if (load) begin
      reload_armed    <= reload_en && (reload_chip != 11'd0);
      chips_to_reload <= reload_chip;
    end else if (chip_en) begin
      chips_to_reload <= chips_to_reload - 11'd1;
      if (reload_now) begin
        reload_armed <= 1'b0;
      end
    end
  end

  // state and its code bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state <= '0;
      y_state <= '0;
      code_i  <= 1'b0;
      code_q  <= 1'b0;
    end else if (load || chip_en) begin
      x_state <= x_next;
      y_state <= y_next;
      code_i  <= x_next[0] ^ y_next[0];
      code_q  <= ^{x_next & X_MASK_Q, y_next & Y_MASK_Q};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  load_between_chips: assert property (@(posedge clk) disable iff (!rst_n) !(load && chip_en));

endmodule
