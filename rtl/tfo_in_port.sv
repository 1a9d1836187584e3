// ============================================================================
// tfo_in_port.sv
// West input buffer, configuration packets and header sets
// ============================================================================

module tfo_in_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_kind,
  input  logic         in_sop,
  input  logic         in_eop,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [1:0]   head_kind,
  output logic         head_sop,
  output logic         head_eop,
  input  logic         head_take,
  input  logic         ready_block_next,

  input  logic         pkt_header,
  input  logic         pkt_beat,
  input  logic         pkt_abort,
  output logic         pkt_busy,
  output logic         pkt_done,
  output logic         pkt_ok,

  output logic         table_wr_req,
  output logic [6:0]   table_wr_addr,
  output logic [63:0]  table_wr_data,
  input  logic         table_wr_grant,

  output logic         act_bank,
  output logic [6:0]   act_user_count,
  output logic [1:0]   act_carrier,
  output logic         act_reuse,
  output logic [2:0]   act_weight,
  output logic [7:0]   act_slot,
  output logic [15:0]  act_n_id,
  output logic         act_n_scid,
  output logic [3:0]   act_l0,
  output logic [3:0]   act_l1,
  output logic [11:0]  act_n_start,
  output logic [9:0]   act_nprb,
  output logic [31:0]  act_mag_floor,
  output logic         air_load,
  output logic [15:0]  air_slot
);

  localparam logic [1:0] KIND_PASS1 = 2'd1;

  // --------------------------------------------------------------------------
  // West buffer
  // --------------------------------------------------------------------------

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [1:0]   skid_kind;
  logic         skid_sop;
  logic         skid_eop;

  logic accept;
  logic head_free;
  logic head_load_skid;
  logic head_load_input;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;
  logic input_end1;
  logic head_end1;
  logic skid_end1;
  logic end1_next;

  assign accept          = in_valid & in_ready;
  assign head_free       = !head_valid | head_take;
  assign head_load_skid  = head_free & skid_valid;
  assign head_load_input = head_free & !skid_valid & accept;
  assign skid_load       = accept & (skid_valid | !head_free);

  // pass-1 ends held in the buffer
  assign input_end1 = (in_kind == KIND_PASS1) & in_eop;
  assign head_end1  = head_valid & (head_kind == KIND_PASS1) & head_eop;
  assign skid_end1  = skid_valid & (skid_kind == KIND_PASS1) & skid_eop;

  always_comb begin
    if (head_free && skid_valid) begin
      head_valid_next = 1'b1;
      skid_valid_next = accept;
      end1_next       = skid_end1 | (accept & input_end1);
    end else if (head_free) begin
      head_valid_next = accept;
      skid_valid_next = 1'b0;
      end1_next       = accept & input_end1;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid | accept;
      end1_next       = head_end1 | skid_end1 | (accept & input_end1);
    end
  end

  // No beat is accepted behind the end of a pass 1 until the sequencer has seen
  // it, because the next beat would otherwise wait in the buffer through the
  // estimation and miss the pass-2 latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= !(head_valid_next && skid_valid_next) && !end1_next && !ready_block_next;
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load_skid) begin
      head_data <= skid_data;
      head_kind <= skid_kind;
      head_sop  <= skid_sop;
      head_eop  <= skid_eop;
    end else if (head_load_input) begin
      head_data <= in_data;
      head_kind <= in_kind;
      head_sop  <= in_sop;
      head_eop  <= in_eop;
    end
    if (skid_load) begin
      skid_data <= in_data;
      skid_kind <= in_kind;
      skid_sop  <= in_sop;
      skid_eop  <= in_eop;
    end
  end

  // --------------------------------------------------------------------------
  // Header fields and checks
  // --------------------------------------------------------------------------

  logic [1:0]  header_carrier;
  logic        header_reuse;
  logic        header_air_load;
  logic [2:0]  header_weight;
  logic [7:0]  header_slot;
  logic [15:0] header_n_id;
  logic        header_n_scid;
  logic [3:0]  header_l0;
  logic [3:0]  header_l1;
  logic [11:0] header_n_start;
  logic [9:0]  header_nprb;
  logic [6:0]  header_user_count;
  logic [31:0] header_mag_floor;
  logic [15:0] header_air_slot;
  logic        header_ok;
  logic [5:0]  header_beats;

  assign header_carrier    = head_data[1:0];
  assign header_reuse      = head_data[2];
  assign header_air_load   = head_data[3];
  assign header_weight     = head_data[6:4];
  assign header_slot       = head_data[15:8];
  assign header_n_id       = head_data[31:16];
  assign header_n_scid     = head_data[32];
  assign header_l0         = head_data[39:36];
  assign header_l1         = head_data[43:40];
  assign header_n_start    = head_data[59:48];
  assign header_nprb       = head_data[73:64];
  assign header_user_count = head_data[86:80];
  assign header_mag_floor  = head_data[127:96];
  assign header_air_slot   = head_data[143:128];

  assign header_ok = (header_nprb != 10'd0)
                   & (header_nprb <= 10'd512)
                   & (header_l0 < header_l1)
                   & (header_l1 <= 4'd13)
                   & (header_user_count <= 7'd64)
                   & (!header_reuse | (header_user_count == 7'd0));

  // entry beats that must follow the header
  assign header_beats = header_reuse ? 6'd0 : 6'((8'(header_user_count) + 8'd3) >> 2);

  // --------------------------------------------------------------------------
  // Pending header set and packet checks
  // --------------------------------------------------------------------------

  logic [1:0]  pend_carrier;
  logic        pend_reuse;
  logic        pend_air_load;
  logic [2:0]  pend_weight;
  logic [7:0]  pend_slot;
  logic [15:0] pend_n_id;
  logic        pend_n_scid;
  logic [3:0]  pend_l0;
  logic [3:0]  pend_l1;
  logic [11:0] pend_n_start;
  logic [9:0]  pend_nprb;
  logic [6:0]  pend_user_count;
  logic [31:0] pend_mag_floor;
  logic [15:0] pend_air_slot;
  logic        pend_header_ok;
  logic [5:0]  pend_beats;
  logic        pend_bad;
  logic        pend_ending;

  logic [5:0]   beat_count;
  logic [6:0]   beat_number;
  logic         beat_in_range;
  logic         beat_bad;
  logic [6:0]   entries_left_total;
  logic [2:0]   entries_in_beat;

  logic [255:0] entry_buf;
  logic [2:0]   entry_left;
  logic [6:0]   entry_index;
  logic [10:0]  prev_end;
  logic [9:0]   entry_first;
  logic [9:0]   entry_count;
  logic [10:0]  entry_end;
  logic         entry_bad;
  logic         entry_write;

  assign beat_number        = 7'(beat_count) + 7'd1;
  assign beat_in_range      = beat_number <= 7'(pend_beats);
  assign beat_bad           = (head_eop != (beat_number == 7'(pend_beats))) | !beat_in_range;
  assign entries_left_total = pend_user_count - entry_index;
  assign entries_in_beat    = (entries_left_total >= 7'd4) ? 3'd4 : entries_left_total[2:0];

  assign entry_first = entry_buf[17:8];
  assign entry_count = entry_buf[27:18];
  assign entry_end   = 11'(entry_first) + 11'(entry_count);
  assign entry_bad   = (entry_count == 10'd0)
                     | (entry_end > 11'(pend_nprb))
                     | (11'(entry_first) < prev_end);
  assign entry_write = (entry_left != 3'd0) & table_wr_grant;

  assign pkt_busy = entry_left != 3'd0;
  assign pkt_done = pend_ending & !pkt_busy;
  assign pkt_ok   = !pend_bad;

  assign table_wr_req  = entry_left != 3'd0;
  assign table_wr_addr = {!act_bank, entry_index[5:0]};
  assign table_wr_data = entry_buf[63:0];

  always_ff @(posedge clk) begin
    if (pkt_header) begin
      pend_carrier    <= header_carrier;
      pend_reuse      <= header_reuse;
      pend_air_load   <= header_air_load;
      pend_weight     <= header_weight;
      pend_slot       <= header_slot;
      pend_n_id       <= header_n_id;
      pend_n_scid     <= header_n_scid;
      pend_l0         <= header_l0;
      pend_l1         <= header_l1;
      pend_n_start    <= header_n_start;
      pend_nprb       <= header_nprb;
      pend_user_count <= header_user_count;
      pend_mag_floor  <= header_mag_floor;
      pend_air_slot   <= header_air_slot;
      pend_header_ok  <= header_ok;
      pend_beats      <= header_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_bad    <= 1'b0;
      pend_ending <= 1'b0;
      beat_count  <= 6'd0;
      entry_left  <= 3'd0;
      entry_index <= 7'd0;
      prev_end    <= 11'd0;
    end else if (pkt_header) begin
      pend_bad    <= !header_ok | (head_eop & (header_beats != 6'd0));
      pend_ending <= head_eop;
      beat_count  <= 6'd0;
      entry_left  <= 3'd0;
      entry_index <= 7'd0;
      prev_end    <= 11'd0;
    end else begin
      if (pkt_abort) begin
        pend_bad    <= 1'b1;
        pend_ending <= 1'b1;
      end else if (pkt_beat) begin
        if (beat_bad) begin
          pend_bad <= 1'b1;
        end
        pend_ending <= head_eop;
        if (beat_count != 6'd63) begin
          beat_count <= beat_count + 6'd1;
        end
        if (beat_in_range && pend_header_ok) begin
          entry_left <= entries_in_beat;
        end
      end else if (entry_write) begin
        if (entry_bad) begin
          pend_bad <= 1'b1;
        end
        entry_left  <= entry_left - 3'd1;
        entry_index <= entry_index + 7'd1;
        prev_end    <= entry_end;
      end else if (pkt_done) begin
        pend_ending <= 1'b0;
      end
    end
  end

  // serializer: one entry per cycle into the inactive bank
  always_ff @(posedge clk) begin
    if (pkt_beat) begin
      entry_buf <= head_data;
    end else if (entry_write) begin
      entry_buf <= {64'd0, entry_buf[255:64]};
    end
  end

  // --------------------------------------------------------------------------
  // Active header set and user table bank
  // --------------------------------------------------------------------------

  logic commit;

  assign commit = pkt_done & !pend_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_bank       <= 1'b0;
      act_user_count <= 7'd0;
      act_carrier    <= 2'd0;
      act_reuse      <= 1'b0;
      act_weight     <= 3'd0;
      act_slot       <= 8'd0;
      act_n_id       <= 16'd0;
      act_n_scid     <= 1'b0;
      act_l0         <= 4'd0;
      act_l1         <= 4'd0;
      act_n_start    <= 12'd0;
      act_nprb       <= 10'd0;
      act_mag_floor  <= 32'd0;
      air_load       <= 1'b0;
      air_slot       <= 16'd0;
    end else begin
      air_load <= commit & pend_air_load;
      if (commit) begin
        act_carrier   <= pend_carrier;
        act_reuse     <= pend_reuse;
        act_weight    <= pend_weight;
        act_slot      <= pend_slot;
        act_n_id      <= pend_n_id;
        act_n_scid    <= pend_n_scid;
        act_l0        <= pend_l0;
        act_l1        <= pend_l1;
        act_n_start   <= pend_n_start;
        act_nprb      <= pend_nprb;
        act_mag_floor <= pend_mag_floor;
        air_slot      <= pend_air_slot;
        if (!pend_reuse) begin
          act_bank       <= !act_bank;
          act_user_count <= pend_user_count;
        end
      end
    end
  end

endmodule
