// ============================================================================
// tfo_reset_sync.sv
// Reset synchronizer with asynchronous assertion
// ============================================================================

module tfo_reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  output logic rst_sync_n
);

  logic stage_n;

  // The pin clears both flops at once, and the release passes through them on clk.
  always_ff @(posedge clk or negedge rst_raw_n) begin
    if (!rst_raw_n) begin
      stage_n    <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage_n    <= 1'b1;
      rst_sync_n <= stage_n;
    end
  end

endmodule
