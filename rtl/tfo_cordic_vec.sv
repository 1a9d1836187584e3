// ============================================================================
// tfo_cordic_vec.sv
// Iterative vectoring CORDIC, angle of a 36-bit pair
// ============================================================================

module tfo_cordic_vec (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] in_i,
  input  logic [35:0] in_q,
  output logic        out_valid,
  output logic [19:0] theta20,
  output logic [15:0] theta16,
  output logic [35:0] magnitude_i,
  output logic [35:0] magnitude_q
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic       sample_valid;
  logic       magnitude_valid;
  logic       shift_valid;
  logic       short_valid;
  logic       iterating;
  logic       adding;
  logic [3:0] iteration;
  logic       fixup_valid;
  logic       angle_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sample_valid    <= 1'b0;
      magnitude_valid <= 1'b0;
      shift_valid     <= 1'b0;
      short_valid     <= 1'b0;
      iterating       <= 1'b0;
      adding          <= 1'b0;
      iteration       <= '0;
      fixup_valid     <= 1'b0;
      angle_valid     <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      sample_valid    <= start;
      magnitude_valid <= sample_valid;
      shift_valid     <= magnitude_valid;
      short_valid     <= shift_valid;
      if (short_valid) begin
        iterating <= 1'b1;
        adding    <= 1'b0;
        iteration <= '0;
      end else if (iterating) begin
        adding <= !adding;
        if (adding) begin
          iterating <= (iteration != 4'd15);
          iteration <= iteration + 4'd1;
        end
      end
      fixup_valid     <= iterating && adding && (iteration == 4'd15);
      angle_valid     <= fixup_valid;
      out_valid       <= angle_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  logic signed [35:0] sample_i;
  logic signed [35:0] sample_q;

  always_ff @(posedge core_clk) begin
    if (start) begin
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // Magnitudes
  always_ff @(posedge core_clk) begin
    if (sample_valid) begin
      magnitude_i <= sample_i[35] ? 36'(-sample_i) : sample_i;
      magnitude_q <= sample_q[35] ? 36'(-sample_q) : sample_q;
    end
  end

  // Shift that leaves at most 22 magnitude bits
  logic [35:0] magnitude_any;
  logic [3:0]  norm_shift_next;
  logic [3:0]  norm_shift;
  logic        zero;

  assign magnitude_any = magnitude_i | magnitude_q;

  always_comb begin
    norm_shift_next = '0;
    for (int b = 22; b < 36; b++) begin
      if (magnitude_any[b]) begin
        norm_shift_next = 4'(b - 21);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (magnitude_valid) begin
      norm_shift <= norm_shift_next;
      zero       <= (magnitude_any == '0);
    end
  end

  // Shifted pair, 23 bits of signed range
  logic signed [23:0] short_i;
  logic signed [23:0] short_q;

  always_ff @(posedge core_clk) begin
    if (shift_valid) begin
      short_i <= 24'(sample_i >>> norm_shift);
      short_q <= 24'(sample_q >>> norm_shift);
    end
  end

  // --------------------------------------------------------------------------
  // Micro-rotations
  // --------------------------------------------------------------------------

  // Each micro-rotation takes two cycles, a shift and an add, so that the
  // shifter and the adder do not share one cycle.
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic        [19:0] z;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic        [19:0] step_angle;
  logic        [19:0] step_angle_next;
  logic               up;
  logic               negative;

  // round(atan(2^-i) * 2^20 / (2 * pi))
  always_comb begin
    case (iteration)
      4'd0:    step_angle_next = 20'd131072;
      4'd1:    step_angle_next = 20'd77376;
      4'd2:    step_angle_next = 20'd40884;
      4'd3:    step_angle_next = 20'd20753;
      4'd4:    step_angle_next = 20'd10417;
      4'd5:    step_angle_next = 20'd5213;
      4'd6:    step_angle_next = 20'd2607;
      4'd7:    step_angle_next = 20'd1304;
      4'd8:    step_angle_next = 20'd652;
      4'd9:    step_angle_next = 20'd326;
      4'd10:   step_angle_next = 20'd163;
      4'd11:   step_angle_next = 20'd81;
      4'd12:   step_angle_next = 20'd41;
      4'd13:   step_angle_next = 20'd20;
      4'd14:   step_angle_next = 20'd10;
      default: step_angle_next = 20'd5;
    endcase
  end

  // Shift
  always_ff @(posedge core_clk) begin
    if (iterating && !adding) begin
      x_shifted  <= x >>> iteration;
      y_shifted  <= y >>> iteration;
      step_angle <= step_angle_next;
      up         <= !y[25];
    end
  end

  // Add
  always_ff @(posedge core_clk) begin
    if (short_valid) begin
      x        <= short_i[23] ? 26'(-short_i) : 26'(short_i);
      y        <= 26'(short_q);
      z        <= '0;
      negative <= short_i[23];
    end else if (iterating && adding) begin
      if (up) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant fix-up and rounding
  // --------------------------------------------------------------------------

  logic [19:0] angle;

  always_ff @(posedge core_clk) begin
    if (fixup_valid) begin
      if (zero) begin
        angle <= '0;
      end else if (negative) begin
        angle <= 20'h80000 - z;
      end else begin
        angle <= z;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (angle_valid) begin
      theta20 <= angle;
      theta16 <= 16'((angle + 20'd8) >> 4);
    end
  end

endmodule
