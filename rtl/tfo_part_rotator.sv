// ----------------------------------------------------------------
// tfo_part_rotator.sv   CORDIC rotation of pass-2 REs, all lanes
// ----------------------------------------------------------------
module tfo_part_rotator #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   adv,

  // beat in the input register
  input  logic                   in_valid,
  input  logic                   in_sop,
  input  logic                   in_eop,
  input  logic [15:0]            in_phase,
  input  logic [LANES*32-1:0]    in_data,

  // corrected beat
  output logic                   out_valid,
  output logic                   out_sop,
  output logic                   out_eop,
  output logic [LANES*32-1:0]    out_data
);

  // atan(2^-i) in a 20-bit binary angle
  localparam logic signed [19:0] ATAN [16] = '{
    20'sd131072, 20'sd77376, 20'sd40884, 20'sd20753,
    20'sd10417,  20'sd5213,  20'sd2607,  20'sd1304,
    20'sd652,    20'sd326,   20'sd163,   20'sd81,
    20'sd41,     20'sd20,    20'sd10,    20'sd5
  };

  // Stages: 0 pre-rotation and micro-rotation 0, 1 to 7 two micro-rotations
  // each, 8 micro-rotation 15 and the gain terms, 9 gain sum and output. The
  // gain product is split over the last two stages to keep both under one
  // cycle, so the pre-rotation stage takes micro-rotation 0.
  localparam int STAGES = 10;

  function automatic logic signed [19:0] turn(input logic signed [19:0] angle, input logic dir, input logic [3:0] i);
    return angle + (dir ? -ATAN[i] : ATAN[i]);
  endfunction

  // ----------------------------------------------------------------
  // Beat tags
  // ----------------------------------------------------------------
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] sop_pipe;
  logic [STAGES-1:0] eop_pipe;
  logic [STAGES-1:0] load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      sop_pipe   <= '0;
      eop_pipe   <= '0;
    end else if (adv) begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
      sop_pipe   <= {sop_pipe[STAGES-2:0], in_sop};
      eop_pipe   <= {eop_pipe[STAGES-2:0], in_eop};
    end
  end

  assign load      = {STAGES{adv}} & {valid_pipe[STAGES-2:0], in_valid};
  assign out_valid = valid_pipe[STAGES-1];
  assign out_sop   = sop_pipe[STAGES-1];
  assign out_eop   = eop_pipe[STAGES-1];

  // ----------------------------------------------------------------
  // Rotation directions, one stage ahead of the data
  // ----------------------------------------------------------------
  // Stage k holds the directions of micro-rotations 2k+1 and 2k+2 and the
  // angle left before micro-rotation 2k+2.
  logic               quad;
  logic [1:0]         dir   [7];
  logic               dir_15;
  logic signed [19:0] angle [7];
  logic               dir_0;
  logic signed [19:0] angle_0;
  logic signed [19:0] angle_1;
  logic signed [19:0] angle_2;

  // phi16 + 2^15 in quadrants 1 and 2, then z = phi * 16
  assign quad    = in_phase[15] ^ in_phase[14];
  assign angle_0 = {in_phase[14], in_phase[14:0], 4'd0};
  assign dir_0   = ~angle_0[19];
  assign angle_1 = turn(angle_0, dir_0, 4'd0);
  assign angle_2 = turn(angle_1, ~angle_1[19], 4'd1);

  always_ff @(posedge clk) begin
    if (load[0]) begin
      dir[0]   <= {~angle_2[19], ~angle_1[19]};
      angle[0] <= angle_2;
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_dir
    logic signed [19:0] angle_a;
    logic signed [19:0] angle_b;

    assign angle_a = turn(angle[k], dir[k][1], 4'(2*k+2));
    assign angle_b = turn(angle_a, ~angle_a[19], 4'(2*k+3));

    always_ff @(posedge clk) begin
      if (load[k+1]) begin
        dir[k+1]   <= {~angle_b[19], ~angle_a[19]};
        angle[k+1] <= angle_b;
      end
    end
  end

  // only the direction of micro-rotation 15 is left, z14 -/+ A14 >= 0
  logic dir_15_next;

  assign dir_15_next = dir[6][1] ? angle[6] >= ATAN[14] : angle[6] >= -ATAN[14];

  always_ff @(posedge clk) begin
    if (load[7])
      dir_15 <= dir_15_next;
  end

  // ----------------------------------------------------------------
  // Data path per lane
  // ----------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [19:0] x     [8];
    logic signed [19:0] y     [8];
    logic signed [19:0] x_in;
    logic signed [19:0] y_in;
    logic signed [19:0] x_pre;
    logic signed [19:0] y_pre;
    logic signed [22:0] x_times5;
    logic signed [23:0] x_times9;
    logic signed [21:0] x_times3;
    logic signed [22:0] y_times5;
    logic signed [23:0] y_times9;
    logic signed [21:0] y_times3;
    logic signed [15:0] out_i;
    logic signed [15:0] out_q;

    // pre-rotation by pi in quadrants 1 and 2, two guard bits, micro-rotation 0
    assign x_in  = 20'(signed'(in_data[32*lane +: 16])) <<< 2;
    assign y_in  = 20'(signed'(in_data[32*lane+16 +: 16])) <<< 2;
    assign x_pre = quad ? -x_in : x_in;
    assign y_pre = quad ? -y_in : y_in;

    always_ff @(posedge clk) begin
      if (load[0]) begin
        x[0] <= dir_0 ? x_pre - y_pre : x_pre + y_pre;
        y[0] <= dir_0 ? y_pre + x_pre : y_pre - x_pre;
      end
    end

    // micro-rotations 2k+1 and 2k+2
    for (genvar k = 0; k < 7; k++) begin : g_micro
      logic               sub_a;
      logic               sub_b;
      logic               add_a;
      logic               add_b;
      logic signed [19:0] x_a;
      logic signed [19:0] y_a;
      logic signed [19:0] x_shift_a;
      logic signed [19:0] y_shift_a;
      logic signed [19:0] x_shift_b;
      logic signed [19:0] y_shift_b;

      // x -/+ (y >>> i) as x + (t ^ d) + d, one adder with the direction as carry
      assign sub_a     = dir[k][0];
      assign sub_b     = dir[k][1];
      assign add_a     = ~dir[k][0];
      assign add_b     = ~dir[k][1];
      assign x_shift_a = x[k] >>> (2*k+1);
      assign y_shift_a = y[k] >>> (2*k+1);
      assign x_a       = x[k] + (y_shift_a ^ {20{sub_a}}) + 20'(sub_a);
      assign y_a       = y[k] + (x_shift_a ^ {20{add_a}}) + 20'(add_a);
      assign x_shift_b = x_a >>> (2*k+2);
      assign y_shift_b = y_a >>> (2*k+2);

      always_ff @(posedge clk) begin
        if (load[k+1]) begin
          x[k+1] <= x_a + (y_shift_b ^ {20{sub_b}}) + 20'(sub_b);
          y[k+1] <= y_a + (x_shift_b ^ {20{add_b}}) + 20'(add_b);
        end
      end
    end

    // micro-rotation 15 and the gain terms: 19898 = 5 * 2^12 - 9 * 2^6 - 3 * 2
    // x16 = x + step_x, so k x16 = k x + k step_x as one sum of four terms
    logic signed [5:0] step_x;
    logic signed [5:0] step_y;

    assign step_x = dir_15 ? -6'(y[7] >>> 15) : 6'(y[7] >>> 15);
    assign step_y = dir_15 ? 6'(x[7] >>> 15) : -6'(x[7] >>> 15);

    always_ff @(posedge clk) begin
      if (load[8]) begin
        x_times5 <= 23'(x[7]) + (23'(x[7]) <<< 2) + 23'(step_x) + (23'(step_x) <<< 2);
        x_times9 <= 24'(x[7]) + (24'(x[7]) <<< 3) + 24'(step_x) + (24'(step_x) <<< 3);
        x_times3 <= 22'(x[7]) + (22'(x[7]) <<< 1) + 22'(step_x) + (22'(step_x) <<< 1);
        y_times5 <= 23'(y[7]) + (23'(y[7]) <<< 2) + 23'(step_y) + (23'(step_y) <<< 2);
        y_times9 <= 24'(y[7]) + (24'(y[7]) <<< 3) + 24'(step_y) + (24'(step_y) <<< 3);
        y_times3 <= 22'(y[7]) + (22'(y[7]) <<< 1) + 22'(step_y) + (22'(step_y) <<< 1);
      end
    end

    // gain, rnd(., 17), sat16
    logic signed [36:0] gain_x;
    logic signed [36:0] gain_y;
    logic signed [19:0] round_x;
    logic signed [19:0] round_y;

    assign gain_x  = (37'(x_times5) <<< 12) - (37'(x_times9) <<< 6) - (37'(x_times3) <<< 1) + 37'sd65536;
    assign gain_y  = (37'(y_times5) <<< 12) - (37'(y_times9) <<< 6) - (37'(y_times3) <<< 1) + 37'sd65536;
    assign round_x = 20'(gain_x >>> 17);
    assign round_y = 20'(gain_y >>> 17);

    always_ff @(posedge clk) begin
      if (load[9]) begin
        if (round_x > 20'sd32767)
          out_i <= 16'sh7fff;
        else if (round_x < -20'sd32768)
          out_i <= 16'sh8000;
        else
          out_i <= round_x[15:0];

        if (round_y > 20'sd32767)
          out_q <= 16'sh7fff;
        else if (round_y < -20'sd32768)
          out_q <= 16'sh8000;
        else
          out_q <= round_y[15:0];
      end
    end

    assign out_data[32*lane +: 32] = {out_q, out_i};
  end

endmodule
