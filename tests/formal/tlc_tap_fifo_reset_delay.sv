// The pointer-reset delays of a tap FIFO's two sides, counted in edges of each side's synchronized reset.
module tlc_tap_fifo_reset_delay #(
  parameter bit LEMMAS = 1'b1      // off for a bounded run on the clear alone
) (
  input logic         tap_clk,
  input logic         core_clk,
  input logic         tap_reset,
  input logic         core_reset,
  input logic         tap_valid,
  input logic [191:0] tap_desc,
  input logic         read
);

  localparam int TAP_DELAY = 4;
  localparam int CORE_DELAY = 8;

  logic         tap_ready;
  logic         not_empty;
  logic [191:0] desc;

  tlc_tap_fifo u_fifo (
    .tap_clk    (tap_clk),
    .core_clk   (core_clk),
    .scan_en    (1'b0),          // functional mode
    .tap_reset  (tap_reset),
    .core_reset (core_reset),
    .tap_rst_n  (1'b1),
    .core_rst_n (1'b1),
    .tap_valid  (tap_valid),
    .tap_ready  (tap_ready),
    .tap_desc   (tap_desc),
    .not_empty  (not_empty),
    .read       (read),
    .desc       (desc)
  );

  // RESET EDGES
  // Edges of each side's clock that have sampled its reset high since the last one that sampled it low,
  // saturating at 15. The shift registers hold what they held at power-up until such a low edge.
  logic [3:0] tap_edges = '0;
  logic [3:0] core_edges = '0;
  logic       tap_known = 1'b0;
  logic       core_known = 1'b0;

  always_ff @(posedge tap_clk) begin
    if (!tap_reset) begin
      tap_edges <= '0;
      tap_known <= 1'b1;
    end else if (tap_edges != 4'd15) begin
      tap_edges <= tap_edges + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      core_edges <= '0;
      core_known <= 1'b1;
    end else if (core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  // POINTER CLEAR
  // Each side clears its pointers at the edge after D edges of its reset, and never before, so that the
  // other side has held its synchronizer in reset first.
  always_comb begin
    if (tap_known) begin
      assert (u_fifo.tap_clear == (tap_edges >= 4'(TAP_DELAY)));
    end
    if (core_known) begin
      assert (u_fifo.core_clear == (core_edges >= 4'(CORE_DELAY)));
    end
  end

  // From any power-up state, D edges of reset raise the clear.
  always_comb begin
    if (tap_edges >= 4'(TAP_DELAY)) begin
      assert (u_fifo.tap_clear);
    end
    if (core_edges >= 4'(CORE_DELAY)) begin
      assert (u_fifo.core_clear);
    end
  end

  // INDUCTION LEMMAS
  // Each bit of a shift register is one edge of reset.
  always_comb begin
    for (int index = 0; index < TAP_DELAY; index++) begin
      if (LEMMAS && (tap_known || tap_edges > 4'(index))) begin
        assert (u_fifo.tap_hold[index] == (tap_edges > 4'(index)));
      end
    end
    for (int index = 0; index < CORE_DELAY; index++) begin
      if (LEMMAS && (core_known || core_edges > 4'(index))) begin
        assert (u_fifo.core_hold[index] == (core_edges > 4'(index)));
      end
    end
  end

endmodule
