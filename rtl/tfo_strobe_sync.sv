// ============================================================================
// tfo_strobe_sync.sv
// Strobe capture, handshake to core clock, air-time counters
// ============================================================================

module tfo_strobe_sync (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        tim_clk,
  input  logic        tim_rst_n,
  input  logic        strb_slot,
  input  logic        strb_symbol,
  input  logic        air_load,
  input  logic [15:0] air_slot,
  output logic [15:0] slot_count,
  output logic [3:0]  symbol_count,
  output logic        stamp_valid
);

  localparam int SLOT   = 0;
  localparam int SYMBOL = 1;

  // --------------------------------------------------------------------------
  // tim_clk domain
  // --------------------------------------------------------------------------

  logic [1:0] strobe_sample;
  logic [1:0] strobe_previous;
  logic [1:0] strobe_edge;
  logic [1:0] strobe_pending;
  logic [1:0] tim_request;
  logic [1:0] tim_ack;
  logic [1:0] launch;
  logic       tim_running;

  // The capture runs through the reset, so a strobe that is still high when
  // the reset ends is not taken for a new one.
  always_ff @(posedge tim_clk) begin
    strobe_sample   <= {strb_symbol, strb_slot};
    strobe_previous <= strobe_sample;
  end

  assign strobe_edge = strobe_sample & ~strobe_previous;
  assign launch      = strobe_pending & ~tim_request & ~tim_ack;

  // Four-phase request per strobe
  always_ff @(posedge tim_clk) begin
    if (!tim_rst_n) begin
      strobe_pending <= '0;
      tim_request    <= '0;
      tim_running    <= 1'b0;
    end else begin
      strobe_pending <= strobe_edge | (strobe_pending & ~launch);
      tim_request    <= launch | (tim_request & ~tim_ack);
      tim_running    <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic [1:0] core_request;
  logic [1:0] core_ack;
  logic       core_running;

  tfo_sync_bit u_sync_slot_request (
    .clk (core_clk),
    .d   (tim_request[SLOT]),
    .q   (core_request[SLOT])
  );

  tfo_sync_bit u_sync_symbol_request (
    .clk (core_clk),
    .d   (tim_request[SYMBOL]),
    .q   (core_request[SYMBOL])
  );

  tfo_sync_bit u_sync_running (
    .clk (core_clk),
    .d   (tim_running),
    .q   (core_running)
  );

  tfo_sync_bit u_sync_slot_ack (
    .clk (tim_clk),
    .d   (core_ack[SLOT]),
    .q   (tim_ack[SLOT])
  );

  tfo_sync_bit u_sync_symbol_ack (
    .clk (tim_clk),
    .d   (core_ack[SYMBOL]),
    .q   (tim_ack[SYMBOL])
  );

  // --------------------------------------------------------------------------
  // core_clk domain
  // --------------------------------------------------------------------------

  logic [1:0] strobe_pulse;
  logic       slot_strobe;
  logic       symbol_strobe;

  // The acknowledge follows the request in reset too. A request that is high
  // when the core reset ends is then not counted, and the tim side never
  // waits on a core in reset.
  always_ff @(posedge core_clk) begin
    core_ack <= core_request;
  end

  assign strobe_pulse  = core_request & ~core_ack;
  assign slot_strobe   = strobe_pulse[SLOT] & core_running;
  assign symbol_strobe = strobe_pulse[SYMBOL] & core_running;

  // Air-time load request
  logic        load_pending;
  logic [15:0] load_value;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_value   <= '0;
    end else if (air_load) begin
      load_pending <= 1'b1;
      load_value   <= air_slot;
    end else if (slot_strobe) begin
      load_pending <= 1'b0;
    end
  end

  // Slot and symbol counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_count   <= '0;
      symbol_count <= '0;
    end else if (slot_strobe) begin
      symbol_count <= '0;
      if (load_pending) begin
        slot_count <= load_value;
      end else begin
        slot_count <= slot_count + 16'd1;
      end
    end else if (symbol_strobe) begin
      symbol_count <= symbol_count + 4'd1;
    end
  end

  // Stamp valid
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else if (!core_running) begin
      stamp_valid <= 1'b0;
    end else if (slot_strobe && load_pending) begin
      stamp_valid <= 1'b1;
    end
  end

endmodule
