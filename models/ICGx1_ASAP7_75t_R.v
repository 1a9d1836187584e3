// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the ASAP7 integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  // Transparent while CLK is low, so the enable is held through the high phase.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
