// Clock multiplexer that hands a clock root to the scan clock in test mode.
module tlc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel,
  output logic clk_out
);

  assign clk_out = sel ? clk_test : clk_func;

endmodule
