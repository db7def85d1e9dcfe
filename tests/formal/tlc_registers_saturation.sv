// Miss counts read over the ring saturate at 0xFFFFFFFF and never wrap.
module tlc_registers_saturation
  import tlc_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       miss_a,
  input logic       miss_b,
`ifdef TLC_EVENT_STALLS
  input logic       stall,         // free: the event stall counter has its own proof
`endif
  input logic       read,
  input logic [7:0] address
);

  logic [31:0] data;
  logic [31:0] expected_a;
  logic [31:0] expected_b;

  tlc_registers u_registers (
    .clk           (clk),
    .scan_en       (1'b0),          // functional mode
    .rst           (rst),
    .init_done     (1'b1),
    .miss_a        (miss_a),
    .miss_b        (miss_b),
`ifdef TLC_EVENT_STALLS
    .stall         (stall),
`endif
    .read          (read),
    .address       (address),
    .overflow_data (32'd0),
    .data          (data)
  );

  // REFERENCE COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_a <= '0;
    end else if (read && address == REG_MISS_A) begin
      expected_a <= {31'd0, miss_a};
    end else if (miss_a && expected_a != '1) begin
      expected_a <= expected_a + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_b <= '0;
    end else if (read && address == REG_MISS_B) begin
      expected_b <= {31'd0, miss_b};
    end else if (miss_b && expected_b != '1) begin
      expected_b <= expected_b + 32'd1;
    end
  end

  // VALUE READ OVER THE RING
  always_comb begin
    if (address == REG_MISS_A) begin
      assert (data == expected_a);
    end
    if (address == REG_MISS_B) begin
      assert (data == expected_b);
    end
  end

  // INDUCTION LEMMAS
  // The read value alone is not inductive, because the address is free and the saturation flag is hidden, so
  // the count and its flag are tied to the reference as well.
  always_comb begin
    assert (u_registers.miss_a_count == expected_a);
    assert (u_registers.miss_b_count == expected_b);
    assert (u_registers.miss_a_full == (expected_a == 32'hFFFF_FFFF));
    assert (u_registers.miss_b_full == (expected_b == 32'hFFFF_FFFF));
  end

endmodule
