// Clock gate: the kit's integrated clock gate, instantiated as the cell, so that RTL and gate-level simulation
// agree. Its latch takes the enable while the clock is low and its AND passes the next high phase. The test
// enable is scan_en, which opens every gated branch for scan shift.
module tlc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
