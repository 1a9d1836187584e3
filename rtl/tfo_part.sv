// ----------------------------------------------------------------
// tfo_part.sv   partition for four receive streams
// ----------------------------------------------------------------
module tfo_part #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // The scan ports are stitched after placement and have no function in the RTL.
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  // beats from the top
  input  logic        re_valid,
  input  logic        re_adv,
  input  logic [63:0] re_data,
  input  logic        re_pass2,
  input  logic        re_sop,
  input  logic        re_eop,
  input  logic        re_half,
  input  logic        re_sym,
  input  logic        re_user_valid,
  input  logic [5:0]  re_user,
  input  logic        re_user_first,
  input  logic        re_user_last,
  input  logic [8:0]  re_prb,
  input  logic        re_prb_last,
  input  logic [1:0]  re_dmrs,
  input  logic        re_even,
  input  logic [3:0]  re_shift_lag,
  input  logic [3:0]  re_shift_x,
  input  logic [15:0] re_phase,

  // accumulator readout
  input  logic        acc_req,
  input  logic [6:0]  acc_users,
  output logic        acc_valid,
  output logic [63:0] acc_data,

  // corrected beats
  output logic        cor_valid,
  output logic [63:0] cor_data,
  output logic        cor_sop,
  output logic        cor_eop
);

  // Only two lanes are implemented, so any other value stops elaboration.
  if (LANES != 2) begin : g_lanes_check
    $fatal(1, "tfo_part: LANES = %0d is not supported, only LANES = 2 is implemented", LANES);
  end

  assign scan_out = 4'd0;

  // ----------------------------------------------------------------
  // Partition input register
  // ----------------------------------------------------------------
  // re_adv and rst_n act directly, as the freeze and the reset must apply in
  // the cycle in which the top drives them.
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_pass2;
  logic        in_sop;
  logic        in_eop;
  logic        in_half;
  logic        in_sym;
  logic        in_user_valid;
  logic [5:0]  in_user;
  logic        in_user_first;
  logic        in_user_last;
  logic [8:0]  in_prb;
  logic        in_prb_last;
  logic [1:0]  in_dmrs;
  logic        in_even;
  logic [3:0]  in_shift_lag;
  logic [3:0]  in_shift_x;
  logic [15:0] in_phase;
  logic        readout_start;
  logic [6:0]  readout_users;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else if (re_adv)
      in_valid <= re_valid;
  end

  always_ff @(posedge core_clk) begin
    if (re_adv && re_valid) begin
      in_data       <= re_data;
      in_pass2      <= re_pass2;
      in_sop        <= re_sop;
      in_eop        <= re_eop;
      in_half       <= re_half;
      in_sym        <= re_sym;
      in_user_valid <= re_user_valid;
      in_user       <= re_user;
      in_user_first <= re_user_first;
      in_user_last  <= re_user_last;
      in_prb        <= re_prb;
      in_prb_last   <= re_prb_last;
      in_dmrs       <= re_dmrs;
      in_even       <= re_even;
      in_shift_lag  <= re_shift_lag;
      in_shift_x    <= re_shift_x;
      in_phase      <= re_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      readout_start <= 1'b0;
    else
      readout_start <= acc_req;
  end

  always_ff @(posedge core_clk) begin
    if (acc_req)
      readout_users <= acc_users;
  end

  logic pass1_valid;
  logic pass2_valid;

  assign pass1_valid = in_valid & ~in_pass2;
  assign pass2_valid = in_valid & in_pass2;

  // ----------------------------------------------------------------
  // Pass 1
  // ----------------------------------------------------------------
  logic [LANES-1:0][17:0] z_i;
  logic [LANES-1:0][17:0] z_q;
  logic                   store_write;
  logic                   store_read;
  logic [8:0]             store_addr;
  logic [127:0]           store_wdata;
  logic [127:0]           store_rdata;
  logic                   pass_start;
  logic                   close_valid;
  logic [5:0]             close_user;
  logic                   lag_valid;
  logic                   lag_half;
  logic [LANES-1:0][32:0] lag_i;
  logic [LANES-1:0][32:0] lag_q;
  logic                   cross_valid;
  logic [1:0]             cross_stream;
  logic [32:0]            cross_i;
  logic [32:0]            cross_q;

  tfo_part_despread #(
    .LANES (LANES)
  ) u_despread (
    .clk  (core_clk),
    .load (re_adv & pass1_valid & in_user_valid & in_even),
    .re   (in_data[LANES*32-1:0]),
    .dmrs (in_dmrs),
    .z_i  (z_i),
    .z_q  (z_q)
  );

  tfo_part_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .adv             (re_adv),
    .beat_valid      (pass1_valid),
    .beat_sop        (in_sop),
    .beat_half       (in_half),
    .beat_sym        (in_sym),
    .beat_user_valid (in_user_valid),
    .beat_user       (in_user),
    .beat_user_first (in_user_first),
    .beat_user_last  (in_user_last),
    .beat_prb        (in_prb),
    .beat_prb_last   (in_prb_last),
    .beat_even       (in_even),
    .beat_shift_lag  (in_shift_lag),
    .beat_shift_x    (in_shift_x),
    .z_i             (z_i),
    .z_q             (z_q),
    .store_write     (store_write),
    .store_read      (store_read),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata),
    .store_rdata     (store_rdata),
    .pass_start      (pass_start),
    .close_valid     (close_valid),
    .close_user      (close_user),
    .lag_valid       (lag_valid),
    .lag_half        (lag_half),
    .lag_i           (lag_i),
    .lag_q           (lag_q),
    .cross_valid     (cross_valid),
    .cross_stream    (cross_stream),
    .cross_i         (cross_i),
    .cross_q         (cross_q)
  );

  // ----------------------------------------------------------------
  // PRB store
  // ----------------------------------------------------------------
  logic         prb_low_ce;
  logic         prb_low_we;
  logic [7:0]   prb_low_addr;
  logic [127:0] prb_low_wdata;
  logic [127:0] prb_low_rdata;
  logic         prb_high_ce;
  logic         prb_high_we;
  logic [7:0]   prb_high_addr;
  logic [127:0] prb_high_wdata;
  logic [127:0] prb_high_rdata;

  tfo_part_prb_store u_prb_store (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .write          (store_write),
    .read           (store_read),
    .addr           (store_addr),
    .wdata          (store_wdata),
    .rdata          (store_rdata),
    .ram_low_ce     (prb_low_ce),
    .ram_low_we     (prb_low_we),
    .ram_low_addr   (prb_low_addr),
    .ram_low_wdata  (prb_low_wdata),
    .ram_low_rdata  (prb_low_rdata),
    .ram_high_ce    (prb_high_ce),
    .ram_high_we    (prb_high_we),
    .ram_high_addr  (prb_high_addr),
    .ram_high_wdata (prb_high_wdata),
    .ram_high_rdata (prb_high_rdata)
  );

  tfo_sram_256x128 u_prb_ram_0 (
    .clk   (core_clk),
    .ce    (prb_low_ce),
    .we    (prb_low_we),
    .addr  (prb_low_addr),
    .wdata (prb_low_wdata),
    .rdata (prb_low_rdata)
  );

  tfo_sram_256x128 u_prb_ram_1 (
    .clk   (core_clk),
    .ce    (prb_high_ce),
    .we    (prb_high_we),
    .addr  (prb_high_addr),
    .wdata (prb_high_wdata),
    .rdata (prb_high_rdata)
  );

  // ----------------------------------------------------------------
  // Accumulator and readout
  // ----------------------------------------------------------------
  logic         read_enable;
  logic [7:0]   read_addr;
  logic         read_written;
  logic         acc_ce;
  logic         acc_we;
  logic [7:0]   acc_addr;
  logic [127:0] acc_wdata;
  logic [127:0] acc_rdata;

  tfo_part_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .adv          (re_adv),
    .pass_start   (pass_start),
    .close_valid  (close_valid),
    .close_user   (close_user),
    .lag_valid    (lag_valid),
    .lag_half     (lag_half),
    .lag_i        (lag_i),
    .lag_q        (lag_q),
    .cross_valid  (cross_valid),
    .cross_stream (cross_stream),
    .cross_i      (cross_i),
    .cross_q      (cross_q),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_written (read_written),
    .ram_ce       (acc_ce),
    .ram_we       (acc_we),
    .ram_addr     (acc_addr),
    .ram_wdata    (acc_wdata),
    .ram_rdata    (acc_rdata)
  );

  tfo_sram_256x128 u_acc_ram (
    .clk   (core_clk),
    .ce    (acc_ce),
    .we    (acc_we),
    .addr  (acc_addr),
    .wdata (acc_wdata),
    .rdata (acc_rdata)
  );

  tfo_part_readout u_readout (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (readout_start),
    .users        (readout_users),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_written (read_written),
    .ram_rdata    (acc_rdata),
    .acc_valid    (acc_valid),
    .acc_data     (acc_data)
  );

  // ----------------------------------------------------------------
  // Pass 2
  // ----------------------------------------------------------------
  tfo_part_rotator #(
    .LANES (LANES)
  ) u_rotator (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .adv       (re_adv),
    .in_valid  (pass2_valid),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_phase  (in_phase),
    .in_data   (in_data[LANES*32-1:0]),
    .out_valid (cor_valid),
    .out_sop   (cor_sop),
    .out_eop   (cor_eop),
    .out_data  (cor_data[LANES*32-1:0])
  );

endmodule
