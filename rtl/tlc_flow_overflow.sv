// Overflow entries of the flow table, held in registers and searched beside the ways.
module tlc_flow_overflow
  import tlc_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst,
  input  logic                       write,          // cycle 1
  input  logic [2:0]                 write_number,   // held by the bridge
  input  logic [WAY_INDEX_WIDTH-1:0] write_index,
  input  logic [63:0]                write_entry,
  input  logic [WAY_INDEX_WIDTH-1:0] key_index,      // cycle 3
  input  logic [TAG_WIDTH-1:0]       key_tag,
  output logic                       hit,            // cycle 4
  output logic [SLOT_WIDTH-1:0]      slot,
  input  logic [4:0]                 read_address,
  output logic [31:0]                read_data
);

  localparam int E = OVERFLOW_ENTRIES;

  // WRITE
  // The decode and the data are registered a cycle ahead, so the entries change at the same edge as a way.
  logic [E-1:0]               entry_write;
  logic [WAY_INDEX_WIDTH-1:0] write_index_2;
  logic [63:0]                write_entry_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write <= '0;
    end else begin
      for (int n = 0; n < E; n++) begin
        entry_write[n] <= write && write_number == 3'(n);
      end
    end
  end

  logic write_clk;

  tlc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index_2 <= write_index;
    write_entry_2 <= write_entry;
  end

  // ENTRIES
  logic [E-1:0]                      valid;
  logic [E-1:0][WAY_INDEX_WIDTH-1:0] index;
  logic [E-1:0][SLOT_WIDTH-1:0]      entry_slot;
  logic [E-1:0][TAG_WIDTH-1:0]       tag;

  // Each valid bit keeps its enable, because it is a single flop with a reset
  always_ff @(posedge clk) begin
    for (int n = 0; n < E; n++) begin
      if (rst) begin
        valid[n] <= 1'b0;
      end else if (entry_write[n]) begin
        valid[n] <= write_entry_2[ENTRY_VALID];
      end
    end
  end

  for (genvar n = 0; n < E; n++) begin : g_entry
    logic entry_clk;

    tlc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[n]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index[n] <= write_index_2;
      entry_slot[n] <= write_entry_2[ENTRY_SLOT_LSB +: SLOT_WIDTH];
      tag[n] <= write_entry_2[ENTRY_TAG_LSB +: TAG_WIDTH];
    end
  end

  // CYCLE 3: SEARCH
  logic [E-1:0]          entry_hit;
  logic [E-1:0]          first_hit;
  logic [SLOT_WIDTH-1:0] found_slot;

  always_comb begin
    for (int n = 0; n < E; n++) begin
      entry_hit[n] = valid[n] && index[n] == key_index && tag[n] == key_tag;
    end
  end

  // Lowest hitting entry wins
  always_comb begin
    for (int n = 0; n < E; n++) begin
      first_hit[n] = entry_hit[n];
      for (int lower = 0; lower < n; lower++) begin
        first_hit[n] = first_hit[n] && !entry_hit[lower];
      end
    end
  end

  always_comb begin
    found_slot = '0;
    for (int n = 0; n < E; n++) begin
      found_slot = found_slot | ({SLOT_WIDTH{first_hit[n]}} & entry_slot[n]);
    end
  end

  always_ff @(posedge clk) begin
    hit <= |entry_hit;
    slot <= found_slot;
  end

  // REGISTER READ
  // Fields of an invalid entry read as 0, because only the valid bit has a reset.
  logic [2:0]                 read_number;
  logic                       read_valid;
  logic [WAY_INDEX_WIDTH-1:0] read_index;
  logic [SLOT_WIDTH-1:0]      read_slot;
  logic [TAG_WIDTH-1:0]       read_tag;

  assign read_number = read_address[4:2];
  assign read_valid = valid[read_number];
  assign read_index = read_valid ? index[read_number] : '0;
  assign read_slot = read_valid ? entry_slot[read_number] : '0;
  assign read_tag = read_valid ? tag[read_number] : '0;

  always_comb begin
    case (read_address[1:0])
      2'd0: read_data = {read_valid, 5'd0, read_slot, 9'd0, read_index};
      2'd1: read_data = {11'd0, read_tag[52:32]};
      2'd2: read_data = read_tag[31:0];
      default: read_data = '0;
    endcase
  end

endmodule
