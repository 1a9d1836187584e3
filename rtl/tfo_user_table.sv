// ============================================================================
// tfo_user_table.sv
// User table port sharing and read register
// ============================================================================

module tfo_user_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        act_bank,

  input  logic        est_rd_en,
  input  logic [5:0]  est_rd_user,
  input  logic        walk_rd_en,
  input  logic [5:0]  walk_rd_user,
  input  logic        wr_req,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        wr_grant,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [6:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  output logic [63:0] rd_entry
);

  logic rd_issued;

  // Reads win over the packet writes, which wait a cycle.
  assign wr_grant  = !est_rd_en & !walk_rd_en;
  assign ram_ce    = est_rd_en | walk_rd_en | wr_req;
  assign ram_we    = wr_req & wr_grant;
  assign ram_wdata = wr_data;

  always_comb begin
    if (est_rd_en) begin
      ram_addr = {act_bank, est_rd_user};
    end else if (walk_rd_en) begin
      ram_addr = {act_bank, walk_rd_user};
    end else begin
      ram_addr = wr_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_issued <= 1'b0;
    end else begin
      rd_issued <= est_rd_en | walk_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issued) begin
      rd_entry <= ram_rdata;
    end
  end

endmodule
