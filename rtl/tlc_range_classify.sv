// Serial comparisons of a segment against the current range list and its window.
module tlc_range_classify #(
  parameter int INTERVALS = 4,
  parameter bit TAP_B     = 1'b0
) (
  input  logic [INTERVALS-1:0][31:0] range_start,
  input  logic [INTERVALS-1:0][31:0] range_end,
  input  logic [INTERVALS-1:0]       range_valid,
  input  logic [31:0]                seq_start,
  input  logic [31:0]                seq_end,
  input  logic [31:0]                window,                 // top end - 2^30
  input  logic [31:0]                window_next,            // seq_end - 2^30
  input  logic [31:0]                mark,
  output logic                       clamp,                  // seq_start below the window
  output logic                       seq_end_le_window,
  output logic                       window_lt_next,
  output logic                       seq_start_lt_next,
  output logic                       retransmitted,          // below the window or inside a range
  output logic                       clamped_flag,
  output logic                       lowest_flag,
  output logic [INTERVALS-1:0]       start_le_seq_start,
  output logic [INTERVALS-1:0]       start_le_seq_end,
  output logic [INTERVALS-1:0]       end_ge_seq_start,
  output logic [INTERVALS-1:0]       end_ge_seq_end,
  output logic [INTERVALS-1:0]       end_le_window_next,
  output logic [INTERVALS-1:0]       start_lt_window_next
);

  // Bit 31 of (minuend - subtrahend) from an explicit prefix carry tree. Synthesis builds the
  // plain subtraction as a chain of full adders, which is too slow behind the result registers.
  function automatic logic difference_sign(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [30:0] generate_bits;
    logic [30:0] propagate_bits;
    logic [30:0] generate_next;
    logic [30:0] propagate_next;
    generate_bits = minuend[30:0] & ~subtrahend[30:0];
    propagate_bits = minuend[30:0] | ~subtrahend[30:0];
    for (int span = 1; span < 31; span = span * 2) begin
      for (int i = 0; i < 31; i++) begin
        if (i >= span) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[i - span];
        end else begin
          generate_next[i] = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    // the carry into bit 31 includes the carry-in of 1 of the two's complement
    return minuend[31] ^ ~subtrahend[31] ^ (generate_bits[30] | propagate_bits[30]);
  endfunction

  // x at or before y: (y - x) mod 2^32 is below 2^31
  function automatic logic seq_le(input logic [31:0] x, input logic [31:0] y);
    return !difference_sign(y, x);
  endfunction

  // x before y: (x - y) mod 2^32 is 2^31 or more, so 2^31 apart counts as before
  function automatic logic seq_lt(input logic [31:0] x, input logic [31:0] y);
    return difference_sign(x, y);
  endfunction

  // WINDOW
  logic list_empty;
  logic window_le_mark;

  assign list_empty = !range_valid[0];
  // A segment end exactly 2^31 past the window is taken as below it, so an accepted end always
  // lies less than 2^31 above the window and every later comparison stays unambiguous.
  assign seq_end_le_window = seq_lt(seq_end, window) || (seq_end == window);
  assign window_lt_next = seq_lt(window, window_next);
  assign window_le_mark = seq_le(window, mark);

  assign clamp = !list_empty && seq_lt(seq_start, window);
  assign seq_start_lt_next = seq_lt(seq_start, window_next);

  // FLAGS FOR NEW HOLES
  // Tap B opens a hole as between the taps when it lies at or below tap A's mark.
  logic mark_set;

  assign mark_set = TAP_B && mark != 32'b0;

  always_comb begin
    if (list_empty) begin
      clamped_flag = 1'b1;
    end else if (clamp) begin
      clamped_flag = !(mark_set && window_le_mark);
    end else begin
      clamped_flag = !(mark_set && seq_le(seq_start, mark));
    end
  end

  assign lowest_flag = !(mark_set && seq_le(range_start[0], mark));

  // CLASS
  assign retransmitted = !list_empty && (seq_end_le_window || |(range_valid & start_le_seq_start & end_ge_seq_end));

  // PER-RANGE COMPARISONS
  for (genvar i = 0; i < INTERVALS; i++) begin : g_range
    assign start_le_seq_start[i] = seq_le(range_start[i], seq_start);
    assign start_le_seq_end[i] = seq_le(range_start[i], seq_end);
    assign end_ge_seq_start[i] = seq_le(seq_start, range_end[i]);
    assign end_ge_seq_end[i] = seq_le(seq_end, range_end[i]);
    assign end_le_window_next[i] = seq_le(range_end[i], window_next);
    assign start_lt_window_next[i] = seq_lt(range_start[i], window_next);
  end

endmodule
