// Wrapper of the 128 x 64 two-clock register file macro with bit write mask.
module tlc_rf_128x64 (
  input  logic        scan_en,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Each port's clock runs only on the edges where that port is enabled. The macro holds its read data and
  // contents on an edge without enable, so the gates change nothing at its outputs.
  logic macro_read_clk;
  logic macro_write_clk;

  tlc_clock_gate u_read_gate (
    .clk       (rclk),
    .enable    (ren_in),
    .scan_en   (scan_en),
    .gated_clk (macro_read_clk)
  );

  tlc_clock_gate u_write_gate (
    .clk       (wclk),
    .enable    (wen_in),
    .scan_en   (scan_en),
    .gated_clk (macro_write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_read_clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wclk      (macro_write_clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

endmodule
