// Eight-way flow table, one SRAM a way, with the init and ring write paths.
module tlc_flow_table
  import tlc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 rst,
  input  logic                                 core_rst_n,   // raw, for the assertions only
  input  logic                                 init_active,
  input  logic [WAY_INDEX_WIDTH-1:0]           init_address,
  input  logic                                 write,        // cycle 1
  input  logic [2:0]                           write_way,    // held by the bridge
  input  logic [WAY_INDEX_WIDTH-1:0]           write_index,
  input  logic [63:0]                          write_entry,
  input  logic                                 lookup,       // cycle 2
  input  logic [WAYS-1:0][WAY_INDEX_WIDTH-1:0] indices,
  output logic [WAYS-1:0][63:0]                entries       // cycle 3
);

  // WRITE SIDE
  // The way decode and the zero of the init sequencer are registered a cycle ahead, so the SRAM inputs
  // see only flops and the address mux.
  logic [WAYS-1:0] way_write;
  logic [63:0]     write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      way_write <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        way_write[way] <= write && write_way == 3'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= init_active ? 64'd0 : write_entry;
  end

  // WAYS
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                       enable;
    logic                       write_enable;
    logic [WAY_INDEX_WIDTH-1:0] address;

    assign enable = init_active | lookup | way_write[way];
    assign write_enable = init_active | way_write[way];
    assign address = init_active ? init_address : (way_write[way] ? write_index : indices[way]);

    tlc_sram_128x64 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (entries[way])
    );
  end

  // INTERFACE RULES
  // The raw reset also holds the checks off, because the synchronized reset is random at power-up until
  // its synchronizer has filled.
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n) begin
      assert (!(lookup && way_write != '0));
    end
  end

endmodule
