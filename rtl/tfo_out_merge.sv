// ============================================================================
// tfo_out_merge.sv
// East collect, skid buffer and advance enable
// ============================================================================

module tfo_out_merge #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cor_valid,
  input  logic         cor_sop,
  input  logic         cor_eop,
  input  logic [255:0] cor_data,

  output logic         adv_root,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop
);

  localparam int WORD_BITS = 258;

  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= adv_root;
    end
  end

  // --------------------------------------------------------------------------
  // East collect register
  // --------------------------------------------------------------------------

  logic                 collect_valid;
  logic [WORD_BITS-1:0] collect_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else if (advance) begin
      collect_valid <= cor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && cor_valid) begin
      collect_word <= {cor_eop, cor_sop, cor_data};
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer, entry 0 drives the port
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]     occupied;
  logic [DEPTH-1:0]     occupied_kept;
  logic [DEPTH-1:0]     occupied_next;
  logic [WORD_BITS-1:0] entry [DEPTH];
  logic                 push;
  logic                 pop;

  assign push          = advance & collect_valid;
  assign pop           = occupied[0] & out_ready;
  assign occupied_kept = pop ? (occupied >> 1) : occupied;
  assign occupied_next = push ? {occupied_kept[DEPTH-2:0], 1'b1} : occupied_kept;

  // The copies follow the root a cycle later. The root stays high only while
  // the free entries also cover the beat that the copies can still take in the
  // next cycle, which they do when the root is high now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      adv_root <= 1'b1;
    end else begin
      occupied <= occupied_next;
      if (adv_root) begin
        adv_root <= !occupied_next[DEPTH-2];
      end else begin
        adv_root <= !occupied_next[DEPTH-1];
      end
    end
  end

  logic [DEPTH-1:0]     load_collect;
  logic [DEPTH-1:0]     load_above;
  logic [WORD_BITS-1:0] entry_above [DEPTH];

  // a push lands on the lowest free entry after the pop
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (index == 0) begin
        load_collect[index] = push & !occupied_kept[0];
      end else begin
        load_collect[index] = push & !occupied_kept[index] & occupied_kept[index-1];
      end
      if (index == DEPTH - 1) begin
        load_above[index]  = 1'b0;
        entry_above[index] = '0;
      end else begin
        load_above[index]  = pop & occupied[index+1];
        entry_above[index] = entry[index+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (load_collect[index]) begin
        entry[index] <= collect_word;
      end else if (load_above[index]) begin
        entry[index] <= entry_above[index];
      end
    end
  end

  // Packet marks are qualified by the valid bit, because the entries carry no reset
  assign out_valid = occupied[0];
  assign out_data  = entry[0][255:0];
  assign out_sop   = occupied[0] & entry[0][256];
  assign out_eop   = occupied[0] & entry[0][257];

endmodule
