// Class, merge, insert, window trim and retirement of one segment in a range list.
module tlc_range_merge
  import tlc_pkg::*;
#(
  parameter int INTERVALS = 4
) (
  input  logic                       update,                 // new or out of order: merge the segment
  input  logic                       keep,                   // any other class: the list stays
  input  logic                       length_zero,
  input  logic [INTERVALS-1:0][31:0] range_start,
  input  logic [INTERVALS-1:0][31:0] range_end,
  input  logic [INTERVALS-1:0]       range_flag,
  input  logic [INTERVALS-1:0]       range_valid,
  input  logic [31:0]                seq_start,
  input  logic [31:0]                seq_end,
  input  logic [31:0]                window,
  input  logic [31:0]                window_next,
  input  logic                       clamp,
  input  logic                       seq_end_le_window,
  input  logic                       window_lt_next,
  input  logic                       seq_start_lt_next,
  input  logic                       clamped_flag,
  input  logic                       lowest_flag,
  input  logic [INTERVALS-1:0]       start_le_seq_start,
  input  logic [INTERVALS-1:0]       start_le_seq_end,
  input  logic [INTERVALS-1:0]       start_lt_window_next,
  input  logic [INTERVALS-1:0]       end_ge_seq_start,
  input  logic [INTERVALS-1:0]       end_ge_seq_end,
  input  logic [INTERVALS-1:0]       end_le_window_next,
  output logic [1:0]                 seg_class,
  output logic [INTERVALS-1:0][31:0] next_start,
  output logic [INTERVALS-1:0][31:0] next_end,
  output logic [INTERVALS-1:0]       next_flag,
  output logic [INTERVALS-1:0]       next_valid,
  output logic [31:0]                next_window,
  output logic [2:0]                 lost_between,           // holes with flag 0
  output logic [2:0]                 lost_upstream           // holes with flag 1
);

  localparam int N = INTERVALS;

  // A stored list is sorted, its ranges are apart, and every range lies inside the window below its top
  // end. Ranges that end below the clamped start, touch the segment or start above it therefore form three
  // blocks in that order, and every place below is found from thermometer codes without a count.

  // CLASS
  logic [N-1:0] covers;

  assign covers = range_valid & start_le_seq_start & end_ge_seq_end;

  always_comb begin
    if (length_zero) begin
      seg_class = CLASS_CONTROL;
    end else if (!range_valid[0]) begin
      seg_class = CLASS_NEW;
    end else if (seq_end_le_window) begin
      seg_class = CLASS_RETRANSMITTED;
    end else if (|covers) begin
      seg_class = CLASS_RETRANSMITTED;
    end else if (window_lt_next) begin
      seg_class = CLASS_NEW;
    end else begin
      seg_class = CLASS_OUT_OF_ORDER;
    end
  end

  // BLOCKS
  // With a clamped start every range reaches the window, so none lies below the segment.
  logic [N-1:0] below;
  logic [N-1:0] touch;
  logic [N-1:0] above;
  logic [N-1:0] not_above;
  logic         merged;
  logic         moves;        // the segment's end becomes the top end, so the window moves up
  logic [N-1:0] dropped;

  assign below = range_valid & ~end_ge_seq_start & {N{!clamp}};
  assign above = range_valid & ~start_le_seq_end;
  assign touch = range_valid & ~below & ~above;
  assign not_above = range_valid & ~above;
  assign merged = |touch;
  assign moves = !range_valid[0] || window_lt_next;
  assign dropped = below & end_le_window_next & {N{moves}};

  // Edges of the blocks, one-hot
  logic [N-1:0] first_touch;
  logic [N-1:0] last_touch;
  logic [N-1:0] first_above;

  for (genvar i = 0; i < N; i++) begin : g_edge
    if (i == 0) begin : g_low
      assign first_touch[i] = touch[i];
      assign first_above[i] = above[i];
    end else begin : g_upper
      assign first_touch[i] = touch[i] && !touch[i - 1];
      assign first_above[i] = above[i] && !above[i - 1];
    end
    if (i == N - 1) begin : g_high
      assign last_touch[i] = touch[i];
    end else begin : g_lower
      assign last_touch[i] = touch[i] && !touch[i + 1];
    end
  end

  // Sizes of the blocks, one-hot over 0 to N
  function automatic logic [N:0] size_of(input logic [N-1:0] thermometer);
    logic [N:0] size;
    size[0] = !thermometer[0];
    for (int m = 1; m < N; m++) begin
      size[m] = thermometer[m - 1] && !thermometer[m];
    end
    size[N] = thermometer[N - 1];
    return size;
  endfunction

  logic [N:0] below_size;
  logic [N:0] dropped_size;
  logic [N:0] low_size;        // ranges below the first one above
  logic [N:0] touch_size;
  logic [N:0] kept_size;       // ranges below that stay, which is the new range's place
  logic       overflow;

  assign below_size = size_of(below);
  assign dropped_size = size_of(dropped);
  assign low_size = size_of(not_above);

  always_comb begin
    touch_size = '0;
    kept_size = '0;
    for (int m = 0; m <= N; m++) begin
      for (int d = 0; m + d <= N; d++) begin
        touch_size[d] = touch_size[d] | (below_size[m] & low_size[m + d]);
        kept_size[m] = kept_size[m] | (below_size[m + d] & dropped_size[d]);
      end
    end
  end

  assign overflow = !merged && range_valid[N-1] && !dropped[0];

  // Steps from old position to new position, one-hot. A full list that retires its lowest hole moves
  // everything above position 0 down by one more, and position 0 keeps its start but takes the end
  // from position 1.
  logic [N:0] below_step;      // old minus new, for ranges below
  logic [N:0] above_step;      // old minus new plus one, for ranges above

  always_comb begin
    below_step = dropped_size;
    above_step = touch_size;
    if (overflow) begin
      below_step = '0;
      below_step[1] = 1'b1;
      above_step = '0;
      above_step[1] = 1'b1;
    end
  end

  // NEW OR MERGED RANGE
  logic from_first;            // the merged range starts at the first touching range
  logic to_last;               // the merged range ends at the last touching range
  logic new_cut;
  logic new_flag;

  assign from_first = !clamp && |(first_touch & start_le_seq_start);
  assign to_last = |(last_touch & end_ge_seq_end);

  always_comb begin
    if (clamp) begin
      new_cut = moves;
    end else if (from_first) begin
      new_cut = moves && |(first_touch & start_lt_window_next);
    end else begin
      new_cut = moves && range_valid[0] && seq_start_lt_next;
    end
  end

  always_comb begin
    if (merged) begin
      new_flag = |(first_touch & range_flag);
    end else if (above[0]) begin
      new_flag = 1'b1;
    end else if (|above) begin
      new_flag = |(first_above & range_flag);
    end else begin
      new_flag = clamped_flag;
    end
  end

  // A range inserted below all others opens a new hole under the old lowest range
  logic [N-1:0] flag;

  always_comb begin
    flag = range_flag;
    if (!merged && above[0]) begin
      flag[0] = lowest_flag;
    end
  end

  // SELECTS
  // For each new position: which old range gives its start and which its end, or the new range.
  logic [N-1:0][N-1:0] start_old;
  logic [N-1:0][N-1:0] end_old;
  logic [N-1:0]        start_new;
  logic [N-1:0]        end_new;
  logic [N-1:0]        kept;

  assign kept = below & ~dropped;

  always_comb begin
    for (int q = 0; q < N; q++) begin
      end_new[q] = overflow ? kept_size[q + 1] : kept_size[q];
      start_new[q] = (q == 0) ? kept_size[0] : end_new[q];
      for (int i = 0; i < N; i++) begin
        end_old[q][i] = 1'b0;
        if (i >= q) begin
          end_old[q][i] = end_old[q][i] | (kept[i] & below_step[i - q]);
        end
        if (i + 1 >= q) begin
          end_old[q][i] = end_old[q][i] | (above[i] & above_step[i + 1 - q]);
        end
        if (q == 0) begin
          start_old[q][i] = kept[i] & dropped_size[i];
        end else begin
          start_old[q][i] = end_old[q][i];
        end
      end
    end
  end

  // When the trim drops a range, the lowest range left starts at the new window, so the holes just counted
  // stay covered and cannot be counted again. Only position 0 takes the window then.
  logic trim_cover;

  assign trim_cover = update && dropped[0];

  // RESULT
  // Without an update or a keep the list is cleared.
  logic [N-1:0][N-1:0] take_start;
  logic [N-1:0][N-1:0] take_end;
  logic [N-1:0]        take_new_start;
  logic [N-1:0]        take_new_end;

  always_comb begin
    for (int q = 0; q < N; q++) begin
      take_new_start[q] = update && start_new[q];
      take_new_end[q] = update && end_new[q];
      for (int i = 0; i < N; i++) begin
        if (update) begin
          take_start[q][i] = start_old[q][i];
          take_end[q][i] = end_old[q][i];
        end else begin
          take_start[q][i] = keep && i == q;
          take_end[q][i] = keep && i == q;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < N; q++) begin
      logic cut_old;
      logic low_cover;
      cut_old = |(take_start[q] & start_lt_window_next) && moves;
      low_cover = q == 0 && trim_cover;
      next_start[q] = '0;
      next_end[q] = '0;
      next_flag[q] = 1'b0;
      next_valid[q] = 1'b0;
      for (int i = 0; i < N; i++) begin
        next_start[q] = next_start[q]
                      | ({32{take_start[q][i] && !low_cover && !(update && moves && start_lt_window_next[i])}} & range_start[i])
                      | ({32{take_new_start[q] && !new_cut && !low_cover && from_first && first_touch[i]}} & range_start[i]);
        next_end[q] = next_end[q]
                    | ({32{take_end[q][i]}} & range_end[i])
                    | ({32{take_new_end[q] && to_last && last_touch[i]}} & range_end[i]);
        next_flag[q] = next_flag[q] | (take_start[q][i] & (update ? flag[i] : range_flag[i]));
        next_valid[q] = next_valid[q] | (take_end[q][i] & range_valid[i]);
      end
      next_start[q] = next_start[q]
                    | ({32{(update && cut_old) || (take_new_start[q] && new_cut) || low_cover}} & window_next)
                    | ({32{take_new_start[q] && !new_cut && !low_cover && clamp}} & window)
                    | ({32{take_new_start[q] && !new_cut && !low_cover && !clamp && !from_first}} & seq_start);
      next_end[q] = next_end[q] | ({32{take_new_end[q] && !to_last}} & seq_end);
      next_flag[q] = next_flag[q] | (take_new_start[q] & new_flag);
      next_valid[q] = next_valid[q] | take_new_end[q];
    end
  end

  assign next_window = (update && moves) ? window_next : window;

  // LOST HOLES
  // The hole above a dropped range takes the flag of the range above it, which is the new range after the
  // last range below.
  logic [N-1:0] hole_flag;
  logic         retire_flag;

  for (genvar i = 0; i < N; i++) begin : g_hole
    if (i == N - 1) begin : g_top
      assign hole_flag[i] = new_flag;
    end else begin : g_inner
      assign hole_flag[i] = below[i + 1] ? range_flag[i + 1] : new_flag;
    end
  end

  // The hole below the second range of a list that is one too long is retired with that range's flag
  always_comb begin
    if (below_size[0]) begin
      retire_flag = flag[0];
    end else if (below_size[1]) begin
      retire_flag = new_flag;
    end else begin
      retire_flag = range_flag[1 % N];
    end
  end

  always_comb begin
    lost_between = '0;
    lost_upstream = '0;
    if (update) begin
      for (int i = 0; i < N; i++) begin
        lost_between = lost_between + {2'b0, dropped[i] & !hole_flag[i]};
        lost_upstream = lost_upstream + {2'b0, dropped[i] & hole_flag[i]};
      end
      lost_between = lost_between + {2'b0, overflow & !retire_flag};
      lost_upstream = lost_upstream + {2'b0, overflow & retire_flag};
    end
  end

endmodule
