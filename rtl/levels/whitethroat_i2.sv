// Two-interval derivative of the correlator, with its own cell name.
module whitethroat_i2
  import tlc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  tapa_clk,
  input  logic                  tapa_rst_n,
  input  logic                  tapa_valid,
  output logic                  tapa_ready,
  input  logic [DESC_WIDTH-1:0] tapa_desc,
  input  logic                  tapb_clk,
  input  logic                  tapb_rst_n,
  input  logic                  tapb_valid,
  output logic                  tapb_ready,
  input  logic [DESC_WIDTH-1:0] tapb_desc,
  output logic                  evt_tvalid,
  input  logic                  evt_tready,
  output logic [EVT_WIDTH-1:0]  evt_tdata,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_frame,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_frame,
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  whitethroat #(
    .INTERVALS (2)
  ) u_tlc (
    .*
  );

endmodule
