// Inputs of a macro port change only at rising edges of its own clock, and its gated clock pin pulses exactly on enabled edges.
`timescale 1ns/1ps

module tlc_macro_clock_check #(
  parameter string PORT = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,        // the port's clock ahead of its gate
  input logic             gated_clock,  // the macro's clock pin
  input logic             enable,       // the macro's own enable pin of this port
  input logic             scan_en,
  input logic [WIDTH-1:0] launched
);

  localparam int REPORTED = 4;

  // Every macro input comes from a register of the port's clock, so without delays it changes only at that
  // clock's rising edge. A clock pin inverted against its domain changes no data, because the macro then
  // samples half a cycle early and its reads still arrive in time, so it is caught here instead.
  logic [WIDTH-1:0] at_fall;
  logic             enable_at_fall;
  logic             scan_at_fall;
  bit               fallen = 1'b0;
  bit               pulsed = 1'b0;
  realtime          last_rise = -1.0;
  int               reports = 0;
  int               edges = 0;
  int               enabled_edges = 0;
  int               pulses = 0;
  int               unknown_edges = 0;

  string where;

  initial where = $sformatf("%m");

  function automatic void report(string message);
    if (reports < REPORTED) begin
      $error("%s: %s", where, message);
    end
    reports++;
  endfunction

  // UNGATED CLOCK
  always @(negedge clock) begin
    if (fallen && edges > 0) begin
      if ($isunknown({enable_at_fall, scan_at_fall})) begin
        unknown_edges++;
      end else if (scan_at_fall) begin
        if (!pulsed) report($sformatf("%s did not pulse on a rising edge of %s with scan_en high", PORT, PORT));
      end else if (enable_at_fall && !pulsed) begin
        report($sformatf("%s did not pulse on an enabled rising edge", PORT));
      end else if (!enable_at_fall && pulsed) begin
        report($sformatf("%s pulsed on a rising edge without enable", PORT));
      end
    end
    at_fall = launched;
    enable_at_fall = enable;
    scan_at_fall = scan_en;
    fallen = 1'b1;
    pulsed = 1'b0;
  end

  always @(posedge clock) begin
    edges++;
    last_rise = $realtime;
    if (fallen && enable_at_fall === 1'b1 && scan_at_fall === 1'b0) begin
      enabled_edges++;
    end
    if (fallen && launched !== at_fall) begin
      report($sformatf("an input changed between rising edges of %s", PORT));
    end
  end

  // GATED CLOCK PIN
  // A pulse must start in the time step of a rising edge of the port's clock, with the inputs still as they
  // were while that clock was low. The #0 lets the block of that rising edge run first, and the registers'
  // new values still wait in the nonblocking region.
  always @(posedge gated_clock) begin
    #0;
    if ($isunknown(gated_clock)) begin
      unknown_edges++;
    end else if (last_rise != $realtime || clock !== 1'b1) begin
      report($sformatf("the gated %s rose away from a rising edge of %s", PORT, PORT));
    end else begin
      pulses++;
      pulsed = 1'b1;
      if (fallen && launched !== at_fall) begin
        report($sformatf("an input changed before the rising edge of the gated %s", PORT));
      end
    end
  end

  // A checker whose clocks never ran has checked nothing.
  final begin
    if (edges == 0) begin
      $error("%m: no rising edge of %s", PORT);
    end
    if (pulses == 0) begin
      $error("%m: no pulse of the gated %s", PORT);
    end
    $display("macro_clock: %m %0d rising edges of %s, %0d enabled, %0d pulses, %0d unknown, %0d reports",
             edges, PORT, enabled_edges, pulses, unknown_edges, reports);
  end

endmodule

// BINDINGS
// Each checker sits in the wrapper, where the clock ahead of the gate and the macro's pins are both seen.
bind tlc_sram_256x128 tlc_macro_clock_check #(.PORT("clk"), .WIDTH(138)) u_clock_check (
  .clock       (clk),
  .gated_clock (u_macro.clk),
  .enable      (u_macro.ce_in),
  .scan_en     (scan_en),
  .launched    ({u_macro.ce_in, u_macro.we_in, u_macro.addr_in, u_macro.wd_in})
);

bind tlc_sram_128x64 tlc_macro_clock_check #(.PORT("clk"), .WIDTH(73)) u_clock_check (
  .clock       (clk),
  .gated_clock (u_macro.clk),
  .enable      (u_macro.ce_in),
  .scan_en     (scan_en),
  .launched    ({u_macro.ce_in, u_macro.we_in, u_macro.addr_in, u_macro.wd_in})
);

bind tlc_rf_128x64 tlc_macro_clock_check #(.PORT("wclk"), .WIDTH(136)) u_write_clock_check (
  .clock       (wclk),
  .gated_clock (u_macro.wclk),
  .enable      (u_macro.wen_in),
  .scan_en     (scan_en),
  .launched    ({u_macro.wen_in, u_macro.waddr_in, u_macro.wdata_in, u_macro.wmask_in})
);

bind tlc_rf_128x64 tlc_macro_clock_check #(.PORT("rclk"), .WIDTH(8)) u_read_clock_check (
  .clock       (rclk),
  .gated_clock (u_macro.rclk),
  .enable      (u_macro.ren_in),
  .scan_en     (scan_en),
  .launched    ({u_macro.ren_in, u_macro.raddr_in})
);

bind tlc_rf_64x64 tlc_macro_clock_check #(.PORT("wclk"), .WIDTH(135)) u_write_clock_check (
  .clock       (write_clk),
  .gated_clock (u_macro.wclk),
  .enable      (u_macro.wen_in),
  .scan_en     (scan_en),
  .launched    ({u_macro.wen_in, u_macro.waddr_in, u_macro.wdata_in, u_macro.wmask_in})
);

bind tlc_rf_64x64 tlc_macro_clock_check #(.PORT("rclk"), .WIDTH(7)) u_read_clock_check (
  .clock       (read_clk),
  .gated_clock (u_macro.rclk),
  .enable      (u_macro.ren_in),
  .scan_en     (scan_en),
  .launched    ({u_macro.ren_in, u_macro.raddr_in})
);
