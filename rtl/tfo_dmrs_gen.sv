// ============================================================================
// tfo_dmrs_gen.sv
// DMRS Gold sequence seek and stream
// ============================================================================

module tfo_dmrs_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seek_start,
  input  logic [7:0]  slot,
  input  logic [15:0] n_id,
  input  logic        n_scid,
  input  logic [3:0]  l0,
  input  logic [3:0]  l1,
  input  logic [11:0] n_start,

  input  logic        stream_hold,
  input  logic        stream_load_l1,
  input  logic        stream_step,

  output logic        l0_ready,
  output logic        l1_ready,
  output logic [1:0]  dmrs
);

  // --------------------------------------------------------------------------
  // Jump matrices
  // --------------------------------------------------------------------------

  // Column j of a matrix is the LFSR state reached from the unit state e_j.
  // State bit i holds x(n + i) (3GPP TS 38.211, section 5.2.1).
  function automatic logic [960:0] jump_matrix(input int steps, input bit second);
    logic [960:0] matrix;
    logic [30:0]  state;
    logic         feedback;
    matrix = '0;
    for (int column = 0; column < 31; column++) begin
      state = 31'd1 << column;
      for (int step = 0; step < steps; step++) begin
        if (second) begin
          feedback = state[3] ^ state[2] ^ state[1] ^ state[0];
        end else begin
          feedback = state[3] ^ state[0];
        end
        state = {feedback, state[30:1]};
      end
      matrix[column*31 +: 31] = state;
    end
    return matrix;
  endfunction

  function automatic logic [30:0] jump(input logic [960:0] matrix, input logic [30:0] state);
    logic [30:0] result;
    result = '0;
    for (int column = 0; column < 31; column++) begin
      if (state[column]) begin
        result = result ^ matrix[column*31 +: 31];
      end
    end
    return result;
  endfunction

  localparam logic [960:0] X1_JUMP_1024 = jump_matrix(1024, 1'b0);
  localparam logic [960:0] X1_JUMP_32   = jump_matrix(32, 1'b0);
  localparam logic [960:0] X1_JUMP_4    = jump_matrix(4, 1'b0);
  localparam logic [960:0] X2_JUMP_1024 = jump_matrix(1024, 1'b1);
  localparam logic [960:0] X2_JUMP_32   = jump_matrix(32, 1'b1);
  localparam logic [960:0] X2_JUMP_4    = jump_matrix(4, 1'b1);

  // --------------------------------------------------------------------------
  // Seek
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SEEK_IDLE,
    SEEK_TERM,
    SEEK_LOAD,
    SEEK_JUMP
  } seek_state_t;

  seek_state_t seek_state;
  logic        seek_l1;
  logic        l0_found;
  logic [11:0] symbol_term;
  logic [13:0] seek_quads;
  logic [5:0]  jumps_1024;
  logic [4:0]  jumps_32;
  logic [2:0]  jumps_4;
  logic [30:0] x1_seek;
  logic [30:0] x2_seek;
  logic [30:0] x1_start;
  logic [30:0] x2_start_l0;
  logic [30:0] x2_start_l1;
  logic [13:0] init_product;

  // Nc + 12 N_start steps are 400 + 3 N_start jumps of 4, so jumps of 1024, 32
  // and 4 reach them in at most 85 cycles.
  assign seek_quads   = 14'd400 + {1'b0, n_start, 1'b0} + {2'b00, n_start};
  assign init_product = 14'(symbol_term) * {n_id[12:0], 1'b1};

  // l0_ready follows the stored l0 state by a cycle, which the stream needs to
  // pick it up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seek_state <= SEEK_IDLE;
      seek_l1    <= 1'b0;
      l0_found   <= 1'b0;
      l0_ready   <= 1'b0;
      l1_ready   <= 1'b0;
    end else if (seek_start) begin
      seek_state <= SEEK_TERM;
      seek_l1    <= 1'b0;
      l0_found   <= 1'b0;
      l0_ready   <= 1'b0;
      l1_ready   <= 1'b0;
    end else begin
      l0_ready <= l0_found;
      case (seek_state)
        SEEK_TERM: begin
          seek_state <= SEEK_LOAD;
        end
        SEEK_LOAD: begin
          seek_state <= SEEK_JUMP;
        end
        SEEK_JUMP: begin
          if (jumps_1024 == 6'd0 && jumps_32 == 5'd0 && jumps_4 == 3'd0) begin
            if (seek_l1) begin
              l1_ready   <= 1'b1;
              seek_state <= SEEK_IDLE;
            end else begin
              l0_found   <= 1'b1;
              seek_l1    <= 1'b1;
              seek_state <= SEEK_TERM;
            end
          end
        end
        default: begin
          seek_state <= SEEK_IDLE;
        end
      endcase
    end
  end

  // c_init keeps only the low 14 bits of (14 n_s + l + 1)(2 N_ID + 1) above bit 17,
  // and 14 n_s + l + 1 fits 12 bits for any 8-bit slot field.
  always_ff @(posedge clk) begin
    if (seek_state == SEEK_TERM) begin
      symbol_term <= 12'({slot, 4'd0}) - 12'({slot, 1'b0}) + 12'(seek_l1 ? l1 : l0) + 12'd1;
      jumps_1024  <= seek_quads[13:8];
      jumps_32    <= seek_quads[7:3];
      jumps_4     <= seek_quads[2:0];
    end else if (seek_state == SEEK_LOAD) begin
      x1_seek <= 31'd1;
      x2_seek <= {init_product, n_id, n_scid};
    end else if (seek_state == SEEK_JUMP) begin
      if (jumps_1024 != 6'd0) begin
        x1_seek    <= jump(X1_JUMP_1024, x1_seek);
        x2_seek    <= jump(X2_JUMP_1024, x2_seek);
        jumps_1024 <= jumps_1024 - 6'd1;
      end else if (jumps_32 != 5'd0) begin
        x1_seek  <= jump(X1_JUMP_32, x1_seek);
        x2_seek  <= jump(X2_JUMP_32, x2_seek);
        jumps_32 <= jumps_32 - 5'd1;
      end else if (jumps_4 != 3'd0) begin
        x1_seek <= jump(X1_JUMP_4, x1_seek);
        x2_seek <= jump(X2_JUMP_4, x2_seek);
        jumps_4 <= jumps_4 - 3'd1;
      end else if (seek_l1) begin
        x2_start_l1 <= x2_seek;
      end else begin
        x1_start    <= x1_seek;
        x2_start_l0 <= x2_seek;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream, two bits per even subcarrier
  // --------------------------------------------------------------------------

  logic [30:0] x1_stream;
  logic [30:0] x2_stream;
  logic [1:0]  x1_new;
  logic [1:0]  x2_new;

  assign x1_new[0] = x1_stream[3] ^ x1_stream[0];
  assign x1_new[1] = x1_stream[4] ^ x1_stream[1];
  assign x2_new[0] = x2_stream[3] ^ x2_stream[2] ^ x2_stream[1] ^ x2_stream[0];
  assign x2_new[1] = x2_stream[4] ^ x2_stream[3] ^ x2_stream[2] ^ x2_stream[1];

  always_ff @(posedge clk) begin
    if (stream_hold) begin
      x1_stream <= x1_start;
      x2_stream <= x2_start_l0;
    end else if (stream_load_l1) begin
      x1_stream <= x1_start;
      x2_stream <= x2_start_l1;
    end else if (stream_step) begin
      x1_stream <= {x1_new, x1_stream[30:2]};
      x2_stream <= {x2_new, x2_stream[30:2]};
    end
  end

  assign dmrs = {x1_stream[1] ^ x2_stream[1], x1_stream[0] ^ x2_stream[0]};

endmodule
