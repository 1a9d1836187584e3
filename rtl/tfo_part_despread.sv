// ----------------------------------------------------------------
// tfo_part_despread.sv   DMRS despreading of pass-1 REs per lane
// ----------------------------------------------------------------
module tfo_part_despread #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   load,
  input  logic [LANES*32-1:0]    re,
  input  logic [1:0]             dmrs,
  output logic [LANES-1:0][17:0] z_i,
  output logic [LANES-1:0][17:0] z_q
);

  // z = y * (a - jb) with a = 1 - 2 c0 and b = 1 - 2 c1. The sum needs 18 bits,
  // because yI = yQ = -32768 with c0 = c1 = 1 gives zI = 65536.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;
    logic signed [17:0] a_y_i;
    logic signed [17:0] a_y_q;
    logic signed [17:0] b_y_i;
    logic signed [17:0] b_y_q;

    assign y_i   = 18'(signed'(re[32*lane +: 16]));
    assign y_q   = 18'(signed'(re[32*lane+16 +: 16]));
    assign a_y_i = dmrs[0] ? -y_i : y_i;
    assign a_y_q = dmrs[0] ? -y_q : y_q;
    assign b_y_i = dmrs[1] ? -y_i : y_i;
    assign b_y_q = dmrs[1] ? -y_q : y_q;

    always_ff @(posedge clk) begin
      if (load) begin
        z_i[lane] <= a_y_i + b_y_q;
        z_q[lane] <= a_y_q - b_y_i;
      end
    end
  end

endmodule
