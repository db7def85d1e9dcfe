// Tap receiver and two-clock descriptor FIFO of 64 entries between a tap clock and the core clock.
module tlc_tap_fifo (
  input  logic         tap_clk,
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         tap_reset,    // tap or core reset, synchronized into the tap clock
  input  logic         core_reset,   // tap or core reset, synchronized into the core clock
  input  logic         tap_rst_n,    // raw, for the assertions only
  input  logic         core_rst_n,   // raw, for the assertions only
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [191:0] tap_desc,
  output logic         not_empty,
  input  logic         read,
  output logic [191:0] desc
);

  // The pointers of one side are cleared only after the other side has held its synchronizer in reset.
  // A shift register of ones counts the cycles, so it reaches a known state in reset whatever it held before.
  localparam int TAP_HOLD = 4;
  localparam int CORE_HOLD = 8;

  // TAP SIDE RESET
  logic [TAP_HOLD-1:0] tap_hold;
  logic                tap_clear;

  always_ff @(posedge tap_clk) begin
    if (tap_reset) begin
      tap_hold <= {tap_hold[TAP_HOLD-2:0], 1'b1};
    end else begin
      tap_hold <= '0;
    end
  end

  assign tap_clear = tap_hold[TAP_HOLD-1];

  // INPUT STAGE
  logic         accept;
  logic         stage_valid;
  logic [191:0] stage_desc;
  logic         write_enable;

  assign accept = tap_valid & tap_ready;

  always_ff @(posedge tap_clk) begin
    if (tap_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge tap_clk) begin
    stage_desc <= tap_desc;
  end

  assign write_enable = stage_valid & ~tap_reset;

  // WRITE POINTER
  logic [6:0] write_pointer;
  logic [6:0] write_next;
  logic [6:0] write_gray;

  assign write_next = write_pointer + 7'd1;

  always_ff @(posedge tap_clk) begin
    if (tap_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // READ POINTER IN THE TAP CLOCK
  logic [6:0] read_gray;
  logic [6:0] read_gray_tap;
  logic [6:0] read_pointer_tap;

  tlc_sync #(
    .STAGES (2),
    .WIDTH  (7)
  ) u_read_sync (
    .clk (tap_clk),
    .rst (tap_reset),
    .d   (read_gray),
    .q   (read_gray_tap)
  );

  // The decoded pointer is registered to keep the Gray decode off the ready path. Ready then sees a read one
  // tap cycle later, which only holds it low a cycle longer.
  always_ff @(posedge tap_clk) begin
    if (tap_reset) begin
      read_pointer_tap <= '0;
    end else begin
      for (int index = 0; index < 7; index++) begin
        read_pointer_tap[index] <= ^(read_gray_tap >> index);
      end
    end
  end

  // ACCEPT POINTER
  // Counts the descriptors written or staged. A descriptor accepted on the first edge of a reset is dropped,
  // and the clear puts the count right again while ready is low.
  logic [6:0] accept_pointer;
  logic [6:0] accept_next;

  assign accept_next = accept_pointer + 7'd1;

  always_ff @(posedge tap_clk) begin
    if (tap_clear) begin
      accept_pointer <= '0;
    end else if (accept) begin
      accept_pointer <= accept_next;
    end
  end

  // READY
  // Ready never lets the accept pointer run more than 64 ahead of the tap's view of the read pointer, and
  // that view only lags. The FIFO is therefore full exactly when the two are 64 apart, so equality compares
  // stand in for a subtract.
  logic [6:0] full_pointer;

  assign full_pointer = {~read_pointer_tap[6], read_pointer_tap[5:0]};

  always_ff @(posedge tap_clk) begin
    if (tap_reset) begin
      tap_ready <= 1'b0;
    end else if (accept) begin
      tap_ready <= accept_next != full_pointer;
    end else begin
      tap_ready <= accept_pointer != full_pointer;
    end
  end

  // CORE SIDE RESET
  logic [CORE_HOLD-1:0] core_hold;
  logic                 core_clear;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_hold <= {core_hold[CORE_HOLD-2:0], 1'b1};
    end else begin
      core_hold <= '0;
    end
  end

  assign core_clear = core_hold[CORE_HOLD-1];

  // WRITE POINTER IN THE CORE CLOCK
  logic [6:0] write_gray_core;

  tlc_sync #(
    .STAGES (3),
    .WIDTH  (7)
  ) u_write_sync (
    .clk (core_clk),
    .rst (core_reset),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // READ POINTER
  logic [6:0] read_pointer;
  logic [6:0] read_next;

  assign read_next = read_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign not_empty = ~core_reset & (write_gray_core != read_gray);

  // DESCRIPTOR STORE
  logic [191:0] read_data;

  for (genvar part = 0; part < 3; part++) begin : g_part
    tlc_rf_64x64 u_ram (
      .scan_en       (scan_en),
      .write_clk     (tap_clk),
      .write_enable  (write_enable),
      .write_address (write_pointer[5:0]),
      .write_data    (stage_desc[64*part +: 64]),
      .read_clk      (core_clk),
      .read_enable   (read),
      .read_address  (read_pointer[5:0]),
      .read_data     (read_data[64*part +: 64])
    );
  end

  // Read data holds between reads, so the register needs no enable
  always_ff @(posedge core_clk) begin
    desc <= read_data;
  end

  // INTERFACE RULES
  // The raw reset also holds the checks off, because the synchronized reset is random at power-up until
  // its synchronizer has filled.
  always_ff @(posedge tap_clk) begin
    if (!tap_reset && tap_rst_n && core_rst_n) begin
      assert (!(write_enable && (write_pointer - read_pointer_tap) == 7'd64));
      assert ((accept_pointer - read_pointer_tap) <= 7'd64);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset && tap_rst_n && core_rst_n) begin
      assert (!(read && !not_empty));
    end
  end

endmodule
