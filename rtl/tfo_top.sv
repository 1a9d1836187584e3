// ============================================================================
// tfo_top.sv
// Hornworm-TFO top level
// ============================================================================

module tfo_top #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         tim_clk,
  input  logic         rst_core_n,
  input  logic         rst_tim_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_kind,
  input  logic         in_sop,
  input  logic         in_eop,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,

  input  logic         strb_slot,
  input  logic         strb_symbol,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int PARTITIONS = 4;

  // Only two lanes are built, and the partitions are hardened with two, so any
  // other value stops elaboration.
  if (LANES != 2) begin : g_lanes_check
    $fatal(1, "tfo_top: LANES = %0d is not supported, only LANES = 2 is implemented", LANES);
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       core_sync_n;
  logic       tim_rst_n;
  logic [4:0] stretch_count;
  logic       core_rst_n;

  tfo_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_raw_n  (rst_core_n),
    .rst_sync_n (core_sync_n)
  );

  tfo_reset_sync u_tim_reset (
    .clk        (tim_clk),
    .rst_raw_n  (rst_tim_n),
    .rst_sync_n (tim_rst_n)
  );

  // The core reset is held 16 cycles past its release, longer than the register
  // stages between the top and the partition registers.
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      stretch_count <= 5'd0;
      core_rst_n    <= 1'b0;
    end else begin
      if (stretch_count != 5'd16) begin
        stretch_count <= stretch_count + 5'd1;
      end
      core_rst_n <= stretch_count == 5'd16;
    end
  end

  // --------------------------------------------------------------------------
  // West port and configuration
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic [255:0] head_data;
  logic [1:0]   head_kind;
  logic         head_sop;
  logic         head_eop;
  logic         head_take;
  logic         ready_block_next;
  logic         pkt_header;
  logic         pkt_beat;
  logic         pkt_abort;
  logic         pkt_busy;
  logic         pkt_done;
  logic         pkt_ok;
  logic         cfg_commit;
  logic         table_wr_req;
  logic [6:0]   table_wr_addr;
  logic [63:0]  table_wr_data;
  logic         table_wr_grant;
  logic         act_bank;
  logic [6:0]   act_user_count;
  logic [1:0]   act_carrier;
  logic         act_reuse;
  logic [2:0]   act_weight;
  logic [7:0]   act_slot;
  logic [15:0]  act_n_id;
  logic         act_n_scid;
  logic [3:0]   act_l0;
  logic [3:0]   act_l1;
  logic [11:0]  act_n_start;
  logic [9:0]   act_nprb;
  logic [31:0]  act_mag_floor;
  logic         air_load;
  logic [15:0]  air_slot;

  tfo_in_port u_in_port (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_kind          (in_kind),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_kind        (head_kind),
    .head_sop         (head_sop),
    .head_eop         (head_eop),
    .head_take        (head_take),
    .ready_block_next (ready_block_next),
    .pkt_header       (pkt_header),
    .pkt_beat         (pkt_beat),
    .pkt_abort        (pkt_abort),
    .pkt_busy         (pkt_busy),
    .pkt_done         (pkt_done),
    .pkt_ok           (pkt_ok),
    .table_wr_req     (table_wr_req),
    .table_wr_addr    (table_wr_addr),
    .table_wr_data    (table_wr_data),
    .table_wr_grant   (table_wr_grant),
    .act_bank         (act_bank),
    .act_user_count   (act_user_count),
    .act_carrier      (act_carrier),
    .act_reuse        (act_reuse),
    .act_weight       (act_weight),
    .act_slot         (act_slot),
    .act_n_id         (act_n_id),
    .act_n_scid       (act_n_scid),
    .act_l0           (act_l0),
    .act_l1           (act_l1),
    .act_n_start      (act_n_start),
    .act_nprb         (act_nprb),
    .act_mag_floor    (act_mag_floor),
    .air_load         (air_load),
    .air_slot         (air_slot)
  );

  // --------------------------------------------------------------------------
  // User table
  // --------------------------------------------------------------------------

  logic        est_ut_rd_en;
  logic [5:0]  est_ut_rd_user;
  logic        walk_rd_en;
  logic [5:0]  walk_rd_user;
  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [63:0] table_entry;

  tfo_user_table u_table_port (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .act_bank     (act_bank),
    .est_rd_en    (est_ut_rd_en),
    .est_rd_user  (est_ut_rd_user),
    .walk_rd_en   (walk_rd_en),
    .walk_rd_user (walk_rd_user),
    .wr_req       (table_wr_req),
    .wr_addr      (table_wr_addr),
    .wr_data      (table_wr_data),
    .wr_grant     (table_wr_grant),
    .ram_ce       (table_ce),
    .ram_we       (table_we),
    .ram_addr     (table_addr),
    .ram_wdata    (table_wdata),
    .ram_rdata    (table_rdata),
    .rd_entry     (table_entry)
  );

  tfo_sram_128x64 u_user_table (
    .clk   (core_clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Sequencer, DMRS and phase
  // --------------------------------------------------------------------------

  logic         adv_root;
  logic [3:0]   walk_rd_sym;
  logic         walk_pass2;
  logic         walk_capture;
  logic         walk_multiply;
  logic         walk_finish;
  logic         phase_advance;
  logic         phase_step;
  logic         phase_valid;
  logic [15:0]  phase;
  logic         dmrs_hold;
  logic         dmrs_load_l1;
  logic         dmrs_step;
  logic         dmrs_l0_ready;
  logic         dmrs_l1_ready;
  logic [1:0]   dmrs;
  logic         est_start;
  logic         est_done;
  logic         pass_error;
  logic         prm_rd_en;
  logic [5:0]   prm_rd_user;
  logic [19:0]  prm_t20;
  logic [19:0]  prm_c20;

  logic         d_valid;
  logic [255:0] d_data;
  logic         d_pass2;
  logic         d_sop;
  logic         d_eop;
  logic         d_half;
  logic         d_sym;
  logic         d_user_valid;
  logic [5:0]   d_user;
  logic         d_user_first;
  logic         d_user_last;
  logic [8:0]   d_prb;
  logic         d_prb_last;
  logic [1:0]   d_dmrs;
  logic         d_even;
  logic [3:0]   d_shift_lag;
  logic [3:0]   d_shift_x;
  logic [15:0]  d_phase;

  tfo_slot_seq #(
    .LANES (LANES)
  ) u_slot_seq (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .adv_root         (adv_root),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_kind        (head_kind),
    .head_sop         (head_sop),
    .head_eop         (head_eop),
    .head_take        (head_take),
    .ready_block_next (ready_block_next),
    .pkt_header       (pkt_header),
    .pkt_beat         (pkt_beat),
    .pkt_abort        (pkt_abort),
    .pkt_busy         (pkt_busy),
    .pkt_done         (pkt_done),
    .pkt_ok           (pkt_ok),
    .cfg_commit       (cfg_commit),
    .act_nprb         (act_nprb),
    .act_user_count   (act_user_count),
    .walk_rd_en       (walk_rd_en),
    .walk_rd_user     (walk_rd_user),
    .walk_rd_sym      (walk_rd_sym),
    .walk_pass2       (walk_pass2),
    .walk_capture     (walk_capture),
    .walk_multiply    (walk_multiply),
    .walk_finish      (walk_finish),
    .entry_span       ({table_entry[27:18], table_entry[16:8]}),
    .phase_advance    (phase_advance),
    .phase_step       (phase_step),
    .phase_valid      (phase_valid),
    .phase            (phase),
    .dmrs_hold        (dmrs_hold),
    .dmrs_load_l1     (dmrs_load_l1),
    .dmrs_step        (dmrs_step),
    .dmrs_l0_ready    (dmrs_l0_ready),
    .dmrs_l1_ready    (dmrs_l1_ready),
    .dmrs             (dmrs),
    .est_start        (est_start),
    .est_done         (est_done),
    .pass_error       (pass_error),
    .d_valid          (d_valid),
    .d_data           (d_data),
    .d_pass2          (d_pass2),
    .d_sop            (d_sop),
    .d_eop            (d_eop),
    .d_half           (d_half),
    .d_sym            (d_sym),
    .d_user_valid     (d_user_valid),
    .d_user           (d_user),
    .d_user_first     (d_user_first),
    .d_user_last      (d_user_last),
    .d_prb            (d_prb),
    .d_prb_last       (d_prb_last),
    .d_dmrs           (d_dmrs),
    .d_even           (d_even),
    .d_shift_lag      (d_shift_lag),
    .d_shift_x        (d_shift_x),
    .d_phase          (d_phase)
  );

  tfo_dmrs_gen u_dmrs_gen (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .seek_start     (cfg_commit),
    .slot           (act_slot),
    .n_id           (act_n_id),
    .n_scid         (act_n_scid),
    .l0             (act_l0),
    .l1             (act_l1),
    .n_start        (act_n_start),
    .stream_hold    (dmrs_hold),
    .stream_load_l1 (dmrs_load_l1),
    .stream_step    (dmrs_step),
    .l0_ready       (dmrs_l0_ready),
    .l1_ready       (dmrs_l1_ready),
    .dmrs           (dmrs)
  );

  tfo_phase_gen u_phase_gen (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pass2_mode     (walk_pass2),
    .l0             (act_l0),
    .fetch_en       (walk_rd_en),
    .fetch_user     (walk_rd_user),
    .fetch_sym      (walk_rd_sym),
    .fetch_capture  (walk_capture),
    .fetch_multiply (walk_multiply),
    .fetch_finish   (walk_finish),
    .prm_rd_en      (prm_rd_en),
    .prm_rd_user    (prm_rd_user),
    .prm_t20        (prm_t20),
    .prm_c20        (prm_c20),
    .advance        (phase_advance),
    .step           (phase_step),
    .phase_valid    (phase_valid),
    .phase          (phase)
  );

  // --------------------------------------------------------------------------
  // Estimation
  // --------------------------------------------------------------------------

  logic         est_acc_req;
  logic [6:0]   est_acc_users;
  logic         acc_valid_q;
  logic [255:0] acc_data_q;

  tfo_estimate u_estimate (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .tim_clk        (tim_clk),
    .tim_rst_n      (tim_rst_n),
    .strb_slot      (strb_slot),
    .strb_symbol    (strb_symbol),
    .start          (est_start),
    .hdr_user_count (act_user_count),
    .hdr_l0         (act_l0),
    .hdr_l1         (act_l1),
    .hdr_weight     (act_weight),
    .hdr_reuse      (act_reuse),
    .hdr_carrier    (act_carrier),
    .hdr_slot       (act_slot),
    .hdr_mag_floor  (act_mag_floor),
    .pass_error     (pass_error),
    .air_load       (air_load),
    .air_slot       (air_slot),
    .ut_rd_en       (est_ut_rd_en),
    .ut_rd_user     (est_ut_rd_user),
    .ut_rd_entry    (table_entry),
    .acc_req        (est_acc_req),
    .acc_users      (est_acc_users),
    .acc_valid      (acc_valid_q),
    .acc_data       (acc_data_q),
    .rpt_valid      (rpt_valid),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .done           (est_done),
    .prm_rd_en      (prm_rd_en),
    .prm_rd_user    (prm_rd_user),
    .prm_t20        (prm_t20),
    .prm_c20        (prm_c20)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [PARTITIONS-1:0] re_valid;
  logic [PARTITIONS-1:0] re_adv;
  logic [63:0]           re_data [PARTITIONS];
  logic [PARTITIONS-1:0] re_pass2;
  logic [PARTITIONS-1:0] re_sop;
  logic [PARTITIONS-1:0] re_eop;
  logic [PARTITIONS-1:0] re_half;
  logic [PARTITIONS-1:0] re_sym;
  logic [PARTITIONS-1:0] re_user_valid;
  logic [5:0]            re_user [PARTITIONS];
  logic [PARTITIONS-1:0] re_user_first;
  logic [PARTITIONS-1:0] re_user_last;
  logic [8:0]            re_prb [PARTITIONS];
  logic [PARTITIONS-1:0] re_prb_last;
  logic [1:0]            re_dmrs [PARTITIONS];
  logic [PARTITIONS-1:0] re_even;
  logic [3:0]            re_shift_lag [PARTITIONS];
  logic [3:0]            re_shift_x [PARTITIONS];
  logic [15:0]           re_phase [PARTITIONS];
  logic [PARTITIONS-1:0] acc_req;
  logic [6:0]            acc_users [PARTITIONS];
  logic [PARTITIONS-1:0] part_rst_n;
  logic [PARTITIONS-1:0] clock_enable;
  logic [PARTITIONS-1:0] part_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0] part_acc_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]           part_acc_data [PARTITIONS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0] part_cor_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]           part_cor_data [PARTITIONS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0] part_cor_sop;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0] part_cor_eop;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    tfo_fanout u_fanout (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .adv_root      (adv_root),
      .d_valid       (d_valid),
      .d_data        (d_data[64*p +: 64]),
      .d_pass2       (d_pass2),
      .d_sop         (d_sop),
      .d_eop         (d_eop),
      .d_half        (d_half),
      .d_sym         (d_sym),
      .d_user_valid  (d_user_valid),
      .d_user        (d_user),
      .d_user_first  (d_user_first),
      .d_user_last   (d_user_last),
      .d_prb         (d_prb),
      .d_prb_last    (d_prb_last),
      .d_dmrs        (d_dmrs),
      .d_even        (d_even),
      .d_shift_lag   (d_shift_lag),
      .d_shift_x     (d_shift_x),
      .d_phase       (d_phase),
      .est_acc_req   (est_acc_req),
      .est_acc_users (est_acc_users),
      .acc_beat      (acc_valid_q),
      .re_valid      (re_valid[p]),
      .re_adv        (re_adv[p]),
      .re_data       (re_data[p]),
      .re_pass2      (re_pass2[p]),
      .re_sop        (re_sop[p]),
      .re_eop        (re_eop[p]),
      .re_half       (re_half[p]),
      .re_sym        (re_sym[p]),
      .re_user_valid (re_user_valid[p]),
      .re_user       (re_user[p]),
      .re_user_first (re_user_first[p]),
      .re_user_last  (re_user_last[p]),
      .re_prb        (re_prb[p]),
      .re_prb_last   (re_prb_last[p]),
      .re_dmrs       (re_dmrs[p]),
      .re_even       (re_even[p]),
      .re_shift_lag  (re_shift_lag[p]),
      .re_shift_x    (re_shift_x[p]),
      .re_phase      (re_phase[p]),
      .acc_req       (acc_req[p]),
      .acc_users     (acc_users[p]),
      .part_rst_n    (part_rst_n[p]),
      .clock_enable  (clock_enable[p])
    );

    tfo_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (clock_enable[p]),
      .scan_en   (scan_en),
      .gated_clk (part_clk[p])
    );
  end

  // The partition is hardened at its own default LANES, which must equal the
  // top's, so the instances pass no parameter
  tfo_part u_part_0 (
    .core_clk      (part_clk[0]),
    .rst_n         (part_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .re_valid      (re_valid[0]),
    .re_adv        (re_adv[0]),
    .re_data       (re_data[0]),
    .re_pass2      (re_pass2[0]),
    .re_sop        (re_sop[0]),
    .re_eop        (re_eop[0]),
    .re_half       (re_half[0]),
    .re_sym        (re_sym[0]),
    .re_user_valid (re_user_valid[0]),
    .re_user       (re_user[0]),
    .re_user_first (re_user_first[0]),
    .re_user_last  (re_user_last[0]),
    .re_prb        (re_prb[0]),
    .re_prb_last   (re_prb_last[0]),
    .re_dmrs       (re_dmrs[0]),
    .re_even       (re_even[0]),
    .re_shift_lag  (re_shift_lag[0]),
    .re_shift_x    (re_shift_x[0]),
    .re_phase      (re_phase[0]),
    .acc_req       (acc_req[0]),
    .acc_users     (acc_users[0]),
    .acc_valid     (part_acc_valid[0]),
    .acc_data      (part_acc_data[0]),
    .cor_valid     (part_cor_valid[0]),
    .cor_data      (part_cor_data[0]),
    .cor_sop       (part_cor_sop[0]),
    .cor_eop       (part_cor_eop[0])
  );

  tfo_part u_part_1 (
    .core_clk      (part_clk[1]),
    .rst_n         (part_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .re_valid      (re_valid[1]),
    .re_adv        (re_adv[1]),
    .re_data       (re_data[1]),
    .re_pass2      (re_pass2[1]),
    .re_sop        (re_sop[1]),
    .re_eop        (re_eop[1]),
    .re_half       (re_half[1]),
    .re_sym        (re_sym[1]),
    .re_user_valid (re_user_valid[1]),
    .re_user       (re_user[1]),
    .re_user_first (re_user_first[1]),
    .re_user_last  (re_user_last[1]),
    .re_prb        (re_prb[1]),
    .re_prb_last   (re_prb_last[1]),
    .re_dmrs       (re_dmrs[1]),
    .re_even       (re_even[1]),
    .re_shift_lag  (re_shift_lag[1]),
    .re_shift_x    (re_shift_x[1]),
    .re_phase      (re_phase[1]),
    .acc_req       (acc_req[1]),
    .acc_users     (acc_users[1]),
    .acc_valid     (part_acc_valid[1]),
    .acc_data      (part_acc_data[1]),
    .cor_valid     (part_cor_valid[1]),
    .cor_data      (part_cor_data[1]),
    .cor_sop       (part_cor_sop[1]),
    .cor_eop       (part_cor_eop[1])
  );

  tfo_part u_part_2 (
    .core_clk      (part_clk[2]),
    .rst_n         (part_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .re_valid      (re_valid[2]),
    .re_adv        (re_adv[2]),
    .re_data       (re_data[2]),
    .re_pass2      (re_pass2[2]),
    .re_sop        (re_sop[2]),
    .re_eop        (re_eop[2]),
    .re_half       (re_half[2]),
    .re_sym        (re_sym[2]),
    .re_user_valid (re_user_valid[2]),
    .re_user       (re_user[2]),
    .re_user_first (re_user_first[2]),
    .re_user_last  (re_user_last[2]),
    .re_prb        (re_prb[2]),
    .re_prb_last   (re_prb_last[2]),
    .re_dmrs       (re_dmrs[2]),
    .re_even       (re_even[2]),
    .re_shift_lag  (re_shift_lag[2]),
    .re_shift_x    (re_shift_x[2]),
    .re_phase      (re_phase[2]),
    .acc_req       (acc_req[2]),
    .acc_users     (acc_users[2]),
    .acc_valid     (part_acc_valid[2]),
    .acc_data      (part_acc_data[2]),
    .cor_valid     (part_cor_valid[2]),
    .cor_data      (part_cor_data[2]),
    .cor_sop       (part_cor_sop[2]),
    .cor_eop       (part_cor_eop[2])
  );

  tfo_part u_part_3 (
    .core_clk      (part_clk[3]),
    .rst_n         (part_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .re_valid      (re_valid[3]),
    .re_adv        (re_adv[3]),
    .re_data       (re_data[3]),
    .re_pass2      (re_pass2[3]),
    .re_sop        (re_sop[3]),
    .re_eop        (re_eop[3]),
    .re_half       (re_half[3]),
    .re_sym        (re_sym[3]),
    .re_user_valid (re_user_valid[3]),
    .re_user       (re_user[3]),
    .re_user_first (re_user_first[3]),
    .re_user_last  (re_user_last[3]),
    .re_prb        (re_prb[3]),
    .re_prb_last   (re_prb_last[3]),
    .re_dmrs       (re_dmrs[3]),
    .re_even       (re_even[3]),
    .re_shift_lag  (re_shift_lag[3]),
    .re_shift_x    (re_shift_x[3]),
    .re_phase      (re_phase[3]),
    .acc_req       (acc_req[3]),
    .acc_users     (acc_users[3]),
    .acc_valid     (part_acc_valid[3]),
    .acc_data      (part_acc_data[3]),
    .cor_valid     (part_cor_valid[3]),
    .cor_data      (part_cor_data[3]),
    .cor_sop       (part_cor_sop[3]),
    .cor_eop       (part_cor_eop[3])
  );

  assign scan_out[19:16] = 4'd0;

  // --------------------------------------------------------------------------
  // Readout and east output
  // --------------------------------------------------------------------------

  // Every partition reads out in lockstep, so partition 0 gives the valid.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= part_acc_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (part_acc_valid[0]) begin
      acc_data_q <= {part_acc_data[3], part_acc_data[2], part_acc_data[1], part_acc_data[0]};
    end
  end

  tfo_out_merge u_out_merge (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cor_valid (part_cor_valid[0]),
    .cor_sop   (part_cor_sop[0]),
    .cor_eop   (part_cor_eop[0]),
    .cor_data  ({part_cor_data[3], part_cor_data[2], part_cor_data[1], part_cor_data[0]}),
    .adv_root  (adv_root),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_sop   (out_sop),
    .out_eop   (out_eop)
  );

endmodule
