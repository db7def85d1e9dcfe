// Event queue of 16 entries and the AXI4-Stream output register.
module tlc_event_queue
  import tlc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst,
  input  logic                 core_rst_n,   // raw, for the assertions only
  input  logic                 a_valid,      // cycle 10
  input  logic [EVT_WIDTH-1:0] a_data,
  input  logic                 b_valid,
  input  logic [EVT_WIDTH-1:0] b_data,
  output logic                 evt_tvalid,
  input  logic                 evt_tready,
  output logic [EVT_WIDTH-1:0] evt_tdata,
  output logic                 pop,
  output logic                 stall         // registered, one cycle after the ports
);

  localparam int DEPTH = 16;

  // QUEUE
  // The pointers are one-hot, so each select reaches the 128 bits of its entry without a decoder
  logic [DEPTH-1:0][EVT_WIDTH-1:0] entry;
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [4:0]           occupancy;
  logic                 push;
  logic [EVT_WIDTH-1:0] push_data;
  logic [4:0]           occupancy_pushed;

  assign push = a_valid | b_valid;
  assign push_data = a_valid ? a_data : b_data;
  assign occupancy_pushed = occupancy + {4'd0, push};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    tlc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & write_select[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[index] <= push_data;
    end
  end

  // POINTERS
  logic write_select_clk;
  logic read_select_clk;

  tlc_clock_gate u_write_select_gate (
    .clk       (clk),
    .enable    (rst | push),
    .scan_en   (scan_en),
    .gated_clk (write_select_clk)
  );

  always_ff @(posedge write_select_clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
    end else begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  tlc_clock_gate u_read_select_gate (
    .clk       (clk),
    .enable    (rst | pop),
    .scan_en   (scan_en),
    .gated_clk (read_select_clk)
  );

  always_ff @(posedge read_select_clk) begin
    if (rst) begin
      read_select <= DEPTH'(1);
    end else begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= pop ? occupancy_pushed - 5'd1 : occupancy_pushed;
    end
  end

  // OUTPUT STAGE
  // The output register has a skid register behind it, and the queue moves an event out only while the skid
  // register is free. The pop, the occupancy and the credits then never see tready, which only chooses
  // between values that are ready at the start of the cycle.
  logic                 skid_valid;
  logic [EVT_WIDTH-1:0] skid_data;
  logic [EVT_WIDTH-1:0] head;
  logic [EVT_WIDTH-1:0] next_data;
  logic                 output_free;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {EVT_WIDTH{read_select[index]}});
    end
  end

  assign pop = ~skid_valid & (occupancy != 5'd0);
  assign next_data = skid_valid ? skid_data : head;
  assign output_free = ~evt_tvalid | evt_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      evt_tvalid <= evt_tready ? skid_valid | pop : evt_tvalid | pop;
      skid_valid <= ~evt_tready & (skid_valid | (pop & evt_tvalid));
    end
  end

  // Both data registers load whenever they may. A stale entry taken while nothing is popped is covered by
  // the valid flags. The output register keeps its enable mux and no clock gate, because output_free
  // depends on tready, which arrives late from the port.
  always_ff @(posedge clk) begin
    if (output_free) begin
      evt_tdata <= next_data;
    end
  end

  logic skid_clk;

  tlc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (~skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head;
  end

  // STALL
  // Registered here, beside the output register, so that the late tready crosses no more than this flop's
  // input path. The counter in the registers unit then works from a full cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= evt_tvalid & ~evt_tready;
    end
  end

  // INTERFACE RULES
  // The raw reset also holds the checks off, because the synchronized reset is random at power-up until
  // its synchronizer has filled.
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n) begin
      assert (!(a_valid && b_valid));
      assert (!(push && occupancy == 5'(DEPTH)));
      assert (!(skid_valid && !evt_tvalid));
    end
  end

endmodule
