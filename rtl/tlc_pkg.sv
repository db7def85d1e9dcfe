// Shared field positions, codes and constants of the correlator.
package tlc_pkg;

  // DESCRIPTOR FIELDS
  localparam int DESC_WIDTH = 192;
  localparam int DESC_SADDR_LSB = 160;  // 32 bits
  localparam int DESC_DADDR_LSB = 128;  // 32 bits
  localparam int DESC_SPORT_LSB = 112;  // 16 bits
  localparam int DESC_DPORT_LSB = 96;   // 16 bits
  localparam int DESC_PROTO_LSB = 88;   // 8 bits
  localparam int DESC_SEQ_LSB = 56;     // 32 bits
  localparam int DESC_LEN_LSB = 40;     // 16 bits
  localparam int DESC_FLAGS_LSB = 32;   // 8 bits
  localparam int DESC_TS_LSB = 0;       // 32 bits

  // Five-tuple is desc[191:88]
  localparam int TUPLE_LSB = 88;
  localparam int TUPLE_WIDTH = 104;

  // HASH AND FLOW TABLE
  localparam logic [63:0] CRC64_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam int WAYS = 8;
  localparam int WAY_INDEX_WIDTH = 7;
  localparam int TAG_WIDTH = 53;
  localparam int SLOT_WIDTH = 10;
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_SLOT_LSB = 53;  // 10 bits
  localparam int ENTRY_TAG_LSB = 0;    // 53 bits

  // PIPE OPERATIONS
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_DESC = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_CREAD = 2'd3;

  // SEGMENT CLASSES
  localparam logic [1:0] CLASS_NEW = 2'd0;
  localparam logic [1:0] CLASS_RETRANSMITTED = 2'd1;
  localparam logic [1:0] CLASS_OUT_OF_ORDER = 2'd2;
  localparam logic [1:0] CLASS_CONTROL = 2'd3;

  // RANGE WORD
  localparam int RANGE_FLAG = 63;       // hole below the range: 1 upstream, 0 between the taps
  localparam int RANGE_LEN_LSB = 32;    // 31 bits
  localparam int RANGE_START_LSB = 0;   // 32 bits

  // COUNTER HALF
  localparam int COUNT_SEGMENTS_LSB = 0;
  localparam int COUNT_RETRANSMITTED_LSB = 16;
  localparam int COUNT_OUT_OF_ORDER_LSB = 32;  // tap A
  localparam int COUNT_LOST_LSB = 48;          // tap A
  localparam int COUNT_LOST_BETWEEN_LSB = 32;  // tap B
  localparam int COUNT_LOST_UPSTREAM_LSB = 48; // tap B

  // EVENT FIELDS
  localparam int EVT_WIDTH = 128;
  localparam int EVT_TS_LSB = 0;            // 32 bits
  localparam int EVT_SEQ_LSB = 32;          // 32 bits
  localparam int EVT_LEN_LSB = 64;          // 16 bits
  localparam int EVT_FLAGS_LSB = 80;        // 8 bits
  localparam int EVT_SLOT_LSB = 88;         // 10 bits
  localparam int EVT_TAP = 98;
  localparam int EVT_HIT = 99;
  localparam int EVT_CLASS_LSB = 100;       // 2 bits
  localparam int EVT_LOST_LSB = 102;        // 3 bits, tap A all, tap B upstream
  localparam int EVT_LOST_BETWEEN_LSB = 105; // 3 bits, tap B only

  // RING OPCODES
  localparam logic [7:0] RING_WRITE_ENTRY = 8'h01;
  localparam logic [7:0] RING_LOAD_FLOW = 8'h02;
  localparam logic [7:0] RING_READ_COUNTERS = 8'h03;
  localparam logic [7:0] RING_READ_REG = 8'h04;
  localparam logic [7:0] RING_WRITE_OVERFLOW = 8'h11;
  localparam logic [7:0] RING_LOAD_OVERFLOW = 8'h12;
  localparam logic [7:0] RING_ERROR = 8'hFF;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_MISS_A = 8'h02;
  localparam logic [7:0] REG_MISS_B = 8'h03;
  localparam logic [7:0] REG_EVENT_STALLS = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5754_4C43;
  localparam logic [3:0] REVISION = 4'd1;  // STATUS[11:8]
  localparam logic [2:0] REG_OVERFLOW_PAGE = 3'b001;  // 0x20 + 4 x entry + field

  // OVERFLOW TABLE
  localparam int OVERFLOW_ENTRIES = 8;

  // INITIALISATION
  localparam int INIT_CYCLES = 256;

endpackage
