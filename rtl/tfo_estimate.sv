// ============================================================================
// tfo_estimate.sv
// Estimation between the passes, reports and strobes
// ============================================================================

module tfo_estimate (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         tim_clk,
  input  logic         tim_rst_n,
  input  logic         strb_slot,
  input  logic         strb_symbol,
  input  logic         start,
  input  logic [6:0]   hdr_user_count,
  input  logic [3:0]   hdr_l0,
  input  logic [3:0]   hdr_l1,
  input  logic [2:0]   hdr_weight,
  input  logic         hdr_reuse,
  input  logic [1:0]   hdr_carrier,
  input  logic [7:0]   hdr_slot,
  input  logic [31:0]  hdr_mag_floor,
  input  logic         pass_error,
  input  logic         air_load,
  input  logic [15:0]  air_slot,
  output logic         ut_rd_en,
  output logic [5:0]   ut_rd_user,
  input  logic [63:0]  ut_rd_entry,
  output logic         acc_req,
  output logic [6:0]   acc_users,
  input  logic         acc_valid,
  input  logic [255:0] acc_data,
  output logic         rpt_valid,
  output logic         rpt_last,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         done,
  input  logic         prm_rd_en,
  input  logic [5:0]   prm_rd_user,
  output logic [19:0]  prm_t20,
  output logic [19:0]  prm_c20
);

  // --------------------------------------------------------------------------
  // Correlation SRAM and combining
  // --------------------------------------------------------------------------

  logic         combined;
  logic         est_ce;
  logic         est_we;
  logic [5:0]   est_addr;
  logic [39:0]  est_wdata;
  logic         corr_ce;
  logic         corr_we;
  logic [5:0]   corr_addr;
  logic [255:0] corr_wdata;
  logic [143:0] corr_rdata;
  logic [111:0] unused_corr_rdata;

  tfo_combine u_combine (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .start       (start),
    .user_count  (hdr_user_count),
    .acc_req     (acc_req),
    .acc_users   (acc_users),
    .acc_valid   (acc_valid),
    .acc_data    (acc_data),
    .combined    (combined),
    .est_ce      (est_ce),
    .est_we      (est_we),
    .est_addr    (est_addr),
    .est_wdata   (est_wdata),
    .prm_rd_en   (prm_rd_en),
    .prm_rd_user (prm_rd_user),
    .prm_t20     (prm_t20),
    .prm_c20     (prm_c20),
    .ram_ce      (corr_ce),
    .ram_we      (corr_we),
    .ram_addr    (corr_addr),
    .ram_wdata   (corr_wdata),
    .ram_rdata   (corr_rdata[39:0])
  );

  tfo_sram_64x256 u_corr_ram (
    .clk   (core_clk),
    .ce    (corr_ce),
    .we    (corr_we),
    .addr  (corr_addr),
    .wdata (corr_wdata),
    .rdata ({unused_corr_rdata, corr_rdata})
  );

  // --------------------------------------------------------------------------
  // Vectoring of both correlations
  // --------------------------------------------------------------------------

  logic        vec_start;
  logic        unused_lag_valid;
  logic [35:0] unused_lag_magnitude_i;
  logic [35:0] unused_lag_magnitude_q;
  logic [19:0] lag_theta20;
  logic [15:0] lag_theta16;
  logic        inter_valid;
  logic [19:0] unused_inter_theta20;
  logic [15:0] inter_theta16;
  logic [35:0] inter_magnitude_i;
  logic [35:0] inter_magnitude_q;

  tfo_cordic_vec u_vec_lag (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .start       (vec_start),
    .in_i        (corr_rdata[35:0]),
    .in_q        (corr_rdata[71:36]),
    .out_valid   (unused_lag_valid),
    .theta20     (lag_theta20),
    .theta16     (lag_theta16),
    .magnitude_i (unused_lag_magnitude_i),
    .magnitude_q (unused_lag_magnitude_q)
  );

  tfo_cordic_vec u_vec_inter (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .start       (vec_start),
    .in_i        (corr_rdata[107:72]),
    .in_q        (corr_rdata[143:108]),
    .out_valid   (inter_valid),
    .theta20     (unused_inter_theta20),
    .theta16     (inter_theta16),
    .magnitude_i (inter_magnitude_i),
    .magnitude_q (inter_magnitude_q)
  );

  // --------------------------------------------------------------------------
  // Per-user filter and history
  // --------------------------------------------------------------------------

  logic        hist_ce;
  logic        hist_we;
  logic [7:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic [23:0] hist_rdata;
  logic [39:0] unused_hist_rdata;
  logic [54:0] unused_entry;
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_first;
  logic [15:0] record_lag_angle;
  logic [15:0] record_inter_angle;

  // Entry fields not used here
  assign unused_entry = {ut_rd_entry[63:29], ut_rd_entry[27:8]};

  tfo_freq_filter u_filter (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .go                 (combined),
    .user_count         (hdr_user_count),
    .l0                 (hdr_l0),
    .l1                 (hdr_l1),
    .weight             (hdr_weight),
    .reuse              (hdr_reuse),
    .carrier            (hdr_carrier),
    .slot               (hdr_slot),
    .mag_floor          (hdr_mag_floor),
    .pass_error         (pass_error),
    .ut_rd_en           (ut_rd_en),
    .ut_rd_user         (ut_rd_user),
    .entry_ue           (ut_rd_entry[7:0]),
    .entry_restart      (ut_rd_entry[28]),
    .corr_ce            (est_ce),
    .corr_we            (est_we),
    .corr_addr          (est_addr),
    .corr_wdata         (est_wdata),
    .vec_start          (vec_start),
    .vec_valid          (inter_valid),
    .lag_theta20        (lag_theta20),
    .lag_theta16        (lag_theta16),
    .inter_theta16      (inter_theta16),
    .inter_magnitude_i  (inter_magnitude_i),
    .inter_magnitude_q  (inter_magnitude_q),
    .hist_ce            (hist_ce),
    .hist_we            (hist_we),
    .hist_addr          (hist_addr),
    .hist_wdata         (hist_wdata),
    .hist_rdata         (hist_rdata),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_first       (record_first),
    .record_lag_angle   (record_lag_angle),
    .record_inter_angle (record_inter_angle),
    .done               (done)
  );

  tfo_sram_256x64 u_history_ram (
    .clk   (core_clk),
    .ce    (hist_ce),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata),
    .rdata ({unused_hist_rdata, hist_rdata})
  );

  // --------------------------------------------------------------------------
  // Air-time stamp and report port
  // --------------------------------------------------------------------------

  logic [15:0] slot_count;
  logic [3:0]  symbol_count;
  logic        stamp_valid;

  tfo_strobe_sync u_strobe (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .tim_clk      (tim_clk),
    .tim_rst_n    (tim_rst_n),
    .strb_slot    (strb_slot),
    .strb_symbol  (strb_symbol),
    .air_load     (air_load),
    .air_slot     (air_slot),
    .slot_count   (slot_count),
    .symbol_count (symbol_count),
    .stamp_valid  (stamp_valid)
  );

  tfo_report u_report (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_first       (record_first),
    .record_lag_angle   (record_lag_angle),
    .record_inter_angle (record_inter_angle),
    .slot_count         (slot_count),
    .symbol_count       (symbol_count),
    .stamp_valid        (stamp_valid),
    .rpt_valid          (rpt_valid),
    .rpt_last           (rpt_last),
    .rpt_ready          (rpt_ready),
    .rpt_data           (rpt_data)
  );

endmodule
