// Inputs of a macro port change only at rising edges of its own clock pin.
`timescale 1ns/1ps

module tlc_macro_clock_check #(
  parameter string PORT = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic [WIDTH-1:0] launched
);

  // Every macro input comes from a register of the macro's own clock, so without delays it changes only at
  // that clock's rising edge. A clock pin inverted against its domain changes no data, because the macro
  // then samples half a cycle early and its reads still arrive in time, so it is caught here instead.
  logic [WIDTH-1:0] at_fall;
  bit               fallen = 1'b0;
  int               reports = 0;
  int               edges = 0;

  always @(negedge clock) begin
    at_fall = launched;
    fallen = 1'b1;
  end

  always @(posedge clock) begin
    edges++;
    if (fallen && launched !== at_fall && reports < 4) begin
      reports++;
      $error("%m: an input changed between rising edges of %s", PORT);
    end
  end

  // A checker whose clock never ran has checked nothing.
  final begin
    if (edges == 0) begin
      $error("%m: no rising edge of %s", PORT);
    end
    $display("macro_clock: %m %0d rising edges of %s, %0d reports", edges, PORT, reports);
  end

endmodule

// BINDINGS
bind fakeram_256x128 tlc_macro_clock_check #(.PORT("clk"), .WIDTH(138)) u_clock_check (
  .clock    (clk),
  .launched ({ce_in, we_in, addr_in, wd_in})
);

bind fakeram7_128x64 tlc_macro_clock_check #(.PORT("clk"), .WIDTH(73)) u_clock_check (
  .clock    (clk),
  .launched ({ce_in, we_in, addr_in, wd_in})
);

bind fakeregfile_128x64 tlc_macro_clock_check #(.PORT("wclk"), .WIDTH(136)) u_write_clock_check (
  .clock    (wclk),
  .launched ({wen_in, waddr_in, wdata_in, wmask_in})
);

bind fakeregfile_128x64 tlc_macro_clock_check #(.PORT("rclk"), .WIDTH(8)) u_read_clock_check (
  .clock    (rclk),
  .launched ({ren_in, raddr_in})
);

bind fakeregfile_64x64 tlc_macro_clock_check #(.PORT("wclk"), .WIDTH(135)) u_write_clock_check (
  .clock    (wclk),
  .launched ({wen_in, waddr_in, wdata_in, wmask_in})
);

bind fakeregfile_64x64 tlc_macro_clock_check #(.PORT("rclk"), .WIDTH(7)) u_read_clock_check (
  .clock    (rclk),
  .launched ({ren_in, raddr_in})
);
