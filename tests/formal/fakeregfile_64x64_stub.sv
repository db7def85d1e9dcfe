// Stand-in of the 64 x 64 register file macro for the formal checks, which always reads zero.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // The checks compare what goes into the macro instead, because equal inputs from an equal start give equal
  // contents and read data.
  assign rdata_out = '0;

endmodule
