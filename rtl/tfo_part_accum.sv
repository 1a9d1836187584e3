// ----------------------------------------------------------------
// tfo_part_accum.sv   per-user, per-stream correlation accumulators
// ----------------------------------------------------------------
module tfo_part_accum #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   adv,

  // from the correlator
  input  logic                   pass_start,
  input  logic                   close_valid,
  input  logic [5:0]             close_user,
  input  logic                   lag_valid,
  input  logic                   lag_half,
  input  logic [LANES-1:0][32:0] lag_i,
  input  logic [LANES-1:0][32:0] lag_q,
  input  logic                   cross_valid,
  input  logic [1:0]             cross_stream,
  input  logic [32:0]            cross_i,
  input  logic [32:0]            cross_q,

  // readout port
  input  logic                   read_enable,
  input  logic [7:0]             read_addr,
  output logic                   read_written,

  // accumulator SRAM
  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [7:0]             ram_addr,
  output logic [127:0]           ram_wdata,
  input  logic [127:0]           ram_rdata
);

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_WRITE
  } rmw_state_t;

  rmw_state_t  rmw_state;
  logic [1:0]  rmw_stream;
  logic [5:0]  rmw_user;
  logic        rmw_written;
  logic        rmw_read;
  logic        rmw_write;
  logic [63:0] user_written;
  logic [3:0]  clear;

  // ----------------------------------------------------------------
  // Write-back of a closed user
  // ----------------------------------------------------------------
  // Streams go out in order 0 to 3 as a read and a write each. A read waits for
  // an advancing cycle, its write follows in the next cycle in any case, so
  // the read word is used while the macro still drives it. The schedule leaves
  // every stream's last contribution before its read and the next user's first
  // contribution no earlier than its write (stream 3 meets it exactly), so the
  // write clears the stream's partial sums without a second register set.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rmw_state <= RMW_IDLE;
    else begin
      case (rmw_state)
        RMW_IDLE:
          if (adv && close_valid)
            rmw_state <= RMW_READ;
        RMW_READ:
          if (adv)
            rmw_state <= RMW_WRITE;
        RMW_WRITE:
          if (rmw_stream == 2'd3)
            rmw_state <= RMW_IDLE;
          else
            rmw_state <= RMW_READ;
        default:
          rmw_state <= RMW_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_state == RMW_IDLE && adv && close_valid) begin
      rmw_stream  <= 2'd0;
      rmw_user    <= close_user;
      rmw_written <= user_written[close_user];
    end else if (rmw_write) begin
      rmw_stream <= rmw_stream + 2'd1;
    end
  end

  assign rmw_read  = (rmw_state == RMW_READ) & adv;
  assign rmw_write = rmw_state == RMW_WRITE;

  for (genvar s = 0; s < 4; s++) begin : g_clear
    assign clear[s] = rmw_write & (rmw_stream == 2'(s));
  end

  // words written since the pass began; the others read as zero
  always_ff @(posedge clk) begin
    if (!rst_n)
      user_written <= '0;
    else if (adv && pass_start)
      user_written <= '0;
    else if (rmw_write)
      user_written[rmw_user] <= 1'b1;
  end

  assign read_written = user_written[read_addr[7:2]];

  // ----------------------------------------------------------------
  // Partial sums of the open user
  // ----------------------------------------------------------------
  logic [3:0][31:0]       part_lag_i;
  logic [3:0][31:0]       part_lag_q;
  logic [3:0][31:0]       part_cross_i;
  logic [3:0][31:0]       part_cross_q;
  logic [LANES-1:0][31:0] lag_next_i;
  logic [LANES-1:0][31:0] lag_next_q;
  logic [31:0]            cross_next_i;
  logic [31:0]            cross_next_q;
  logic [3:0]             lag_hit;
  logic [3:0]             cross_hit;

  // rnd(p, s) = (q >>> 1) + q[0] with q = {p, 0} >>> s, the bit entering as carry
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lag
    logic [1:0]  stream;
    logic [31:0] base_i;
    logic [31:0] base_q;

    assign stream           = {lag_half, 1'(lane)};
    assign base_i           = clear[stream] ? 32'd0 : part_lag_i[stream];
    assign base_q           = clear[stream] ? 32'd0 : part_lag_q[stream];
    assign lag_next_i[lane] = base_i + lag_i[lane][32:1] + 32'(lag_i[lane][0]);
    assign lag_next_q[lane] = base_q + lag_q[lane][32:1] + 32'(lag_q[lane][0]);
  end

  logic [31:0] cross_base_i;
  logic [31:0] cross_base_q;

  assign cross_base_i = clear[cross_stream] ? 32'd0 : part_cross_i[cross_stream];
  assign cross_base_q = clear[cross_stream] ? 32'd0 : part_cross_q[cross_stream];
  assign cross_next_i = cross_base_i + cross_i[32:1] + 32'(cross_i[0]);
  assign cross_next_q = cross_base_q + cross_q[32:1] + 32'(cross_q[0]);

  for (genvar s = 0; s < 4; s++) begin : g_hit
    assign lag_hit[s]   = adv & lag_valid & (lag_half == 1'(s / 2));
    assign cross_hit[s] = adv & cross_valid & (cross_stream == 2'(s));
  end

  // A partial sum clears at the start of pass 1, so a user whose close never came
  // adds nothing.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (adv && pass_start) begin
        part_lag_i[s]   <= '0;
        part_lag_q[s]   <= '0;
        part_cross_i[s] <= '0;
        part_cross_q[s] <= '0;
      end else begin
        if (lag_hit[s]) begin
          part_lag_i[s] <= lag_next_i[s % LANES];
          part_lag_q[s] <= lag_next_q[s % LANES];
        end else if (clear[s]) begin
          part_lag_i[s] <= '0;
          part_lag_q[s] <= '0;
        end
        if (cross_hit[s]) begin
          part_cross_i[s] <= cross_next_i;
          part_cross_q[s] <= cross_next_q;
        end else if (clear[s]) begin
          part_cross_i[s] <= '0;
          part_cross_q[s] <= '0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // SRAM port
  // ----------------------------------------------------------------
  logic [127:0] old_word;

  // The readout owns the port between the passes.
  assign ram_ce   = read_enable | rmw_read | rmw_write;
  assign ram_we   = ~read_enable & rmw_write;
  assign ram_addr = read_enable ? read_addr : {rmw_user, rmw_stream};

  // read data + partial sum, the one adder allowed behind the macro
  assign old_word          = rmw_written ? ram_rdata : 128'd0;
  assign ram_wdata[31:0]   = old_word[31:0] + part_lag_i[rmw_stream];
  assign ram_wdata[63:32]  = old_word[63:32] + part_lag_q[rmw_stream];
  assign ram_wdata[95:64]  = old_word[95:64] + part_cross_i[rmw_stream];
  assign ram_wdata[127:96] = old_word[127:96] + part_cross_q[rmw_stream];

endmodule
