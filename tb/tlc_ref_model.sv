// Transaction-level reference model of the correlator, run in issue order.
package tlc_ref_model;

  // CODES AND SIZES
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam int FLOWS = 1024;
  localparam int WAYS = 8;
  localparam int WAY_ENTRIES = 128;
  localparam int OVERFLOW_ENTRIES = 8;     // numbered WAYS + n where a way number is expected
  localparam logic [31:0] WINDOW = 32'h4000_0000;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  localparam logic [1:0] CLASS_NEW = 2'd0;
  localparam logic [1:0] CLASS_RETRANSMITTED = 2'd1;
  localparam logic [1:0] CLASS_OUT_OF_ORDER = 2'd2;
  localparam logic [1:0] CLASS_CONTROL = 2'd3;

  localparam logic [31:0] REG_ID_VALUE = 32'h5754_4C43;

  typedef struct packed {
    logic [31:0] source_address;
    logic [31:0] destination_address;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [7:0]  protocol;
    logic [31:0] seq_number;
    logic [15:0] length;
    logic [7:0]  flags;
    logic [31:0] timestamp;
  } descriptor_t;

  typedef struct packed {
    logic [31:0] start;
    logic [31:0] stop;                     // start + len, modulo 2^32
    logic        upstream;                 // flag of the hole below
  } seq_range_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] lost;                      // tap A all, tap B upstream
    logic [2:0] lost_between;
  } update_t;

  // Running sums of one counter half since the slot was loaded, unsaturated
  typedef struct packed {
    int unsigned lost;                     // tap A lost, tap B lost upstream
    int unsigned third;                    // tap A out of order, tap B lost between
    int unsigned retransmitted;
    int unsigned segments;
  } count_sum_t;

  // SERIAL ARITHMETIC
  function automatic bit seq_le(logic [31:0] x, logic [31:0] y);
    logic [31:0] difference = y - x;
    return !difference[31];
  endfunction

  function automatic bit seq_lt(logic [31:0] x, logic [31:0] y);
    logic [31:0] difference = x - y;
    return difference[31];
  endfunction

  // HASH
  function automatic logic [63:0] crc64(logic [103:0] tuple);
    logic [63:0] crc = '0;
    for (int i = 103; i >= 0; i--) begin
      logic feedback = crc[63] ^ tuple[i];
      crc = {crc[62:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [6:0] way_index(logic [103:0] tuple, int way);
    logic [63:0] crc = crc64(tuple);
    return crc[7*way +: 7];
  endfunction

  function automatic logic [52:0] flow_tag(logic [103:0] tuple);
    return tuple[52:0] ^ {2'b00, tuple[103:53]};
  endfunction

  function automatic logic [63:0] table_entry(logic valid, logic [9:0] slot, logic [52:0] tag);
    return {valid, slot, tag};
  endfunction

  function automatic logic [103:0] tuple_of(descriptor_t desc);
    logic [191:0] bits = desc;
    return bits[191:88];
  endfunction

  function automatic logic [15:0] saturate(int unsigned sum);
    return (sum > 32'(COUNT_MAX)) ? COUNT_MAX : sum[15:0];
  endfunction

  function automatic logic [63:0] count_half(count_sum_t sum);
    return {saturate(sum.lost), saturate(sum.third), saturate(sum.retransmitted), saturate(sum.segments)};
  endfunction

  function automatic count_sum_t count_difference(count_sum_t later, count_sum_t earlier);
    count_sum_t result;
    result.lost = later.lost - earlier.lost;
    result.third = later.third - earlier.third;
    result.retransmitted = later.retransmitted - earlier.retransmitted;
    result.segments = later.segments - earlier.segments;
    return result;
  endfunction

  // EVENT LAYOUT
  function automatic logic [127:0] make_event(descriptor_t desc, logic tap, logic hit, logic [9:0] slot,
                                              update_t update);
    logic [127:0] event_word = '0;
    event_word[31:0] = desc.timestamp;
    event_word[63:32] = desc.seq_number;
    event_word[79:64] = desc.length;
    event_word[87:80] = desc.flags;
    event_word[98] = tap;
    if (hit) begin
      event_word[97:88] = slot;
      event_word[99] = 1'b1;
      event_word[101:100] = update.kind;
      event_word[104:102] = update.lost;
      event_word[107:105] = update.lost_between;
    end
    return event_word;
  endfunction

  // ONE TAP'S RANGE LIST OF ONE SLOT
  class tlc_range_list;
    int intervals;
    bit tap_b;
    seq_range_t ranges[$];

    function new(int intervals, bit tap_b);
      this.intervals = intervals;
      this.tap_b = tap_b;
    endfunction

    function void clear();
      ranges.delete();
    endfunction

    function bit mark_flag(logic [31:0] x, logic [31:0] mark);
      if (tap_b && mark != 0 && seq_le(x, mark))
        return 1'b0;
      return 1'b1;
    endfunction

    // Tap A's mark after an update: end of the lowest range, 0 for none
    function logic [31:0] mark_value();
      if (ranges.size() == 0)
        return 32'd0;
      if (ranges[0].stop == 0)
        return 32'd1;
      return ranges[0].stop;
    endfunction

    function void count_hole(ref update_t update, input logic flag);
      if (tap_b && !flag)
        update.lost_between = update.lost_between + 3'd1;
      else
        update.lost = update.lost + 3'd1;
    endfunction

    function update_t update(logic [31:0] a, logic [15:0] length, logic [31:0] mark);
      update_t result = '0;
      logic [31:0] b = a + 32'(length);
      logic [31:0] top_end;
      logic [31:0] window_low;
      logic [31:0] clamped;
      int count = ranges.size();
      int first = -1;
      int last = -1;
      seq_range_t merged;
      bit dropped[$];
      bit trimmed = 1'b0;

      // control and empty list
      if (length == 0) begin
        result.kind = CLASS_CONTROL;
        return result;
      end
      if (count == 0) begin
        ranges.push_back('{start: a, stop: b, upstream: 1'b1});
        result.kind = CLASS_NEW;
        return result;
      end

      // classify
      top_end = ranges[count-1].stop;
      window_low = top_end - WINDOW;
      if (b == window_low || seq_lt(b, window_low)) begin
        result.kind = CLASS_RETRANSMITTED;
        return result;
      end
      foreach (ranges[i]) begin
        if (seq_le(ranges[i].start, a) && seq_le(b, ranges[i].stop)) begin
          result.kind = CLASS_RETRANSMITTED;
          return result;
        end
      end
      result.kind = seq_lt(top_end, b) ? CLASS_NEW : CLASS_OUT_OF_ORDER;

      // clamp
      clamped = seq_lt(a, window_low) ? window_low : a;

      // merge or insert
      foreach (ranges[i]) begin
        if (seq_le(ranges[i].start, b) && seq_le(clamped, ranges[i].stop)) begin
          if (first < 0)
            first = i;
          last = i;
        end
      end
      if (first >= 0) begin
        merged.start = seq_le(clamped, ranges[first].start) ? clamped : ranges[first].start;
        merged.stop = seq_le(ranges[last].stop, b) ? b : ranges[last].stop;
        merged.upstream = ranges[first].upstream;
        for (int i = last; i >= first; i--)
          ranges.delete(i);
        ranges.insert(first, merged);
      end else begin
        int position = count;
        foreach (ranges[i]) begin
          if (position == count && seq_lt(b, ranges[i].start))
            position = i;
        end
        if (position == count) begin
          ranges.push_back('{start: clamped, stop: b, upstream: mark_flag(clamped, mark)});
        end else if (position > 0) begin
          ranges.insert(position, '{start: clamped, stop: b, upstream: ranges[position].upstream});
        end else begin
          ranges[0].upstream = mark_flag(ranges[0].start, mark);
          ranges.push_front('{start: clamped, stop: b, upstream: 1'b1});
        end
      end

      // trim to the window below the new top
      top_end = ranges[ranges.size()-1].stop;
      window_low = top_end - WINDOW;
      foreach (ranges[i]) begin
        dropped.push_back(i + 1 < ranges.size() && seq_le(ranges[i].stop, window_low));
        if (dropped[i])
          count_hole(result, ranges[i+1].upstream);
      end
      for (int i = ranges.size() - 2; i >= 0; i--) begin
        if (dropped[i]) begin
          ranges.delete(i);
          trimmed = 1'b1;
        end
      end
      foreach (ranges[i]) begin
        if (seq_lt(ranges[i].start, window_low))
          ranges[i].start = window_low;
      end

      // a hole that the trim counted stays covered, so no late segment can open it again
      if (trimmed)
        ranges[0].start = window_low;

      // retire the lowest hole of a full list
      if (ranges.size() == intervals + 1) begin
        count_hole(result, ranges[1].upstream);
        ranges[0].stop = ranges[1].stop;
        ranges.delete(1);
      end
      return result;
    endfunction

    // The list must stay sorted with every range inside the window, as the stored 31-bit length assumes
    function string broken();
      foreach (ranges[i]) begin
        logic [31:0] length = ranges[i].stop - ranges[i].start;
        if (length == 0 || length > WINDOW)
          return $sformatf("range %0d is %08h bytes long", i, length);
        if (i > 0 && !seq_lt(ranges[i-1].stop, ranges[i].start))
          return $sformatf("ranges %0d and %0d are out of order", i - 1, i);
      end
      return "";
    endfunction

    function string image();
      string text = "";
      foreach (ranges[i])
        text = {text, $sformatf(" [%08h,%08h)u%0d", ranges[i].start, ranges[i].stop, ranges[i].upstream)};
      return (text == "") ? " empty" : text;
    endfunction
  endclass

  // WHOLE BLOCK
  class tlc_model;
    int intervals;
    logic [63:0] flow_table[WAYS][WAY_ENTRIES];
    logic [63:0] overflow[OVERFLOW_ENTRIES];       // valid, slot and tag as in a way entry
    logic [6:0] overflow_index[OVERFLOW_ENTRIES];  // the flow's way 0 index
    tlc_range_list lists[2][FLOWS];
    logic [31:0] marks[FLOWS];
    count_sum_t sums[2][FLOWS];            // since the slot was last loaded
    count_sum_t read_base[2][FLOWS];       // sums at the last counter read or clear
    count_sum_t history[2][FLOWS][$];      // sums after each hit since the last read
    int unsigned misses[2];                // since reset

    function new(int intervals);
      this.intervals = intervals;
      foreach (lists[tap, slot])
        lists[tap][slot] = new(intervals, tap == 1);
      reset();
    endfunction

    // Core reset: the init sequencer zeroes every word
    function void reset();
      foreach (flow_table[way, index])
        flow_table[way][index] = '0;
      foreach (overflow[entry]) begin
        overflow[entry] = '0;
        overflow_index[entry] = '0;
      end
      for (int slot = 0; slot < FLOWS; slot++) begin
        marks[slot] = '0;
        for (int tap = 0; tap < 2; tap++) begin
          lists[tap][slot].clear();
          sums[tap][slot] = '0;
          read_base[tap][slot] = '0;
          history[tap][slot].delete();
        end
      end
      misses = '{0, 0};
    endfunction

    // Lookup, optionally as if one more entry had been written (way -1 for none, WAYS + n for overflow entry n).
    // A way beats every overflow entry, and the lowest hitting number wins within each.
    function void lookup_with(logic [103:0] tuple, int way_written, int index_written, logic [63:0] written,
                              output logic hit, output logic [9:0] slot);
      logic [63:0] crc = crc64(tuple);
      logic [52:0] tag = flow_tag(tuple);
      hit = 1'b0;
      slot = '0;
      for (int way = 0; way < WAYS; way++) begin
        int index = int'(crc[7*way +: 7]);
        logic [63:0] entry = (way == way_written && index == index_written) ? written : flow_table[way][index];
        if (!hit && entry[63] && entry[52:0] == tag) begin
          hit = 1'b1;
          slot = entry[62:53];
        end
      end
      for (int number = 0; number < OVERFLOW_ENTRIES; number++) begin
        bit replaced = way_written == WAYS + number;
        logic [63:0] entry = replaced ? written : overflow[number];
        logic [6:0] index = replaced ? 7'(index_written) : overflow_index[number];
        if (!hit && entry[63] && entry[52:0] == tag && index == crc[6:0]) begin
          hit = 1'b1;
          slot = entry[62:53];
        end
      end
    endfunction

    function void lookup(logic [103:0] tuple, output logic hit, output logic [9:0] slot);
      lookup_with(tuple, -1, 0, '0, hit, slot);
    endfunction

    function void write_entry(int way, int index, logic [63:0] entry);
      if (way >= WAYS) begin
        overflow[way - WAYS] = entry;
        overflow_index[way - WAYS] = 7'(index);
      end else begin
        flow_table[way][index] = entry;
      end
    endfunction

    // Overflow registers from 0x20, four addresses an entry; an invalid entry reads as 0
    function logic [31:0] overflow_register(logic [7:0] address);
      int number = int'(address - 8'h20) / 4;
      logic [63:0] entry = overflow[number];
      if (!entry[63])
        return 32'd0;
      case (address[1:0])
        2'd0: return {1'b1, 5'd0, entry[62:53], 9'd0, overflow_index[number]};
        2'd1: return {11'd0, entry[52:32]};
        2'd2: return entry[31:0];
        default: return 32'd0;
      endcase
    endfunction

    // CLEAR down both taps, as LOAD_FLOW sends it
    function void clear_slot(logic [9:0] slot);
      marks[slot] = '0;
      for (int tap = 0; tap < 2; tap++) begin
        lists[tap][slot].clear();
        read_base[tap][slot] = sums[tap][slot];
        history[tap][slot].delete();
      end
    endfunction

    // One descriptor in issue order: the event it must produce
    function logic [127:0] process(logic tap, descriptor_t desc);
      logic hit;
      logic [9:0] slot;
      update_t update = '0;
      lookup(tuple_of(desc), hit, slot);
      if (!hit) begin
        misses[tap] = misses[tap] + 1;
        return make_event(desc, tap, 1'b0, '0, update);
      end
      update = lists[tap][slot].update(desc.seq_number, desc.length, tap ? marks[slot] : 32'd0);
      if (!tap)
        marks[slot] = lists[0][slot].mark_value();
      sums[tap][slot].segments += 1;
      sums[tap][slot].retransmitted += (update.kind == CLASS_RETRANSMITTED);
      if (tap) begin
        sums[tap][slot].third += update.lost_between;
        sums[tap][slot].lost += update.lost;
      end else begin
        sums[tap][slot].third += (update.kind == CLASS_OUT_OF_ORDER);
        sums[tap][slot].lost += update.lost;
      end
      history[tap][slot].push_back(sums[tap][slot]);
      return make_event(desc, tap, 1'b1, slot, update);
    endfunction

    // Counter half as a read would return it after the first `position` hits since the last read
    function logic [63:0] counter_at(logic tap, logic [9:0] slot, int position);
      count_sum_t at = (position == 0) ? read_base[tap][slot] : history[tap][slot][position-1];
      return count_half(count_difference(at, read_base[tap][slot]));
    endfunction

    function int hits_since_read(logic tap, logic [9:0] slot);
      return history[tap][slot].size();
    endfunction

    // A read that cleared the half after `position` hits
    function void counter_read(logic tap, logic [9:0] slot, int position);
      if (position > 0)
        read_base[tap][slot] = history[tap][slot][position-1];
      for (int i = 0; i < position; i++)
        void'(history[tap][slot].pop_front());
    endfunction
  endclass

endpackage
