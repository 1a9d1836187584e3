// =============================================================================
// tfo_reset_tb.sv
// Four-state reset harness of tfo_top
// =============================================================================

`timescale 1ns/1ps

module tfo_reset_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real CORE_PERIOD_NS  = 1.0;
  localparam real TIM_PERIOD_NS   = 8.138;
  localparam real TIM_PHASE_NS    = 1.7;
  localparam int  RESET_CYCLES    = 20;
  localparam int  SETTLE_CYCLES   = 10;
  localparam int  STRETCH_CYCLES  = 16;
  localparam int  READY_LIMIT     = 64;
  localparam int  REPORT_LIMIT    = 4000;
  localparam int  TAIL_CYCLES     = 300;
  localparam int  PARTITIONS      = 4;
  localparam int  READOUT_BEATS   = 8;
  localparam int  ERROR_LIMIT     = 20;
  localparam int  WATCHDOG_CYCLES = 20000;

  // One-user slot of one PRB
  localparam logic [1:0]  CARRIER     = 2'd2;
  localparam logic [7:0]  SLOT        = 8'd37;
  localparam logic [15:0] N_ID        = 16'h1d5b;
  localparam logic [3:0]  L0          = 4'd2;
  localparam logic [3:0]  L1          = 4'd11;
  localparam logic [7:0]  UE          = 8'ha6;
  localparam int          PASS1_BEATS = 4 * 12;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         core_clk    = 1'b0;
  logic         tim_clk     = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_tim_n   = 1'b0;
  logic         in_valid    = 1'b0;
  wire          in_ready;
  logic [255:0] in_data     = 'x;
  logic [1:0]   in_kind     = 'x;
  logic         in_sop      = 1'bx;
  logic         in_eop      = 1'bx;
  wire          out_valid;
  logic         out_ready   = 1'b1;
  wire  [255:0] out_data;
  wire          out_sop;
  wire          out_eop;
  wire          rpt_valid;
  logic         rpt_ready   = 1'b1;
  wire  [63:0]  rpt_data;
  wire          rpt_last;
  logic         strb_slot   = 1'b0;
  logic         strb_symbol = 1'b0;
  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = 'x;
  wire  [19:0]  scan_out;

  tfo_top dut (
    .core_clk    (core_clk),
    .tim_clk     (tim_clk),
    .rst_core_n  (rst_core_n),
    .rst_tim_n   (rst_tim_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_kind     (in_kind),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .strb_slot   (strb_slot),
    .strb_symbol (strb_symbol),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Partition outputs, taken at the partitions' own ports
  wire [PARTITIONS-1:0] cor_valid = {dut.u_part_3.cor_valid, dut.u_part_2.cor_valid,
                                     dut.u_part_1.cor_valid, dut.u_part_0.cor_valid};
  wire [PARTITIONS-1:0] acc_valid = {dut.u_part_3.acc_valid, dut.u_part_2.acc_valid,
                                     dut.u_part_1.acc_valid, dut.u_part_0.acc_valid};

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("RESET_SIM ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(TIM_PHASE_NS);
    forever #(TIM_PERIOD_NS / 2.0) tim_clk = ~tim_clk;
  end

  // ===========================================================================
  // Control outputs known
  // ===========================================================================

  // Outputs are sampled on the falling edge. The check starts SETTLE_CYCLES
  // into the reset, so that the reset has had edges to act on.
  bit checking = 1'b0;
  bit in_reset = 1'b1;
  int unknown_first [string];

  function automatic void known(input string name, input logic value);
    if ($isunknown(value)) begin
      if (!unknown_first.exists(name)) begin
        unknown_first[name] = 1;
        error($sformatf("%s is unknown", name));
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      known("in_ready", in_ready);
      known("out_valid", out_valid);
      known("out_sop", out_sop);
      known("out_eop", out_eop);
      known("rpt_valid", rpt_valid);
      known("rpt_last", rpt_last);
      for (int p = 0; p < PARTITIONS; p++) begin
        known($sformatf("u_part_%0d.cor_valid", p), cor_valid[p]);
        known($sformatf("u_part_%0d.acc_valid", p), acc_valid[p]);
      end
      if (in_reset && in_ready !== 1'b0)
        error("in_ready is not 0 during reset");
      if (in_reset && out_valid !== 1'b0)
        error("out_valid is not 0 during reset");
      if (in_reset && rpt_valid !== 1'b0)
        error("rpt_valid is not 0 during reset");
    end
  end

  // No pass-2 beat is sent, so nothing leaves east.
  always @(negedge core_clk) begin
    if (checking && out_valid === 1'b1)
      error("out_valid rose with no pass-2 traffic");
    if (checking && cor_valid !== '0 && !$isunknown(cor_valid))
      error("cor_valid rose with no pass-2 traffic");
  end

  // ===========================================================================
  // Readout beats per partition
  // ===========================================================================

  int readout_beats [PARTITIONS];

  always @(negedge core_clk) begin
    if (checking && !in_reset)
      for (int p = 0; p < PARTITIONS; p++)
        if (acc_valid[p] === 1'b1)
          readout_beats[p]++;
  end

  // ===========================================================================
  // Reports
  // ===========================================================================

  int          report_beats = 0;
  logic [63:0] report_first;
  logic        report_first_last;
  logic        report_second_last;

  // A beat seen on the falling edge transfers on the next rising edge.
  always @(negedge core_clk) begin
    if (checking && !in_reset && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (report_beats == 0) begin
        report_first      = rpt_data;
        report_first_last = rpt_last;
      end else if (report_beats == 1) begin
        report_second_last = rpt_last;
      end
      report_beats++;
    end
  end

  // ===========================================================================
  // West stream
  // ===========================================================================

  // A beat is set up on a falling edge and held until in_ready is seen high on
  // one; it then transfers on the next rising edge. in_ready comes from a
  // register, so sampling it mid-cycle avoids a race with the design's edge.
  int ready_wait = 0;

  task automatic offer(input logic [255:0] data, input logic [1:0] kind,
                       input logic sop, input logic eop, input int limit);
    int waited = 0;
    in_valid = 1'b1;
    in_data  = data;
    in_kind  = kind;
    in_sop   = sop;
    in_eop   = eop;
    forever begin
      if (in_ready === 1'b1)
        break;
      if (in_ready !== 1'b0)
        error("in_ready is unknown while a beat is offered");
      waited++;
      if (waited >= limit) begin
        error($sformatf("beat not taken after %0d cycles", waited));
        break;
      end
      @(negedge core_clk);
    end
    ready_wait = waited;
    @(negedge core_clk);
    in_valid = 1'b0;
    in_data  = 'x;
    in_kind  = 'x;
    in_sop   = 1'bx;
    in_eop   = 1'bx;
  endtask

  function automatic logic [255:0] header_beat();
    logic [255:0] beat = '0;
    beat[1:0]    = CARRIER;
    beat[6:4]    = 3'd3;
    beat[15:8]   = SLOT;
    beat[31:16]  = N_ID;
    beat[39:36]  = L0;
    beat[43:40]  = L1;
    beat[73:64]  = 10'd1;
    beat[86:80]  = 7'd1;
    beat[127:96] = 32'd0;
    return beat;
  endfunction

  function automatic logic [255:0] entry_beat();
    logic [255:0] beat = '0;
    beat[7:0]   = UE;
    beat[17:8]  = 10'd0;
    beat[27:18] = 10'd1;
    beat[28]    = 1'b1;
    return beat;
  endfunction

  // Pass-1 REs of a fixed pattern, different in every slot and beat
  function automatic logic [255:0] pass1_beat(input int index);
    logic [255:0] beat;
    for (int slot = 0; slot < 8; slot++) begin
      beat[32 * slot +: 16]      = 16'(1000 + 37 * index + 101 * slot);
      beat[32 * slot + 16 +: 16] = 16'(-500 + 53 * index - 29 * slot);
    end
    return beat;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin : sequence_driver
    int wait_cycles;

    repeat (SETTLE_CYCLES) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge core_clk);

    // Both resets are released, and the first beat goes out in the same cycle.
    rst_core_n = 1'b1;
    rst_tim_n  = 1'b1;
    in_reset   = 1'b0;
    offer(header_beat(), 2'd0, 1'b1, 1'b0, READY_LIMIT);
    $display("RESET_SIM first beat taken %0d edges after the reset ended", ready_wait + 1);
    if (ready_wait < STRETCH_CYCLES)
      error($sformatf("in_ready rose %0d edges after the reset, inside the %0d-cycle stretch",
                      ready_wait, STRETCH_CYCLES));

    offer(entry_beat(), 2'd0, 1'b0, 1'b1, REPORT_LIMIT);
    for (int index = 0; index < PASS1_BEATS; index++)
      offer(pass1_beat(index), 2'd1, index == 0, index == PASS1_BEATS - 1, REPORT_LIMIT);

    wait_cycles = 0;
    while (report_beats < 2 && wait_cycles < REPORT_LIMIT) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    repeat (TAIL_CYCLES) @(negedge core_clk);

    // The report proves that the header taken in the first cycle counted once.
    if (report_beats != 2) begin
      error($sformatf("%0d report beats, expected 2", report_beats));
    end else begin
      if (report_first[7:0] !== UE || report_first[13:8] !== 6'd0 ||
          report_first[15:14] !== CARRIER || report_first[23:16] !== SLOT)
        error($sformatf("report beat 0 is %016h: ue, user, carrier or slot differ", report_first));
      if (report_first_last !== 1'b0 || report_second_last !== 1'b1)
        error("rpt_last is not 0 then 1");
    end
    for (int p = 0; p < PARTITIONS; p++)
      if (readout_beats[p] != READOUT_BEATS)
        error($sformatf("u_part_%0d gave %0d readout beats, expected %0d", p, readout_beats[p],
                        READOUT_BEATS));

    if (errors == 0) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL: %0d error(s)", errors);
      $error("reset harness failed");
    end
    $finish;
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    #(CORE_PERIOD_NS * WATCHDOG_CYCLES);
    $display("RESET_SIM FAIL: watchdog, the sequence did not end");
    $error("reset harness failed");
    $finish;
  end

endmodule
