// Class, merge, insert, window trim and retirement of one segment in a range list.
module tlc_range_merge
  import tlc_pkg::*;
#(
  parameter int INTERVALS = 4
) (
  input  logic                       segment,                // descriptor with a flow-table hit
  input  logic                       clear,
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
  input  logic [INTERVALS-1:0]       start_le_window,
  input  logic [INTERVALS-1:0]       end_ge_seq_start,
  input  logic [INTERVALS-1:0]       end_ge_seq_end,
  input  logic [INTERVALS-1:0]       end_ge_window,
  input  logic [INTERVALS-1:0]       end_le_window,
  input  logic [INTERVALS-1:0]       end_le_window_next,
  input  logic [INTERVALS-1:0]       start_lt_window,
  input  logic [INTERVALS-1:0]       start_lt_window_next,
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
  localparam int PW = 4;   // holds list positions 0 to 2N

  // CLASS
  logic [N-1:0] touch;
  logic [N-1:0] start_gt_seq_end;
  logic [N-1:0] start_le_clamped;
  logic [N-1:0] covers;
  logic         update;

  for (genvar i = 0; i < N; i++) begin : g_range
    assign touch[i] = range_valid[i] && start_le_seq_end[i] && (clamp ? end_ge_window[i] : end_ge_seq_start[i]);
    assign start_gt_seq_end[i] = range_valid[i] && !start_le_seq_end[i];
    assign start_le_clamped[i] = clamp ? start_le_window[i] : start_le_seq_start[i];
    assign covers[i] = range_valid[i] && start_le_seq_start[i] && end_ge_seq_end[i];
  end

  // The window lies 2^30 below the top end and window_next 2^30 below seq_end, so their
  // order is that of the top end and seq_end.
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

  assign update = segment && (seg_class == CLASS_NEW || seg_class == CLASS_OUT_OF_ORDER);

  // PLACE OF THE SEGMENT
  logic [PW-1:0] count;
  logic          merged;
  logic [PW-1:0] first;
  logic [PW-1:0] last;
  logic          gap_found;
  logic [PW-1:0] gap;
  logic [PW-1:0] insert_pos;

  always_comb begin
    count = '0;
    for (int i = 0; i < N; i++) begin
      if (range_valid[i]) begin
        count = count + 1'b1;
      end
    end
  end

  always_comb begin
    merged = 1'b0;
    first = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (touch[i]) begin
        merged = 1'b1;
        first = PW'(i);
      end
    end
  end

  always_comb begin
    last = '0;
    for (int i = 0; i < N; i++) begin
      if (touch[i]) begin
        last = PW'(i);
      end
    end
  end

  always_comb begin
    gap_found = 1'b0;
    gap = count;
    for (int i = N - 1; i >= 0; i--) begin
      if (start_gt_seq_end[i]) begin
        gap_found = 1'b1;
        gap = PW'(i);
      end
    end
  end

  assign insert_pos = merged ? first : gap;

  // One-hot forms of the same places, so that no read depends on a binary index.
  logic [N-1:0] first_hot;
  logic [N-1:0] last_hot;
  logic [N-1:0] gap_hot;
  logic [N-1:0] top_hot;

  for (genvar i = 0; i < N; i++) begin : g_hot
    assign first_hot[i] = touch[i] && (i == 0 || touch[(i + N - 1) % N:0] == '0);
    assign last_hot[i] = touch[i] && (i == N - 1 || touch[N - 1:(i + 1) % N] == '0);
    assign gap_hot[i] = start_gt_seq_end[i] && (i == 0 || start_gt_seq_end[(i + N - 1) % N:0] == '0);
    assign top_hot[i] = range_valid[i] && (i == N - 1 || !range_valid[(i + 1) % N]);
  end

  logic [31:0] first_start;
  logic [31:0] last_end;

  always_comb begin
    first_start = '0;
    last_end = '0;
    for (int i = 0; i < N; i++) begin
      first_start = first_start | ({32{first_hot[i]}} & range_start[i]);
      last_end = last_end | ({32{last_hot[i]}} & range_end[i]);
    end
  end

  // NEW OR MERGED RANGE
  logic        new_start_old;
  logic [31:0] new_start;
  logic [31:0] new_end;
  logic        new_end_old;
  logic        new_flag;
  logic        new_top;
  logic        top_is_seq_end;   // the new top end is the segment's end, so the window moves
  logic        new_cut;

  logic        clamped_start_cut;
  logic [31:0] clamped_start;

  assign clamped_start = clamp ? window : seq_start;
  assign clamped_start_cut = range_valid[0] && (clamp ? window_lt_next : seq_start_lt_next);
  assign new_start_old = |(first_hot & start_le_clamped);
  assign new_start = new_start_old ? first_start : clamped_start;
  assign new_end_old = |(last_hot & end_ge_seq_end);
  assign new_end = new_end_old ? last_end : seq_end;

  always_comb begin
    if (merged) begin
      new_flag = |(first_hot & range_flag);
    end else if (gap_hot[0]) begin
      new_flag = 1'b1;
    end else if (gap_found) begin
      new_flag = |(gap_hot & range_flag);
    end else begin
      new_flag = clamped_flag;
    end
  end

  assign new_top = merged ? |(last_hot & top_hot) : !gap_found;
  assign top_is_seq_end = new_top && !new_end_old;

  // The clamped start never lies below the old window, so it is cut only when the window moves.
  always_comb begin
    if (new_start_old) begin
      new_cut = |(first_hot & (top_is_seq_end ? start_lt_window_next : start_lt_window));
    end else begin
      new_cut = top_is_seq_end && clamped_start_cut;
    end
  end

  logic [31:0] limit;

  assign limit = top_is_seq_end ? window_next : window;

  // OLD RANGES AFTER THE MERGE
  logic [N-1:0][PW-1:0] old_pos;
  logic [N-1:0]         live;
  logic [N-1:0]         dropped;
  logic [N-1:0]         cut;
  logic [N-1:0]         flag;
  logic [N-1:0]         hole_flag;   // flag of the range above a dropped one

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (merged) begin
        old_pos[i] = (PW'(i) < first) ? PW'(i) : PW'(i) - (last - first);
      end else begin
        old_pos[i] = (PW'(i) < gap) ? PW'(i) : PW'(i) + 1'b1;
      end
      live[i] = range_valid[i] && !(merged && PW'(i) >= first && PW'(i) <= last);
      dropped[i] = live[i] && (top_is_seq_end ? end_le_window_next[i] : end_le_window[i]);
      cut[i] = top_is_seq_end ? start_lt_window_next[i] : start_lt_window[i];
      if (!merged && gap_found && gap == '0 && i == 0) begin
        flag[i] = lowest_flag;
      end else begin
        flag[i] = range_flag[i];
      end
      if (insert_pos == old_pos[i] + 1'b1) begin
        hole_flag[i] = new_flag;
      end else if (i + 1 < N) begin
        hole_flag[i] = range_valid[(i + 1) % N] ? range_flag[(i + 1) % N] : 1'b1;
      end else begin
        hole_flag[i] = 1'b1;
      end
    end
  end

  // TRIM AND RETIRE
  logic [PW-1:0]        dropped_count;
  logic                 overflow;
  logic [N-1:0][PW-1:0] old_rank;
  logic [PW-1:0]        new_rank;

  always_comb begin
    dropped_count = '0;
    for (int i = 0; i < N; i++) begin
      if (dropped[i]) begin
        dropped_count = dropped_count + 1'b1;
      end
    end
  end

  assign overflow = !merged && count == PW'(N) && dropped_count == '0;

  always_comb begin
    new_rank = insert_pos;
    for (int i = 0; i < N; i++) begin
      if (dropped[i] && old_pos[i] < insert_pos) begin
        new_rank = new_rank - 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      old_rank[i] = old_pos[i];
      for (int m = 0; m < N; m++) begin
        if (dropped[m] && old_pos[m] < old_pos[i]) begin
          old_rank[i] = old_rank[i] - 1'b1;
        end
      end
    end
  end

  // LOST HOLES
  logic [2:0] trim_between;
  logic [2:0] trim_upstream;
  logic       retire_flag;

  always_comb begin
    trim_between = '0;
    trim_upstream = '0;
    for (int i = 0; i < N; i++) begin
      if (dropped[i] && hole_flag[i]) begin
        trim_upstream = trim_upstream + 1'b1;
      end else if (dropped[i]) begin
        trim_between = trim_between + 1'b1;
      end
    end
  end

  // The hole below the second range is retired with that range's flag.
  always_comb begin
    retire_flag = (new_rank == PW'(1)) ? new_flag : 1'b1;
    for (int i = 0; i < N; i++) begin
      if (live[i] && old_rank[i] == PW'(1) && new_rank != PW'(1)) begin
        retire_flag = flag[i];
      end
    end
  end

  // COMPACTED LIST
  logic [N-1:0][31:0] build_start;
  logic [N-1:0][31:0] build_end;
  logic [N-1:0]       build_flag;
  logic [N-1:0]       build_valid;

  // With overflow ranks 0 and 1 become one range: start and flag of rank 0, end of rank 1.
  function automatic logic [PW-1:0] final_pos(input logic [PW-1:0] rank, input logic squeeze);
    return (squeeze && rank != '0) ? rank - 1'b1 : rank;
  endfunction

  always_comb begin
    build_start = '0;
    build_end = '0;
    build_flag = '0;
    build_valid = '0;
    for (int q = 0; q < N; q++) begin
      logic take_start;
      logic take_end;
      take_start = final_pos(new_rank, overflow) == PW'(q) && !(overflow && new_rank == PW'(1));
      take_end = final_pos(new_rank, overflow) == PW'(q) && !(overflow && new_rank == '0);
      build_start[q] = build_start[q] | ({32{take_start}} & (new_cut ? limit : new_start));
      build_flag[q] = build_flag[q] | (take_start & new_flag);
      build_valid[q] = build_valid[q] | take_start;
      build_end[q] = build_end[q] | ({32{take_end}} & new_end);
      for (int i = 0; i < N; i++) begin
        take_start = live[i] && !dropped[i] && final_pos(old_rank[i], overflow) == PW'(q) && !(overflow && old_rank[i] == PW'(1));
        take_end = live[i] && !dropped[i] && final_pos(old_rank[i], overflow) == PW'(q) && !(overflow && old_rank[i] == '0);
        build_start[q] = build_start[q] | ({32{take_start}} & (cut[i] ? limit : range_start[i]));
        build_flag[q] = build_flag[q] | (take_start & flag[i]);
        build_valid[q] = build_valid[q] | take_start;
        build_end[q] = build_end[q] | ({32{take_end}} & range_end[i]);
      end
    end
  end

  // RESULT
  always_comb begin
    if (clear) begin
      next_start = '0;
      next_end = '0;
      next_flag = '0;
      next_valid = '0;
      next_window = window;
      lost_between = '0;
      lost_upstream = '0;
    end else if (update) begin
      next_start = build_start;
      next_end = build_end;
      next_flag = build_flag;
      next_valid = build_valid;
      next_window = limit;
      lost_between = trim_between + {2'b0, overflow && !retire_flag};
      lost_upstream = trim_upstream + {2'b0, overflow && retire_flag};
    end else begin
      next_start = range_start;
      next_end = range_end;
      next_flag = range_flag;
      next_valid = range_valid;
      next_window = window;
      lost_between = '0;
      lost_upstream = '0;
    end
  end

endmodule
