// Hand-worked cases that the reference model must reproduce before it judges the design.
package tlc_ref_model_check;
  import tlc_ref_model::*;

  function automatic int expect_update(tlc_range_list list, string name, logic [31:0] seq_number,
                                       logic [15:0] length, logic [31:0] mark, logic [1:0] kind,
                                       int lost, int lost_between, string ranges);
    update_t result = list.update(seq_number, length, mark);
    if (result.kind !== kind || int'(result.lost) != lost || int'(result.lost_between) != lost_between
        || list.image() != ranges) begin
      $display("MODEL CHECK %s: class %0d lost %0d between %0d ranges%s, expected class %0d lost %0d between %0d ranges%s",
               name, result.kind, result.lost, result.lost_between, list.image(), kind, lost, lost_between, ranges);
      return 1;
    end
    return 0;
  endfunction

  function automatic int check_model(int intervals);
    int errors = 0;
    tlc_range_list tap_a = new(4, 1'b0);
    tlc_range_list tap_b = new(4, 1'b1);
    tlc_range_list pair_a = new(2, 1'b0);
    tlc_range_list pair_b = new(2, 1'b1);
    tlc_model model = new(intervals);
    logic [103:0] tuple = 104'h5b_bde5_c099_4164_d839_9f76_7c45;
    logic hit;
    logic [9:0] slot;
    descriptor_t desc;
    logic [127:0] event_word;

    // SERIAL COMPARISONS AT 2^31
    if (!seq_le(32'd1000 + 32'h8000_0001, 32'd1000)) errors++;
    if (seq_le(32'd1000 + 32'h8000_0000, 32'd1000)) errors++;
    if (seq_le(32'd1000 + 32'h7FFF_FFFF, 32'd1000)) errors++;
    if (!seq_lt(32'd5, 32'h8000_0005) || !seq_lt(32'h8000_0005, 32'd5)) errors++;
    if (!seq_lt(32'hFFFF_FFF0, 32'h0000_0010)) errors++;

    // HASH
    if (crc64(tuple) !== 64'h0ff6_11da_9c39_756f) errors++;
    if (way_index(tuple, 0) != 7'd111 || way_index(tuple, 3) != 7'd97 || way_index(tuple, 7) != 7'd123) errors++;
    if (flow_tag(tuple) !== 53'h605_d6b1_72b6_4e) errors++;
    if (errors != 0)
      $display("MODEL CHECK serial arithmetic or hash: %0d wrong", errors);

    // TAP A LIST
    errors += expect_update(tap_a, "first", 1000, 100, 0, CLASS_NEW, 0, 0, " [000003e8,0000044c)u1");
    if (tap_a.mark_value() != 1100) errors++;
    errors += expect_update(tap_a, "in order", 1100, 100, 0, CLASS_NEW, 0, 0, " [000003e8,000004b0)u1");
    errors += expect_update(tap_a, "inside", 1000, 50, 0, CLASS_RETRANSMITTED, 0, 0, " [000003e8,000004b0)u1");
    errors += expect_update(tap_a, "control", 5000, 0, 0, CLASS_CONTROL, 0, 0, " [000003e8,000004b0)u1");
    errors += expect_update(tap_a, "gap", 1300, 100, 0, CLASS_NEW, 0, 0,
                            " [000003e8,000004b0)u1 [00000514,00000578)u1");
    errors += expect_update(tap_a, "fill below", 1250, 20, 0, CLASS_OUT_OF_ORDER, 0, 0,
                            " [000003e8,000004b0)u1 [000004e2,000004f6)u1 [00000514,00000578)u1");
    errors += expect_update(tap_a, "fourth", 1500, 10, 0, CLASS_NEW, 0, 0,
                            " [000003e8,000004b0)u1 [000004e2,000004f6)u1 [00000514,00000578)u1 [000005dc,000005e6)u1");
    errors += expect_update(tap_a, "retire", 1600, 10, 0, CLASS_NEW, 1, 0,
                            " [000003e8,000004f6)u1 [00000514,00000578)u1 [000005dc,000005e6)u1 [00000640,0000064a)u1");
    errors += expect_update(tap_a, "window passes two holes", 32'h4000_05a0, 10, 0, CLASS_NEW, 2, 0,
                            " [000005aa,000005e6)u1 [00000640,0000064a)u1 [400005a0,400005aa)u1");
    if (tap_a.mark_value() != 1510) errors++;

    // WINDOW EDGE AND CLAMP
    tap_a.clear();
    errors += expect_update(tap_a, "window start", 0, 100, 0, CLASS_NEW, 0, 0, " [00000000,00000064)u1");
    errors += expect_update(tap_a, "window clamps start", 32'h3FFF_FFC0, 100, 0, CLASS_NEW, 0, 0,
                            " [00000024,00000064)u1 [3fffffc0,40000024)u1");
    errors += expect_update(tap_a, "window passes hole", 32'h4000_0064, 100, 0, CLASS_NEW, 1, 0,
                            " [000000c8,40000024)u1 [40000064,400000c8)u1");
    errors += expect_update(tap_a, "inside the counted hole", 300, 100, 0, CLASS_RETRANSMITTED, 0, 0,
                            " [000000c8,40000024)u1 [40000064,400000c8)u1");
    errors += expect_update(tap_a, "across the window into the counted hole", 150, 100, 0, CLASS_OUT_OF_ORDER, 0, 0,
                            " [000000c8,40000024)u1 [40000064,400000c8)u1");
    errors += expect_update(tap_a, "end on window", 0, 200, 0, CLASS_RETRANSMITTED, 0, 0,
                            " [000000c8,40000024)u1 [40000064,400000c8)u1");
    errors += expect_update(tap_a, "end above window", 0, 201, 0, CLASS_OUT_OF_ORDER, 0, 0,
                            " [000000c8,40000024)u1 [40000064,400000c8)u1");
    errors += expect_update(tap_a, "far ahead", 32'h8000_0100, 100, 0, CLASS_RETRANSMITTED, 0, 0,
                            " [000000c8,40000024)u1 [40000064,400000c8)u1");

    // A hole counted by the trim, a late segment inside it, then enough ranges to fill the list: the hole is
    // counted once. Positions are units of 2^32 / 20, as in the range model's counterexample.
    tap_a.clear();
    errors += expect_update(tap_a, "trim 1", 0, 100, 0, CLASS_NEW, 0, 0, " [00000000,00000064)u1");
    errors += expect_update(tap_a, "trim 2", 32'h2666_6667, 100, 0, CLASS_NEW, 0, 0,
                            " [00000000,00000064)u1 [26666667,266666cb)u1");
    errors += expect_update(tap_a, "trim drops a range", 32'h4000_0001, 100, 0, CLASS_NEW, 1, 0,
                            " [00000065,266666cb)u1 [40000001,40000065)u1");
    errors += expect_update(tap_a, "late inside the counted hole", 32'h0CCC_CCCD, 100, 0, CLASS_RETRANSMITTED, 0, 0,
                            " [00000065,266666cb)u1 [40000001,40000065)u1");
    errors += expect_update(tap_a, "fill 1", 32'h4000_00C9, 100, 0, CLASS_NEW, 0, 0,
                            " [0000012d,266666cb)u1 [40000001,40000065)u1 [400000c9,4000012d)u1");
    errors += expect_update(tap_a, "fill 2", 32'h4000_0191, 100, 0, CLASS_NEW, 0, 0,
                            " [000001f5,266666cb)u1 [40000001,40000065)u1 [400000c9,4000012d)u1 [40000191,400001f5)u1");
    errors += expect_update(tap_a, "retire the next hole", 32'h4000_0259, 100, 0, CLASS_NEW, 1, 0,
                            " [000002bd,40000065)u1 [400000c9,4000012d)u1 [40000191,400001f5)u1 [40000259,400002bd)u1");

    // A segment ending exactly 2^31 past the window's lower edge counts as below it
    tap_a.clear();
    errors += expect_update(tap_a, "edge 1", 0, 100, 0, CLASS_NEW, 0, 0, " [00000000,00000064)u1");
    errors += expect_update(tap_a, "edge 2", 32'h3FFF_FFC0, 100, 0, CLASS_NEW, 0, 0,
                            " [00000024,00000064)u1 [3fffffc0,40000024)u1");
    errors += expect_update(tap_a, "2^31 past the window", 32'h7FFF_FFC0, 100, 0, CLASS_RETRANSMITTED, 0, 0,
                            " [00000024,00000064)u1 [3fffffc0,40000024)u1");
    errors += expect_update(tap_a, "2^31 - 1 past the window", 32'h7FFF_FFBF, 100, 0, CLASS_NEW, 1, 0,
                            " [40000023,40000024)u1 [7fffffbf,80000023)u1");

    // MARK OF A RANGE ENDING AT 0
    tap_a.clear();
    errors += expect_update(tap_a, "end at zero", 32'hFFFF_FF00, 256, 0, CLASS_NEW, 0, 0, " [ffffff00,00000000)u1");
    if (tap_a.mark_value() != 1) errors++;

    // TAP B FLAGS AGAINST MARK 5000
    errors += expect_update(tap_b, "b first", 4000, 100, 5000, CLASS_NEW, 0, 0, " [00000fa0,00001004)u1");
    errors += expect_update(tap_b, "b hole under mark", 4200, 100, 5000, CLASS_NEW, 0, 0,
                            " [00000fa0,00001004)u1 [00001068,000010cc)u0");
    errors += expect_update(tap_b, "b hole over mark", 5200, 100, 5000, CLASS_NEW, 0, 0,
                            " [00000fa0,00001004)u1 [00001068,000010cc)u0 [00001450,000014b4)u1");
    errors += expect_update(tap_b, "b below all", 3800, 100, 5000, CLASS_OUT_OF_ORDER, 0, 0,
                            " [00000ed8,00000f3c)u1 [00000fa0,00001004)u0 [00001068,000010cc)u0 [00001450,000014b4)u1");
    errors += expect_update(tap_b, "b retire between", 6000, 100, 5000, CLASS_NEW, 0, 1,
                            " [00000ed8,00001004)u1 [00001068,000010cc)u0 [00001450,000014b4)u1 [00001770,000017d4)u1");
    errors += expect_update(tap_b, "b retire between again", 7000, 100, 5000, CLASS_NEW, 0, 1,
                            " [00000ed8,000010cc)u1 [00001450,000014b4)u1 [00001770,000017d4)u1 [00001b58,00001bbc)u1");
    errors += expect_update(tap_b, "b retire upstream", 8000, 100, 5000, CLASS_NEW, 1, 0,
                            " [00000ed8,000014b4)u1 [00001770,000017d4)u1 [00001b58,00001bbc)u1 [00001f40,00001fa4)u1");

    // TAP B FLAG AT 2^31 FROM THE MARK, AND MARK 0 AS NONE
    if (tap_b.mark_flag(32'd1000 + 32'h8000_0001, 32'd1000) != 1'b0) errors++;
    if (tap_b.mark_flag(32'd1000 + 32'h8000_0000, 32'd1000) != 1'b1) errors++;
    if (tap_b.mark_flag(32'd1000 + 32'h7FFF_FFFF, 32'd1000) != 1'b1) errors++;
    if (tap_b.mark_flag(32'h9000_0000, 32'd0) != 1'b1) errors++;
    if (tap_b.mark_flag(32'd0, 32'd1) != 1'b0 || tap_b.mark_flag(32'd2, 32'd1) != 1'b1) errors++;

    // TWO-RANGE TAP A LIST
    // A third range retires the lowest hole at once, whether it lands above the list or inside a hole. The
    // window can pass the lower range but never the top one, so the trim counts at most one hole here.
    errors += expect_update(pair_a, "two: first", 1000, 100, 0, CLASS_NEW, 0, 0, " [000003e8,0000044c)u1");
    errors += expect_update(pair_a, "two: gap fills the list", 1300, 100, 0, CLASS_NEW, 0, 0,
                            " [000003e8,0000044c)u1 [00000514,00000578)u1");
    errors += expect_update(pair_a, "two: third range retires", 1500, 10, 0, CLASS_NEW, 1, 0,
                            " [000003e8,00000578)u1 [000005dc,000005e6)u1");
    if (pair_a.mark_value() != 1400) errors++;
    errors += expect_update(pair_a, "two: range in the hole retires below it", 1450, 20, 0, CLASS_OUT_OF_ORDER, 1, 0,
                            " [000003e8,000005be)u1 [000005dc,000005e6)u1");
    errors += expect_update(pair_a, "two: inside", 1000, 400, 0, CLASS_RETRANSMITTED, 0, 0,
                            " [000003e8,000005be)u1 [000005dc,000005e6)u1");
    errors += expect_update(pair_a, "two: end 2^30 above the top", 32'h4000_05dc, 10, 0, CLASS_RETRANSMITTED, 0, 0,
                            " [000003e8,000005be)u1 [000005dc,000005e6)u1");
    errors += expect_update(pair_a, "two: window passes the lower range", 32'h4000_05c0, 10, 0, CLASS_NEW, 1, 0,
                            " [000005ca,000005e6)u1 [400005c0,400005ca)u1");
    if (pair_a.mark_value() != 32'h0000_05e6) errors++;

    // TWO-RANGE TRIM
    // The trim leaves two ranges, so the next range retires the hole above the one that it counted.
    pair_a.clear();
    errors += expect_update(pair_a, "two: trim 1", 0, 100, 0, CLASS_NEW, 0, 0, " [00000000,00000064)u1");
    errors += expect_update(pair_a, "two: trim 2", 32'h2666_6667, 100, 0, CLASS_NEW, 0, 0,
                            " [00000000,00000064)u1 [26666667,266666cb)u1");
    errors += expect_update(pair_a, "two: trim drops a range", 32'h4000_0001, 100, 0, CLASS_NEW, 1, 0,
                            " [00000065,266666cb)u1 [40000001,40000065)u1");
    errors += expect_update(pair_a, "two: late inside the counted hole", 32'h0CCC_CCCD, 100, 0, CLASS_RETRANSMITTED,
                            0, 0, " [00000065,266666cb)u1 [40000001,40000065)u1");
    errors += expect_update(pair_a, "two: retire after the trim", 32'h4000_00C9, 100, 0, CLASS_NEW, 1, 0,
                            " [0000012d,40000065)u1 [400000c9,4000012d)u1");

    // TWO-RANGE TAP B FLAGS AGAINST MARK 5000
    errors += expect_update(pair_b, "two: b first", 4000, 100, 5000, CLASS_NEW, 0, 0, " [00000fa0,00001004)u1");
    errors += expect_update(pair_b, "two: b hole under mark", 4200, 100, 5000, CLASS_NEW, 0, 0,
                            " [00000fa0,00001004)u1 [00001068,000010cc)u0");
    errors += expect_update(pair_b, "two: b retire between", 5200, 100, 5000, CLASS_NEW, 0, 1,
                            " [00000fa0,000010cc)u1 [00001450,000014b4)u1");
    errors += expect_update(pair_b, "two: b below all retires between", 3800, 100, 5000, CLASS_OUT_OF_ORDER, 0, 1,
                            " [00000ed8,000010cc)u1 [00001450,000014b4)u1");
    errors += expect_update(pair_b, "two: b retire upstream", 6000, 100, 5000, CLASS_NEW, 1, 0,
                            " [00000ed8,000014b4)u1 [00001770,000017d4)u1");
    errors += expect_update(pair_b, "two: b split hole over mark", 5500, 100, 5000, CLASS_OUT_OF_ORDER, 1, 0,
                            " [00000ed8,000015e0)u1 [00001770,000017d4)u1");

    // FLOW TABLE, EVENT AND COUNTERS
    model.write_entry(3, way_index(tuple, 3), table_entry(1'b1, 10'd77, flow_tag(tuple)));
    model.write_entry(5, way_index(tuple, 5), table_entry(1'b1, 10'd78, flow_tag(tuple)));
    model.lookup(tuple, hit, slot);
    if (!hit || slot != 77) errors++;
    desc = {tuple, 32'd10, 16'd20, 8'h18, 32'h0000_0042};
    event_word = model.process(1'b1, desc);
    if (event_word !== {20'd0, 3'd0, 3'd0, CLASS_NEW, 1'b1, 1'b1, 10'd77, 8'h18, 16'd20, 32'd10, 32'h42}) errors++;
    void'(model.process(1'b1, desc));
    if (model.counter_at(1'b1, 10'd77, 2) !== 64'h0000_0000_0001_0002) errors++;
    model.counter_read(1'b1, 10'd77, 1);
    if (model.counter_at(1'b1, 10'd77, 1) !== 64'h0000_0000_0001_0001) errors++;
    desc.source_port = desc.source_port ^ 16'h1;
    event_word = model.process(1'b0, desc);
    if (event_word !== {20'd0, 3'd0, 3'd0, 2'd0, 1'b0, 1'b0, 10'd0, 8'h18, 16'd20, 32'd10, 32'h42} || model.misses[0] != 1)
      errors++;
    return errors;
  endfunction

endpackage
