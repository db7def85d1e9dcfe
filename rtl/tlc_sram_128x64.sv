// Wrapper of the single-port 128 x 64 SRAM macro.
module tlc_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro's clock runs only on the edges where it is enabled, which is every read and write, init's
  // included. The macro holds its read data and contents on an edge without enable, so the gate changes
  // nothing at its outputs.
  logic macro_clk;

  tlc_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
