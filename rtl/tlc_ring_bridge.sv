// Core half of the ring bridge, which captures a held request, runs it and holds its response.
module tlc_ring_bridge
  import tlc_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst,
  input  logic                       core_rst_n,         // raw, for the assertions only
  input  logic                       bridge_reset,       // ring or core reset, synchronized into the core clock
  input  logic                       request_toggle,     // ring clock, held
  input  logic [7:0]                 request_opcode,
  input  logic [79:6]                request_payload,
  output logic                       response_toggle,
  output logic [70:0]                response_data,      // response code without its top bit, then data
  output logic                       ring_pending,
  output logic [1:0]                 ring_a_op,
  output logic [1:0]                 ring_b_op,
  output logic                       ring_table_write,
  input  logic                       ring_grant,
  output logic [2:0]                 table_way,          // overflow entry for the overflow requests
  output logic                       table_overflow,
  output logic [WAY_INDEX_WIDTH-1:0] table_index,
  output logic [63:0]                table_entry,
  output logic [SLOT_WIDTH-1:0]      ring_slot,
  input  logic                       cread_valid,        // cycle 10
  input  logic [63:0]                cread_data,
  output logic                       register_read,
  output logic [7:0]                 register_address,
  input  logic [31:0]                register_data
);

  // The response toggle is cleared only after the ring side has held its synchronizer in reset, which can
  // take four ring cycles (23 core cycles), so the hold is 32 core cycles.
  localparam int HOLD = 32;

  // RESET HOLD
  logic [HOLD-1:0] hold;
  logic            clear;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      hold <= {hold[HOLD-2:0], 1'b1};
    end else begin
      hold <= '0;
    end
  end

  assign clear = hold[HOLD-1];

  // REQUEST CAPTURE
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_GRANT,
    WAIT_DATA
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic        capture;
  logic [7:0]  opcode;
  logic [79:6] payload;

  tlc_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk (clk),
    .rst (bridge_reset),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign capture = state == IDLE && !bridge_reset && request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      request_seen <= 1'b0;
    end else if (capture) begin
      request_seen <= request_sync;
    end
  end

  // A response is owed only for a request captured since the last bridge reset. An op captured before a
  // ring reset still runs to its end, but its response is not announced.
  logic answer_owed;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      answer_owed <= 1'b0;
    end else if (capture) begin
      answer_owed <= 1'b1;
    end
  end

  logic request_clk;

  tlc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    opcode <= request_opcode;
    payload <= request_payload;
  end

  // REQUEST FIELDS
  logic pipe_request;
  logic cread_tap;

  assign pipe_request = opcode == RING_WRITE_ENTRY
                     || opcode == RING_LOAD_FLOW
                     || opcode == RING_READ_COUNTERS
                     || opcode == RING_WRITE_OVERFLOW
                     || opcode == RING_LOAD_OVERFLOW;
  assign table_overflow = opcode == RING_WRITE_OVERFLOW || opcode == RING_LOAD_OVERFLOW;
  assign cread_tap = payload[79];
  assign table_way = payload[79:77];
  assign table_index = payload[76:70];
  assign table_entry = {payload[69], payload[68:59], payload[58:6]};
  assign ring_slot = opcode == RING_READ_COUNTERS ? {payload[73:72], payload[71:64]} : payload[68:59];
  assign register_address = payload[79:72];

  always_comb begin
    ring_a_op = OP_NONE;
    ring_b_op = OP_NONE;
    ring_table_write = 1'b0;
    case (opcode)
      RING_WRITE_ENTRY: begin
        ring_table_write = 1'b1;
      end
      RING_LOAD_FLOW: begin
        ring_a_op = OP_CLEAR;
        ring_b_op = OP_CLEAR;
        ring_table_write = 1'b1;
      end
      RING_WRITE_OVERFLOW: begin
        ring_table_write = 1'b1;
      end
      RING_LOAD_OVERFLOW: begin
        ring_a_op = OP_CLEAR;
        ring_b_op = OP_CLEAR;
        ring_table_write = 1'b1;
      end
      RING_READ_COUNTERS: begin
        ring_a_op = cread_tap ? OP_NONE : OP_CREAD;
        ring_b_op = cread_tap ? OP_CREAD : OP_NONE;
      end
      default: begin
      end
    endcase
  end

  // EXECUTION
  // Runs under the core reset alone, so an operation already captured completes after a ring reset
  logic        respond;
  logic [70:0] response_next;

  assign ring_pending = state == WAIT_GRANT;
  assign register_read = state == EXECUTE && opcode == RING_READ_REG;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= pipe_request ? WAIT_GRANT : IDLE;
        end
        WAIT_GRANT: begin
          if (ring_grant) begin
            state <= opcode == RING_READ_COUNTERS ? WAIT_DATA : IDLE;
          end
        end
        WAIT_DATA: begin
          if (cread_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    respond = 1'b0;
    response_next = {RING_ERROR[6:0], 64'd0};
    case (state)
      EXECUTE: begin
        respond = !pipe_request;
        if (opcode == RING_READ_REG) begin
          response_next = {RING_READ_REG[6:0], register_data, 32'd0};
        end
      end
      WAIT_GRANT: begin
        respond = ring_grant && opcode != RING_READ_COUNTERS;
        response_next = {opcode[6:0], 64'd0};
      end
      WAIT_DATA: begin
        respond = cread_valid;
        response_next = {RING_READ_COUNTERS[6:0], cread_data};
      end
      default: begin
      end
    endcase
  end

  // RESPONSE
  logic response_clk;

  tlc_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_next;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      response_toggle <= 1'b0;
    end else if (respond && answer_owed && !bridge_reset) begin
      response_toggle <= ~response_toggle;
    end
  end

  // INTERFACE RULES
  // The raw reset also holds the checks off, because the synchronized reset is random at power-up until
  // its synchronizer has filled.
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n) begin
      assert (!(cread_valid && state != WAIT_DATA));
    end
  end

endmodule
