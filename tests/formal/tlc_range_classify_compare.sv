// The range classifier's serial comparisons against plain modular subtraction.
module tlc_range_classify_compare #(
  parameter int INTERVALS = 4,
  parameter bit TAP_B     = 1'b0
) (
  input logic [INTERVALS-1:0][31:0] range_start,
  input logic [INTERVALS-1:0][31:0] range_end,
  input logic [INTERVALS-1:0]       range_valid,
  input logic [31:0]                seq_start,
  input logic [31:0]                seq_end,
  input logic [31:0]                window,
  input logic [31:0]                window_next,
  input logic [31:0]                mark
);

  logic                 clamp;
  logic                 seq_end_le_window;
  logic                 window_lt_next;
  logic                 seq_start_lt_next;
  logic                 retransmitted;
  logic                 clamped_flag;
  logic                 lowest_flag;
  logic [INTERVALS-1:0] start_le_seq_start;
  logic [INTERVALS-1:0] start_le_seq_end;
  logic [INTERVALS-1:0] end_ge_seq_start;
  logic [INTERVALS-1:0] end_ge_seq_end;
  logic [INTERVALS-1:0] end_le_window_next;
  logic [INTERVALS-1:0] start_lt_window_next;

  tlc_range_classify #(
    .INTERVALS (INTERVALS),
    .TAP_B     (TAP_B)
  ) u_classify (.*);

  // REFERENCE
  // x before y when (x - y) mod 2^32 is 2^31 or more
  function automatic logic earlier(input logic [31:0] x, input logic [31:0] y);
    logic [31:0] difference;
    difference = x - y;
    return difference[31];
  endfunction

  function automatic logic not_later(input logic [31:0] x, input logic [31:0] y);
    logic [31:0] difference;
    difference = y - x;
    return !difference[31];
  endfunction

  logic list_empty;
  logic mark_set;
  logic clamp_expected;

  assign list_empty = !range_valid[0];
  assign mark_set = TAP_B && mark != 32'b0;
  assign clamp_expected = !list_empty && earlier(seq_start, window);

  always_comb begin
    assert (seq_end_le_window == (earlier(seq_end, window) || seq_end == window));
    assert (window_lt_next == earlier(window, window_next));
    assert (seq_start_lt_next == earlier(seq_start, window_next));
    assert (clamp == clamp_expected);
    assert (lowest_flag == !(mark_set && not_later(range_start[0], mark)));
    if (list_empty) begin
      assert (clamped_flag);
    end else if (clamp_expected) begin
      assert (clamped_flag == !(mark_set && not_later(window, mark)));
    end else begin
      assert (clamped_flag == !(mark_set && not_later(seq_start, mark)));
    end
    for (int i = 0; i < INTERVALS; i++) begin
      assert (start_le_seq_start[i] == not_later(range_start[i], seq_start));
      assert (start_le_seq_end[i] == not_later(range_start[i], seq_end));
      assert (end_ge_seq_start[i] == not_later(seq_start, range_end[i]));
      assert (end_ge_seq_end[i] == not_later(seq_end, range_end[i]));
      assert (end_le_window_next[i] == not_later(range_end[i], window_next));
      assert (start_lt_window_next[i] == earlier(range_start[i], window_next));
    end
  end

endmodule
