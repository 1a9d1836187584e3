// ============================================================================
// tfo_slot_seq.sv
// Slot sequencer, user walk and beat tags
// ============================================================================

module tfo_slot_seq #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adv_root,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [1:0]   head_kind,
  input  logic         head_sop,
  input  logic         head_eop,
  output logic         head_take,
  output logic         ready_block_next,

  output logic         pkt_header,
  output logic         pkt_beat,
  output logic         pkt_abort,
  input  logic         pkt_busy,
  input  logic         pkt_done,
  input  logic         pkt_ok,
  output logic         cfg_commit,

  input  logic [9:0]   act_nprb,
  input  logic [6:0]   act_user_count,

  output logic         walk_rd_en,
  output logic [5:0]   walk_rd_user,
  output logic [3:0]   walk_rd_sym,
  output logic         walk_pass2,
  output logic         walk_capture,
  output logic         walk_multiply,
  output logic         walk_finish,
  input  logic [18:0]  entry_span,

  output logic         phase_advance,
  output logic         phase_step,
  output logic         phase_valid,
  input  logic [15:0]  phase,

  output logic         dmrs_hold,
  output logic         dmrs_load_l1,
  output logic         dmrs_step,
  input  logic         dmrs_l0_ready,
  input  logic         dmrs_l1_ready,
  input  logic [1:0]   dmrs,

  output logic         est_start,
  input  logic         est_done,
  output logic         pass_error,

  output logic         d_valid,
  output logic [255:0] d_data,
  output logic         d_pass2,
  output logic         d_sop,
  output logic         d_eop,
  output logic         d_half,
  output logic         d_sym,
  output logic         d_user_valid,
  output logic [5:0]   d_user,
  output logic         d_user_first,
  output logic         d_user_last,
  output logic [8:0]   d_prb,
  output logic         d_prb_last,
  output logic [1:0]   d_dmrs,
  output logic         d_even,
  output logic [3:0]   d_shift_lag,
  output logic [3:0]   d_shift_x,
  output logic [15:0]  d_phase
);

  localparam logic [1:0] KIND_CFG   = 2'd0;
  localparam logic [1:0] KIND_PASS1 = 2'd1;
  localparam logic [1:0] KIND_PASS2 = 2'd2;

  typedef enum logic [3:0] {
    ST_EXPECT_CFG,
    ST_IN_CFG,
    ST_CFG_END,
    ST_EXPECT_P1,
    ST_IN_P1,
    ST_P1_TAIL,
    ST_DRAIN,
    ST_WAIT_DONE,
    ST_INIT_P2,
    ST_EXPECT_P2,
    ST_IN_P2
  } seq_state_t;

  seq_state_t state;
  seq_state_t state_next;

  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= adv_root;
    end
  end

  // --------------------------------------------------------------------------
  // Beat position
  // --------------------------------------------------------------------------

  logic       pos_half;
  logic [3:0] pos_sc;
  logic [8:0] pos_prb;
  logic [3:0] pos_sym;
  logic       past_end;
  logic [8:0] last_prb;
  logic       at_prb_end;
  logic       at_carrier_end;
  logic       at_symbol_end;
  logic       at_pass1_end;

  assign at_prb_end     = pos_sc == 4'd11;
  assign at_carrier_end = pos_prb == last_prb;
  assign at_symbol_end  = pos_half & at_prb_end & at_carrier_end;
  assign at_pass1_end   = at_symbol_end & (pos_sym == 4'd1);

  // --------------------------------------------------------------------------
  // User walk
  // --------------------------------------------------------------------------

  // The target is the user that the beat is in or will reach next, and the
  // user after it is prefetched, so a 1-PRB user (24 beats) hides the fetch.

  logic       tgt_loaded;
  logic       tgt_empty;
  logic [5:0] tgt_user;
  logic [8:0] tgt_first;
  logic [8:0] tgt_stop;
  logic [3:0] tgt_sym;
  logic [3:0] tgt_shift;
  logic       nxt_ready;
  logic       nxt_empty;
  logic [5:0] nxt_user;
  logic [8:0] nxt_first;
  logic [8:0] nxt_stop;
  logic [3:0] nxt_sym;
  logic [3:0] nxt_shift;
  logic       init_req;
  logic       init_active;
  logic [3:0] fetch_stage;

  logic in_user;
  logic user_first_sc;
  logic user_last_sc;
  logic user_done;
  logic auto_advance;
  logic walk_advance;
  logic init_trigger;
  logic pass2_init;
  logic init_issue;
  logic nxt_wraps;
  logic refetch;
  logic walk_hold;

  assign in_user       = tgt_loaded & !tgt_empty & (tgt_sym == pos_sym)
                       & (pos_prb >= tgt_first) & !past_end;
  assign user_first_sc = in_user & (pos_prb == tgt_first) & (pos_sc == 4'd0);
  assign user_last_sc  = in_user & (pos_prb == tgt_stop) & at_prb_end;
  assign user_done     = in_user & pos_half & at_prb_end & (pos_prb == tgt_stop);
  assign auto_advance  = init_active & !tgt_loaded & nxt_ready;
  assign nxt_wraps     = 7'(nxt_user) + 7'd1 == act_user_count;
  assign init_issue    = init_req & (act_user_count != 7'd0);

  // entry fields of the prefetched user
  logic [8:0] span_first;
  logic [9:0] span_count;
  logic [8:0] span_count_less;
  logic [8:0] span_last;
  logic [3:0] span_shift;
  logic       span_beyond;

  assign span_first      = entry_span[8:0];
  assign span_count      = entry_span[18:9];
  assign span_count_less = 9'(span_count - 10'd1);
  assign span_last       = span_first + span_count_less;
  assign span_beyond     = span_first > last_prb;

  // c = ceil(log2(prb_count)) is the bit length of prb_count - 1
  always_comb begin
    span_shift = 4'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (span_count_less[bit_index]) begin
        span_shift = 4'(bit_index + 1);
      end
    end
  end

  // A reused table can reach past a smaller carrier. The walk then stops a user
  // at the carrier end and skips the users beyond it, by fetching entry 0 for
  // the next symbol in their place, so it never stalls a beat at a symbol start.
  assign refetch = fetch_stage[1] & span_beyond & (nxt_user != 6'd0);

  logic       fetch_issue;
  logic [5:0] fetch_user;
  logic [3:0] fetch_sym;

  always_comb begin
    fetch_issue = 1'b0;
    fetch_user  = 6'd0;
    fetch_sym   = pos_sym;
    if (walk_advance) begin
      fetch_issue = 1'b1;
      fetch_user  = nxt_wraps ? 6'd0 : nxt_user + 6'd1;
      fetch_sym   = nxt_wraps ? nxt_sym + 4'd1 : nxt_sym;
    end else if (refetch) begin
      fetch_issue = 1'b1;
      fetch_sym   = nxt_sym + 4'd1;
    end else if (init_issue) begin
      fetch_issue = 1'b1;
    end
  end

  // the table and parameter reads leave from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_rd_en <= 1'b0;
    end else begin
      walk_rd_en <= fetch_issue & !init_trigger;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      walk_rd_user <= fetch_user;
      walk_rd_sym  <= fetch_sym;
    end
  end

  assign walk_capture  = fetch_stage[1];
  assign walk_multiply = fetch_stage[2];
  assign walk_finish   = fetch_stage[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tgt_loaded  <= 1'b0;
      nxt_ready   <= 1'b0;
      init_req    <= 1'b0;
      init_active <= 1'b0;
      fetch_stage <= 4'd0;
      walk_pass2  <= 1'b0;
    end else if (init_trigger) begin
      tgt_loaded  <= 1'b0;
      nxt_ready   <= 1'b0;
      init_req    <= 1'b1;
      init_active <= 1'b1;
      fetch_stage <= 4'd0;
      walk_pass2  <= pass2_init;
    end else begin
      if (refetch) begin
        fetch_stage <= {2'b00, fetch_stage[0], walk_rd_en};
      end else begin
        fetch_stage <= {fetch_stage[2:0], walk_rd_en};
      end
      if (init_req) begin
        init_req <= 1'b0;
        if (act_user_count == 7'd0) begin
          init_active <= 1'b0;
        end
      end
      if (walk_advance) begin
        tgt_loaded <= 1'b1;
      end
      if (fetch_issue) begin
        nxt_ready <= 1'b0;
      end else if (fetch_stage[3]) begin
        nxt_ready <= 1'b1;
      end
      if (init_active && tgt_loaded && nxt_ready) begin
        init_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_advance) begin
      tgt_empty <= nxt_empty;
      tgt_user  <= nxt_user;
      tgt_first <= nxt_first;
      tgt_stop  <= nxt_stop;
      tgt_sym   <= nxt_sym;
      tgt_shift <= nxt_shift;
    end
    if (fetch_issue) begin
      nxt_user <= fetch_user;
      nxt_sym  <= fetch_sym;
    end
    if (fetch_stage[1]) begin
      nxt_empty <= span_beyond;
      nxt_first <= span_first;
      nxt_stop  <= (span_last > last_prb) ? last_prb : span_last;
      nxt_shift <= span_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Beat decisions
  // --------------------------------------------------------------------------

  logic rate_hold;
  logic beat_go;
  logic pass1_go;
  logic is_header;
  logic proc;
  logic proc_pass1;
  logic proc_pass2;
  logic pass_first;
  logic error_set;
  logic [5:0] drain_count;
  logic drain_done;

  if (LANES == 1) begin : g_half_rate
    logic gap;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap <= 1'b0;
      end else begin
        gap <= proc;
      end
    end
    assign rate_hold = gap;
  end else begin : g_full_rate
    assign rate_hold = 1'b0;
  end

  assign walk_hold  = init_active | (user_done & !nxt_ready);
  assign beat_go    = advance & !walk_hold & !rate_hold;
  assign pass1_go   = beat_go & !(at_symbol_end & (pos_sym == 4'd0) & !dmrs_l1_ready);
  assign is_header  = (head_kind == KIND_CFG) & head_sop;
  assign drain_done = advance & (drain_count == 6'd63);

  always_comb begin
    state_next = state;
    head_take  = 1'b0;
    proc_pass1 = 1'b0;
    proc_pass2 = 1'b0;
    pass_first = 1'b0;
    pkt_header = 1'b0;
    pkt_beat   = 1'b0;
    pkt_abort  = 1'b0;
    error_set  = 1'b0;
    cfg_commit = 1'b0;
    case (state)
      ST_EXPECT_CFG: begin
        if (head_valid) begin
          head_take = 1'b1;
          if (is_header) begin
            pkt_header = 1'b1;
            state_next = head_eop ? ST_CFG_END : ST_IN_CFG;
          end
        end
      end
      ST_IN_CFG: begin
        if (head_valid && !pkt_busy) begin
          head_take = 1'b1;
          if (head_kind == KIND_CFG) begin
            pkt_beat = 1'b1;
            if (head_eop) begin
              state_next = ST_CFG_END;
            end
          end else begin
            pkt_abort  = 1'b1;
            state_next = ST_CFG_END;
          end
        end
      end
      ST_CFG_END: begin
        if (pkt_done) begin
          cfg_commit = pkt_ok;
          state_next = pkt_ok ? ST_EXPECT_P1 : ST_EXPECT_CFG;
        end
      end
      ST_EXPECT_P1: begin
        // the walk and the l0 seek of the new header come first
        if (head_valid && !init_active && dmrs_l0_ready) begin
          if (is_header) begin
            head_take  = 1'b1;
            pkt_header = 1'b1;
            state_next = head_eop ? ST_CFG_END : ST_IN_CFG;
          end else if (head_kind == KIND_PASS1 && head_sop) begin
            if (beat_go) begin
              head_take  = 1'b1;
              proc_pass1 = 1'b1;
              pass_first = 1'b1;
              state_next = ST_IN_P1;
              if (head_eop) begin
                error_set  = 1'b1;
                state_next = ST_DRAIN;
              end
            end
          end else begin
            head_take = 1'b1;
          end
        end
      end
      ST_IN_P1: begin
        if (head_valid) begin
          if (head_kind == KIND_PASS1) begin
            if (pass1_go) begin
              head_take  = 1'b1;
              proc_pass1 = 1'b1;
              if (head_eop) begin
                error_set  = !at_pass1_end;
                state_next = ST_DRAIN;
              end else if (at_pass1_end) begin
                error_set  = 1'b1;
                state_next = ST_P1_TAIL;
              end
            end
          end else begin
            head_take = 1'b1;
            error_set = 1'b1;
          end
        end
      end
      ST_P1_TAIL: begin
        if (head_valid) begin
          head_take = 1'b1;
          if (head_kind == KIND_PASS1 && head_eop) begin
            state_next = ST_DRAIN;
          end
        end
      end
      ST_DRAIN: begin
        if (drain_done) begin
          state_next = ST_WAIT_DONE;
        end
      end
      ST_WAIT_DONE: begin
        if (est_done) begin
          state_next = ST_INIT_P2;
        end
      end
      ST_INIT_P2: begin
        if (!init_active) begin
          state_next = ST_EXPECT_P2;
        end
      end
      ST_EXPECT_P2: begin
        if (head_valid) begin
          if (head_kind == KIND_PASS2 && head_sop) begin
            if (beat_go) begin
              head_take  = 1'b1;
              proc_pass2 = 1'b1;
              state_next = head_eop ? ST_EXPECT_CFG : ST_IN_P2;
            end
          end else begin
            head_take = 1'b1;
          end
        end
      end
      ST_IN_P2: begin
        if (head_valid) begin
          if (head_kind == KIND_PASS2) begin
            if (beat_go) begin
              head_take  = 1'b1;
              proc_pass2 = 1'b1;
              if (head_eop) begin
                state_next = ST_EXPECT_CFG;
              end
            end
          end else begin
            head_take = 1'b1;
          end
        end
      end
      default: begin
        state_next = ST_EXPECT_CFG;
      end
    endcase
  end

  assign proc = proc_pass1 | proc_pass2;

  // in_ready stays low from the end of pass 1 until pass 2 can start
  assign ready_block_next = (state_next == ST_DRAIN)
                          | (state_next == ST_WAIT_DONE)
                          | (state_next == ST_INIT_P2);

  assign walk_advance = (proc & user_done) | auto_advance;
  assign pass2_init   = (state == ST_WAIT_DONE) & est_done;
  assign init_trigger = cfg_commit | pass2_init;

  // --------------------------------------------------------------------------
  // Sequencer registers
  // --------------------------------------------------------------------------

  logic in_pass;

  assign in_pass = (state == ST_IN_P1) | (state == ST_IN_P2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= ST_EXPECT_CFG;
      drain_count <= 6'd0;
      est_start   <= 1'b0;
      pass_error  <= 1'b0;
      last_prb    <= 9'd0;
    end else begin
      state       <= state_next;
      est_start   <= (state == ST_DRAIN) & drain_done;
      last_prb    <= 9'(act_nprb - 10'd1);
      if (state != ST_DRAIN) begin
        drain_count <= 6'd0;
      end else if (advance) begin
        drain_count <= drain_count + 6'd1;
      end
      if (pass_first) begin
        pass_error <= error_set;
      end else if (error_set) begin
        pass_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_half <= 1'b0;
      pos_sc   <= 4'd0;
      pos_prb  <= 9'd0;
      pos_sym  <= 4'd0;
      past_end <= 1'b0;
    end else if (proc) begin
      pos_half <= !pos_half;
      if (pos_half) begin
        if (!at_prb_end) begin
          pos_sc <= pos_sc + 4'd1;
        end else begin
          pos_sc <= 4'd0;
          if (!at_carrier_end) begin
            pos_prb <= pos_prb + 9'd1;
          end else begin
            pos_prb <= 9'd0;
            pos_sym <= pos_sym + 4'd1;
            if (proc_pass2 && pos_sym == 4'd13) begin
              past_end <= 1'b1;
            end
          end
        end
      end
    end else if (!in_pass) begin
      pos_half <= 1'b0;
      pos_sc   <= 4'd0;
      pos_prb  <= 9'd0;
      pos_sym  <= 4'd0;
      past_end <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // DMRS and phase controls
  // --------------------------------------------------------------------------

  assign dmrs_hold     = (state != ST_IN_P1) & !proc_pass1;
  assign dmrs_load_l1  = proc_pass1 & at_symbol_end & (pos_sym == 4'd0);
  assign dmrs_step     = proc_pass1 & pos_half & pos_sc[0] & !dmrs_load_l1;
  assign phase_advance = walk_advance;
  assign phase_step    = proc_pass2 & pos_half & in_user & !user_done;
  assign phase_valid   = in_user & walk_pass2;

  // --------------------------------------------------------------------------
  // Decode and tag register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= proc;
    end
  end

  // Past the 28N-th beat of pass 2 the beat is tagged as outside every user.
  always_ff @(posedge clk) begin
    if (proc) begin
      d_data       <= head_data;
      d_pass2      <= proc_pass2;
      d_sop        <= proc_pass2 ? head_sop : pass_first;
      d_eop        <= head_eop;
      d_half       <= pos_half;
      d_sym        <= proc_pass1 & pos_sym[0];
      d_user_valid <= in_user;
      d_user       <= in_user ? tgt_user : 6'd0;
      d_user_first <= user_first_sc;
      d_user_last  <= user_last_sc;
      d_prb        <= past_end ? 9'd0 : pos_prb;
      d_prb_last   <= at_prb_end & !past_end;
      d_dmrs       <= (proc_pass1 & !pos_sc[0]) ? dmrs : 2'd0;
      d_even       <= !pos_sc[0] | past_end;
      d_shift_lag  <= in_user ? 4'd6 + tgt_shift : 4'd0;
      d_shift_x    <= in_user ? tgt_shift : 4'd0;
      d_phase      <= phase;
    end
  end

endmodule
