// Ring node that receives one request at a time and sends its response, with the ring half of the bridge.
module tlc_ring_node
  import tlc_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,          // ring or core reset, synchronized into the ring clock
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        request_toggle,
  output logic [7:0]  request_opcode,
  output logic [79:6] request_payload,
  input  logic        response_toggle,
  input  logic [70:0] response_data
);

  localparam int HOLD = 4;

  // RESET HOLD
  logic [HOLD-1:0] hold;
  logic            clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= {hold[HOLD-2:0], 1'b1};
    end else begin
      hold <= '0;
    end
  end

  assign clear = hold[HOLD-1];

  // INPUT REGISTERS
  logic [7:0] in_data;
  logic       in_frame;
  logic       frame_before;
  logic       frame_start;
  logic       frame_end;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // Both flags reset high, so a frame already under way at release is ignored until the flag falls
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b1;
      frame_before <= 1'b1;
    end else begin
      in_frame <= ring_in_frame;
      frame_before <= in_frame;
    end
  end

  assign frame_start = in_frame & ~frame_before;
  assign frame_end = ~in_frame & frame_before;

  // REQUEST
  // A frame that starts while a request is outstanding is ignored to its end
  logic       receiving;
  logic [3:0] byte_count;
  logic       busy;
  logic [3:0] needed;
  logic       complete;

  always_comb begin
    case (request_opcode)
      RING_WRITE_ENTRY: needed = 4'd10;
      RING_LOAD_FLOW: needed = 4'd10;
      RING_READ_COUNTERS: needed = 4'd2;
      RING_READ_REG: needed = 4'd1;
      RING_WRITE_OVERFLOW: needed = 4'd10;
      RING_LOAD_OVERFLOW: needed = 4'd10;
      default: needed = 4'd0;
    endcase
  end

  assign complete = frame_end & receiving & (byte_count > needed);

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
      byte_count <= '0;
    end else if (frame_start) begin
      receiving <= ~busy;
      byte_count <= 4'd1;
    end else if (frame_end) begin
      receiving <= 1'b0;
    end else if (receiving && in_frame && byte_count != 4'd11) begin
      byte_count <= byte_count + 4'd1;
    end
  end

  logic opcode_clk;

  tlc_clock_gate u_opcode_gate (
    .clk       (clk),
    .enable    (frame_start & ~busy),
    .scan_en   (scan_en),
    .gated_clk (opcode_clk)
  );

  always_ff @(posedge opcode_clk) begin
    request_opcode <= in_data;
  end

  for (genvar index = 1; index <= 9; index++) begin : g_payload_byte
    logic payload_byte_clk;

    tlc_clock_gate u_payload_byte_gate (
      .clk       (clk),
      .enable    (receiving & in_frame & (byte_count == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (payload_byte_clk)
    );

    always_ff @(posedge payload_byte_clk) begin
      request_payload[87 - 8*index -: 8] <= in_data;
    end
  end

  // The low six bits of the tenth byte are padding, and bytes after it are cut
  always_ff @(posedge clk) begin
    if (receiving && in_frame && byte_count == 4'd10) begin
      request_payload[7:6] <= in_data[7:6];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      request_toggle <= 1'b0;
    end else if (complete && !reset) begin
      request_toggle <= ~request_toggle;
    end
  end

  // RESPONSE
  logic        response_sync;
  logic        response_seen;
  logic        response_arrived;
  logic [3:0]  response_length;
  logic [71:0] send_data;
  logic [3:0]  send_left;

  tlc_sync #(
    .STAGES (2)
  ) u_response_sync (
    .clk (clk),
    .rst (reset),
    .d   (response_toggle),
    .q   (response_sync)
  );

  // A toggle that changes while no request is outstanding is taken up and ignored
  assign response_arrived = busy & (response_sync != response_seen);

  // Every response code has its top bit set, and its low bits give the length
  always_comb begin
    case (response_data[70:64])
      RING_READ_REG[6:0]: response_length = 4'd5;
      RING_READ_COUNTERS[6:0]: response_length = 4'd9;
      default: response_length = 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_seen <= 1'b0;
      send_left <= '0;
      busy <= 1'b0;
      ring_out_frame <= 1'b0;
    end else begin
      response_seen <= response_sync;
      if (response_arrived) begin
        send_left <= response_length;
      end else if (send_left != 4'd0) begin
        send_left <= send_left - 4'd1;
      end
      ring_out_frame <= send_left != 4'd0;
      if (complete) begin
        busy <= 1'b1;
      end else if (ring_out_frame && send_left == 4'd0) begin
        busy <= 1'b0;
      end
    end
  end

  // The response is held by the core until the next request, so it is taken once the toggle has been seen
  always_ff @(posedge clk) begin
    if (response_arrived) begin
      send_data <= {1'b1, response_data};
    end else if (send_left != 4'd0) begin
      send_data <= {send_data[63:0], 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= send_left != 4'd0 ? send_data[71:64] : 8'd0;
  end

endmodule
