// A read of the event stall count returns the port stalls up to two core cycles before it.
module tlc_event_stall_trail
  import tlc_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic                 core_rst_n,
  input logic                 a_valid,
  input logic [EVT_WIDTH-1:0] a_data,
  input logic                 b_valid,
  input logic [EVT_WIDTH-1:0] b_data,
  input logic                 evt_tready,
  input logic                 init_done,
  input logic                 miss_a,
  input logic                 miss_b,
  input logic                 read,
  input logic [7:0]           address,
  input logic [31:0]          overflow_data
);

  logic                 evt_tvalid;
  logic [EVT_WIDTH-1:0] evt_tdata;
  logic                 event_pop;
  logic                 event_stall;
  logic [31:0]          data;

  tlc_registers u_registers (
    .clk           (clk),
    .scan_en       (1'b0),          // functional mode
    .rst           (rst),
    .init_done     (init_done),
    .miss_a        (miss_a),
    .miss_b        (miss_b),
    .stall         (event_stall),
    .read          (read),
    .address       (address),
    .overflow_data (overflow_data),
    .data          (data)
  );

  tlc_event_queue u_event_queue (
    .clk        (clk),
    .scan_en    (1'b0),
    .rst        (rst),
    .core_rst_n (core_rst_n),
    .a_valid    (a_valid),
    .a_data     (a_data),
    .b_valid    (b_valid),
    .b_data     (b_data),
    .evt_tvalid (evt_tvalid),
    .evt_tready (evt_tready),
    .evt_tdata  (evt_tdata),
    .pop        (event_pop),
    .stall      (event_stall)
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

  // PORT STALLS
  // The count starts from the release of the reset, so a stall in a reset cycle is never counted.
  logic        port_stall;
  logic        previous_stall;  // port stall of the cycle before
  logic [31:0] expected;        // stalls from the clearing read's cycle minus one up to two cycles back

  assign port_stall = evt_tvalid & ~evt_tready & ~rst;

  always_ff @(posedge clk) begin
    previous_stall <= port_stall;
  end

  // REFERENCE COUNT
  // A read in cycle c leaves the stall of cycle c - 1 as the first count after it. Every other cycle adds
  // the stall of the cycle before, so the value in cycle c holds the stalls up to cycle c - 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
    end else if (read && address == REG_EVENT_STALLS) begin
      expected <= {31'd0, previous_stall};
    end else if (previous_stall && expected != 32'hFFFF_FFFF) begin
      expected <= expected + 32'd1;
    end
  end

  // VALUE READ
  always_comb begin
    if (!first && read && address == REG_EVENT_STALLS) begin
      read_value: assert (data == expected);
    end
  end

  // INDUCTION LEMMAS
  always_comb begin
    if (!first) begin
      lemma_stall_register: assert (event_stall == previous_stall);
      lemma_stall_count: assert (u_registers.stall_count == expected);
      lemma_stall_full: assert (u_registers.stall_full == (expected == 32'hFFFF_FFFF));
    end
  end

endmodule
