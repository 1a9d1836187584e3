// ============================================================================
// tfo_phase_gen.sv
// Pass-2 correction phase per subcarrier
// ============================================================================

module tfo_phase_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass2_mode,
  input  logic [3:0]  l0,
  input  logic        fetch_en,
  input  logic [5:0]  fetch_user,
  input  logic [3:0]  fetch_sym,
  input  logic        fetch_capture,
  input  logic        fetch_multiply,
  input  logic        fetch_finish,

  output logic        prm_rd_en,
  output logic [5:0]  prm_rd_user,
  input  logic [19:0] prm_t20,
  input  logic [19:0] prm_c20,

  input  logic        advance,
  input  logic        step,
  input  logic        phase_valid,
  output logic [15:0] phase
);

  // --------------------------------------------------------------------------
  // Prefetch of the next user
  // --------------------------------------------------------------------------

  logic [4:0]  offset;
  logic [3:0]  offset_size;
  logic        offset_negative;
  logic [19:0] fetched_t20;
  logic [19:0] fetched_c20;
  logic [19:0] next_t20;
  logic [19:0] symbol_product;
  logic        product_negative;
  logic [19:0] next_start;

  assign prm_rd_en   = fetch_en & pass2_mode;
  assign prm_rd_user = fetch_user;

  // symbol offset l - l0, from -12 to 15, as sign and size
  assign offset = 5'(fetch_sym) - 5'(l0);

  always_ff @(posedge clk) begin
    if (fetch_en) begin
      offset_negative <= offset[4];
      offset_size     <= offset[4] ? 4'(-offset) : offset[3:0];
    end
    if (fetch_capture) begin
      fetched_t20 <= prm_t20;
      fetched_c20 <= prm_c20;
    end
    if (fetch_multiply) begin
      next_t20         <= fetched_t20;
      symbol_product   <= fetched_c20 * 20'(offset_size);
      product_negative <= offset_negative;
    end
  end

  // The start value carries the +8 of the rounding to phi16.
  always_ff @(posedge clk) begin
    if (fetch_finish) begin
      if (product_negative) begin
        next_start <= 20'd8 + symbol_product;
      end else begin
        next_start <= 20'd8 - symbol_product;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase accumulator of the current user
  // --------------------------------------------------------------------------

  logic [19:0] user_t20;
  logic [19:0] accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_t20    <= 20'd0;
      accumulator <= 20'd0;
    end else if (advance) begin
      user_t20    <= next_t20;
      accumulator <= next_start;
    end else if (step) begin
      accumulator <= accumulator - user_t20;
    end
  end

  assign phase = phase_valid ? accumulator[19:4] : 16'd0;

endmodule
