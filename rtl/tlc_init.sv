// Sequencer that writes zero to every word of every memory after a core reset.
module tlc_init
  import tlc_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst,
  output logic       active,
  output logic [7:0] address,
  output logic       done
);

  // SEQUENCE
  logic sequence_clk;

  tlc_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (rst | active),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      active <= 1'b1;
      address <= '0;
    end else begin
      active <= address != 8'(INIT_CYCLES - 1);
      address <= address + 8'd1;
    end
  end

  assign done = ~active;

endmodule
