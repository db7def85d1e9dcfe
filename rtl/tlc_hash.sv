// CRC-64 way indices and tag of a five-tuple, computed as one XOR matrix.
module tlc_hash
  import tlc_pkg::*;
(
  input  logic [TUPLE_WIDTH-1:0]               tuple,
  output logic [WAYS-1:0][WAY_INDEX_WIDTH-1:0] indices,
  output logic [TAG_WIDTH-1:0]                 tag
);

  localparam int CRC_BITS = WAYS * WAY_INDEX_WIDTH;

  // CRC of a tuple with a single one at the given position, fed most significant bit first
  function automatic logic [63:0] crc_column(input int position);
    logic [63:0] value;
    value = CRC64_POLY;
    for (int step = 0; step < position; step++) begin
      value = {value[62:0], 1'b0} ^ (value[63] ? CRC64_POLY : 64'd0);
    end
    return value;
  endfunction

  // Tuple bits that feed one CRC bit
  function automatic logic [TUPLE_WIDTH-1:0] crc_mask(input int crc_bit);
    logic [TUPLE_WIDTH-1:0] mask;
    for (int position = 0; position < TUPLE_WIDTH; position++) begin
      mask[position] = |(crc_column(position) & (64'd1 << crc_bit));
    end
    return mask;
  endfunction

  // CRC BITS
  logic [CRC_BITS-1:0] crc;

  for (genvar crc_bit = 0; crc_bit < CRC_BITS; crc_bit++) begin : g_crc
    localparam logic [TUPLE_WIDTH-1:0] MASK = crc_mask(crc_bit);
    assign crc[crc_bit] = ^(tuple & MASK);
  end

  assign indices = crc;

  // TAG
  assign tag = tuple[TAG_WIDTH-1:0] ^ {2'b00, tuple[TUPLE_WIDTH-1:TAG_WIDTH]};

endmodule
