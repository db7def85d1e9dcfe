// Interval engine of one tap: range lists, counters, mark and events.
module tlc_tap_engine
  import tlc_pkg::*;
#(
  parameter int INTERVALS = 4,
  parameter bit TAP_B     = 1'b0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         core_rst_n,   // raw, for the assertions only
  input  logic         init_active,
  input  logic [7:0]   init_addr,
  input  logic [1:0]   op,
  input  logic         hit,
  input  logic [9:0]   slot,
  input  logic [31:0]  seq,
  input  logic [15:0]  length,
  input  logic [7:0]   flags,
  input  logic [31:0]  timestamp,
  output logic         mark_we,
  output logic [9:0]   mark_wslot,
  output logic [31:0]  mark_wdata,
  output logic         mark_re,
  output logic [9:0]   mark_rslot,
  input  logic [31:0]  mark_rdata,
  output logic         evt_valid,
  output logic [127:0] evt_data,
  output logic         cread_valid,
  output logic [63:0]  cread_data
);

  localparam int N = INTERVALS;
  localparam int LANES = INTERVALS / 2;
  localparam int BANKS = 4;
  localparam int COUNT_MACROS = 2;

  function automatic logic writes_list(input logic [1:0] code, input logic found);
    return (code == OP_DESC && found) || code == OP_CLEAR;
  endfunction

  function automatic logic writes_count(input logic [1:0] code, input logic found);
    return (code == OP_DESC && found) || code == OP_CLEAR || code == OP_CREAD;
  endfunction

  // CONTROL PIPE
  logic [1:0] op_s6;
  logic [1:0] op_s7;
  logic [1:0] op_s8;
  logic [1:0] op_s9;
  logic [1:0] op_s10;
  logic       hit_s6;
  logic       hit_s7;
  logic       hit_s8;
  logic       hit_s9;
  logic       hit_s10;
  logic [9:0] slot_s6;
  logic [9:0] slot_s7;
  logic [9:0] slot_s8;
  logic [9:0] slot_s9;
  logic [9:0] slot_s10;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_s6 <= OP_NONE;
      op_s7 <= OP_NONE;
      op_s8 <= OP_NONE;
      op_s9 <= OP_NONE;
      op_s10 <= OP_NONE;
    end else begin
      op_s6 <= op;
      op_s7 <= op_s6;
      op_s8 <= op_s7;
      op_s9 <= op_s8;
      op_s10 <= op_s9;
    end
  end

  always_ff @(posedge clk) begin
    hit_s6 <= hit;
    hit_s7 <= hit_s6;
    hit_s8 <= hit_s7;
    hit_s9 <= hit_s8;
    hit_s10 <= hit_s9;
    slot_s6 <= slot;
    slot_s7 <= slot_s6;
    slot_s8 <= slot_s7;
    slot_s9 <= slot_s8;
    slot_s10 <= slot_s9;
  end

  logic list_read;
  logic list_s6;
  logic list_s7;
  logic list_write;
  logic count_read;
  logic count_write;

  assign list_read = op == OP_DESC && hit;
  assign list_s6 = op_s6 == OP_DESC && hit_s6;
  assign list_s7 = op_s7 == OP_DESC && hit_s7;
  assign list_write = writes_list(op_s10, hit_s10);
  assign count_read = writes_count(op, hit);
  assign count_write = writes_count(op_s10, hit_s10);

  // Ops of one tap come at least two cycles apart, so the data registers below hold for two
  // cycles and later stages read them in the cycle after their own.
  // The raw reset also holds the checks off, because the synchronized reset is random at power-up until
  // its synchronizer has filled.
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n) begin
      assert (!(op != OP_NONE && op_s6 != OP_NONE))
      else $error("tap engine: ops in adjacent cycles");
    end
  end

  // DESCRIPTOR FIELDS
  logic [31:0] seq_s6;
  logic [15:0] length_s6;
  logic [7:0]  flags_s6;
  logic [31:0] stamp_s6;
  logic [31:0] seq_s8;
  logic [15:0] length_s8;
  logic [7:0]  flags_s8;
  logic [31:0] stamp_s8;

  logic descriptor_s6_clk;
  logic descriptor_s8_clk;

  tlc_clock_gate u_descriptor_s6_gate (
    .clk       (clk),
    .enable    (op != OP_NONE),
    .scan_en   (scan_en),
    .gated_clk (descriptor_s6_clk)
  );

  always_ff @(posedge descriptor_s6_clk) begin
    seq_s6 <= seq;
    length_s6 <= length;
    flags_s6 <= flags;
    stamp_s6 <= timestamp;
  end

  tlc_clock_gate u_descriptor_s8_gate (
    .clk       (clk),
    .enable    (op_s7 != OP_NONE),
    .scan_en   (scan_en),
    .gated_clk (descriptor_s8_clk)
  );

  always_ff @(posedge descriptor_s8_clk) begin
    seq_s8 <= seq_s6;
    length_s8 <= length_s6;
    flags_s8 <= flags_s6;
    stamp_s8 <= stamp_s6;
  end

  // RESULT REGISTERS
  logic [N-1:0][31:0] recent_start;
  logic [N-1:0][31:0] recent_end;
  logic [N-1:0]       recent_flag;
  logic [N-1:0]       recent_valid;
  logic [31:0]        recent_window;
  logic [9:0]         recent_slot;
  logic               recent_used;

  logic [127:0]       count_recent;
  logic [8:0]         count_recent_addr;
  logic               count_recent_used;

  // INTERVAL MEMORIES
  logic [LANES-1:0][127:0]            write_word;
  logic [LANES-1:0][127:0]            list_wdata;
  logic [BANKS-1:0][LANES-1:0][127:0] bank_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_lane
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int R = 2 * lane + half;
      logic [31:0] span;

      assign span = recent_end[R] - recent_start[R];
      assign write_word[lane][64*half +: 64] = recent_valid[R] ? {recent_flag[R], span[30:0], recent_start[R]} : 64'b0;
    end
  end

  // The length is formed one cycle ahead of the write, so the macro inputs come from flops.
  logic list_wdata_clk;

  tlc_clock_gate u_list_wdata_gate (
    .clk       (clk),
    .enable    (writes_list(op_s9, hit_s9)),
    .scan_en   (scan_en),
    .gated_clk (list_wdata_clk)
  );

  always_ff @(posedge list_wdata_clk) begin
    list_wdata <= write_word;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;
    logic bank_ce;
    logic bank_we;
    logic [7:0] bank_addr;

    assign bank_read = list_read && slot[9:8] == bank;
    assign bank_write = list_write && slot_s10[9:8] == bank;
    assign bank_ce = init_active || bank_read || bank_write;
    assign bank_we = init_active || bank_write;
    assign bank_addr = init_active ? init_addr : (bank_write ? slot_s10[7:0] : slot[7:0]);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      tlc_sram_256x128 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce),
        .we_in   (bank_we),
        .addr_in (bank_addr),
        .wd_in   (init_active ? 128'b0 : list_wdata[lane]),
        .rd_out  (bank_rdata[bank][lane])
      );
    end
  end

  // COUNTER MEMORIES
  logic [COUNT_MACROS-1:0][127:0] count_rdata;

  for (genvar macro = 0; macro < COUNT_MACROS; macro++) begin : g_count
    logic count_macro_read;
    logic count_macro_write;
    logic [7:0] count_addr;

    assign count_macro_read = count_read && slot[9] == macro;
    assign count_macro_write = count_write && slot_s10[9] == macro;
    assign count_addr = init_active ? init_addr : (count_macro_write ? slot_s10[8:1] : slot[8:1]);

    tlc_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce_in   (init_active || count_macro_read || count_macro_write),
      .we_in   (init_active || count_macro_write),
      .addr_in (count_addr),
      .wd_in   (init_active ? 128'b0 : count_recent),
      .rd_out  (count_rdata[macro])
    );
  end

  // Reads and writes of one tap fall on edges of opposite parity.
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n) begin
      assert (!(list_read && list_write))
      else $error("tap engine: list read and write on one edge");
      assert (!(count_read && count_write))
      else $error("tap engine: counter read and write on one edge");
    end
  end

  // CYCLE 6: READ DATA
  logic [LANES-1:0][127:0] list_word;
  logic [N-1:0][31:0]      mem_start;
  logic [N-1:0][31:0]      mem_end;
  logic [N-1:0]            mem_flag;
  logic [N-1:0]            mem_valid;
  logic [31:0]             seq_end;

  // The bank is decoded in cycle 5, so the read data meets a one-hot select from flops.
  logic [BANKS-1:0] bank_s6;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_s6[bank] <= slot[9:8] == 2'(bank);
    end
  end

  always_comb begin
    list_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      list_word = list_word | ({LANES{{128{bank_s6[bank]}}}} & bank_rdata[bank]);
    end
  end

  for (genvar r = 0; r < N; r++) begin : g_unpack
    logic [63:0] range_word;

    assign range_word = list_word[r / 2][64*(r % 2) +: 64];
    assign mem_start[r] = range_word[31:0];
    assign mem_end[r] = range_word[31:0] + {1'b0, range_word[62:32]};
    assign mem_flag[r] = range_word[63];
    assign mem_valid[r] = |range_word[62:32];
  end

  assign seq_end = seq_s6 + {16'b0, length_s6};

  // BYPASS SELECT
  // The op issued four cycles earlier writes after this read, but its result is already the
  // recent one, so it is chosen here. The op issued two cycles earlier (ahead in the pipe)
  // loads its result only at the next edge and is chosen in cycle 7 (lists) or 8 (counters).
  // The list slot compares are made in cycle 5 from the incoming slot and registered. The result registers
  // allow that, because the op ahead loads them only at the end of this op's cycle 6.
  logic base_recent;
  logic ahead_match;
  logic count_base_recent;
  logic count_ahead_match;

  always_ff @(posedge clk) begin
    base_recent <= recent_used && recent_slot == slot;
    ahead_match <= writes_list(op_s7, hit_s7) && slot_s7 == slot;
  end

  assign count_base_recent = count_recent_used && count_recent_addr == slot_s6[9:1];
  assign count_ahead_match = writes_count(op_s8, hit_s8) && slot_s8[9:1] == slot_s6[9:1];

  // CYCLE 7 REGISTERS
  logic [N-1:0][31:0] base_start_s7;
  logic [N-1:0][31:0] base_end_s7;
  logic [N-1:0]       base_flag_s7;
  logic [N-1:0]       base_valid_s7;
  logic [31:0]        seq_start_s7;
  logic [31:0]        seq_end_s7;
  logic [31:0]        window_next_s7;
  logic               length_zero_s7;
  logic [N:0]         pick_ahead_s7;     // one copy per range and one for the window
  logic [31:0]        mark_s7;
  logic [127:0]       count_word_s7;
  logic               count_pick_ahead_s7;

  logic list_s7_clk;
  logic count_s7_clk;

  tlc_clock_gate u_list_s7_gate (
    .clk       (clk),
    .enable    (list_s6),
    .scan_en   (scan_en),
    .gated_clk (list_s7_clk)
  );

  always_ff @(posedge list_s7_clk) begin
    if (base_recent) begin
      base_start_s7 <= recent_start;
      base_end_s7 <= recent_end;
      base_flag_s7 <= recent_flag;
      base_valid_s7 <= recent_valid;
    end else begin
      base_start_s7 <= mem_start;
      base_end_s7 <= mem_end;
      base_flag_s7 <= mem_flag;
      base_valid_s7 <= mem_valid;
    end
    seq_start_s7 <= seq_s6;
    seq_end_s7 <= seq_end;
    window_next_s7 <= seq_end - 32'h4000_0000;
    length_zero_s7 <= length_s6 == 16'b0;
    pick_ahead_s7 <= {(N + 1){ahead_match}};
    mark_s7 <= mark_rdata;
  end

  tlc_clock_gate u_count_s7_gate (
    .clk       (clk),
    .enable    (writes_count(op_s6, hit_s6)),
    .scan_en   (scan_en),
    .gated_clk (count_s7_clk)
  );

  always_ff @(posedge count_s7_clk) begin
    count_word_s7 <= count_base_recent ? count_recent : count_rdata[slot_s6[9]];
    count_pick_ahead_s7 <= count_ahead_match;
  end

  // CYCLE 7: BYPASS AND CLASSIFY
  logic [N-1:0][31:0] cur_start;
  logic [N-1:0][31:0] cur_end;
  logic [N-1:0]       cur_flag;
  logic [N-1:0]       cur_valid;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (pick_ahead_s7[i]) begin
        cur_start[i] = recent_start[i];
        cur_end[i] = recent_end[i];
        cur_flag[i] = recent_flag[i];
        cur_valid[i] = recent_valid[i];
      end else begin
        cur_start[i] = base_start_s7[i];
        cur_end[i] = base_end_s7[i];
        cur_flag[i] = base_flag_s7[i];
        cur_valid[i] = base_valid_s7[i];
      end
    end
  end

  // Each source is compared on its own and the results are chosen after, because a 32-bit
  // serial comparison behind the bypass mux does not fit in the cycle.
  logic [1:0][N-1:0][31:0] source_start;
  logic [1:0][N-1:0][31:0] source_end;
  logic [1:0][N-1:0]       source_valid;
  logic [1:0][31:0]        source_window;
  logic [1:0]              source_clamp;
  logic [1:0]              source_seq_end_le_window;
  logic [1:0]              source_window_lt_next;
  logic [1:0]              source_seq_start_lt_next;
  logic [1:0]              source_retransmitted;
  logic [1:0]              source_clamped_flag;
  logic [1:0]              source_lowest_flag;
  logic [1:0][N-1:0]       source_start_le_seq_start;
  logic [1:0][N-1:0]       source_start_le_seq_end;
  logic [1:0][N-1:0]       source_end_ge_seq_start;
  logic [1:0][N-1:0]       source_end_ge_seq_end;
  logic [1:0][N-1:0]       source_end_le_window_next;
  logic [1:0][N-1:0]       source_start_lt_window_next;

  // The window of a list lies 2^30 below its top end. Results carry it, memory words do not.
  logic [31:0] base_top_end;

  always_comb begin
    base_top_end = '0;
    for (int i = 0; i < N; i++) begin
      if (base_valid_s7[i]) begin
        base_top_end = base_end_s7[i];
      end
    end
  end

  assign source_start[0] = base_start_s7;
  assign source_end[0] = base_end_s7;
  assign source_valid[0] = base_valid_s7;
  assign source_window[0] = base_top_end - 32'h4000_0000;
  assign source_start[1] = recent_start;
  assign source_end[1] = recent_end;
  assign source_valid[1] = recent_valid;
  assign source_window[1] = recent_window;

  for (genvar src = 0; src < 2; src++) begin : g_source
    tlc_range_classify #(
      .INTERVALS (INTERVALS),
      .TAP_B     (TAP_B)
    ) u_classify (
      .range_start          (source_start[src]),
      .range_end            (source_end[src]),
      .range_valid          (source_valid[src]),
      .seq_start            (seq_start_s7),
      .seq_end              (seq_end_s7),
      .window               (source_window[src]),
      .window_next          (window_next_s7),
      .mark                 (TAP_B ? mark_s7 : 32'b0),
      .clamp                (source_clamp[src]),
      .seq_end_le_window    (source_seq_end_le_window[src]),
      .window_lt_next       (source_window_lt_next[src]),
      .seq_start_lt_next    (source_seq_start_lt_next[src]),
      .retransmitted        (source_retransmitted[src]),
      .clamped_flag         (source_clamped_flag[src]),
      .lowest_flag          (source_lowest_flag[src]),
      .start_le_seq_start   (source_start_le_seq_start[src]),
      .start_le_seq_end     (source_start_le_seq_end[src]),
      .end_ge_seq_start     (source_end_ge_seq_start[src]),
      .end_ge_seq_end       (source_end_ge_seq_end[src]),
      .end_le_window_next   (source_end_le_window_next[src]),
      .start_lt_window_next (source_start_lt_window_next[src])
    );
  end

  // COMPARISON SELECT
  logic [31:0]  window;
  logic         clamp;
  logic         seq_end_le_window;
  logic         window_lt_next;
  logic         seq_start_lt_next;
  logic         retransmitted;
  logic         clamped_flag;
  logic         lowest_flag;
  logic [N-1:0] start_le_seq_start;
  logic [N-1:0] start_le_seq_end;
  logic [N-1:0] end_ge_seq_start;
  logic [N-1:0] end_ge_seq_end;
  logic [N-1:0] end_le_window_next;
  logic [N-1:0] start_lt_window_next;
  logic         take;

  assign take = pick_ahead_s7[N];
  assign window = source_window[take];
  assign clamp = source_clamp[take];
  assign seq_end_le_window = source_seq_end_le_window[take];
  assign window_lt_next = source_window_lt_next[take];
  assign seq_start_lt_next = source_seq_start_lt_next[take];
  assign retransmitted = source_retransmitted[take];
  assign clamped_flag = source_clamped_flag[take];
  assign lowest_flag = source_lowest_flag[take];

  for (genvar i = 0; i < N; i++) begin : g_select
    logic take_range;

    assign take_range = pick_ahead_s7[i];
    assign start_le_seq_start[i] = source_start_le_seq_start[take_range][i];
    assign start_le_seq_end[i] = source_start_le_seq_end[take_range][i];
    assign end_ge_seq_start[i] = source_end_ge_seq_start[take_range][i];
    assign end_ge_seq_end[i] = source_end_ge_seq_end[take_range][i];
    assign end_le_window_next[i] = source_end_le_window_next[take_range][i];
    assign start_lt_window_next[i] = source_start_lt_window_next[take_range][i];
  end

  // CYCLE 8 REGISTERS
  // The update decision is registered, so the wide result select in cycle 8 starts from flops.
  logic               update_s8;
  logic               keep_s8;
  logic [N-1:0][31:0] cur_start_s8;
  logic [N-1:0][31:0] cur_end_s8;
  logic [N-1:0]       cur_flag_s8;
  logic [N-1:0]       cur_valid_s8;
  logic [31:0]        window_s8;
  logic               clamp_s8;
  logic               seq_end_le_window_s8;
  logic               window_lt_next_s8;
  logic               seq_start_lt_next_s8;
  logic               clamped_flag_s8;
  logic               lowest_flag_s8;
  logic [N-1:0]       start_le_seq_start_s8;
  logic [N-1:0]       start_le_seq_end_s8;
  logic [N-1:0]       end_ge_seq_start_s8;
  logic [N-1:0]       end_ge_seq_end_s8;
  logic [N-1:0]       end_le_window_next_s8;
  logic [N-1:0]       start_lt_window_next_s8;

  always_ff @(posedge clk) begin
    update_s8 <= list_s7 && !length_zero_s7 && !retransmitted;
    keep_s8 <= list_s7 && (length_zero_s7 || retransmitted);
  end

  logic list_s8_clk;

  tlc_clock_gate u_list_s8_gate (
    .clk       (clk),
    .enable    (list_s7),
    .scan_en   (scan_en),
    .gated_clk (list_s8_clk)
  );

  always_ff @(posedge list_s8_clk) begin
    cur_start_s8 <= cur_start;
    cur_end_s8 <= cur_end;
    cur_flag_s8 <= cur_flag;
    cur_valid_s8 <= cur_valid;
    window_s8 <= window;
    clamp_s8 <= clamp;
    seq_end_le_window_s8 <= seq_end_le_window;
    window_lt_next_s8 <= window_lt_next;
    seq_start_lt_next_s8 <= seq_start_lt_next;
    clamped_flag_s8 <= clamped_flag;
    lowest_flag_s8 <= lowest_flag;
    start_le_seq_start_s8 <= start_le_seq_start;
    start_le_seq_end_s8 <= start_le_seq_end;
    end_ge_seq_start_s8 <= end_ge_seq_start;
    end_ge_seq_end_s8 <= end_ge_seq_end;
    end_le_window_next_s8 <= end_le_window_next;
    start_lt_window_next_s8 <= start_lt_window_next;
  end

  // CYCLE 8: CLASS, MERGE, TRIM, RETIRE
  logic [1:0]         seg_class;
  logic [N-1:0][31:0] next_start;
  logic [N-1:0][31:0] next_end;
  logic [N-1:0]       next_flag;
  logic [N-1:0]       next_valid;
  logic [31:0]        next_window;
  logic [2:0]         lost_between;
  logic [2:0]         lost_upstream;

  tlc_range_merge #(
    .INTERVALS (INTERVALS)
  ) u_merge (
    .update               (update_s8),
    .keep                 (keep_s8),
    .length_zero          (length_zero_s7),
    .range_start          (cur_start_s8),
    .range_end            (cur_end_s8),
    .range_flag           (cur_flag_s8),
    .range_valid          (cur_valid_s8),
    .seq_start            (seq_start_s7),
    .seq_end              (seq_end_s7),
    .window               (window_s8),
    .window_next          (window_next_s7),
    .clamp                (clamp_s8),
    .seq_end_le_window    (seq_end_le_window_s8),
    .window_lt_next       (window_lt_next_s8),
    .seq_start_lt_next    (seq_start_lt_next_s8),
    .clamped_flag         (clamped_flag_s8),
    .lowest_flag          (lowest_flag_s8),
    .start_le_seq_start   (start_le_seq_start_s8),
    .start_le_seq_end     (start_le_seq_end_s8),
    .end_ge_seq_start     (end_ge_seq_start_s8),
    .end_ge_seq_end       (end_ge_seq_end_s8),
    .end_le_window_next   (end_le_window_next_s8),
    .start_lt_window_next (start_lt_window_next_s8),
    .seg_class            (seg_class),
    .next_start           (next_start),
    .next_end             (next_end),
    .next_flag            (next_flag),
    .next_valid           (next_valid),
    .next_window          (next_window),
    .lost_between         (lost_between),
    .lost_upstream        (lost_upstream)
  );

  // CYCLE 9 REGISTERS
  logic [1:0]   seg_class_s9;
  logic [2:0]   lost_between_s9;
  logic [2:0]   lost_upstream_s9;
  logic [127:0] count_word_s9;

  // The used flag stays on the free clock, because the results behind the gate must not load on reset edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_used <= 1'b0;
    end else if (writes_list(op_s8, hit_s8)) begin
      recent_used <= 1'b1;
    end
  end

  logic recent_clk;
  logic class_s9_clk;
  logic count_s9_clk;

  tlc_clock_gate u_recent_gate (
    .clk       (clk),
    .enable    (writes_list(op_s8, hit_s8)),
    .scan_en   (scan_en),
    .gated_clk (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_start <= next_start;
    recent_end <= next_end;
    recent_flag <= next_flag;
    recent_valid <= next_valid;
    recent_window <= next_window;
    recent_slot <= slot_s8;
  end

  tlc_clock_gate u_class_s9_gate (
    .clk       (clk),
    .enable    (op_s8 == OP_DESC),
    .scan_en   (scan_en),
    .gated_clk (class_s9_clk)
  );

  always_ff @(posedge class_s9_clk) begin
    seg_class_s9 <= hit_s8 ? seg_class : CLASS_NEW;
    lost_between_s9 <= lost_between;
    lost_upstream_s9 <= lost_upstream;
  end

  tlc_clock_gate u_count_s9_gate (
    .clk       (clk),
    .enable    (writes_count(op_s8, hit_s8)),
    .scan_en   (scan_en),
    .gated_clk (count_s9_clk)
  );

  always_ff @(posedge count_s9_clk) begin
    count_word_s9 <= count_pick_ahead_s7 ? count_recent : count_word_s7;
  end

  // CYCLE 9: COUNTS AND EVENT
  logic [127:0] count_next;
  logic [63:0]  count_half;

  tlc_counter_update #(
    .TAP_B (TAP_B)
  ) u_counter (
    .word          (count_word_s9),
    .half          (slot_s9[0]),
    .op            (op_s9),
    .hit           (hit_s9),
    .seg_class     (seg_class_s9),
    .lost_between  (lost_between_s9),
    .lost_upstream (lost_upstream_s9),
    .next_word     (count_next),
    .read_half     (count_half)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      count_recent_used <= 1'b0;
    end else if (writes_count(op_s9, hit_s9)) begin
      count_recent_used <= 1'b1;
    end
  end

  logic count_recent_clk;

  tlc_clock_gate u_count_recent_gate (
    .clk       (clk),
    .enable    (writes_count(op_s9, hit_s9)),
    .scan_en   (scan_en),
    .gated_clk (count_recent_clk)
  );

  always_ff @(posedge count_recent_clk) begin
    count_recent <= count_next;
    count_recent_addr <= slot_s9[9:1];
  end

  // COUNTER READ RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      cread_valid <= 1'b0;
    end else begin
      cread_valid <= op_s9 == OP_CREAD;
    end
  end

  logic cread_clk;

  tlc_clock_gate u_cread_gate (
    .clk       (clk),
    .enable    (op_s9 == OP_CREAD),
    .scan_en   (scan_en),
    .gated_clk (cread_clk)
  );

  always_ff @(posedge cread_clk) begin
    cread_data <= count_half;
  end

  // EVENT
  logic [31:0] evt_stamp;
  logic [31:0] evt_seq;
  logic [15:0] evt_length;
  logic [7:0]  evt_flags;
  logic [9:0]  evt_slot;
  logic        evt_hit;
  logic [1:0]  evt_class;
  logic [2:0]  evt_lost;
  logic [2:0]  evt_lost_between;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= op_s9 == OP_DESC;
    end
  end

  logic event_clk;

  tlc_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (op_s9 == OP_DESC),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    evt_stamp <= stamp_s8;
    evt_seq <= seq_s8;
    evt_length <= length_s8;
    evt_flags <= flags_s8;
    evt_slot <= hit_s9 ? slot_s9 : 10'b0;
    evt_hit <= hit_s9;
    evt_class <= seg_class_s9;
    evt_lost <= TAP_B ? lost_upstream_s9 : lost_between_s9 + lost_upstream_s9;
    evt_lost_between <= TAP_B ? lost_between_s9 : 3'b0;
  end

  assign evt_data[EVT_TS_LSB +: 32] = evt_stamp;
  assign evt_data[EVT_SEQ_LSB +: 32] = evt_seq;
  assign evt_data[EVT_LEN_LSB +: 16] = evt_length;
  assign evt_data[EVT_FLAGS_LSB +: 8] = evt_flags;
  assign evt_data[EVT_SLOT_LSB +: 10] = evt_slot;
  assign evt_data[EVT_TAP] = TAP_B;
  assign evt_data[EVT_HIT] = evt_hit;
  assign evt_data[EVT_CLASS_LSB +: 2] = evt_class;
  assign evt_data[EVT_LOST_LSB +: 3] = evt_lost;
  assign evt_data[EVT_LOST_BETWEEN_LSB +: 3] = evt_lost_between;
  assign evt_data[127:108] = 20'b0;

  // HIGH-WATER MARK
  if (TAP_B) begin : g_mark_read
    assign mark_re = op == OP_DESC && hit;
    assign mark_rslot = slot;
    assign mark_we = 1'b0;
    assign mark_wslot = 10'b0;
    assign mark_wdata = 32'b0;
  end else begin : g_mark_write
    logic        mark_we_q;
    logic [9:0]  mark_wslot_q;
    logic [31:0] mark_wdata_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        mark_we_q <= 1'b0;
      end else begin
        mark_we_q <= list_write;
      end
    end

    logic        mark_write_clk;

    tlc_clock_gate u_mark_write_gate (
      .clk       (clk),
      .enable    (list_write),
      .scan_en   (scan_en),
      .gated_clk (mark_write_clk)
    );

    // A true end of 0 is written as 1, because 0 means no mark.
    always_ff @(posedge mark_write_clk) begin
      mark_wslot_q <= slot_s10;
      if (!recent_valid[0]) begin
        mark_wdata_q <= 32'b0;
      end else if (recent_end[0] == 32'b0) begin
        mark_wdata_q <= 32'd1;
      end else begin
        mark_wdata_q <= recent_end[0];
      end
    end

    assign mark_re = 1'b0;
    assign mark_rslot = 10'b0;
    assign mark_we = mark_we_q;
    assign mark_wslot = mark_wslot_q;
    assign mark_wdata = mark_wdata_q;
  end

endmodule
