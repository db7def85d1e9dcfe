// Saturating count update of one flow's half of a counter word.
module tlc_counter_update
  import tlc_pkg::*;
#(
  parameter bit TAP_B = 1'b0
) (
  input  logic [127:0] word,
  input  logic         half,            // slot[0]
  input  logic [1:0]   op,
  input  logic         hit,
  input  logic [1:0]   seg_class,
  input  logic [2:0]   lost_between,
  input  logic [2:0]   lost_upstream,
  output logic [127:0] next_word,
  output logic [63:0]  read_half
);

  function automatic logic [15:0] add_saturate(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'b0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // INCREMENTS
  logic [2:0] step_segments;
  logic [2:0] step_retransmitted;
  logic [2:0] step_third;
  logic [2:0] step_fourth;

  assign step_segments = 3'd1;
  assign step_retransmitted = {2'b0, seg_class == CLASS_RETRANSMITTED};

  if (TAP_B) begin : g_tap_b
    assign step_third = lost_between;
    assign step_fourth = lost_upstream;
  end else begin : g_tap_a
    assign step_third = {2'b0, seg_class == CLASS_OUT_OF_ORDER};
    assign step_fourth = lost_between + lost_upstream;
  end

  // HALF UPDATE
  logic [63:0] counted;
  logic [63:0] next_half;

  assign read_half = half ? word[127:64] : word[63:0];

  assign counted[15:0] = add_saturate(read_half[15:0], step_segments);
  assign counted[31:16] = add_saturate(read_half[31:16], step_retransmitted);
  assign counted[47:32] = add_saturate(read_half[47:32], step_third);
  assign counted[63:48] = add_saturate(read_half[63:48], step_fourth);

  always_comb begin
    if (op == OP_DESC && hit) begin
      next_half = counted;
    end else if (op == OP_CLEAR || op == OP_CREAD) begin
      next_half = '0;
    end else begin
      next_half = read_half;
    end
  end

  assign next_word = half ? {next_half, word[63:0]} : {word[127:64], next_half};

endmodule
