// ----------------------------------------------------------------
// tfo_part_readout.sv   streams the accumulator words between passes
// ----------------------------------------------------------------
module tfo_part_readout (
  input  logic         clk,
  input  logic         rst_n,

  // request
  input  logic         start,
  input  logic [6:0]   users,

  // accumulator port
  output logic         read_enable,
  output logic [7:0]   read_addr,
  input  logic         read_written,
  input  logic [127:0] ram_rdata,

  // readout beats
  output logic         acc_valid,
  output logic [63:0]  acc_data
);

  logic         active;
  logic         second;
  logic [8:0]   word;
  logic [6:0]   last_user;
  logic         landing;
  logic         emit_low;
  logic         emit_high;
  logic         read_word_written;
  logic         land_written;
  logic [127:0] land_word;

  // ----------------------------------------------------------------
  // Word sequence, one read every second cycle
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      second <= 1'b0;
    end else if (start) begin
      active <= users != 7'd0;
      second <= 1'b0;
    end else if (active) begin
      second <= ~second;
      if (second && word == {last_user, 2'd3})
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word      <= 9'd0;
      last_user <= users - 7'd1;
    end else if (active && second) begin
      word <= word + 9'd1;
    end
  end

  assign read_enable = active & ~second;
  assign read_addr   = word[7:0];

  // ----------------------------------------------------------------
  // Landing and beats, low half first
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing   <= 1'b0;
      emit_low  <= 1'b0;
      emit_high <= 1'b0;
    end else begin
      landing   <= read_enable;
      emit_low  <= landing;
      emit_high <= emit_low;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_word_written <= read_written;
  end

  always_ff @(posedge clk) begin
    if (landing) begin
      land_word    <= ram_rdata;
      land_written <= read_word_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      acc_valid <= 1'b0;
    else
      acc_valid <= emit_low | emit_high;
  end

  // unwritten words read as zero
  always_ff @(posedge clk) begin
    if (emit_low)
      acc_data <= land_written ? land_word[63:0] : 64'd0;
    else if (emit_high)
      acc_data <= land_written ? land_word[127:64] : 64'd0;
  end

endmodule
