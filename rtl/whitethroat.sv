// TCP retransmission and loss correlator between two capture taps.
module whitethroat
  import tlc_pkg::*;
#(
  parameter int INTERVALS = 4
) (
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

  // CLOCK ROOTS
  logic core_clock;
  logic tapa_clock;
  logic tapb_clock;
  logic ring_clock;

  tlc_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .sel      (scan_mode),
    .clk_out  (core_clock)
  );

  tlc_clock_mux u_tapa_clock_mux (
    .clk_func (tapa_clk),
    .clk_test (scan_clk),
    .sel      (scan_mode),
    .clk_out  (tapa_clock)
  );

  tlc_clock_mux u_tapb_clock_mux (
    .clk_func (tapb_clk),
    .clk_test (scan_clk),
    .sel      (scan_mode),
    .clk_out  (tapb_clock)
  );

  tlc_clock_mux u_ring_clock_mux (
    .clk_func (ring_clk),
    .clk_test (scan_clk),
    .sel      (scan_mode),
    .clk_out  (ring_clock)
  );

  // RESET SYNCHRONIZERS
  // Each raw reset has its own chain in every domain where it acts, and the chains of one domain are
  // joined only after synchronization.
  logic core_reset;
  logic tapa_reset_core;
  logic tapb_reset_core;
  logic ring_reset_core;
  logic tapa_reset;
  logic core_reset_tapa;
  logic tapb_reset;
  logic core_reset_tapb;
  logic ring_reset;
  logic core_reset_ring;

  tlc_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .rst   (core_reset)
  );

  tlc_reset_sync #(
    .STAGES (3)
  ) u_tapa_reset_core (
    .clk   (core_clock),
    .rst_n (tapa_rst_n),
    .rst   (tapa_reset_core)
  );

  tlc_reset_sync #(
    .STAGES (3)
  ) u_tapb_reset_core (
    .clk   (core_clock),
    .rst_n (tapb_rst_n),
    .rst   (tapb_reset_core)
  );

  tlc_reset_sync #(
    .STAGES (3)
  ) u_ring_reset_core (
    .clk   (core_clock),
    .rst_n (ring_rst_n),
    .rst   (ring_reset_core)
  );

  tlc_reset_sync #(
    .STAGES (2)
  ) u_tapa_reset (
    .clk   (tapa_clock),
    .rst_n (tapa_rst_n),
    .rst   (tapa_reset)
  );

  tlc_reset_sync #(
    .STAGES (2)
  ) u_core_reset_tapa (
    .clk   (tapa_clock),
    .rst_n (core_rst_n),
    .rst   (core_reset_tapa)
  );

  tlc_reset_sync #(
    .STAGES (2)
  ) u_tapb_reset (
    .clk   (tapb_clock),
    .rst_n (tapb_rst_n),
    .rst   (tapb_reset)
  );

  tlc_reset_sync #(
    .STAGES (2)
  ) u_core_reset_tapb (
    .clk   (tapb_clock),
    .rst_n (core_rst_n),
    .rst   (core_reset_tapb)
  );

  tlc_reset_sync #(
    .STAGES (2)
  ) u_ring_reset (
    .clk   (ring_clock),
    .rst_n (ring_rst_n),
    .rst   (ring_reset)
  );

  tlc_reset_sync #(
    .STAGES (2)
  ) u_core_reset_ring (
    .clk   (ring_clock),
    .rst_n (core_rst_n),
    .rst   (core_reset_ring)
  );

  // INIT SEQUENCER
  logic       init_active;
  logic [7:0] init_address;
  logic       init_done;

  tlc_init u_init (
    .clk     (core_clock),
    .scan_en (scan_en),
    .rst     (core_reset),
    .active  (init_active),
    .address (init_address),
    .done    (init_done)
  );

  // TAP RECEIVERS
  logic                  a_not_empty;
  logic                  a_read;
  logic [DESC_WIDTH-1:0] desc_a;
  logic                  b_not_empty;
  logic                  b_read;
  logic [DESC_WIDTH-1:0] desc_b;

  tlc_tap_fifo u_tapa_fifo (
    .tap_clk    (tapa_clock),
    .core_clk   (core_clock),
    .scan_en    (scan_en),
    .tap_reset  (tapa_reset | core_reset_tapa),
    .core_reset (tapa_reset_core | core_reset),
    .tap_rst_n  (tapa_rst_n),
    .core_rst_n (core_rst_n),
    .tap_valid  (tapa_valid),
    .tap_ready  (tapa_ready),
    .tap_desc   (tapa_desc),
    .not_empty  (a_not_empty),
    .read       (a_read),
    .desc       (desc_a)
  );

  tlc_tap_fifo u_tapb_fifo (
    .tap_clk    (tapb_clock),
    .core_clk   (core_clock),
    .scan_en    (scan_en),
    .tap_reset  (tapb_reset | core_reset_tapb),
    .core_reset (tapb_reset_core | core_reset),
    .tap_rst_n  (tapb_rst_n),
    .core_rst_n (core_rst_n),
    .tap_valid  (tapb_valid),
    .tap_ready  (tapb_ready),
    .tap_desc   (tapb_desc),
    .not_empty  (b_not_empty),
    .read       (b_read),
    .desc       (desc_b)
  );

  // RING
  logic        request_toggle;
  logic [7:0]  request_opcode;
  logic [79:6] request_payload;
  logic        response_toggle;
  logic [70:0] response_data;

  tlc_ring_node u_ring_node (
    .clk             (ring_clock),
    .scan_en         (scan_en),
    .reset           (ring_reset | core_reset_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .request_toggle  (request_toggle),
    .request_opcode  (request_opcode),
    .request_payload (request_payload),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  logic                       ring_pending;
  logic [1:0]                 ring_a_op;
  logic [1:0]                 ring_b_op;
  logic                       ring_table_write;
  logic                       ring_grant;
  logic [2:0]                 table_way;
  logic                       table_overflow;
  logic [WAY_INDEX_WIDTH-1:0] table_index;
  logic [63:0]                table_entry;
  logic [SLOT_WIDTH-1:0]      ring_slot;
  logic                       cread_a_valid;
  logic [63:0]                cread_a_data;
  logic                       cread_b_valid;
  logic [63:0]                cread_b_data;
  logic                       register_read;
  logic [7:0]                 register_address;
  logic [31:0]                register_data;

  tlc_ring_bridge u_ring_bridge (
    .clk              (core_clock),
    .scan_en          (scan_en),
    .rst              (core_reset),
    .core_rst_n       (core_rst_n),
    .bridge_reset     (ring_reset_core | core_reset),
    .request_toggle   (request_toggle),
    .request_opcode   (request_opcode),
    .request_payload  (request_payload),
    .response_toggle  (response_toggle),
    .response_data    (response_data),
    .ring_pending     (ring_pending),
    .ring_a_op        (ring_a_op),
    .ring_b_op        (ring_b_op),
    .ring_table_write (ring_table_write),
    .ring_grant       (ring_grant),
    .table_way        (table_way),
    .table_overflow   (table_overflow),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .ring_slot        (ring_slot),
    .cread_valid      (cread_a_valid | cread_b_valid),
    .cread_data       (cread_b_valid ? cread_b_data : cread_a_data),
    .register_read    (register_read),
    .register_address (register_address),
    .register_data    (register_data)
  );

  // ISSUE
  logic       event_pop;
  logic       event_stall;
  logic [1:0] issued_op;
  logic       issued_tap;
  logic       issued_table_write;

  tlc_issue u_issue (
    .clk                (core_clock),
    .rst                (core_reset),
    .core_rst_n         (core_rst_n),
    .init_done          (init_done),
    .a_not_empty        (a_not_empty),
    .b_not_empty        (b_not_empty),
    .ring_pending       (ring_pending),
    .ring_a_op          (ring_a_op),
    .ring_b_op          (ring_b_op),
    .ring_table_write   (ring_table_write),
    .event_pop          (event_pop),
    .a_read             (a_read),
    .b_read             (b_read),
    .ring_grant         (ring_grant),
    .issued_op          (issued_op),
    .issued_tap         (issued_tap),
    .issued_table_write (issued_table_write)
  );

  // LOOKUP
  logic [1:0]            op_a;
  logic [1:0]            op_b;
  logic                  hit;
  logic [SLOT_WIDTH-1:0] slot;
  logic [31:0]           seq;
  logic [15:0]           length;
  logic [7:0]            flags;
  logic [31:0]           timestamp;
  logic [31:0]           overflow_data;

  tlc_lookup u_lookup (
    .clk                (core_clock),
    .scan_en            (scan_en),
    .rst                (core_reset),
    .core_rst_n         (core_rst_n),
    .init_active        (init_active),
    .init_address       (init_address[WAY_INDEX_WIDTH-1:0]),
    .issued_op          (issued_op),
    .issued_tap         (issued_tap),
    .issued_table_write (issued_table_write),
    .desc_a             (desc_a),
    .desc_b             (desc_b),
    .table_way          (table_way),
    .table_overflow     (table_overflow),
    .table_index        (table_index),
    .table_entry        (table_entry),
    .ring_slot          (ring_slot),
    .overflow_address   (register_address[4:0]),
    .overflow_data      (overflow_data),
    .op_a               (op_a),
    .op_b               (op_b),
    .hit                (hit),
    .slot               (slot),
    .seq                (seq),
    .length             (length),
    .flags              (flags),
    .timestamp          (timestamp)
  );

  // ENGINES
  logic                  mark_we;
  logic [SLOT_WIDTH-1:0] mark_wslot;
  logic [31:0]           mark_wdata;
  logic                  mark_re;
  logic [SLOT_WIDTH-1:0] mark_rslot;
  logic [31:0]           mark_rdata;
  logic                  evt_a_valid;
  logic [EVT_WIDTH-1:0]  evt_a_data;
  logic                  evt_b_valid;
  logic [EVT_WIDTH-1:0]  evt_b_data;

  // Engine A only writes marks and engine B only reads them, so the other ports stay open
  tlc_tap_engine #(
    .INTERVALS (INTERVALS),
    .TAP_B     (1'b0)
  ) u_engine_a (
    .clk         (core_clock),
    .scan_en     (scan_en),
    .rst         (core_reset),
    .core_rst_n  (core_rst_n),
    .init_active (init_active),
    .init_addr   (init_address),
    .op          (op_a),
    .hit         (hit),
    .slot        (slot),
    .seq         (seq),
    .length      (length),
    .flags       (flags),
    .timestamp   (timestamp),
    .mark_we     (mark_we),
    .mark_wslot  (mark_wslot),
    .mark_wdata  (mark_wdata),
    .mark_re     (),
    .mark_rslot  (),
    .mark_rdata  (32'd0),
    .evt_valid   (evt_a_valid),
    .evt_data    (evt_a_data),
    .cread_valid (cread_a_valid),
    .cread_data  (cread_a_data)
  );

  tlc_tap_engine #(
    .INTERVALS (INTERVALS),
    .TAP_B     (1'b1)
  ) u_engine_b (
    .clk         (core_clock),
    .scan_en     (scan_en),
    .rst         (core_reset),
    .core_rst_n  (core_rst_n),
    .init_active (init_active),
    .init_addr   (init_address),
    .op          (op_b),
    .hit         (hit),
    .slot        (slot),
    .seq         (seq),
    .length      (length),
    .flags       (flags),
    .timestamp   (timestamp),
    .mark_we     (),
    .mark_wslot  (),
    .mark_wdata  (),
    .mark_re     (mark_re),
    .mark_rslot  (mark_rslot),
    .mark_rdata  (mark_rdata),
    .evt_valid   (evt_b_valid),
    .evt_data    (evt_b_data),
    .cread_valid (cread_b_valid),
    .cread_data  (cread_b_data)
  );

  tlc_mark_store u_mark_store (
    .clk         (core_clock),
    .scan_en     (scan_en),
    .rst         (core_reset),
    .core_rst_n  (core_rst_n),
    .init_active (init_active),
    .init_addr   (init_address[6:0]),
    .we          (mark_we),
    .wslot       (mark_wslot),
    .wdata       (mark_wdata),
    .re          (mark_re),
    .rslot       (mark_rslot),
    .rdata       (mark_rdata)
  );

  // REGISTERS
  tlc_registers #(
    .INTERVALS (INTERVALS)
  ) u_registers (
    .clk           (core_clock),
    .scan_en       (scan_en),
    .rst           (core_reset),
    .init_done     (init_done),
    .miss_a        (op_a == OP_DESC && !hit),
    .miss_b        (op_b == OP_DESC && !hit),
    .stall         (event_stall),
    .read          (register_read),
    .address       (register_address),
    .overflow_data (overflow_data),
    .data          (register_data)
  );

  // EVENTS
  tlc_event_queue u_event_queue (
    .clk        (core_clock),
    .scan_en    (scan_en),
    .rst        (core_reset),
    .core_rst_n (core_rst_n),
    .a_valid    (evt_a_valid),
    .a_data     (evt_a_data),
    .b_valid    (evt_b_valid),
    .b_data     (evt_b_data),
    .evt_tvalid (evt_tvalid),
    .evt_tready (evt_tready),
    .evt_tdata  (evt_tdata),
    .pop        (event_pop),
    .stall      (event_stall)
  );

  // SCAN
  // Chains are stitched into the netlist after synthesis, so the RTL holds their outputs at zero
  logic [15:0] scan_chain_out;

  assign scan_chain_out = '0;
  assign scan_out = {16{scan_mode}} & scan_chain_out;

endmodule
