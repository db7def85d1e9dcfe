// A tap FIFO and a copy with one fault in its write-pointer synchronizer, behind the top's reset synchronizers.
module tlc_tap_fifo_miter #(
  parameter bit CORE_FASTER = 0,   // a core edge between every two tap edges
  parameter bit EVERY_STAGE = 0    // the fault reaches every stage, not only those after the first
) (
  input logic         tap_clk,
  input logic         core_clk,
  input logic         tap_rst_n,
  input logic         core_rst_n,
  input logic         tap_valid,
  input logic [191:0] tap_desc,
  input logic         read
);

  // RESET SYNCHRONIZERS
  logic tap_reset_tap;
  logic core_reset_tap;
  logic tap_reset_core;
  logic core_reset_core;
  logic tap_reset;
  logic core_reset;

  tlc_reset_sync #(
    .STAGES (2)
  ) u_tap_reset (
    .clk   (tap_clk),
    .rst_n (tap_rst_n),
    .rst   (tap_reset_tap)
  );

  tlc_reset_sync #(
    .STAGES (2)
  ) u_core_reset_tap (
    .clk   (tap_clk),
    .rst_n (core_rst_n),
    .rst   (core_reset_tap)
  );

  tlc_reset_sync #(
    .STAGES (3)
  ) u_tap_reset_core (
    .clk   (core_clk),
    .rst_n (tap_rst_n),
    .rst   (tap_reset_core)
  );

  tlc_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_reset_core)
  );

  assign tap_reset = tap_reset_tap | core_reset_tap;
  assign core_reset = tap_reset_core | core_reset_core;

  // FIFOS
  logic         original_ready;
  logic         original_not_empty;
  logic [191:0] original_desc;
  logic         mutant_ready;
  logic         mutant_not_empty;
  logic [191:0] mutant_desc;

  tlc_tap_fifo u_original (
    .tap_clk    (tap_clk),
    .core_clk   (core_clk),
    .scan_en    (1'b0),          // functional mode
    .tap_reset  (tap_reset),
    .core_reset (core_reset),
    .tap_rst_n  (tap_rst_n),
    .core_rst_n (core_rst_n),
    .tap_valid  (tap_valid),
    .tap_ready  (original_ready),
    .tap_desc   (tap_desc),
    .not_empty  (original_not_empty),
    .read       (read),
    .desc       (original_desc)
  );

  tlc_tap_fifo_mutant u_mutant (
    .tap_clk    (tap_clk),
    .core_clk   (core_clk),
    .scan_en    (1'b0),
    .tap_reset  (tap_reset),
    .core_reset (core_reset),
    .tap_rst_n  (tap_rst_n),
    .core_rst_n (core_rst_n),
    .tap_valid  (tap_valid),
    .tap_ready  (mutant_ready),
    .tap_desc   (tap_desc),
    .not_empty  (mutant_not_empty),
    .read       (read),
    .desc       (mutant_desc)
  );

  // RAW RESET LENGTHS
  // Edges of each clock seen while each raw reset is asserted, saturating above the specified minimum of
  // 32 tap and 50 core cycles.
  logic [5:0] tap_rst_tap_edges;
  logic [5:0] tap_rst_core_edges;
  logic [5:0] core_rst_tap_edges;
  logic [5:0] core_rst_core_edges;

  always_ff @(posedge tap_clk) begin
    if (tap_rst_n) begin
      tap_rst_tap_edges <= '0;
    end else if (tap_rst_tap_edges != 6'd63) begin
      tap_rst_tap_edges <= tap_rst_tap_edges + 6'd1;
    end
    if (core_rst_n) begin
      core_rst_tap_edges <= '0;
    end else if (core_rst_tap_edges != 6'd63) begin
      core_rst_tap_edges <= core_rst_tap_edges + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tap_rst_n) begin
      tap_rst_core_edges <= '0;
    end else if (tap_rst_core_edges != 6'd63) begin
      tap_rst_core_edges <= tap_rst_core_edges + 6'd1;
    end
    if (core_rst_n) begin
      core_rst_core_edges <= '0;
    end else if (core_rst_core_edges != 6'd63) begin
      core_rst_core_edges <= core_rst_core_edges + 6'd1;
    end
  end

  // A raw reset that one clock has seen is held until both clocks have counted its minimum.
  always_comb begin
    if ((tap_rst_tap_edges != '0 || tap_rst_core_edges != '0)
        && (tap_rst_tap_edges < 6'd32 || tap_rst_core_edges < 6'd50)) begin
      assume (!tap_rst_n);
    end
    if ((core_rst_tap_edges != '0 || core_rst_core_edges != '0)
        && (core_rst_tap_edges < 6'd32 || core_rst_core_edges < 6'd50)) begin
      assume (!core_rst_n);
    end
  end

  // CORE RESET HISTORY
  // The last three outputs of each core reset synchronizer, newest first
  logic [2:0] tap_rst_core_history;
  logic [2:0] core_rst_core_history;
  logic       reset_1;             // core reset at the last core edge
  logic       reset_2;
  logic       reset_3;

  always_ff @(posedge core_clk) begin
    tap_rst_core_history <= {tap_rst_core_history[1:0], tap_reset_core};
    core_rst_core_history <= {core_rst_core_history[1:0], core_reset_core};
  end

  assign reset_1 = tap_rst_core_history[0] | core_rst_core_history[0];
  assign reset_2 = tap_rst_core_history[1] | core_rst_core_history[1];
  assign reset_3 = tap_rst_core_history[2] | core_rst_core_history[2];

  // A run of ones shorter than three, with zeros on both sides, in six successive samples
  function automatic logic short_run(logic [5:0] samples);
    short_run = 1'b0;
    for (int index = 0; index + 2 < 6; index++) begin
      if (samples[index +: 3] == 3'b010) begin
        short_run = 1'b1;
      end
    end
    for (int index = 0; index + 3 < 6; index++) begin
      if (samples[index +: 4] == 4'b0110) begin
        short_run = 1'b1;
      end
    end
  endfunction

  // Each core synchronizer and its history hold the raw reset's last six samples. The newest run of ones is
  // as long as the count of low samples, and the minimum length leaves no shorter run behind it.
  function automatic logic history_ok(logic [5:0] samples, logic [5:0] count);
    history_ok = !short_run(samples);
    for (int index = 0; index < 6; index++) begin
      if (count > 6'(index) && !samples[index]) begin
        history_ok = 1'b0;
      end
      if (count == 6'(index) && samples[index]) begin
        history_ok = 1'b0;
      end
    end
  endfunction

  logic tap_history_ok;
  logic core_history_ok;
  logic tap_chains_ok;            // the tap synchronizers against their counts

  assign tap_history_ok = history_ok({tap_rst_core_history, u_tap_reset_core.stage}, tap_rst_core_edges);
  assign core_history_ok = history_ok({core_rst_core_history, u_core_reset.stage}, core_rst_core_edges);
  assign tap_chains_ok = (tap_rst_tap_edges != '0) == u_tap_reset.stage[0]
                      && (tap_rst_tap_edges < 6'd2 || u_tap_reset.stage[1])
                      && (core_rst_tap_edges != '0) == u_core_reset_tap.stage[0]
                      && (core_rst_tap_edges < 6'd2 || u_core_reset_tap.stage[1]);

  // START STATE
  logic first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  // The proof starts inside a core reset that has lasted S + D + 2 cycles of each side (8 tap and 13 core), with
  // both copies in the reset state. The synchronizers' contents are random at power-up, so they start from
  // any history that the reset lemmas below allow, and those lemmas are then proved.
  always_comb begin
    if (first) begin
      assume (!core_rst_n);
      assume (core_rst_tap_edges >= 6'd8);
      assume (core_rst_core_edges >= 6'd13);
      assume (core_history_ok);
      assume (tap_history_ok);
      assume (tap_chains_ok);
      assume (u_original.tap_hold == '1);
      assume (!u_original.stage_valid);
      assume (u_original.write_pointer == '0);
      assume (u_original.write_gray == '0);
      assume (u_original.u_read_sync.stage[0] == '0);
      assume (u_original.u_read_sync.stage[1] == '0);
      assume (u_original.read_pointer_tap == '0);
      assume (u_original.accept_pointer == '0);
      assume (!u_original.tap_ready);
      assume (u_original.core_hold == '1);
      assume (u_original.u_write_sync.stage[0] == '0);
      assume (u_original.u_write_sync.stage[1] == '0);
      assume (u_original.u_write_sync.stage[2] == '0);
      assume (u_original.read_pointer == '0);
      assume (u_original.read_gray == '0);
      assume (u_mutant.tap_hold == '1);
      assume (!u_mutant.stage_valid);
      assume (u_mutant.stage_desc == u_original.stage_desc);
      assume (u_mutant.write_pointer == '0);
      assume (u_mutant.write_gray == '0);
      assume (u_mutant.u_read_sync.stage[0] == '0);
      assume (u_mutant.u_read_sync.stage[1] == '0);
      assume (u_mutant.read_pointer_tap == '0);
      assume (u_mutant.accept_pointer == '0);
      assume (!u_mutant.tap_ready);
      assume (u_mutant.core_hold == '1);
      assume (u_mutant.u_write_sync.stage[0] == '0);
      assume (u_mutant.u_write_sync.stage[1] == '0);
      assume (u_mutant.u_write_sync.stage[2] == '0);
      assume (u_mutant.read_pointer == '0);
      assume (u_mutant.read_gray == '0);
      assume (u_mutant.desc == u_original.desc);
    end
  end

  // CLOCK ORDER
  // The core clock (1.41 GHz) is faster than the tap clock (900 MHz), so every tap period holds a core edge.
  // The core edge count is taken at each tap edge, and two successive takes must differ. The start values
  // differ, so the first tap edge needs a core edge before it, as a clock that runs in reset gives.
  logic [3:0] core_edges = '0;
  logic [3:0] core_edges_at_tap = '0;
  logic [3:0] core_edges_at_tap_before = 4'hF;

  always_ff @(posedge core_clk) begin
    core_edges <= core_edges + 4'd1;
  end

  always_ff @(posedge tap_clk) begin
    core_edges_at_tap <= core_edges;
    core_edges_at_tap_before <= core_edges_at_tap;
  end

  always_comb begin
    if (CORE_FASTER) begin
      assume (core_edges_at_tap != core_edges_at_tap_before);
    end
  end

  // RELEASE ORDER
  // Tap and core edges that have sampled both raw resets high since they last rose, saturating at 7
  logic [2:0] tap_high_edges = '0;
  logic [2:0] core_high_edges = '0;
  logic       raws_high;
  logic [3:0] core_since_tap;
  logic [5:0] tap_low_edges;      // the longer of the two raw resets' tap counts
  logic [5:0] tap_samples;
  logic [5:0] core_samples;

  assign raws_high = tap_rst_n & core_rst_n;
  assign core_since_tap = core_edges - core_edges_at_tap;
  assign tap_low_edges = tap_rst_tap_edges > core_rst_tap_edges ? tap_rst_tap_edges : core_rst_tap_edges;
  assign tap_samples = {tap_rst_core_history, u_tap_reset_core.stage};
  assign core_samples = {core_rst_core_history, u_core_reset.stage};

  logic tap_rst_tap_history;      // tap synchronizer outputs before the last tap edge
  logic core_rst_tap_history;

  always_ff @(posedge tap_clk) begin
    tap_rst_tap_history <= u_tap_reset.stage[1];
    core_rst_tap_history <= u_core_reset_tap.stage[1];
    if (!raws_high) begin
      tap_high_edges <= '0;
    end else if (tap_high_edges != 3'd7) begin
      tap_high_edges <= tap_high_edges + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!raws_high) begin
      core_high_edges <= '0;
    end else if (core_high_edges != 3'd7) begin
      core_high_edges <= core_high_edges + 3'd1;
    end
  end

  // With every stage faulty, the stages take the write pointer in reset too. The core side leaves reset three
  // core edges after the raw resets rise and the tap side writes at its fifth edge at the earliest, so with a
  // core edge in every tap cycle the last three edges of a core reset take a zero pointer. The lemmas below
  // hold only with that clock order.
  // Ones only at the newest end of the three newest samples, so no core reset is ending
  function automatic logic not_ending(logic [5:0] samples);
    not_ending = (!samples[2] || samples[1]) && (!samples[1] || samples[0]);
  endfunction

  // A run of ones at the newest end, either three long or after at least two zeros
  function automatic logic settled(logic [5:0] samples);
    settled = samples[2:0] == 3'b111;
    for (int ones = 0; ones < 3; ones++) begin
      if (((samples >> ones) & 6'b11) == 6'b00 && (samples & ((6'd1 << ones) - 6'd1)) == ((6'd1 << ones) - 6'd1)) begin
        settled = 1'b1;
      end
    end
  endfunction

  logic ahead_1;                  // core reset now
  logic ahead_2;                  // and after the next core edge
  logic ahead_3;                  // and after the one after

  assign ahead_1 = core_reset;
  assign ahead_2 = ahead_1 && (u_tap_reset_core.stage[1] || u_core_reset.stage[1]);
  assign ahead_3 = ahead_2 && (u_tap_reset_core.stage[0] || u_core_reset.stage[0]);

  always_comb begin
    if (EVERY_STAGE && CORE_FASTER) begin

      // stages
      if (reset_1) begin
        assert (u_original.u_write_sync.stage[0] == '0);
      end
      if (reset_1 || reset_2) begin
        assert (u_original.u_write_sync.stage[1] == '0);
      end
      if (reset_1 || reset_2 || reset_3) begin
        assert (u_original.u_write_sync.stage[2] == '0);
      end
      if (u_mutant.u_write_sync.stage[0] != u_original.u_write_sync.stage[0]) begin
        assert (ahead_3 && reset_1);
      end
      if (u_mutant.u_write_sync.stage[1] != u_original.u_write_sync.stage[1]) begin
        assert (ahead_2 && (reset_1 || reset_2));
      end
      if (u_mutant.u_write_sync.stage[2] != u_original.u_write_sync.stage[2]) begin
        assert (ahead_1 && (reset_1 || reset_2 || reset_3));
      end

      // no write before the core side leaves reset
      if (core_reset && raws_high) begin
        assert (u_original.write_gray == '0);
      end
      if (u_original.tap_ready || u_original.stage_valid) begin
        assert (u_original.tap_hold == '0);
      end
      if (u_original.tap_hold == '0) begin
        assert (!tap_rst_tap_history && !core_rst_tap_history);
        assert (tap_high_edges == '0 || tap_high_edges >= 3'd3);
      end
      if (tap_high_edges >= 3'd3 || (u_original.stage_valid && !tap_reset)) begin
        assert (settled(tap_samples) && settled(core_samples));
      end
      if (u_original.stage_valid && !tap_reset && core_since_tap != '0) begin
        assert (not_ending(tap_samples) && not_ending(core_samples));
      end
      if (u_original.write_gray != '0) begin
        assert (not_ending(tap_samples) && not_ending(core_samples));
      end

      // core side after the rise
      for (int index = 0; index < 6; index++) begin
        if (3'(index) < core_high_edges) begin
          assert (!tap_samples[index] && !core_samples[index]);
        end
      end
      if (core_high_edges < 3'd6) begin
        assert (tap_samples[core_high_edges] || core_samples[core_high_edges]);
      end

      // edge order
      if (tap_high_edges != '0) begin
        assert (tap_rst_tap_edges == '0 && core_rst_tap_edges == '0);
      end
      if (tap_high_edges != '0 && tap_rst_core_edges == '0 && core_rst_core_edges == '0) begin
        assert (core_high_edges == 3'd7
                || 4'(core_high_edges) + 4'd1 >= 4'(tap_high_edges) + (core_since_tap != '0 ? 4'd1 : 4'd0));
      end

      // tap side in a long reset
      if (tap_low_edges >= 6'd3) begin
        assert (!u_original.stage_valid && !u_original.tap_ready);
      end
      for (int index = 0; index < 4; index++) begin
        if (tap_low_edges >= 6'(index + 3)) begin
          assert (u_original.tap_hold[index]);
        end
      end
      if (tap_low_edges >= 6'd7) begin
        assert (u_original.write_pointer == '0 && u_original.write_gray == '0);
      end
      assert (tap_chains_ok);

      // tap side after the rise
      if (raws_high && tap_high_edges == '0) begin
        assert (tap_low_edges >= 6'd32);
      end
      for (int index = 0; index < 2; index++) begin
        if (3'(index) < tap_high_edges) begin
          assert (!u_tap_reset.stage[index] && !u_core_reset_tap.stage[index]);
        end
      end
      if (tap_high_edges == '0) begin
        assert (u_tap_reset.stage[0] || u_core_reset_tap.stage[0]);
      end
      if (tap_high_edges == 3'd1) begin
        assert (u_tap_reset.stage[1] || u_core_reset_tap.stage[1]);
      end
      if (tap_high_edges != '0 && tap_high_edges <= 3'd2) begin
        assert (u_original.tap_hold == '1 && !u_original.tap_ready);
      end
      if (tap_high_edges != '0 && tap_high_edges <= 3'd3) begin
        assert (!u_original.stage_valid);
      end
      if (tap_high_edges != '0 && tap_high_edges <= 3'd4) begin
        assert (u_original.write_pointer == '0 && u_original.write_gray == '0);
      end
    end
  end

  // PORTS AND MACRO INPUTS
  always_comb begin
    assert (mutant_ready == original_ready);
    assert (mutant_not_empty == original_not_empty);
    assert (mutant_desc == original_desc);
    assert (u_mutant.write_enable == u_original.write_enable);
    assert (u_mutant.write_pointer[5:0] == u_original.write_pointer[5:0]);
    assert (u_mutant.stage_desc == u_original.stage_desc);
    assert (u_mutant.read_pointer[5:0] == u_original.read_pointer[5:0]);
  end

  // INDUCTION LEMMAS
  // Every flop outside the write-pointer synchronizer is equal in the two copies.
  always_comb begin
    assert (u_mutant.tap_hold == u_original.tap_hold);
    assert (u_mutant.stage_valid == u_original.stage_valid);
    assert (u_mutant.stage_desc == u_original.stage_desc);
    assert (u_mutant.write_pointer == u_original.write_pointer);
    assert (u_mutant.write_gray == u_original.write_gray);
    assert (u_mutant.u_read_sync.stage[0] == u_original.u_read_sync.stage[0]);
    assert (u_mutant.u_read_sync.stage[1] == u_original.u_read_sync.stage[1]);
    assert (u_mutant.read_pointer_tap == u_original.read_pointer_tap);
    assert (u_mutant.accept_pointer == u_original.accept_pointer);
    assert (u_mutant.tap_ready == u_original.tap_ready);
    assert (u_mutant.core_hold == u_original.core_hold);
    assert (u_mutant.read_pointer == u_original.read_pointer);
    assert (u_mutant.read_gray == u_original.read_gray);
  end

  always_comb begin
    assert (tap_history_ok);
    assert (core_history_ok);
  end

  // The stages differ at most in the first two edges of a core reset, which lasts longer than that.
  always_comb begin
    if (!EVERY_STAGE && reset_1) begin
      assert (u_original.u_write_sync.stage[0] == '0);
      assert (u_original.u_write_sync.stage[1] == '0);
      assert (u_original.u_write_sync.stage[2] == '0);
    end
    if (!EVERY_STAGE) begin
      assert (u_mutant.u_write_sync.stage[0] == u_original.u_write_sync.stage[0]);
    end
    if (!EVERY_STAGE && !(reset_1 && !reset_2)) begin
      assert (u_mutant.u_write_sync.stage[1] == u_original.u_write_sync.stage[1]);
    end
    if (!EVERY_STAGE && !(reset_1 && !reset_2) && !(reset_1 && reset_2 && !reset_3)) begin
      assert (u_mutant.u_write_sync.stage[2] == u_original.u_write_sync.stage[2]);
    end
  end

endmodule
