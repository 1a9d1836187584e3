// =============================================================================
// tfo_tb.sv
// Self-checking top-level testbench of tfo_top
// =============================================================================

`timescale 1ns/1ps

module tfo_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int  STIM_DEPTH    = 1 << 18;
  localparam int  OUT_DEPTH     = 1 << 18;
  localparam int  RPT_DEPTH     = 1 << 14;
  localparam int  SEGMENTS      = 64;
  localparam int  HISTORY       = 4096;
  localparam real TIM_PERIOD_NS = 8.138;
  localparam real TIM_PHASE_NS  = 1.7;
  localparam int  RESET_EDGES   = 24;
  localparam int  STALL_LIMIT   = 20000;
  localparam int  DRAIN_LIMIT   = 10000;
  localparam int  IDLE_CYCLES   = 3000;
  localparam int  ERROR_LIMIT   = 20;
  localparam int  GAP_FOR_RESET = 128;

  // A strobe or the tim reset state reaches the core side within this time.
  // Reports formed that much after an event may still show the state before it.
  localparam real CROSSING_NS   = 100.0;

  string test_name = "";
  real   period_ns = 1.0;

  bit is_workload     = 1'b0;
  bit is_carriers     = 1'b0;
  bit is_reset_core   = 1'b0;
  bit is_reset_tim    = 1'b0;
  bit is_backpressure = 1'b0;
  bit is_wide         = 1'b0;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         core_clk    = 1'b0;
  logic         tim_clk     = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_tim_n   = 1'b0;
  logic         in_valid    = 1'b0;
  wire          in_ready;
  logic [255:0] in_data     = '0;
  logic [1:0]   in_kind     = '0;
  logic         in_sop      = 1'b0;
  logic         in_eop      = 1'b0;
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
  logic [19:0]  scan_in     = '0;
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

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int errors   = 0;
  bit finished = 1'b0;

  function automatic void error(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic stop_failed(input string text);
    if (!finished) begin
      finished = 1'b1;
      if (text != "")
        error(text);
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
      $finish;
    end
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (period_ns <= 0.0)
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Phase offset keeps the two clocks from sharing edges.
  initial begin
    #(TIM_PHASE_NS);
    forever #(TIM_PERIOD_NS / 2.0) tim_clk = ~tim_clk;
  end

  int cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Inputs change a tenth of a period after the rising edge, and outputs are
  // sampled on the falling edge, so that no sample races an update of the design.
  task automatic core_step();
    @(posedge core_clk);
    #(period_ns / 10.0);
  endtask

  task automatic tim_step();
    @(posedge tim_clk);
    #(TIM_PERIOD_NS / 10.0);
  endtask

  // ===========================================================================
  // Vector files
  // ===========================================================================

  logic [271:0] stim_mem [STIM_DEPTH];
  logic [259:0] out_mem  [OUT_DEPTH];
  logic [131:0] rpt_mem  [RPT_DEPTH];

  int stim_count = 0;
  int out_count  = 0;
  int rpt_count  = 0;

  int stim_segments = 0;
  int out_segments  = 0;
  int rpt_segments  = 0;
  int out_segment_start [SEGMENTS];
  int rpt_segment_start [SEGMENTS];

  // Hex digits on one line, or -1 for a line that is not one plain word
  function automatic int line_digits(input string text);
    int  digits = 0;
    bit  ended  = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (c == "/" && i + 1 < text.len() && text[i + 1] == "/")
        break;
      if ((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F") || c == "_") begin
        if (ended)
          return -1;
        if (c != "_")
          digits++;
      end else if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (digits > 0)
          ended = 1'b1;
      end else begin
        return -1;
      end
    end
    return digits;
  endfunction

  // Lines of vectors in a file, or -1 where it is missing, empty or unreadable
  function automatic int count_lines(input string path, input int digits, input int depth);
    int    fd;
    int    count = 0;
    int    number = 0;
    int    found;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return -1;
    end
    while (!$feof(fd)) begin
      if ($fgets(text, fd) == 0)
        break;
      number++;
      found = line_digits(text);
      if (found == digits) begin
        count++;
      end else if (found != 0) begin
        error($sformatf("%s line %0d is not a %0d-digit hex word", path, number, digits));
        $fclose(fd);
        return -1;
      end
    end
    $fclose(fd);
    if (count == 0) begin
      error($sformatf("%s holds no vectors", path));
      return -1;
    end
    if (count > depth) begin
      error($sformatf("%s holds %0d vectors, over the bench's %0d", path, count, depth));
      return -1;
    end
    return count;
  endfunction

  function automatic bit load_vectors();
    string folder = {"tests/cases/", test_name, "/"};
    bit    good = 1'b1;
    int    markers;

    stim_count = count_lines({folder, "stim.hex"}, 68, STIM_DEPTH);
    out_count  = count_lines({folder, "out.hex"}, 65, OUT_DEPTH);
    rpt_count  = count_lines({folder, "rpt.hex"}, 33, RPT_DEPTH);
    if (stim_count < 0 || out_count < 0 || rpt_count < 0)
      return 1'b0;
    $readmemh({folder, "stim.hex"}, stim_mem, 0, stim_count - 1);
    $readmemh({folder, "out.hex"}, out_mem, 0, out_count - 1);
    $readmemh({folder, "rpt.hex"}, rpt_mem, 0, rpt_count - 1);

    // Stimulus markers
    markers = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[i][263:260] == 4'hF)
        markers++;
      else if (stim_mem[i][263:260] != 4'h0) begin
        error($sformatf("stim.hex entry %0d has marker %0d", i, stim_mem[i][263:260]));
        good = 1'b0;
      end
    end
    stim_segments = markers + (stim_mem[stim_count - 1][263:260] == 4'hF ? 0 : 1);

    // Output markers and segment starts
    out_segments = 1;
    out_segment_start[0] = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_mem[i][259:258] == 2'd3) begin
        if (i + 1 < out_count && out_segments < SEGMENTS) begin
          out_segment_start[out_segments] = i + 1;
          out_segments++;
        end
      end else if (out_mem[i][259:258] != 2'd0) begin
        error($sformatf("out.hex entry %0d has marker %0d", i, out_mem[i][259:258]));
        good = 1'b0;
      end
    end

    // Report markers and segment starts
    rpt_segments = 1;
    rpt_segment_start[0] = 0;
    for (int i = 0; i < rpt_count; i++) begin
      if (rpt_mem[i][131:129] == 3'd7) begin
        if (i + 1 < rpt_count && rpt_segments < SEGMENTS) begin
          rpt_segment_start[rpt_segments] = i + 1;
          rpt_segments++;
        end
      end else if (rpt_mem[i][131:129] != 3'd0) begin
        error($sformatf("rpt.hex entry %0d has marker %0d", i, rpt_mem[i][131:129]));
        good = 1'b0;
      end
    end

    // A core reset between segments needs the expectations split the same way.
    if (is_reset_core && (stim_segments < 2 || out_segments != stim_segments || rpt_segments != stim_segments)) begin
      error($sformatf("reset_core needs matching segments: stim %0d, out %0d, rpt %0d",
                      stim_segments, out_segments, rpt_segments));
      good = 1'b0;
    end
    return good;
  endfunction

  // ===========================================================================
  // Run set-up
  // ===========================================================================

  bit vectors_ready = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    is_workload     = test_name == "workload";
    is_carriers     = test_name == "carriers";
    is_reset_core   = test_name == "reset_core";
    is_reset_tim    = test_name == "reset_tim";
    is_backpressure = test_name == "backpressure";
    is_wide         = test_name == "wide";
    if (!(test_name inside {"workload", "carriers", "reset_core", "reset_tim", "backpressure", "malformed",
                            "one_user", "filter", "scale", "saturate", "reuse", "wide"}))
      stop_failed($sformatf("unknown test '%s' (+test=NAME)", test_name));
    else if (!load_vectors())
      stop_failed("the vector files of this test are missing or unreadable");
    else begin
      $display("test %s: %0d stimulus lines in %0d segment(s), %0d output and %0d report lines",
               test_name, stim_count, stim_segments, out_count, rpt_count);
      vectors_ready = 1'b1;
    end
  end

  // ===========================================================================
  // Air-time model
  // ===========================================================================
  // The bench keeps its own copy of the core-side slot and symbol counts and
  // stamp_valid. Every event is applied at the earliest time the design can see
  // it, and anything whose outcome depends on crossing latency is marked unknown.

  typedef struct packed {
    logic        stamp_known;
    logic        stamp;
    logic        slot_known;
    logic [15:0] slot;
    logic        symbol_known;
    logic [3:0]  symbol;
  } air_state_t;

  localparam int LOAD_NONE    = 0;
  localparam int LOAD_PENDING = 1;
  localparam int LOAD_UNKNOWN = 2;

  localparam int STROBE_LOST      = 0;
  localparam int STROBE_COUNTED   = 1;
  localparam int STROBE_UNCERTAIN = 2;

  air_state_t  air               = '{stamp_known: 1'b1, stamp: 1'b0, slot_known: 1'b0, slot: '0,
                                     symbol_known: 1'b0, symbol: '0};
  air_state_t  air_history    [HISTORY];
  real         air_history_ns [HISTORY];
  int          air_history_count = 0;
  int          load_state        = LOAD_NONE;
  logic [15:0] load_value        = '0;
  bit          last_slot_loaded  = 1'b0;
  real         last_slot_ns      = -1.0e9;
  real         last_symbol_ns    = -1.0e9;
  real         core_release_ns   = 0.0;
  int          air_loads         = 0;
  real         stamp_fall_ns     = -1.0;
  int          stamp_set_checks  = 0;
  int          stamp_fall_checks = 0;

  function automatic void air_commit();
    air_history[air_history_count % HISTORY]    = air;
    air_history_ns[air_history_count % HISTORY] = $realtime;
    air_history_count++;
  endfunction

  initial air_commit();

  function automatic void air_slot_strobe(input int outcome);
    if (outcome == STROBE_LOST)
      return;
    last_slot_ns     = $realtime;
    last_slot_loaded = 1'b0;
    if (outcome == STROBE_COUNTED) begin
      if (load_state == LOAD_PENDING) begin
        air.slot        = load_value;
        air.slot_known  = 1'b1;
        air.stamp       = 1'b1;
        air.stamp_known = 1'b1;
        last_slot_loaded = 1'b1;
      end else if (load_state == LOAD_UNKNOWN) begin
        air.slot_known  = 1'b0;
        air.stamp_known = 1'b0;
      end else begin
        air.slot = air.slot + 16'd1;
      end
      air.symbol       = '0;
      air.symbol_known = 1'b1;
      load_state       = LOAD_NONE;
    end else begin
      air.slot_known   = 1'b0;
      air.symbol_known = 1'b0;
      if (load_state != LOAD_NONE) begin
        air.stamp_known = 1'b0;
        load_state      = LOAD_UNKNOWN;
      end
    end
    air_commit();
  endfunction

  function automatic void air_symbol_strobe(input int outcome);
    if (outcome == STROBE_LOST)
      return;
    last_symbol_ns = $realtime;
    if (outcome == STROBE_COUNTED)
      air.symbol = air.symbol + 4'd1;
    else
      air.symbol_known = 1'b0;
    air_commit();
  endfunction

  // A load armed while a slot strobe is still crossing may be taken by it or by the next one.
  function automatic void air_load_armed(input logic [15:0] value);
    air_loads++;
    if ($realtime - last_slot_ns < CROSSING_NS) begin
      load_state      = LOAD_UNKNOWN;
      air.slot_known  = 1'b0;
      air.stamp_known = 1'b0;
      air_commit();
    end else begin
      load_state = LOAD_PENDING;
      load_value = value;
    end
  endfunction

  function automatic void air_tim_reset();
    if (air.stamp_known && air.stamp)
      stamp_fall_ns = $realtime;
    air.stamp       = 1'b0;
    air.stamp_known = 1'b1;
    if ($realtime - last_slot_ns < CROSSING_NS) begin
      air.slot_known   = 1'b0;
      air.symbol_known = 1'b0;
      if (last_slot_loaded)
        air.stamp_known = 1'b0;
    end
    if ($realtime - last_symbol_ns < CROSSING_NS)
      air.symbol_known = 1'b0;
    air_commit();
  endfunction

  function automatic void air_core_reset();
    air        = '{stamp_known: 1'b1, stamp: 1'b0, slot_known: 1'b0, slot: '0, symbol_known: 1'b0, symbol: '0};
    load_state = LOAD_NONE;
    air_commit();
  endfunction

  function automatic bit air_match(input air_state_t state, input logic [63:0] data);
    if (state.stamp_known && data[52] !== state.stamp)
      return 1'b0;
    if (state.slot_known && data[47:32] !== state.slot)
      return 1'b0;
    if (state.symbol_known && data[51:48] !== state.symbol)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic string air_text(input air_state_t state);
    return $sformatf("stamp_valid=%s slot=%s symbol=%s",
                     state.stamp_known ? $sformatf("%0d", state.stamp) : "?",
                     state.slot_known ? $sformatf("%0d", state.slot) : "?",
                     state.symbol_known ? $sformatf("%0d", state.symbol) : "?");
  endfunction

  // Second report beat: the record was formed between the end of pass 1 and now.
  function automatic void air_check(input logic [63:0] data, input real formed_after_ns, input int beat);
    real start_ns     = formed_after_ns - CROSSING_NS;
    bit  matched      = 1'b0;
    bit  stamp_set    = 1'b1;
    bit  stamp_clear  = 1'b1;
    int  oldest       = air_history_count - HISTORY;
    int  k;
    for (k = air_history_count - 1; k >= 0 && k >= oldest; k--) begin
      if (air_match(air_history[k % HISTORY], data))
        matched = 1'b1;
      if (!air_history[k % HISTORY].stamp_known || !air_history[k % HISTORY].stamp)
        stamp_set = 1'b0;
      if (!air_history[k % HISTORY].stamp_known || air_history[k % HISTORY].stamp)
        stamp_clear = 1'b0;
      if (air_history_ns[k % HISTORY] <= start_ns)
        break;
    end
    if (k < oldest && k >= 0)
      error($sformatf("report beat %0d: air-time history too short for its window", beat));
    else if (!matched)
      error($sformatf("report beat %0d air-time mismatch: got stamp_valid=%0d slot=%0d symbol=%0d; bench model now %s (window from %0.1f ns)",
                      beat, data[52], data[47:32], data[51:48], air_text(air), start_ns));
    else begin
      // Records whose whole window fixes stamp_valid
      if (stamp_set)
        stamp_set_checks++;
      if (stamp_clear && stamp_fall_ns >= 0.0 && start_ns > stamp_fall_ns)
        stamp_fall_checks++;
    end
  endfunction

  // ===========================================================================
  // Resets and strobes (tim_clk)
  // ===========================================================================

  bit  tim_released      = 1'b0;
  bit  strobes_on        = 1'b0;
  bit  strobe_hold       = 1'b0;
  bit  tim_pulse_request = 1'b0;
  bit  across_request    = 1'b0;
  bit  load_request      = 1'b0;
  bit  load_done         = 1'b0;
  int  tim_low_left      = 0;
  int  slot_length       = 246;
  int  slot_phase        = 0;
  int  random_wait       = 16;

  function automatic bit symbol_phase(input int phase);
    for (int i = 1; i <= 14; i++)
      if (phase == (i * slot_length) / 15)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : strobe_driver
    rst_tim_n = 1'b0;
    repeat (RESET_EDGES) tim_step();
    rst_tim_n = 1'b1;
    tim_released = 1'b1;
    slot_length = int'(2000.0 * period_ns / TIM_PERIOD_NS);
    if (slot_length < 32)
      slot_length = 32;
    wait (strobes_on);

    forever begin
      tim_step();
      strb_slot   = 1'b0;
      strb_symbol = 1'b0;

      // Short tim reset pulses
      if (tim_low_left > 0) begin
        tim_low_left--;
        if (tim_low_left == 0)
          rst_tim_n = 1'b1;
      end else if (tim_pulse_request) begin
        tim_pulse_request = 1'b0;
        rst_tim_n = 1'b0;
        tim_low_left = 4;
      end

      // Tim reset, then the loading slot strobe in the first cycle after the reset ends.
      // The strobe is sampled on the third edge after the pin rises, the first
      // edge on which the two-flop synchronized reset is released.
      if (load_request && tim_low_left == 0) begin
        load_request = 1'b0;
        repeat (10) tim_step();
        rst_tim_n = 1'b0;
        repeat (4) tim_step();
        rst_tim_n = 1'b1;
        repeat (2) tim_step();
        strb_slot   = 1'b1;
        slot_phase  = 1;
        strobe_hold = 1'b0;
        load_done   = 1'b1;
        continue;
      end

      if (strobe_hold)
        continue;

      if (is_carriers) begin
        // Strobes at random points, never closer than the crossing's round trip
        random_wait--;
        if (random_wait <= 0) begin
          if ($urandom_range(5) == 0)
            strb_slot = 1'b1;
          else
            strb_symbol = 1'b1;
          random_wait = 16 + int'($urandom_range(48));
        end
      end else begin
        // One slot strobe and 14 symbol strobes per slot period, spread evenly
        if (across_request && slot_phase == slot_length - 2) begin
          across_request = 1'b0;
          rst_tim_n = 1'b0;
          tim_low_left = 6;
        end
        if (slot_phase == 0)
          strb_slot = 1'b1;
        else if (symbol_phase(slot_phase))
          strb_symbol = 1'b1;
        slot_phase = slot_phase + 1 == slot_length ? 0 : slot_phase + 1;
      end
    end
  end

  // Strobe sampling as the design sees it
  int tim_high_edges = 0;

  always @(negedge tim_clk) begin
    int outcome;
    if (rst_tim_n !== 1'b1)
      outcome = STROBE_LOST;
    else if (tim_high_edges < 2)
      outcome = STROBE_UNCERTAIN;
    else if (rst_core_n !== 1'b1 || $realtime - core_release_ns < 24.0 * period_ns)
      outcome = STROBE_UNCERTAIN;
    else
      outcome = STROBE_COUNTED;
    if (strb_slot === 1'b1)
      air_slot_strobe(outcome);
    if (strb_symbol === 1'b1)
      air_symbol_strobe(outcome);
    tim_high_edges = rst_tim_n === 1'b1 ? tim_high_edges + 1 : 0;
  end

  always @(negedge rst_tim_n)
    air_tim_reset();

  always @(negedge rst_core_n)
    air_core_reset();

  always @(posedge rst_core_n)
    core_release_ns = $realtime;

  // ===========================================================================
  // Driver (core_clk)
  // ===========================================================================

  bit driver_done     = 1'b0;
  bit jump_request    = 1'b0;
  int line            = 0;
  int segment         = 0;
  int headers_sent    = 0;
  int load_headers    = 0;
  int pass2_sent      = 0;
  int progress_cycle  = 0;

  task automatic present(input logic [271:0] entry, input bit immediate);
    int gap = immediate ? 0 : int'(entry[271:264]);
    bit fire;
    if (gap > 0) begin
      in_valid = 1'b0;
      repeat (gap) core_step();
    end
    in_valid = 1'b1;
    in_data  = entry[255:0];
    in_kind  = entry[257:256];
    in_sop   = entry[258];
    in_eop   = entry[259];
    do begin
      @(negedge core_clk);
      fire = in_ready === 1'b1;
      core_step();
    end while (!fire);
  endtask

  // Core reset in an idle stretch; the next beat waits with in_valid high from
  // the first cycle after rst_core_n rises.
  task automatic core_reset_pulse();
    in_valid = 1'b0;
    repeat (100) core_step();
    jump_request = 1'b1;
    rst_core_n = 1'b0;
    repeat (RESET_EDGES) core_step();
    rst_core_n = 1'b1;
    progress_cycle = cycle;
  endtask

  // Air_load packet in reset_tim: quiet strobes, send the whole packet, then
  // the tim reset and the loading strobe. The load is armed by the packet's
  // last beat, since an invalid packet changes no active state.
  task automatic send_load_packet();
    logic [271:0] entry;
    strobe_hold = 1'b1;
    in_valid = 1'b0;
    repeat (int'(3.0 * CROSSING_NS / period_ns)) core_step();
    do begin
      entry = stim_mem[line];
      present(entry, 1'b1);
      line++;
    end while (!entry[259] && line < stim_count && stim_mem[line][263:260] == 4'h0 && stim_mem[line][257:256] == 2'd0);
    in_valid = 1'b0;
    load_done    = 1'b0;
    load_request = 1'b1;
    wait (load_done);
    repeat (int'(3.0 * CROSSING_NS / period_ns)) core_step();
    progress_cycle = cycle;
  endtask

  initial begin : driver
    logic [271:0] entry;
    bit           immediate = 1'b0;
    bit           header;

    rst_core_n = 1'b0;
    wait (tim_released && vectors_ready);
    repeat (RESET_EDGES) core_step();
    rst_core_n = 1'b1;
    repeat (40) core_step();
    strobes_on = 1'b1;
    repeat (40) core_step();
    progress_cycle = cycle;

    while (line < stim_count) begin
      entry = stim_mem[line];

      // End of a segment
      if (entry[263:260] == 4'hF) begin
        line++;
        segment++;
        if (is_reset_core && line < stim_count) begin
          core_reset_pulse();
          immediate = 1'b1;
        end
        continue;
      end

      // A long gap inside a segment that has a successor is where reset_core resets.
      if (is_reset_core && int'(entry[271:264]) >= GAP_FOR_RESET && segment + 1 < stim_segments) begin
        core_reset_pulse();
        while (line < stim_count && stim_mem[line][263:260] != 4'hF)
          line++;
        line++;
        segment++;
        immediate = 1'b1;
        continue;
      end

      header = entry[257:256] == 2'd0 && entry[258];
      if (header)
        headers_sent++;
      if (entry[257:256] == 2'd2)
        pass2_sent++;

      // Bench actions. The first air_load packet is sent around a tim reset,
      // the second one is taken by a plain slot strobe, and the tim reset at
      // the sixth header clears the stamp that it set.
      if (header && entry[3])
        load_headers++;
      if (is_reset_tim && header && entry[3] && load_headers == 1) begin
        send_load_packet();
        immediate = 1'b0;
        continue;
      end
      if (is_reset_tim && header && headers_sent == 2)
        across_request = 1'b1;
      if (is_reset_tim && entry[257:256] == 2'd2 && pass2_sent == 150)
        tim_pulse_request = 1'b1;
      if (is_reset_tim && header && headers_sent == 6)
        tim_pulse_request = 1'b1;
      if (is_carriers && header && headers_sent == 5)
        tim_pulse_request = 1'b1;

      present(entry, immediate);
      immediate = 1'b0;
      line++;
    end
    in_valid = 1'b0;
    driver_done = 1'b1;
  end

  // ===========================================================================
  // Sink readiness
  // ===========================================================================

  // In wide, the east stalls from the end of the first pass 2: first for a
  // while, so that the next pass 1 queues behind the pass-2 beats still in
  // the partitions, then for two cycles in three, so that the partitions
  // freeze with pass-1 beats inside.
  localparam int EAST_HOLD   = 150;
  localparam int EAST_PULSED = 400;

  // A pass 2 of two beats in wide parks both in the east skid buffer. With
  // two entries taken the advance enable toggles, so the next pass 1 runs
  // at half rate with a freeze in every other cycle.
  localparam int EAST_PARK   = 1500;

  int east_stall_start = -1;
  int park_start       = -1;

  initial begin
    forever begin
      core_step();
      if (is_wide && east_stall_start >= 0 && cycle - east_stall_start < EAST_HOLD)
        out_ready = 1'b0;
      else if (is_wide && park_start >= 0 && cycle - park_start < EAST_PARK)
        out_ready = 1'b0;
      else if (is_wide && east_stall_start >= 0 && cycle - east_stall_start < EAST_HOLD + EAST_PULSED)
        out_ready = cycle % 3 == 0;
      else
        out_ready = is_backpressure ? $urandom_range(99) >= 30 : 1'b1;
      rpt_ready = is_backpressure ? $urandom_range(99) >= 50 : 1'b1;
    end
  end

  // ===========================================================================
  // Monitors, scoreboards and protocol checks (core_clk)
  // ===========================================================================

  bit             checks_on       = 1'b0;
  int             core_low_edges  = 0;
  int             core_high_edges = 0;
  int             out_ptr         = 0;
  int             rpt_ptr         = 0;
  int             out_seen        = 0;
  int             rpt_seen        = 0;
  int             out_segment     = 0;
  int             rpt_segment     = 0;
  bit             out_waiting     = 1'b0;
  bit             rpt_waiting     = 1'b0;
  logic [257:0]   out_held        = '0;
  logic [64:0]    rpt_held        = '0;
  real            last_pass1_ns   = 0.0;
  bit             packet_air_load = 1'b0;
  logic [15:0]    packet_air_slot = '0;

  // Workload figures
  int             pass2_index     = 0;
  bit             in_pass2        = 1'b0;
  int             load_beats      = 0;
  int             load_first      = 0;
  int             load_last       = 0;
  real            load_start_ns   = 0.0;
  real            load_end_ns     = 0.0;
  int             accept_cycle [OUT_DEPTH];
  int             accepted_pass2  = 0;
  int             latency_max     = 0;
  int             pass1_cycle     = -1000;
  int             pass1_stalls    = 0;
  int             pass2_length    = 0;
  int             parked_pass1    = 0;

  function automatic void skip_out_markers();
    while (out_ptr < out_count && out_mem[out_ptr][259:258] == 2'd3)
      out_ptr++;
  endfunction

  function automatic void skip_rpt_markers();
    while (rpt_ptr < rpt_count && rpt_mem[rpt_ptr][131:129] == 3'd7)
      rpt_ptr++;
  endfunction

  function automatic void check_out_beat();
    logic [259:0] expected;
    skip_out_markers();
    if (out_ptr >= out_count) begin
      error($sformatf("extra out beat %0d: sop=%0d eop=%0d data=%h", out_seen, out_sop, out_eop, out_data));
      return;
    end
    expected = out_mem[out_ptr];
    if (out_data !== expected[255:0] || out_sop !== expected[256] || out_eop !== expected[257]) begin
      error($sformatf("out beat %0d (out.hex entry %0d) mismatch: sop %0d/%0d eop %0d/%0d (got/expected)",
                      out_seen, out_ptr, out_sop, expected[256], out_eop, expected[257]));
      for (int j = 0; j < 8; j++)
        if (out_data[32 * j +: 32] !== expected[32 * j +: 32])
          $display("  RE slot %0d: got I=%0d Q=%0d, expected I=%0d Q=%0d", j,
                   $signed(out_data[32 * j +: 16]), $signed(out_data[32 * j + 16 +: 16]),
                   $signed(expected[32 * j +: 16]), $signed(expected[32 * j + 16 +: 16]));
    end
    out_ptr++;
  endfunction

  function automatic string report_fields(input logic [63:0] data, input bit last);
    if (!last)
      return $sformatf("ue=%0d user=%0d carrier=%0d slot=%0d F=%0d silent=%0d loaded=%0d hist_valid=%0d pass_error=%0d",
                       data[7:0], data[13:8], data[15:14], data[23:16], $signed(data[47:24]),
                       data[48], data[49], data[50], data[51]);
    return $sformatf("thetaL16=%0d thetaX16=%0d air_slot=%0d air_symbol=%0d stamp_valid=%0d",
                     $signed(data[15:0]), $signed(data[31:16]), data[47:32], data[51:48], data[52]);
  endfunction

  function automatic void check_rpt_beat();
    logic [131:0] expected;
    logic [63:0]  mask;
    skip_rpt_markers();
    if (rpt_ptr >= rpt_count) begin
      error($sformatf("extra report beat %0d: last=%0d data=%h", rpt_seen, rpt_last, rpt_data));
      return;
    end
    expected = rpt_mem[rpt_ptr];
    mask     = expected[127:64];
    if (((rpt_data ^ expected[63:0]) & mask) !== 64'd0 || rpt_last !== expected[128]) begin
      error($sformatf("report beat %0d (rpt.hex entry %0d) mismatch: last %0d/%0d, data %h/%h under mask %h (got/expected)",
                      rpt_seen, rpt_ptr, rpt_last, expected[128], rpt_data, expected[63:0], mask));
      $display("  got:      %s", report_fields(rpt_data, expected[128]));
      $display("  expected: %s", report_fields(expected[63:0], expected[128]));
    end
    if (expected[128])
      air_check(rpt_data, last_pass1_ns, rpt_seen);
    rpt_ptr++;
  endfunction

  always @(negedge core_clk) begin
    bit in_reset;
    bit in_fire;
    bit out_fire;
    bit rpt_fire;

    // Reset phase: the design may take two edges to see the pin fall, and keeps
    // in_ready low for at least three edges after the pin rises (two-flop
    // synchronizer, then the cycle after it).
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    if (core_low_edges >= 3)
      checks_on = 1'b1;
    in_reset = checks_on && ((rst_core_n !== 1'b1 && core_low_edges >= 3) ||
                             (rst_core_n === 1'b1 && core_high_edges <= 3));
    if (rst_core_n === 1'b1 && core_high_edges > 3)
      core_low_edges = 0;

    // Expectations move to the next segment at a mid-run core reset.
    if (jump_request && rst_core_n !== 1'b1) begin
      jump_request = 1'b0;
      out_segment++;
      rpt_segment++;
      out_ptr     = out_segment < out_segments ? out_segment_start[out_segment] : out_count;
      rpt_ptr     = rpt_segment < rpt_segments ? rpt_segment_start[rpt_segment] : rpt_count;
      out_waiting = 1'b0;
      rpt_waiting = 1'b0;
    end

    in_fire  = in_valid === 1'b1 && in_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready === 1'b1;
    rpt_fire = rpt_valid === 1'b1 && rpt_ready === 1'b1;

    if (checks_on && !finished) begin

      // Known controls
      if (rst_core_n === 1'b1 && core_high_edges > 3 &&
          ($isunknown(out_valid) || $isunknown(rpt_valid) || $isunknown(in_ready)))
        error($sformatf("unknown control output: in_ready=%b out_valid=%b rpt_valid=%b", in_ready, out_valid, rpt_valid));

      // Nothing moves during reset
      if (in_reset) begin
        if (in_ready !== 1'b0)
          error($sformatf("in_ready=%b while the core reset is active or just released", in_ready));
        if (out_valid !== 1'b0 || rpt_valid !== 1'b0)
          error($sformatf("out_valid=%b rpt_valid=%b while the core reset is active", out_valid, rpt_valid));
        out_waiting     = 1'b0;
        rpt_waiting     = 1'b0;
        packet_air_load = 1'b0;
      end

      // Valid held until ready, with stable data
      if (out_waiting && (out_valid !== 1'b1 || {out_data, out_sop, out_eop} !== out_held))
        error("out_valid fell or out data changed before out_ready");
      if (rpt_waiting && (rpt_valid !== 1'b1 || {rpt_data, rpt_last} !== rpt_held))
        error("rpt_valid fell or report data changed before rpt_ready");
      out_waiting = !in_reset && out_valid === 1'b1 && out_ready !== 1'b1;
      rpt_waiting = !in_reset && rpt_valid === 1'b1 && rpt_ready !== 1'b1;
      out_held    = {out_data, out_sop, out_eop};
      rpt_held    = {rpt_data, rpt_last};

      // West port
      if (in_fire) begin
        progress_cycle = cycle;
        if (in_kind == 2'd1) begin
          last_pass1_ns = $realtime;
          pass1_cycle   = cycle;
        end
        if (is_wide && in_kind == 2'd2 && in_eop && east_stall_start < 0)
          east_stall_start = cycle;
        if (in_kind == 2'd2) begin
          pass2_length = in_sop ? 1 : pass2_length + 1;
          if (is_wide && in_eop && pass2_length == 2)
            park_start = cycle;
        end
        if (in_kind == 2'd1 && park_start >= 0 && cycle - park_start < EAST_PARK && out_valid === 1'b1)
          parked_pass1++;
        if (in_kind == 2'd0 && in_sop) begin
          packet_air_load  = in_data[3];
          packet_air_slot  = in_data[143:128];
        end else if (in_kind != 2'd0) begin
          packet_air_load  = 1'b0;
        end
        if (in_kind == 2'd0 && in_eop && packet_air_load) begin
          packet_air_load = 1'b0;
          air_load_armed(packet_air_slot);
        end
        if (in_kind == 2'd2) begin
          if (accepted_pass2 < OUT_DEPTH)
            accept_cycle[accepted_pass2] = cycle;
          accepted_pass2++;
          if (in_sop) begin
            pass2_index++;
            in_pass2 = 1'b1;
            if (pass2_index == 2) begin
              load_first    = cycle;
              load_start_ns = $realtime;
            end
          end
          if (in_pass2 && pass2_index == 2) begin
            load_beats++;
            load_last   = cycle;
            load_end_ns = $realtime;
          end
          if (in_eop)
            in_pass2 = 1'b0;
        end
      end

      // East stalls while a pass-1 beat is still in the partitions
      if (out_valid === 1'b1 && out_ready !== 1'b1 && cycle - pass1_cycle <= 8)
        pass1_stalls++;

      // East port
      if (out_fire) begin
        progress_cycle = cycle;
        if (is_workload && out_seen < accepted_pass2 && out_seen < OUT_DEPTH &&
            cycle - accept_cycle[out_seen] > latency_max)
          latency_max = cycle - accept_cycle[out_seen];
        check_out_beat();
        out_seen++;
      end

      // Report port
      if (rpt_fire) begin
        progress_cycle = cycle;
        check_rpt_beat();
        rpt_seen++;
      end
    end

    if (errors >= ERROR_LIMIT)
      stop_failed("");
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  function automatic string progress_text();
    return $sformatf("stimulus line %0d of %0d, %0d out beats and %0d report beats received, in_valid=%b in_ready=%b",
                     line, stim_count, out_seen, rpt_seen, in_valid, in_ready);
  endfunction

  always @(negedge core_clk) begin
    if (vectors_ready && !finished) begin
      if (cycle - progress_cycle > STALL_LIMIT)
        stop_failed($sformatf("time-out: no transfer for %0d cycles; %s", STALL_LIMIT, progress_text()));
      else if (cycle > 8 * stim_count + 200000)
        stop_failed($sformatf("time-out after %0d cycles; %s", cycle, progress_text()));
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  function automatic bit all_arrived();
    skip_out_markers();
    skip_rpt_markers();
    return out_ptr >= out_count && rpt_ptr >= rpt_count;
  endfunction

  initial begin : wrap_up
    real idle_start_ns;
    real idle_end_ns;

    wait (driver_done);
    while (!all_arrived() && cycle - progress_cycle < DRAIN_LIMIT)
      @(negedge core_clk);
    if (!all_arrived())
      stop_failed($sformatf("missing beats after %0d quiet cycles: out %0d of %0d entries, report %0d of %0d entries",
                            DRAIN_LIMIT, out_ptr, out_count, rpt_ptr, rpt_count));
    progress_cycle = cycle;

    // Late or extra beats show up here
    repeat (200) @(negedge core_clk);

    idle_start_ns = $realtime;
    if (is_workload) begin
      progress_cycle = cycle + IDLE_CYCLES;
      repeat (IDLE_CYCLES) @(negedge core_clk);
    end
    idle_end_ns = $realtime;

    if (!all_arrived())
      error($sformatf("missing beats: out %0d of %0d, report %0d of %0d", out_ptr, out_count, rpt_ptr, rpt_count));
    if (is_reset_tim) begin
      $display("reset_tim: %0d records with stamp_valid fixed at 1, %0d with it fixed at 0 after a tim reset cleared it",
               stamp_set_checks, stamp_fall_checks);
      if (stamp_set_checks == 0 || stamp_fall_checks == 0)
        error("reset_tim checked no record on one side of stamp_valid falling at a tim reset");
    end
    if (is_wide) begin
      $display("wide: %0d east stall cycles within 8 cycles of a pass-1 beat", pass1_stalls);
      if (pass1_stalls == 0)
        error("wide never stalled the east while a pass-1 beat was in the partitions");
      $display("wide: %0d pass-1 beats taken while two beats were parked at the east", parked_pass1);
      if (parked_pass1 == 0)
        error("wide took no pass-1 beat while beats were parked at the east");
    end
    if (is_workload) begin
      if (pass2_index < 2 || load_last <= load_first)
        error("the workload has no complete second pass 2");
      else begin
        $display("FIGURE sustained_re_per_cycle %0.4f", 8.0 * load_beats / real'(load_last - load_first + 1));
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE load_start_ns %0.3f", load_start_ns);
        $display("FIGURE load_end_ns %0.3f", load_end_ns);
        $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
        $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
      end
    end
    $display("test %s: %0d out beats, %0d report beats, %0d air_load packet(s), %0d cycles",
             test_name, out_seen, rpt_seen, air_loads, cycle);
    if (errors > 0)
      stop_failed("");
    else if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
