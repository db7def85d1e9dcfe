// The range classifier beside a copy with one fault, on the operands that the tap engine gives it.
module tlc_window_next_miter (
  input logic [3:0][31:0] range_start,
  input logic [3:0][31:0] range_end,
  input logic [3:0]       range_valid,
  input logic [31:0]      seq_start,
  input logic [15:0]      length,
  input logic [31:0]      window,
  input logic [31:0]      mark
);

  // OPERANDS
  // The engine loads its segment start, end and next window together in cycle 7 from one descriptor, and the
  // merge registers the compare only in the cycle after such a load.
  logic [31:0] seq_end;
  logic [31:0] window_next;

  assign seq_end = seq_start + {16'b0, length};
  assign window_next = seq_end - 32'h4000_0000;

  // CLASSIFIERS
  logic original_lt_next;
  logic mutant_lt_next;

  tlc_range_classify #(
    .INTERVALS (4),
    .TAP_B     (1'b1)
  ) u_original (
    .range_start          (range_start),
    .range_end            (range_end),
    .range_valid          (range_valid),
    .seq_start            (seq_start),
    .seq_end              (seq_end),
    .window               (window),
    .window_next          (window_next),
    .mark                 (mark),
    .clamp                (),
    .seq_end_le_window    (),
    .window_lt_next       (),
    .seq_start_lt_next    (original_lt_next),
    .retransmitted        (),
    .clamped_flag         (),
    .lowest_flag          (),
    .start_le_seq_start   (),
    .start_le_seq_end     (),
    .end_ge_seq_start     (),
    .end_ge_seq_end       (),
    .end_le_window_next   (),
    .start_lt_window_next ()
  );

  tlc_range_classify_mutant #(
    .INTERVALS (4),
    .TAP_B     (1'b1)
  ) u_mutant (
    .range_start          (range_start),
    .range_end            (range_end),
    .range_valid          (range_valid),
    .seq_start            (seq_start),
    .seq_end              (seq_end),
    .window               (window),
    .window_next          (window_next),
    .mark                 (mark),
    .clamp                (),
    .seq_end_le_window    (),
    .window_lt_next       (),
    .seq_start_lt_next    (mutant_lt_next),
    .retransmitted        (),
    .clamped_flag         (),
    .lowest_flag          (),
    .start_le_seq_start   (),
    .start_le_seq_end     (),
    .end_ge_seq_start     (),
    .end_ge_seq_end       (),
    .end_le_window_next   (),
    .start_lt_window_next ()
  );

  // The start lies 2^30 - length after the next window, so the compare is always 0.
  always_comb begin
    assert (!original_lt_next);
    assert (mutant_lt_next == original_lt_next);
  end

endmodule
