// ============================================================================
// tfo_combine.sv
// Stream combining and correlation SRAM port
// ============================================================================

module tfo_combine (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [6:0]   user_count,
  output logic         acc_req,
  output logic [6:0]   acc_users,
  input  logic         acc_valid,
  input  logic [255:0] acc_data,
  output logic         combined,
  input  logic         est_ce,
  input  logic         est_we,
  input  logic [5:0]   est_addr,
  input  logic [39:0]  est_wdata,
  input  logic         prm_rd_en,
  input  logic [5:0]   prm_rd_user,
  output logic [19:0]  prm_t20,
  output logic [19:0]  prm_c20,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [5:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [39:0]  ram_rdata
);

  // --------------------------------------------------------------------------
  // Readout request
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acc_req   <= 1'b0;
      acc_users <= '0;
    end else begin
      acc_req <= start && (user_count != '0);
      if (start) begin
        acc_users <= user_count;
      end
    end
  end

  // Position of the arriving beat: stream in [2:1], high half in [0]
  logic [2:0] beat;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (start) begin
      beat <= '0;
    end else if (acc_valid) begin
      beat <= beat + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Partition sum, carry-save
  // --------------------------------------------------------------------------

  // Field 0 from bits [31:0] of each slice, field 1 from bits [63:32]
  logic [33:0] field_part [2][4];
  logic [33:0] first_sum  [2];
  logic [33:0] first_carry [2];
  logic [33:0] save_sum   [2];
  logic [33:0] save_carry [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int p = 0; p < 4; p++) begin
        field_part[f][p] = 34'(signed'(acc_data[64 * p + 32 * f +: 32]));
      end
      first_sum[f]   = field_part[f][0] ^ field_part[f][1] ^ field_part[f][2];
      first_carry[f] = {(field_part[f][0][32:0] & field_part[f][1][32:0])
                      | (field_part[f][0][32:0] & field_part[f][2][32:0])
                      | (field_part[f][1][32:0] & field_part[f][2][32:0]), 1'b0};
      save_sum[f]    = first_sum[f] ^ first_carry[f] ^ field_part[f][3];
      save_carry[f]  = {(first_sum[f][32:0] & first_carry[f][32:0])
                      | (first_sum[f][32:0] & field_part[f][3][32:0])
                      | (first_carry[f][32:0] & field_part[f][3][32:0]), 1'b0};
    end
  end

  logic        stage1_valid;
  logic        stage1_high;
  logic        stage1_first;
  logic        stage1_last;
  logic [33:0] stage1_sum   [2];
  logic [33:0] stage1_carry [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= acc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (acc_valid) begin
      stage1_high  <= beat[0];
      stage1_first <= (beat[2:1] == 2'd0);
      stage1_last  <= (beat == 3'd7);
      for (int f = 0; f < 2; f++) begin
        stage1_sum[f]   <= save_sum[f];
        stage1_carry[f] <= save_carry[f];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partition sum, carry-propagate
  // --------------------------------------------------------------------------

  logic        stage2_valid;
  logic        stage2_high;
  logic        stage2_first;
  logic        stage2_last;
  logic [33:0] stage2_total [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage1_valid) begin
      stage2_high  <= stage1_high;
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
      for (int f = 0; f < 2; f++) begin
        stage2_total[f] <= stage1_sum[f] + stage1_carry[f];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream accumulation
  // --------------------------------------------------------------------------

  logic [35:0] lag_i;
  logic [35:0] lag_q;
  logic [35:0] inter_i;
  logic [35:0] inter_q;
  logic [35:0] total_i;
  logic [35:0] total_q;

  assign total_i = 36'(signed'(stage2_total[0]));
  assign total_q = 36'(signed'(stage2_total[1]));

  always_ff @(posedge core_clk) begin
    if (stage2_valid && !stage2_high) begin
      lag_i <= stage2_first ? total_i : lag_i + total_i;
      lag_q <= stage2_first ? total_q : lag_q + total_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage2_valid && stage2_high) begin
      inter_i <= stage2_first ? total_i : inter_i + total_i;
      inter_q <= stage2_first ? total_q : inter_q + total_q;
    end
  end

  // --------------------------------------------------------------------------
  // Correlation write per user
  // --------------------------------------------------------------------------

  logic       write_pending;
  logic [6:0] write_user;
  logic [6:0] write_next;

  assign write_next = write_user + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_user    <= '0;
      combined      <= 1'b0;
    end else begin
      write_pending <= stage2_valid && stage2_last;
      if (start) begin
        write_user <= '0;
      end else if (write_pending) begin
        write_user <= write_next;
      end
      combined <= (start && (user_count == '0)) || (write_pending && (write_next == acc_users));
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // Readout, estimation and pass 2 use the port in turn; the order below
  // only settles a request that the sequence never makes.
  assign ram_ce    = write_pending || est_ce || prm_rd_en;
  assign ram_we    = write_pending || (est_ce && est_we);
  assign ram_addr  = write_pending ? write_user[5:0] : (est_ce ? est_addr : prm_rd_user);
  assign ram_wdata = write_pending ? {112'd0, inter_q, inter_i, lag_q, lag_i} : {216'd0, est_wdata};

  // Pass-2 parameter read
  logic prm_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prm_pending <= 1'b0;
    end else begin
      prm_pending <= prm_rd_en && !write_pending && !est_ce;
    end
  end

  always_ff @(posedge core_clk) begin
    if (prm_pending) begin
      prm_t20 <= ram_rdata[19:0];
      prm_c20 <= ram_rdata[39:20];
    end
  end

endmodule
