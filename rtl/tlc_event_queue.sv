// Event queue of 16 entries and the AXI4-Stream output register.
module tlc_event_queue
  import tlc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 a_valid,      // cycle 10
  input  logic [EVT_WIDTH-1:0] a_data,
  input  logic                 b_valid,
  input  logic [EVT_WIDTH-1:0] b_data,
  output logic                 evt_tvalid,
  input  logic                 evt_tready,
  output logic [EVT_WIDTH-1:0] evt_tdata,
  output logic                 pop
);

  localparam int DEPTH = 16;

  // QUEUE
  logic [EVT_WIDTH-1:0] entry [DEPTH];
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [4:0]           occupancy;
  logic                 push;
  logic [4:0]           occupancy_pushed;
  logic                 load;

  assign push = a_valid | b_valid;
  assign occupancy_pushed = occupancy + {4'd0, push};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= a_valid ? a_data : b_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= pop ? read_pointer + 4'd1 : read_pointer;
      occupancy <= pop ? occupancy_pushed - 5'd1 : occupancy_pushed;
    end
  end

  // OUTPUT REGISTER
  // tready only enables the register, so tvalid never depends on it within a cycle
  assign load = ~evt_tvalid | evt_tready;
  assign pop = load & (occupancy != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_tvalid <= 1'b0;
    end else if (load) begin
      evt_tvalid <= occupancy != 5'd0;
    end
  end

  // The data register loads whenever it may, so tready meets only one gate before the enables. It then takes
  // a stale entry while the queue is empty, which tvalid low covers.
  always_ff @(posedge clk) begin
    if (load) begin
      evt_tdata <= entry[read_pointer];
    end
  end

  // INTERFACE RULES
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(a_valid && b_valid));
      assert (!(push && occupancy == 5'(DEPTH)));
    end
  end

endmodule
