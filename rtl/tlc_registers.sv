// Registers read over the ring, with the table miss counters of both taps.
module tlc_registers
  import tlc_pkg::*;
#(
  parameter int INTERVALS = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        init_done,
  input  logic        miss_a,      // cycle 5
  input  logic        miss_b,
  input  logic        stall,       // registered event stall
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] overflow_data,
  output logic [31:0] data
);

  // MISS COUNTERS
  // A miss in the cycle of a clearing read is kept as the first count after it. A flag marks a saturated
  // count, so the 32-bit compare runs beside the increment and not ahead of its enable.
  logic [31:0] miss_a_count;
  logic [31:0] miss_b_count;
  logic        miss_a_full;
  logic        miss_b_full;
  logic        clear_a;
  logic        clear_b;

  assign clear_a = read && address == REG_MISS_A;
  assign clear_b = read && address == REG_MISS_B;

  logic miss_a_clk;
  logic miss_b_clk;

  tlc_clock_gate u_miss_a_gate (
    .clk       (clk),
    .enable    (rst | clear_a | (miss_a & ~miss_a_full)),
    .scan_en   (scan_en),
    .gated_clk (miss_a_clk)
  );

  always_ff @(posedge miss_a_clk) begin
    if (rst) begin
      miss_a_count <= '0;
      miss_a_full <= 1'b0;
    end else if (clear_a) begin
      miss_a_count <= {31'd0, miss_a};
      miss_a_full <= 1'b0;
    end else begin
      miss_a_count <= miss_a_count + 32'd1;
      miss_a_full <= miss_a_count == 32'hFFFF_FFFE;
    end
  end

  tlc_clock_gate u_miss_b_gate (
    .clk       (clk),
    .enable    (rst | clear_b | (miss_b & ~miss_b_full)),
    .scan_en   (scan_en),
    .gated_clk (miss_b_clk)
  );

  always_ff @(posedge miss_b_clk) begin
    if (rst) begin
      miss_b_count <= '0;
      miss_b_full <= 1'b0;
    end else if (clear_b) begin
      miss_b_count <= {31'd0, miss_b};
      miss_b_full <= 1'b0;
    end else begin
      miss_b_count <= miss_b_count + 32'd1;
      miss_b_full <= miss_b_count == 32'hFFFF_FFFE;
    end
  end

  // EVENT STALL COUNTER
  // Counts like the miss counters, so a stall in the cycle of its clearing read is the first count after it
  logic [31:0] stall_count;
  logic        stall_full;
  logic        clear_stall;
  logic        stall_clk;

  assign clear_stall = read && address == REG_EVENT_STALLS;

  tlc_clock_gate u_stall_gate (
    .clk       (clk),
    .enable    (rst | clear_stall | (stall & ~stall_full)),
    .scan_en   (scan_en),
    .gated_clk (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (rst) begin
      stall_count <= '0;
      stall_full <= 1'b0;
    end else if (clear_stall) begin
      stall_count <= {31'd0, stall};
      stall_full <= 1'b0;
    end else begin
      stall_count <= stall_count + 32'd1;
      stall_full <= stall_count == 32'hFFFF_FFFE;
    end
  end

  // READ
  always_comb begin
    case (address)
      REG_ID: data = ID_VALUE;
      REG_STATUS: data = {20'd0, REVISION, 4'(INTERVALS), 3'd0, init_done};
      REG_MISS_A: data = miss_a_count;
      REG_MISS_B: data = miss_b_count;
      REG_EVENT_STALLS: data = stall_count;
      default: data = address[7:5] == REG_OVERFLOW_PAGE ? overflow_data : '0;
    endcase
  end

endmodule
