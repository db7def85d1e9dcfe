// The ring node's request registers held from the toggle flip until the core has answered.
module tlc_ring_node_hold
  import tlc_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_frame,
  input logic        response_toggle,
  input logic [70:0] response_data
);

  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        request_toggle;
  logic [7:0]  request_opcode;
  logic [79:6] request_payload;

  tlc_ring_node u_node (
    .clk             (clk),
    .scan_en         (1'b0),          // functional mode
    .reset           (reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .request_toggle  (request_toggle),
    .request_opcode  (request_opcode),
    .request_payload (request_payload),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  // START IN RESET
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // REQUEST BEFORE THE LAST EDGE
  logic [7:0]  opcode_before;
  logic [79:6] payload_before;
  logic        busy_before = 1'b0;

  always_ff @(posedge clk) begin
    opcode_before <= request_opcode;
    payload_before <= request_payload;
    busy_before <= u_node.busy & ~first;
  end

  // The core samples the request at any ring edge while the node is busy, so
  // every bit must hold across each edge that the node enters busy.
  always_comb begin
    if (busy_before) begin
      assert (request_opcode == opcode_before);
      assert (request_payload == payload_before);
    end
  end

  // INDUCTION LEMMAS
  always_comb begin
    if (!first) begin
      assert (u_node.byte_count <= 4'd11);
      assert (!(u_node.busy && u_node.receiving));
    end
  end

endmodule
