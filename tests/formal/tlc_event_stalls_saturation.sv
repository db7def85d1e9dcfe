// The event stall count read over the ring saturates at 0xFFFFFFFF and never wraps.
module tlc_event_stalls_saturation
  import tlc_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       miss_a,
  input logic       miss_b,
  input logic       stall,
  input logic       read,
  input logic [7:0] address
);

  logic [31:0] data;
  logic [31:0] expected;

  tlc_registers u_registers (
    .clk           (clk),
    .scan_en       (1'b0),          // functional mode
    .rst           (rst),
    .init_done     (1'b1),
    .miss_a        (miss_a),
    .miss_b        (miss_b),
    .stall         (stall),
    .read          (read),
    .address       (address),
    .overflow_data (32'd0),
    .data          (data)
  );

  // START IN RESET
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // REFERENCE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
    end else if (read && address == REG_EVENT_STALLS) begin
      expected <= {31'd0, stall};
    end else if (stall && expected != '1) begin
      expected <= expected + 32'd1;
    end
  end

  // VALUE READ OVER THE RING
  always_comb begin
    if (!first && address == REG_EVENT_STALLS) begin
      assert (data == expected);
    end
  end

  // INDUCTION LEMMAS
  // The flag is hidden behind the read, so it is tied to the reference too.
  always_comb begin
    if (!first) begin
      assert (u_registers.stall_count == expected);
      assert (u_registers.stall_full == (expected == 32'hFFFF_FFFF));
    end
  end

endmodule
