// ============================================================================
// tfo_sync_bit.sv
// Two-flop synchronizer for one bit
// ============================================================================

module tfo_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
