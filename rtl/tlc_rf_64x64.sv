// Wrapper of the two-clock 64 x 64 register file macro, written whole words at a time.
module tlc_rf_64x64 (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Each port's clock runs only on the edges where that port is enabled. The macro holds its read data and
  // contents on an edge without enable, so the gates change nothing at its outputs.
  logic macro_write_clk;
  logic macro_read_clk;

  tlc_clock_gate u_write_gate (
    .clk       (write_clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_write_clk)
  );

  tlc_clock_gate u_read_gate (
    .clk       (read_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (macro_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
