// Host-side copy of the flow table that places flows by cuckoo moves.
package tlc_flow_placer_pkg;
  import tlc_ref_model::*;

  // One ring request of a placement, in the order it is sent
  typedef struct {
    bit          load;                     // LOAD_FLOW or LOAD_OVERFLOW, else a write alone
    bit          overflow;                 // way is an overflow entry and index the way 0 index
    int          way;
    int          index;
    logic        valid;
    logic [9:0]  slot;
    logic [52:0] tag;
  } table_write_t;

  class tlc_flow_placer;
    int kick_limit = 500;
    int occupant[WAYS][WAY_ENTRIES];       // flow number, -1 when free
    int overflow_occupant[OVERFLOW_ENTRIES];
    logic [103:0] tuples[int];
    logic [9:0] slots[int];
    int placed_way[int];
    int placed_index[int];
    int kicks_last;
    int moves_total;
    int overflow_loads;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (occupant[way, index])
        occupant[way][index] = -1;
      foreach (overflow_occupant[entry])
        overflow_occupant[entry] = -1;
      overflow_loads = 0;
      tuples.delete();
      slots.delete();
      placed_way.delete();
      placed_index.delete();
      moves_total = 0;
    endfunction

    function bit is_placed(int flow);
      return placed_way.exists(flow);
    endfunction

    // Two flows with one tag at one index cannot be told apart
    function bit conflicts(logic [103:0] tuple);
      foreach (tuples[flow]) begin
        if (flow_tag(tuples[flow]) == flow_tag(tuple)) begin
          for (int way = 0; way < WAYS; way++)
            if (way_index(tuples[flow], way) == way_index(tuple, way))
              return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function table_write_t entry_write(bit load, int flow, int way, int index, logic valid);
      table_write_t write;
      write.load = load;
      write.overflow = 1'b0;
      write.way = way;
      write.index = index;
      write.valid = valid;
      write.slot = slots[flow];
      write.tag = flow_tag(tuples[flow]);
      return write;
    endfunction

    function table_write_t overflow_write(bit load, int flow, int entry, logic valid);
      table_write_t write = entry_write(load, flow, entry, int'(way_index(tuples[flow], 0)), valid);
      write.overflow = 1'b1;
      return write;
    endfunction

    function int free_overflow();
      foreach (overflow_occupant[entry])
        if (overflow_occupant[entry] < 0)
          return entry;
      return -1;
    endfunction

    // Breadth-first search for a free entry; every expanded entry counts as one kick.
    // The moves run from the far end of the path, so each flow stays in the table throughout.
    function bit place(int flow, logic [103:0] tuple, logic [9:0] slot, ref table_write_t writes[$]);
      int parent[int];
      int frontier[$];
      int found = -1;
      tuples[flow] = tuple;
      slots[flow] = slot;
      kicks_last = 0;
      for (int way = 0; way < WAYS; way++) begin
        int position = way * WAY_ENTRIES + int'(way_index(tuple, way));
        if (found < 0 && occupant[way][position % WAY_ENTRIES] < 0)
          found = position;
        if (!parent.exists(position)) begin
          parent[position] = -1;
          frontier.push_back(position);
        end
      end
      while (found < 0 && frontier.size() > 0 && kicks_last < kick_limit) begin
        int position = frontier.pop_front();
        int victim = occupant[position / WAY_ENTRIES][position % WAY_ENTRIES];
        kicks_last++;
        for (int way = 0; way < WAYS && found < 0; way++) begin
          int target = way * WAY_ENTRIES + int'(way_index(tuples[victim], way));
          if (!parent.exists(target)) begin
            parent[target] = position;
            if (occupant[way][target % WAY_ENTRIES] < 0)
              found = target;
            else
              frontier.push_back(target);
          end
        end
      end
      // no path of moves: an overflow entry takes the flow
      if (found < 0) begin
        int entry = free_overflow();
        if (entry < 0) begin
          tuples.delete(flow);
          slots.delete(flow);
          return 1'b0;
        end
        writes.push_back(overflow_write(1'b1, flow, entry, 1'b1));
        overflow_occupant[entry] = flow;
        placed_way[flow] = WAYS + entry;
        placed_index[flow] = int'(way_index(tuple, 0));
        overflow_loads++;
        return 1'b1;
      end

      // Walk back from the free entry: each occupant moves one step towards it. Its old entry is not
      // invalidated, since the next write of the path replaces it, and the flow hits in both meanwhile.
      begin
        int target = found;
        int source = parent[found];
        while (source >= 0) begin
          int mover = occupant[source / WAY_ENTRIES][source % WAY_ENTRIES];
          writes.push_back(entry_write(1'b0, mover, target / WAY_ENTRIES, target % WAY_ENTRIES, 1'b1));
          occupant[target / WAY_ENTRIES][target % WAY_ENTRIES] = mover;
          occupant[source / WAY_ENTRIES][source % WAY_ENTRIES] = -1;
          placed_way[mover] = target / WAY_ENTRIES;
          placed_index[mover] = target % WAY_ENTRIES;
          moves_total++;
          target = source;
          source = parent[source];
        end
        writes.push_back(entry_write(1'b1, flow, target / WAY_ENTRIES, target % WAY_ENTRIES, 1'b1));
        occupant[target / WAY_ENTRIES][target % WAY_ENTRIES] = flow;
        placed_way[flow] = target / WAY_ENTRIES;
        placed_index[flow] = target % WAY_ENTRIES;
      end
      return 1'b1;
    endfunction

    // A flow loaded straight into a free overflow entry
    function bit place_in_overflow(int flow, logic [103:0] tuple, logic [9:0] slot, ref table_write_t writes[$]);
      int entry = free_overflow();
      if (entry < 0)
        return 1'b0;
      tuples[flow] = tuple;
      slots[flow] = slot;
      writes.push_back(overflow_write(1'b1, flow, entry, 1'b1));
      overflow_occupant[entry] = flow;
      placed_way[flow] = WAYS + entry;
      placed_index[flow] = int'(way_index(tuple, 0));
      return 1'b1;
    endfunction

    // Moves between a way and an overflow entry: the new place is written first and the old one invalidated
    // after it, so the flow stays in the table throughout
    function bit move_to_overflow(int flow, ref table_write_t writes[$]);
      int entry = free_overflow();
      if (entry < 0 || placed_way[flow] >= WAYS)
        return 1'b0;
      writes.push_back(overflow_write(1'b0, flow, entry, 1'b1));
      writes.push_back(entry_write(1'b0, flow, placed_way[flow], placed_index[flow], 1'b0));
      occupant[placed_way[flow]][placed_index[flow]] = -1;
      overflow_occupant[entry] = flow;
      placed_way[flow] = WAYS + entry;
      placed_index[flow] = int'(way_index(tuples[flow], 0));
      return 1'b1;
    endfunction

    function bit move_to_way(int flow, ref table_write_t writes[$]);
      int entry = placed_way[flow] - WAYS;
      if (entry < 0)
        return 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        int index = int'(way_index(tuples[flow], way));
        if (occupant[way][index] < 0) begin
          writes.push_back(entry_write(1'b0, flow, way, index, 1'b1));
          writes.push_back(overflow_write(1'b0, flow, entry, 1'b0));
          overflow_occupant[entry] = -1;
          occupant[way][index] = flow;
          placed_way[flow] = way;
          placed_index[flow] = index;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Put a flow at one given entry, as a replacement of whatever stands there
    function table_write_t place_at(int flow, logic [103:0] tuple, logic [9:0] slot, int way);
      int index = int'(way_index(tuple, way));
      int previous = occupant[way][index];
      if (previous >= 0) begin
        placed_way.delete(previous);
        placed_index.delete(previous);
        tuples.delete(previous);
        slots.delete(previous);
      end
      tuples[flow] = tuple;
      slots[flow] = slot;
      occupant[way][index] = flow;
      placed_way[flow] = way;
      placed_index[flow] = index;
      return entry_write(1'b1, flow, way, index, 1'b1);
    endfunction

    function table_write_t remove(int flow);
      table_write_t write;
      if (placed_way[flow] >= WAYS) begin
        write = overflow_write(1'b0, flow, placed_way[flow] - WAYS, 1'b0);
        overflow_occupant[placed_way[flow] - WAYS] = -1;
      end else begin
        write = entry_write(1'b0, flow, placed_way[flow], placed_index[flow], 1'b0);
        occupant[placed_way[flow]][placed_index[flow]] = -1;
      end
      placed_way.delete(flow);
      placed_index.delete(flow);
      tuples.delete(flow);
      slots.delete(flow);
      return write;
    endfunction
  endclass

endpackage
