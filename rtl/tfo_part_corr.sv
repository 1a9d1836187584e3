// ----------------------------------------------------------------
// tfo_part_corr.sv   PRB sums, lag-one and inter-symbol products
// ----------------------------------------------------------------
module tfo_part_corr #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   adv,

  // pass-1 beat in the input register
  input  logic                   beat_valid,
  input  logic                   beat_sop,
  input  logic                   beat_half,
  input  logic                   beat_sym,
  input  logic                   beat_user_valid,
  input  logic [5:0]             beat_user,
  input  logic                   beat_user_first,
  input  logic                   beat_user_last,
  input  logic [8:0]             beat_prb,
  input  logic                   beat_prb_last,
  input  logic                   beat_even,
  input  logic [3:0]             beat_shift_lag,
  input  logic [3:0]             beat_shift_x,

  // despread values, one stage behind the beat
  input  logic [LANES-1:0][17:0] z_i,
  input  logic [LANES-1:0][17:0] z_q,

  // PRB store
  output logic                   store_write,
  output logic                   store_read,
  output logic [8:0]             store_addr,
  output logic [127:0]           store_wdata,
  input  logic [127:0]           store_rdata,

  // accumulator
  output logic                   pass_start,
  output logic                   close_valid,
  output logic [5:0]             close_user,
  output logic                   lag_valid,
  output logic                   lag_half,
  output logic [LANES-1:0][32:0] lag_i,
  output logic [LANES-1:0][32:0] lag_q,
  output logic                   cross_valid,
  output logic [1:0]             cross_stream,
  output logic [32:0]            cross_i,
  output logic [32:0]            cross_q
);

  // ----------------------------------------------------------------
  // Despread stage tags
  // ----------------------------------------------------------------
  logic       d_valid;
  logic       d_half;
  logic       d_sym;
  logic       d_user_valid;
  logic [5:0] d_user;
  logic       d_user_first;
  logic       d_user_last;
  logic [8:0] d_prb;
  logic       d_prb_last;
  logic       d_even;
  logic [3:0] d_shift_lag;
  logic       d_dmrs;
  logic       d_prb_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else if (adv)
      d_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (adv && beat_valid) begin
      d_half       <= beat_half;
      d_sym        <= beat_sym;
      d_user_valid <= beat_user_valid;
      d_user       <= beat_user;
      d_user_first <= beat_user_first;
      d_user_last  <= beat_user_last;
      d_prb        <= beat_prb;
      d_prb_last   <= beat_prb_last;
      d_even       <= beat_even;
      d_shift_lag  <= beat_shift_lag;
    end
  end

  assign d_dmrs    = d_valid & d_user_valid & d_even;
  assign d_prb_end = d_valid & d_prb_last & d_half;

  // user close, taken by the accumulator
  assign pass_start  = beat_valid & beat_sop;
  assign close_valid = d_valid & d_user_valid & d_user_last & d_half;
  assign close_user  = d_user;

  // ----------------------------------------------------------------
  // PRB sums
  // ----------------------------------------------------------------
  logic [3:0][19:0] prb_sum_i;
  logic [3:0][19:0] prb_sum_q;
  logic [3:0][15:0] prb_round_i;
  logic [3:0][15:0] prb_round_q;
  logic [1:0]       fresh;

  // The sums hold S + 8, so rnd(S, 4) is a plain bit-select. A set fresh bit makes
  // the next DMRS value of that half load 8 + z instead of adding to the sum. The
  // old sum stays readable until then, because the inter-symbol products take it
  // one stream per cycle after the PRB ends.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh <= 2'b11;
    else if (adv) begin
      if (pass_start || d_prb_end)
        fresh <= 2'b11;
      else if (d_dmrs)
        fresh[d_half] <= 1'b0;
    end
  end

  logic [LANES-1:0][19:0] sum_next_i;
  logic [LANES-1:0][19:0] sum_next_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    logic [1:0]  stream;
    logic [19:0] base_i;
    logic [19:0] base_q;

    assign stream           = {d_half, 1'(lane)};
    assign base_i           = fresh[d_half] ? 20'd8 : prb_sum_i[stream];
    assign base_q           = fresh[d_half] ? 20'd8 : prb_sum_q[stream];
    assign sum_next_i[lane] = base_i + 20'(signed'(z_i[lane]));
    assign sum_next_q[lane] = base_q + 20'(signed'(z_q[lane]));
  end

  always_ff @(posedge clk) begin
    if (adv && d_dmrs) begin
      for (int lane = 0; lane < LANES; lane++) begin
        prb_sum_i[{d_half, 1'(lane)}] <= sum_next_i[lane];
        prb_sum_q[{d_half, 1'(lane)}] <= sum_next_q[lane];
      end
    end
  end

  // rnd(S, 4) per stream and component
  for (genvar s = 0; s < 4; s++) begin : g_round
    assign prb_round_i[s]          = prb_sum_i[s][19:4];
    assign prb_round_q[s]          = prb_sum_q[s][19:4];
    assign store_wdata[32*s +: 32] = {prb_round_q[s], prb_round_i[s]};
  end

  // l0 sums are written when the PRB ends, l1 reads its l0 word at the PRB's first beat
  assign store_write = adv & d_prb_end & d_user_valid & ~d_sym;
  assign store_read  = adv & d_dmrs & d_sym & ~d_half & fresh[0];
  assign store_addr  = d_prb;

  // ----------------------------------------------------------------
  // Lag-one products
  // ----------------------------------------------------------------
  logic [LANES-1:0][17:0] other_i;
  logic [LANES-1:0][17:0] other_q;
  logic [LANES-1:0][17:0] pair_i;
  logic [LANES-1:0][17:0] pair_q;
  logic                   lag_take;

  // Each lane alternates between its two streams, so the value of the same
  // stream two subcarriers back is two DMRS beats back.
  always_ff @(posedge clk) begin
    if (adv && d_dmrs) begin
      other_i <= z_i;
      other_q <= z_q;
      pair_i  <= other_i;
      pair_q  <= other_q;
    end
  end

  assign lag_take = d_dmrs & ~d_user_first;

  // products
  logic                          mul_valid;
  logic                          mul_half;
  logic [3:0]                    mul_shift;
  logic signed [LANES-1:0][33:0] mul_ii;
  logic signed [LANES-1:0][33:0] mul_qq;
  logic signed [LANES-1:0][33:0] mul_qi;
  logic signed [LANES-1:0][33:0] mul_iq;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mul_valid <= 1'b0;
    else if (adv)
      mul_valid <= lag_take;
  end

  always_ff @(posedge clk) begin
    if (adv && lag_take) begin
      mul_half  <= d_half;
      mul_shift <= d_shift_lag;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lag
    logic signed [17:0] now_i;
    logic signed [17:0] now_q;
    logic signed [17:0] old_i;
    logic signed [17:0] old_q;
    logic signed [34:0] sum_i;
    logic signed [34:0] sum_q;
    logic signed [32:0] scaled_i;
    logic signed [32:0] scaled_q;

    assign now_i = signed'(z_i[lane]);
    assign now_q = signed'(z_q[lane]);
    assign old_i = signed'(pair_i[lane]);
    assign old_q = signed'(pair_q[lane]);

    always_ff @(posedge clk) begin
      if (adv && lag_take) begin
        mul_ii[lane] <= 34'(now_i * old_i);
        mul_qq[lane] <= 34'(now_q * old_q);
        mul_qi[lane] <= 34'(now_q * old_i);
        mul_iq[lane] <= 34'(now_i * old_q);
      end
    end

    // pI = zI zI' + zQ zQ', pQ = zQ zI' - zI zQ', then {p, 0} >>> s_L
    assign sum_i    = 35'(signed'(mul_ii[lane])) + 35'(signed'(mul_qq[lane]));
    assign sum_q    = 35'(signed'(mul_qi[lane])) - 35'(signed'(mul_iq[lane]));
    assign scaled_i = 33'(signed'({sum_i, 1'b0}) >>> mul_shift);
    assign scaled_q = 33'(signed'({sum_q, 1'b0}) >>> mul_shift);

    always_ff @(posedge clk) begin
      if (adv && mul_valid) begin
        lag_i[lane] <= scaled_i;
        lag_q[lane] <= scaled_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lag_valid <= 1'b0;
    else if (adv)
      lag_valid <= mul_valid;
  end

  always_ff @(posedge clk) begin
    if (adv && mul_valid)
      lag_half <= mul_half;
  end

  // ----------------------------------------------------------------
  // Inter-symbol products, one stream per cycle
  // ----------------------------------------------------------------
  logic       cross_start;
  logic       cross_busy;
  logic [1:0] cross_count;
  logic [1:0] cross_sel;
  logic       cross_load;
  logic [3:0] cross_shift;

  // Start at the h = 0 beat of the PRB's last subcarrier. Streams 0 and 1 are
  // complete by then and streams 2 and 3 one beat later, ahead of their turn.
  assign cross_start = beat_valid & beat_user_valid & beat_sym & beat_prb_last & ~beat_half;
  assign cross_load  = adv & (cross_start | cross_busy);
  assign cross_sel   = cross_start ? 2'd0 : cross_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_busy  <= 1'b0;
      cross_count <= 2'd0;
    end else if (adv) begin
      if (cross_start) begin
        cross_busy  <= 1'b1;
        cross_count <= 2'd1;
      end else if (cross_busy) begin
        cross_busy  <= cross_count != 2'd3;
        cross_count <= cross_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv && cross_start)
      cross_shift <= beat_shift_x;
  end

  // operands: S1' from the sums, S0' from the store
  logic               xm_valid;
  logic [1:0]         xm_stream;
  logic [3:0]         xm_shift;
  logic signed [15:0] xm_new_i;
  logic signed [15:0] xm_new_q;
  logic signed [15:0] xm_old_i;
  logic signed [15:0] xm_old_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      xm_valid <= 1'b0;
    else if (adv)
      xm_valid <= cross_start | cross_busy;
  end

  always_ff @(posedge clk) begin
    if (cross_load) begin
      xm_stream <= cross_sel;
      xm_shift  <= cross_start ? beat_shift_x : cross_shift;
      xm_new_i  <= prb_round_i[cross_sel];
      xm_new_q  <= prb_round_q[cross_sel];
      xm_old_i  <= store_rdata[32*cross_sel +: 16];
      xm_old_q  <= store_rdata[32*cross_sel+16 +: 16];
    end
  end

  // products
  logic               xp_valid;
  logic [1:0]         xp_stream;
  logic [3:0]         xp_shift;
  logic signed [31:0] xp_ii;
  logic signed [31:0] xp_qq;
  logic signed [31:0] xp_qi;
  logic signed [31:0] xp_iq;

  always_ff @(posedge clk) begin
    if (!rst_n)
      xp_valid <= 1'b0;
    else if (adv)
      xp_valid <= xm_valid;
  end

  always_ff @(posedge clk) begin
    if (adv && xm_valid) begin
      xp_stream <= xm_stream;
      xp_shift  <= xm_shift;
      xp_ii     <= xm_new_i * xm_old_i;
      xp_qq     <= xm_new_q * xm_old_q;
      xp_qi     <= xm_new_q * xm_old_i;
      xp_iq     <= xm_new_i * xm_old_q;
    end
  end

  // xI = S1I S0I + S1Q S0Q, xQ = S1Q S0I - S1I S0Q, then {x, 0} >>> s_X
  logic signed [32:0] cross_sum_i;
  logic signed [32:0] cross_sum_q;
  logic signed [32:0] cross_scaled_i;
  logic signed [32:0] cross_scaled_q;

  assign cross_sum_i    = 33'(xp_ii) + 33'(xp_qq);
  assign cross_sum_q    = 33'(xp_qi) - 33'(xp_iq);
  assign cross_scaled_i = 33'(signed'({cross_sum_i, 1'b0}) >>> xp_shift);
  assign cross_scaled_q = 33'(signed'({cross_sum_q, 1'b0}) >>> xp_shift);

  always_ff @(posedge clk) begin
    if (!rst_n)
      cross_valid <= 1'b0;
    else if (adv)
      cross_valid <= xp_valid;
  end

  always_ff @(posedge clk) begin
    if (adv && xp_valid) begin
      cross_stream <= xp_stream;
      cross_i      <= cross_scaled_i;
      cross_q      <= cross_scaled_q;
    end
  end

endmodule
