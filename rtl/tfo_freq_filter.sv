// ============================================================================
// tfo_freq_filter.sv
// Per-user estimation sequence and per-UE CFO filter
// ============================================================================

module tfo_freq_filter (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         go,
  input  logic [6:0]   user_count,
  input  logic [3:0]   l0,
  input  logic [3:0]   l1,
  input  logic [2:0]   weight,
  input  logic         reuse,
  input  logic [1:0]   carrier,
  input  logic [7:0]   slot,
  input  logic [31:0]  mag_floor,
  input  logic         pass_error,
  output logic         ut_rd_en,
  output logic [5:0]   ut_rd_user,
  input  logic [7:0]   entry_ue,
  input  logic         entry_restart,
  output logic         corr_ce,
  output logic         corr_we,
  output logic [5:0]   corr_addr,
  output logic [39:0]  corr_wdata,
  output logic         vec_start,
  input  logic         vec_valid,
  input  logic [19:0]  lag_theta20,
  input  logic [15:0]  lag_theta16,
  input  logic [15:0]  inter_theta16,
  input  logic [35:0]  inter_magnitude_i,
  input  logic [35:0]  inter_magnitude_q,
  output logic         hist_ce,
  output logic         hist_we,
  output logic [7:0]   hist_addr,
  output logic [63:0]  hist_wdata,
  input  logic [23:0]  hist_rdata,
  output logic         record_valid,
  input  logic         record_ready,
  output logic [63:0]  record_first,
  output logic [15:0]  record_lag_angle,
  output logic [15:0]  record_inter_angle,
  output logic         done
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    LATCH,
    ENTRY,
    HISTORY,
    VECTOR,
    SETUP,
    MULTIPLY,
    ROUND,
    HALVE,
    ACCUMULATE,
    UPDATE,
    PARAMS,
    REPORT,
    DRAIN,
    FINISH
  } state_t;

  state_t      state;
  logic [5:0]  user;
  logic [6:0]  user_next;
  logic [4:0]  bit_count;
  logic        silent;

  assign user_next = {1'b0, user} + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      user      <= '0;
      bit_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          user <= '0;
          if (go) begin
            state <= (user_count == '0) ? FINISH : FETCH;
          end
        end
        FETCH:      state <= LATCH;
        LATCH:      state <= ENTRY;
        ENTRY:      state <= HISTORY;
        HISTORY:    state <= VECTOR;
        VECTOR: begin
          if (vec_valid) begin
            state <= silent ? UPDATE : SETUP;
          end
        end
        SETUP: begin
          state     <= MULTIPLY;
          bit_count <= '0;
        end
        MULTIPLY: begin
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd24) begin
            state <= ROUND;
          end
        end
        ROUND:      state <= HALVE;
        HALVE:      state <= ACCUMULATE;
        ACCUMULATE: state <= UPDATE;
        UPDATE:     state <= PARAMS;
        PARAMS:     state <= REPORT;
        REPORT: begin
          if (record_ready) begin
            user  <= user_next[5:0];
            state <= (user_next == user_count) ? DRAIN : FETCH;
          end
        end
        DRAIN: begin
          if (record_ready) begin
            state <= FINISH;
          end
        end
        default:    state <= IDLE;
      endcase
    end
  end

  assign done       = (state == FINISH);
  assign ut_rd_en   = (state == FETCH);
  assign ut_rd_user = user;
  assign vec_start  = (state == LATCH);

  // --------------------------------------------------------------------------
  // Slot constants
  // --------------------------------------------------------------------------

  // round(2^24 / D), indexed by D = l1 - l0 (1 to 13)
  localparam logic [24:0] RECIPROCAL [16] = '{
    25'd0,       25'd16777216, 25'd8388608, 25'd5592405,
    25'd4194304, 25'd3355443,  25'd2796203, 25'd2396745,
    25'd2097152, 25'd1864135,  25'd1677722, 25'd1525201,
    25'd1398101, 25'd1290555,  25'd0,       25'd0
  };

  logic [3:0]  distance;
  logic [24:0] reciprocal;

  always_ff @(posedge core_clk) begin
    if (go) begin
      distance   <= l1 - l0;
      reciprocal <= RECIPROCAL[l1 - l0];
    end
  end

  // --------------------------------------------------------------------------
  // Correlation SRAM
  // --------------------------------------------------------------------------

  logic [19:0] phase_slope;
  logic [19:0] phase_step;

  assign corr_ce    = (state == FETCH) || (state == PARAMS);
  assign corr_we    = (state == PARAMS);
  assign corr_addr  = user;
  assign corr_wdata = {phase_step, phase_slope};

  // --------------------------------------------------------------------------
  // User entry and history state
  // --------------------------------------------------------------------------

  logic [7:0]   ue;
  logic         restart;
  logic [255:0] hist_valid;
  logic         history_valid;
  logic         history_valid_after;
  logic         loaded;

  always_ff @(posedge core_clk) begin
    if (state == ENTRY) begin
      ue      <= entry_ue;
      restart <= entry_restart;
    end
  end

  // Restart outside a reuse slot
  always_ff @(posedge core_clk) begin
    if (state == HISTORY) begin
      history_valid <= hist_valid[ue] && !(restart && !reuse);
    end
  end

  assign history_valid_after = silent ? history_valid : 1'b1;
  assign loaded              = !silent && !history_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hist_valid <= '0;
    end else if (state == UPDATE) begin
      hist_valid[ue] <= history_valid_after;
    end
  end

  // History SRAM
  logic signed [23:0] filtered;
  logic signed [23:0] filtered_new;

  assign hist_ce    = (state == HISTORY) || ((state == UPDATE) && !silent);
  assign hist_we    = (state == UPDATE);
  assign hist_addr  = ue;
  assign hist_wdata = {40'd0, filtered_new};

  // Take the word in the cycle after the read only, because rd_out is not
  // relied on once ce_in has fallen.
  logic history_arrives;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      history_arrives <= 1'b0;
    end else begin
      history_arrives <= (state == HISTORY);
    end
  end

  always_ff @(posedge core_clk) begin
    if (history_arrives) begin
      filtered <= hist_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Silence and prediction
  // --------------------------------------------------------------------------

  // These stages run every cycle. Their inputs settle early in the vectoring
  // and stay until the next user, so they are valid when the angles arrive.
  logic silent_i;
  logic silent_q;

  always_ff @(posedge core_clk) begin
    silent_i <= inter_magnitude_i < {4'd0, mag_floor};
    silent_q <= inter_magnitude_q < {4'd0, mag_floor};
  end

  assign silent = silent_i && silent_q;

  // D * F, modulo 2^24
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [23:0] prediction;

  always_ff @(posedge core_clk) begin
    product_low  <= (distance[0] ? filtered : 24'd0) + (distance[1] ? {filtered[22:0], 1'b0} : 24'd0);
    product_high <= (distance[2] ? {filtered[21:0], 2'd0} : 24'd0) + (distance[3] ? {filtered[20:0], 3'd0} : 24'd0);
    prediction   <= product_low + product_high;
  end

  // --------------------------------------------------------------------------
  // Angles
  // --------------------------------------------------------------------------

  logic [15:0] lag_angle;
  logic [15:0] inter_angle;

  always_ff @(posedge core_clk) begin
    if ((state == VECTOR) && vec_valid) begin
      lag_angle   <= lag_theta16;
      inter_angle <= inter_theta16;
      phase_slope <= silent ? 20'd0 : 20'(signed'(lag_theta20) >>> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Filter gain multiply, one multiplier bit per cycle
  // --------------------------------------------------------------------------

  // The innovation is taken in the inter-symbol angle domain and only then
  // divided, so a UE near the edge of the unambiguous range is not pulled
  // across the wrap.
  logic signed [23:0] innovation;
  logic signed [23:0] multiplicand;
  logic signed [24:0] partial_high;
  logic        [24:0] partial_low;
  logic signed [24:0] partial_sum;
  logic        [4:0]  round_shift;

  assign innovation  = {inter_angle, 8'd0} - prediction;
  assign partial_sum = partial_high + (partial_low[0] ? 25'(multiplicand) : 25'sd0);

  always_ff @(posedge core_clk) begin
    if (state == SETUP) begin
      multiplicand <= history_valid ? innovation : 24'(signed'(inter_angle));
      round_shift  <= history_valid ? 5'd23 + 5'(weight) : 5'd15;
      partial_high <= '0;
      partial_low  <= reciprocal;
    end else if (state == MULTIPLY) begin
      partial_high <= partial_sum >>> 1;
      partial_low  <= {partial_sum[0], partial_low[24:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Rounding shift and filter update
  // --------------------------------------------------------------------------

  logic signed [49:0] product;
  logic        [24:0] scaled;
  logic        [23:0] correction;

  assign product = {partial_high, partial_low};

  // An update rounds by 24 + w bits, not 16 + w, because the innovation is
  // already a 24-bit angle. With 16 + w the loop gain would be 2^(8 - w) and
  // the filter would not converge for any w. A load rounds by 16 bits.
  always_ff @(posedge core_clk) begin
    if (state == ROUND) begin
      scaled <= 25'(product >>> round_shift);
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == HALVE) begin
      correction <= 24'((scaled + 25'd1) >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ACCUMULATE) begin
      filtered_new <= history_valid ? filtered + correction : correction;
    end else if ((state == VECTOR) && vec_valid && silent) begin
      filtered_new <= filtered;
    end
  end

  // --------------------------------------------------------------------------
  // Phase step and report record
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (state == UPDATE) begin
      phase_step   <= history_valid_after ? 20'((filtered_new + 24'd8) >> 4) : 20'd0;
      record_first <= {12'd0, pass_error, history_valid_after, loaded, silent,
                       history_valid_after ? filtered_new : 24'd0, slot, carrier, user, ue};
    end
  end

  assign record_valid       = (state == REPORT);
  assign record_lag_angle   = lag_angle;
  assign record_inter_angle = inter_angle;

endmodule
