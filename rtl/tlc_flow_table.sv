// Eight-way flow table, one SRAM a way, with the init and ring write paths.
module tlc_flow_table
  import tlc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 init_active,
  input  logic [WAY_INDEX_WIDTH-1:0]           init_address,
  input  logic                                 lookup,
  input  logic [WAYS-1:0][WAY_INDEX_WIDTH-1:0] indices,
  input  logic                                 write,
  input  logic [2:0]                           write_way,
  input  logic [WAY_INDEX_WIDTH-1:0]           write_index,
  input  logic [63:0]                          write_entry,
  output logic [WAYS-1:0][63:0]                entries
);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                       way_write;
    logic                       enable;
    logic                       write_enable;
    logic [WAY_INDEX_WIDTH-1:0] address;
    logic [63:0]                write_data;

    assign way_write = write & (write_way == 3'(way));
    assign enable = init_active | lookup | way_write;
    assign write_enable = init_active | way_write;
    assign address = init_active ? init_address : (way_write ? write_index : indices[way]);
    assign write_data = init_active ? 64'd0 : write_entry;

    tlc_sram_128x64 u_ram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (entries[way])
    );
  end

endmodule
