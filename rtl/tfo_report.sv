// ============================================================================
// tfo_report.sv
// Two-beat report record onto the report port
// ============================================================================

module tfo_report (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_first,
  input  logic [15:0] record_lag_angle,
  input  logic [15:0] record_inter_angle,
  input  logic [15:0] slot_count,
  input  logic [3:0]  symbol_count,
  input  logic        stamp_valid,
  output logic        rpt_valid,
  output logic        rpt_last,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  logic [63:0] second_beat;

  // A new record is taken only once both beats of the last one are gone.
  assign record_ready = !rpt_valid;

  // Beat 1 with the air-time stamp of the moment the record is taken
  always_ff @(posedge core_clk) begin
    if (record_valid && record_ready) begin
      second_beat <= {11'd0, stamp_valid, symbol_count, slot_count, record_inter_angle, record_lag_angle};
    end
  end

  // Report port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last  <= 1'b0;
      rpt_data  <= '0;
    end else if (record_valid && record_ready) begin
      rpt_valid <= 1'b1;
      rpt_last  <= 1'b0;
      rpt_data  <= record_first;
    end else if (rpt_valid && rpt_ready) begin
      if (rpt_last) begin
        rpt_valid <= 1'b0;
        rpt_last  <= 1'b0;
      end else begin
        rpt_last  <= 1'b1;
        rpt_data  <= second_beat;
      end
    end
  end

endmodule
