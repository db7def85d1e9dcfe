// Issue of descriptor reads and ring operations into the shared pipeline, tap A on even cycles and tap B on odd ones.
module tlc_issue
  import tlc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       core_rst_n, // raw, for the assertions only
  input  logic       init_done,
  input  logic       a_not_empty,
  input  logic       b_not_empty,
  input  logic       ring_pending,
  input  logic [1:0] ring_a_op,
  input  logic [1:0] ring_b_op,
  input  logic       ring_table_write,
  input  logic       event_pop,
  output logic       a_read,
  output logic       b_read,
  output logic       ring_grant,
  output logic [1:0] issued_op,
  output logic       issued_tap,
  output logic       issued_table_write
);

  localparam int QUEUE_DEPTH = 16;

  // SLOT PARITY
  logic b_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_turn <= 1'b0;
    end else begin
      b_turn <= ~b_turn;
    end
  end

  // EVENT CREDITS
  // Every issued descriptor holds a queue entry until its event moves to the output stage. The issue
  // decision comes late in the cycle behind the FIFO flags and the core reset, so it and the pop only
  // choose between counts made from the register.
  logic [4:0] reserved;
  logic [4:0] reserved_up;
  logic [4:0] reserved_down;
  logic       credit;
  logic       desc_issue;

  assign credit = reserved < 5'(QUEUE_DEPTH);
  assign desc_issue = a_read | b_read;
  assign reserved_up = reserved + 5'd1;
  assign reserved_down = reserved - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else if (desc_issue && !event_pop) begin
      reserved <= reserved_up;
    end else if (event_pop && !desc_issue) begin
      reserved <= reserved_down;
    end
  end

  // SLOT CLAIMS
  logic ring_b_turn;

  assign ring_grant = ~b_turn & init_done & ring_pending;
  assign a_read = ~b_turn & init_done & ~ring_pending & a_not_empty & credit;
  assign b_read = b_turn & init_done & ~ring_b_turn & b_not_empty & credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_b_turn <= 1'b0;
    end else begin
      ring_b_turn <= ring_grant;
    end
  end

  // CYCLE 0
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_op <= OP_NONE;
      issued_table_write <= 1'b0;
    end else begin
      issued_table_write <= ring_grant & ring_table_write;
      if (desc_issue) begin
        issued_op <= OP_DESC;
      end else if (ring_grant) begin
        issued_op <= ring_a_op;
      end else if (ring_b_turn) begin
        issued_op <= ring_b_op;
      end else begin
        issued_op <= OP_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_tap <= b_turn;
  end

  // INTERFACE RULES
  // The raw reset also holds the checks off, because the synchronized reset is random at power-up until
  // its synchronizer has filled.
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n) begin
      assert (!(event_pop && reserved == 5'd0));
      assert (!(ring_b_turn && !b_turn));
    end
  end

endmodule
