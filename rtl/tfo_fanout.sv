// ============================================================================
// tfo_fanout.sv
// Fan-out and channel repeater stages of one partition
// ============================================================================

module tfo_fanout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv_root,

  input  logic        d_valid,
  input  logic [63:0] d_data,
  input  logic        d_pass2,
  input  logic        d_sop,
  input  logic        d_eop,
  input  logic        d_half,
  input  logic        d_sym,
  input  logic        d_user_valid,
  input  logic [5:0]  d_user,
  input  logic        d_user_first,
  input  logic        d_user_last,
  input  logic [8:0]  d_prb,
  input  logic        d_prb_last,
  input  logic [1:0]  d_dmrs,
  input  logic        d_even,
  input  logic [3:0]  d_shift_lag,
  input  logic [3:0]  d_shift_x,
  input  logic [15:0] d_phase,

  input  logic        est_acc_req,
  input  logic [6:0]  est_acc_users,
  input  logic        acc_beat,

  output logic        re_valid,
  output logic        re_adv,
  output logic [63:0] re_data,
  output logic        re_pass2,
  output logic        re_sop,
  output logic        re_eop,
  output logic        re_half,
  output logic        re_sym,
  output logic        re_user_valid,
  output logic [5:0]  re_user,
  output logic        re_user_first,
  output logic        re_user_last,
  output logic [8:0]  re_prb,
  output logic        re_prb_last,
  output logic [1:0]  re_dmrs,
  output logic        re_even,
  output logic [3:0]  re_shift_lag,
  output logic [3:0]  re_shift_x,
  output logic [15:0] re_phase,
  output logic        acc_req,
  output logic [6:0]  acc_users,
  output logic        part_rst_n,
  output logic        clock_enable
);

  localparam int TAG_BITS = 51;

  // --------------------------------------------------------------------------
  // Advance enable copies
  // --------------------------------------------------------------------------

  // Both copies load the root in the same cycle, so the stages here and the
  // partition freeze together.
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
      re_adv  <= 1'b1;
    end else begin
      advance <= adv_root;
      re_adv  <= adv_root;
    end
  end

  // --------------------------------------------------------------------------
  // Fan-out and repeater registers
  // --------------------------------------------------------------------------

  logic [TAG_BITS-1:0] d_tag;
  logic [TAG_BITS-1:0] fan_tag;
  logic [TAG_BITS-1:0] rep_tag;
  logic                fan_valid;
  logic [63:0]         fan_data;

  assign d_tag = {d_pass2, d_sop, d_eop, d_half, d_sym, d_user_valid, d_user, d_user_first,
                  d_user_last, d_prb, d_prb_last, d_dmrs, d_even, d_shift_lag, d_shift_x,
                  d_phase};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fan_valid <= 1'b0;
      re_valid  <= 1'b0;
    end else if (advance) begin
      fan_valid <= d_valid;
      re_valid  <= fan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && d_valid) begin
      fan_data <= d_data;
      fan_tag  <= d_tag;
    end
    if (advance && fan_valid) begin
      re_data <= fan_data;
      rep_tag <= fan_tag;
    end
  end

  assign {re_pass2, re_sop, re_eop, re_half, re_sym, re_user_valid, re_user, re_user_first,
          re_user_last, re_prb, re_prb_last, re_dmrs, re_even, re_shift_lag, re_shift_x,
          re_phase} = rep_tag;

  // --------------------------------------------------------------------------
  // Readout request and partition reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req <= 1'b0;
    end else begin
      acc_req <= est_acc_req;
    end
  end

  always_ff @(posedge clk) begin
    if (est_acc_req) begin
      acc_users <= est_acc_users;
    end
  end

  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  // The busy count covers a beat through the 11 partition stages and the
  // accumulator write-back 48 cycles behind the last pass-1 beat. It counts
  // advancing cycles only, because a frozen partition still holds its beats.
  logic [5:0] busy_count;
  logic       readout_active;
  logic [9:0] readout_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 6'd63;
    end else if (fan_valid || est_acc_req || acc_beat) begin
      busy_count <= 6'd63;
    end else if (advance && busy_count != 6'd0) begin
      busy_count <= busy_count - 6'd1;
    end
  end

  // readout beats expected from partition 0: 8 per user
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_left   <= 10'd0;
    end else if (est_acc_req) begin
      readout_active <= est_acc_users != 7'd0;
      readout_left   <= {est_acc_users, 3'd0};
    end else if (acc_beat && readout_active) begin
      readout_left <= readout_left - 10'd1;
      if (readout_left == 10'd1) begin
        readout_active <= 1'b0;
      end
    end
  end

  assign clock_enable = !part_rst_n | (busy_count != 6'd0) | readout_active;

endmodule
