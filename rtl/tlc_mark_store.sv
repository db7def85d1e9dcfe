// High-water marks of tap A, two flows a word in four register files.
module tlc_mark_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        core_rst_n,  // raw, for the assertions only
  input  logic        init_active,
  input  logic [6:0]  init_addr,
  input  logic        we,
  input  logic [9:0]  wslot,
  input  logic [31:0] wdata,
  input  logic        re,
  input  logic [9:0]  rslot,
  output logic [31:0] rdata
);

  localparam int FILES = 4;

  logic [FILES-1:0][63:0] file_rdata;
  logic [1:0]             read_file;   // file and half of the last read
  logic                   read_half;

  // WRITE PORT
  logic [63:0] write_mask;
  logic [63:0] write_word;
  logic [6:0]  write_addr;

  assign write_mask = init_active ? {64{1'b1}} : (wslot[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}});
  assign write_word = init_active ? 64'b0 : {wdata, wdata};
  assign write_addr = init_active ? init_addr : wslot[7:1];

  // REGISTER FILES
  for (genvar file = 0; file < FILES; file++) begin : g_file
    logic write_enable;
    logic read_enable;

    assign write_enable = init_active || (we && wslot[9:8] == file);
    assign read_enable = re && rslot[9:8] == file;

    tlc_rf_128x64 u_rf (
      .scan_en   (scan_en),
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (rslot[7:1]),
      .rdata_out (file_rdata[file]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_addr),
      .wdata_in  (write_word),
      .wmask_in  (write_mask)
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (re) begin
      read_file <= rslot[9:8];
      read_half <= rslot[0];
    end
  end

  logic [63:0] read_word;

  assign read_word = file_rdata[read_file];
  assign rdata = read_half ? read_word[63:32] : read_word[31:0];

  // The register file gives no defined result for one word read and written on the same edge. The raw
  // reset also holds the check off, because the synchronized reset is random at power-up.
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n) begin
      assert (!(we && re && wslot[9:1] == rslot[9:1]))
      else $error("mark store: word %0d read and written on one edge", rslot[9:1]);
    end
  end

endmodule
