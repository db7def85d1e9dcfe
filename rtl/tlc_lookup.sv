// Lookup pipeline from the FIFO registers to the engines' inputs in cycle 5.
module tlc_lookup
  import tlc_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst,
  input  logic                       core_rst_n,         // raw, for the assertions only
  input  logic                       init_active,
  input  logic [WAY_INDEX_WIDTH-1:0] init_address,
  input  logic [1:0]                 issued_op,          // cycle 0
  input  logic                       issued_tap,
  input  logic                       issued_table_write,
  input  logic [DESC_WIDTH-1:0]      desc_a,             // cycle 1
  input  logic [DESC_WIDTH-1:0]      desc_b,
  input  logic [2:0]                 table_way,          // held by the bridge
  input  logic                       table_overflow,
  input  logic [WAY_INDEX_WIDTH-1:0] table_index,
  input  logic [63:0]                table_entry,
  input  logic [SLOT_WIDTH-1:0]      ring_slot,
  input  logic [4:0]                 overflow_address,
  output logic [31:0]                overflow_data,
  output logic [1:0]                 op_a,               // cycle 5
  output logic [1:0]                 op_b,
  output logic                       hit,
  output logic [SLOT_WIDTH-1:0]      slot,
  output logic [31:0]                seq,
  output logic [15:0]                length,
  output logic [7:0]                 flags,
  output logic [31:0]                timestamp
);

  // CYCLE 1
  logic [1:0] op_1;
  logic       tap_1;
  logic       table_write_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_1 <= OP_NONE;
      table_write_1 <= 1'b0;
    end else begin
      op_1 <= issued_op;
      table_write_1 <= issued_table_write;
    end
  end

  always_ff @(posedge clk) begin
    tap_1 <= issued_tap;
  end

  // CYCLE 2
  logic [1:0]            op_2;
  logic                  tap_2;
  logic [DESC_WIDTH-1:0] desc_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_2 <= OP_NONE;
    end else begin
      op_2 <= op_1;
    end
  end

  // This register sits by the hash, at the far end of the route from either FIFO
  always_ff @(posedge clk) begin
    tap_2 <= tap_1;
    desc_2 <= tap_1 ? desc_b : desc_a;
  end

  // HASH AND TABLE ACCESS
  logic [WAYS-1:0][WAY_INDEX_WIDTH-1:0] indices;
  logic [TAG_WIDTH-1:0]                 tag_2;
  logic [WAYS-1:0][63:0]                entries;

  tlc_hash u_hash (
    .tuple   (desc_2[DESC_WIDTH-1:TUPLE_LSB]),
    .indices (indices),
    .tag     (tag_2)
  );

  tlc_flow_table u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .core_rst_n   (core_rst_n),
    .init_active  (init_active),
    .init_address (init_address),
    .write        (table_write_1 && !table_overflow),
    .write_way    (table_way),
    .write_index  (table_index),
    .write_entry  (table_entry),
    .lookup       (op_2 == OP_DESC),
    .indices      (indices),
    .entries      (entries)
  );

  // CYCLE 3
  logic [1:0]                 op_3;
  logic                       tap_3;
  logic [TAG_WIDTH-1:0]       tag_3;
  logic [WAY_INDEX_WIDTH-1:0] index_3;  // way 0, the overflow key
  logic [31:0]                seq_3;
  logic [15:0]                length_3;
  logic [7:0]                 flags_3;
  logic [31:0]                timestamp_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_3 <= OP_NONE;
    end else begin
      op_3 <= op_2;
    end
  end

  always_ff @(posedge clk) begin
    tap_3 <= tap_2;
    tag_3 <= tag_2;
    index_3 <= indices[0];
    seq_3 <= desc_2[DESC_SEQ_LSB +: 32];
    length_3 <= desc_2[DESC_LEN_LSB +: 16];
    flags_3 <= desc_2[DESC_FLAGS_LSB +: 8];
    timestamp_3 <= desc_2[DESC_TS_LSB +: 32];
  end

  // OVERFLOW SEARCH
  // The entries are compared in cycle 3 while the ways' read is in flight, and the hit is registered.
  logic                  overflow_hit_4;
  logic [SLOT_WIDTH-1:0] overflow_slot_4;

  tlc_flow_overflow u_overflow (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .write        (table_write_1 && table_overflow),
    .write_number (table_way),
    .write_index  (table_index),
    .write_entry  (table_entry),
    .key_index    (index_3),
    .key_tag      (tag_3),
    .hit          (overflow_hit_4),
    .slot         (overflow_slot_4),
    .read_address (overflow_address),
    .read_data    (overflow_data)
  );

  // CYCLE 4
  logic [1:0]            op_4;
  logic                  tap_4;
  logic [TAG_WIDTH-1:0]  tag_4;
  logic [31:0]           seq_4;
  logic [15:0]           length_4;
  logic [7:0]            flags_4;
  logic [31:0]           timestamp_4;
  logic [WAYS-1:0][63:0] entries_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_4 <= OP_NONE;
    end else begin
      op_4 <= op_3;
    end
  end

  always_ff @(posedge clk) begin
    tap_4 <= tap_3;
    tag_4 <= tag_3;
    seq_4 <= seq_3;
    length_4 <= length_3;
    flags_4 <= flags_3;
    timestamp_4 <= timestamp_3;
    entries_4 <= entries;
  end

  // TAG COMPARE
  logic [WAYS-1:0]       way_hit;
  logic [SLOT_WIDTH-1:0] found_slot;
  logic                  found;
  logic                  desc_4;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = entries_4[way][ENTRY_VALID] && entries_4[way][ENTRY_TAG_LSB +: TAG_WIDTH] == tag_4;
    end
  end

  // Lowest hitting way wins, and an overflow entry only when no way hits
  always_comb begin
    found_slot = overflow_slot_4;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        found_slot = entries_4[way][ENTRY_SLOT_LSB +: SLOT_WIDTH];
      end
    end
  end

  assign found = |way_hit || overflow_hit_4;
  assign desc_4 = op_4 == OP_DESC;

  // CYCLE 5
  always_ff @(posedge clk) begin
    if (rst) begin
      op_a <= OP_NONE;
      op_b <= OP_NONE;
    end else begin
      op_a <= tap_4 ? OP_NONE : op_4;
      op_b <= tap_4 ? op_4 : OP_NONE;
    end
  end

  // Ring operations carry the slot of the held request and count as hits
  always_ff @(posedge clk) begin
    hit <= desc_4 ? found : 1'b1;
    slot <= desc_4 ? found_slot : ring_slot;
    seq <= seq_4;
    length <= length_4;
    flags <= flags_4;
    timestamp <= timestamp_4;
  end

endmodule
