// The ring node and a copy with one fault, from the same start state and with the same inputs.
module tlc_ring_node_miter
  import tlc_pkg::*;
#(
  parameter int BYTE_3_COMPARE = 0   // 0 every cycle, 1 held while busy, 2 equal while busy with a table request
) (
  input logic        clk,
  input logic        reset,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_frame,
  input logic        response_toggle,
  input logic [70:0] response_data
);

  logic [7:0]  original_out_data;
  logic        original_out_frame;
  logic        original_toggle;
  logic [7:0]  original_opcode;
  logic [79:6] original_payload;
  logic [7:0]  mutant_out_data;
  logic        mutant_out_frame;
  logic        mutant_toggle;
  logic [7:0]  mutant_opcode;
  logic [79:6] mutant_payload;

  tlc_ring_node u_original (
    .clk             (clk),
    .scan_en         (1'b0),          // functional mode
    .reset           (reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (original_out_data),
    .ring_out_frame  (original_out_frame),
    .request_toggle  (original_toggle),
    .request_opcode  (original_opcode),
    .request_payload (original_payload),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  tlc_ring_node_mutant u_mutant (
    .clk             (clk),
    .scan_en         (1'b0),
    .reset           (reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (mutant_out_data),
    .ring_out_frame  (mutant_out_frame),
    .request_toggle  (mutant_toggle),
    .request_opcode  (mutant_opcode),
    .request_payload (mutant_payload),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  // COMMON START STATE
  // Both copies power up in the same arbitrary state, because the mutant stands for the same node with one
  // fault. The flops have no reset pin, so the payload and data registers keep that state through reset.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The proof starts in a reset, which every power-up has.
  always_comb begin
    if (first) begin
      assume (reset);
      assume (u_mutant.hold == u_original.hold);
      assume (u_mutant.in_data == u_original.in_data);
      assume (u_mutant.in_frame == u_original.in_frame);
      assume (u_mutant.frame_before == u_original.frame_before);
      assume (u_mutant.receiving == u_original.receiving);
      assume (u_mutant.byte_count == u_original.byte_count);
      assume (u_mutant.busy == u_original.busy);
      assume (u_mutant.request_opcode == u_original.request_opcode);
      assume (u_mutant.request_payload == u_original.request_payload);
      assume (u_mutant.request_toggle == u_original.request_toggle);
      assume (u_mutant.u_response_sync.stage[0] == u_original.u_response_sync.stage[0]);
      assume (u_mutant.u_response_sync.stage[1] == u_original.u_response_sync.stage[1]);
      assume (u_mutant.response_seen == u_original.response_seen);
      assume (u_mutant.send_left == u_original.send_left);
      assume (u_mutant.send_data == u_original.send_data);
      assume (u_mutant.ring_out_frame == u_original.ring_out_frame);
      assume (u_mutant.ring_out_data == u_original.ring_out_data);
    end
  end

  // READ WINDOW
  // The core captures the held request after the toggle flips and before it answers, so while the node is
  // busy. Only the table requests use byte 3 (slot[4:0] and tag[52:50]).
  logic uses_byte_3;
  logic compare_byte_3;

  assign uses_byte_3 = original_opcode == RING_WRITE_ENTRY
                    || original_opcode == RING_LOAD_FLOW
                    || original_opcode == RING_WRITE_OVERFLOW
                    || original_opcode == RING_LOAD_OVERFLOW;

  assign compare_byte_3 = BYTE_3_COMPARE == 0 || (BYTE_3_COMPARE == 2 && u_original.busy && uses_byte_3);

  // The specification holds the request unchanged from the toggle flip until the core has taken it, so the
  // mutant's byte 3 is also checked against its own value before the last edge.
  logic [7:0] mutant_byte_3_before;
  logic       mutant_busy_before;

  always_ff @(posedge clk) begin
    mutant_byte_3_before <= mutant_payload[63:56];
    mutant_busy_before <= u_mutant.busy;
  end

  // PORTS
  always_comb begin
    assert (mutant_out_data == original_out_data);
    assert (mutant_out_frame == original_out_frame);
    assert (mutant_toggle == original_toggle);
    assert (mutant_opcode == original_opcode);
    assert (mutant_payload[79:64] == original_payload[79:64]);
    assert (mutant_payload[55:6] == original_payload[55:6]);
    if (compare_byte_3) begin
      assert (mutant_payload[63:56] == original_payload[63:56]);
    end
    if (BYTE_3_COMPARE == 1 && !first && mutant_busy_before && u_mutant.busy) begin
      assert (mutant_payload[63:56] == mutant_byte_3_before);
    end
  end

  // INDUCTION LEMMAS
  // Every flop but payload byte 3 and the gate latches is equal in the two copies. Byte 3 is equal once a
  // received frame has passed it, and a node that is busy with a table request never counts to 3.
  always_comb begin
    if (!first) begin
      assert (u_mutant.hold == u_original.hold);
      assert (u_mutant.in_data == u_original.in_data);
      assert (u_mutant.in_frame == u_original.in_frame);
      assert (u_mutant.frame_before == u_original.frame_before);
      assert (u_mutant.receiving == u_original.receiving);
      assert (u_mutant.byte_count == u_original.byte_count);
      assert (u_mutant.busy == u_original.busy);
      assert (u_mutant.u_response_sync.stage[0] == u_original.u_response_sync.stage[0]);
      assert (u_mutant.u_response_sync.stage[1] == u_original.u_response_sync.stage[1]);
      assert (u_mutant.response_seen == u_original.response_seen);
      assert (u_mutant.send_left == u_original.send_left);
      assert (u_mutant.send_data == u_original.send_data);
      assert (u_original.byte_count <= 4'd11);
      assert (!(u_original.busy && u_original.receiving));
      if (u_original.busy && uses_byte_3) begin
        assert (u_original.byte_count == 4'd1 || u_original.byte_count == 4'd11);
      end
      if (u_original.receiving && u_original.byte_count >= 4'd4) begin
        assert (mutant_payload[63:56] == original_payload[63:56]);
      end
    end
  end

endmodule
