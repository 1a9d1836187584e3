// ----------------------------------------------------------------
// tfo_part_prb_store.sv   control of the two PRB-sum SRAMs
// ----------------------------------------------------------------
module tfo_part_prb_store (
  input  logic         clk,
  input  logic         rst_n,

  // request from the correlator
  input  logic         write,
  input  logic         read,
  input  logic [8:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // PRBs 0 to 255
  output logic         ram_low_ce,
  output logic         ram_low_we,
  output logic [7:0]   ram_low_addr,
  output logic [127:0] ram_low_wdata,
  input  logic [127:0] ram_low_rdata,

  // PRBs 256 to 511
  output logic         ram_high_ce,
  output logic         ram_high_we,
  output logic [7:0]   ram_high_addr,
  output logic [127:0] ram_high_wdata,
  input  logic [127:0] ram_high_rdata
);

  logic access;
  logic landing;
  logic landing_high;

  // macro pins
  assign access         = write | read;
  assign ram_low_ce     = access & ~addr[8];
  assign ram_high_ce    = access & addr[8];
  assign ram_low_we     = write;
  assign ram_high_we    = write;
  assign ram_low_addr   = addr[7:0];
  assign ram_high_addr  = addr[7:0];
  assign ram_low_wdata  = wdata;
  assign ram_high_wdata = wdata;

  // The read word lands in the cycle after the read whether or not the pipeline
  // advances, so nothing relies on the macro holding its output.
  always_ff @(posedge clk) begin
    if (!rst_n)
      landing <= 1'b0;
    else
      landing <= read;
  end

  always_ff @(posedge clk) begin
    if (read)
      landing_high <= addr[8];
  end

  always_ff @(posedge clk) begin
    if (landing)
      rdata <= landing_high ? ram_high_rdata : ram_low_rdata;
  end

endmodule
