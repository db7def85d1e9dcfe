// Wrapper of the 256 x 128 single-port SRAM macro.
module tlc_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // The macro's clock runs only on the edges where it is enabled, which is every read and write, init's
  // included. The macro holds its read data and contents on an edge without enable, so the gate changes
  // nothing at its outputs.
  logic macro_clk;

  tlc_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce_in),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
