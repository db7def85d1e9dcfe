// Four-state check that every control output is known and idle after the resets, from all-X registers and memories.
`ifndef TLC_TOP
`define TLC_TOP whitethroat
`endif
`ifndef TLC_CORE
`define TLC_CORE dut
`endif

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // RESET LENGTHS AND LIMITS
  localparam realtime CORE_RESET_NS = 36.0;
  localparam realtime TAP_RESET_NS = 36.0;
  localparam realtime RING_RESET_NS = 64.0;
  localparam int READY_EDGES = 4;           // tapX_ready rises within this many tap edges of the later release
  localparam int INIT_CYCLES = 256;
  localparam int INIT_SLACK_CYCLES = 64;    // core edges allowed beyond the init for the reset and the synchronizers
  localparam int IDLE_EDGES = 32;           // edges watched after the init has finished

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         tapa_clk = 1'b0;
  logic         tapa_rst_n = 1'b0;
  logic         tapa_valid = 1'b0;
  logic         tapa_ready;
  logic [191:0] tapa_desc = '0;
  logic         tapb_clk = 1'b0;
  logic         tapb_rst_n = 1'b0;
  logic         tapb_valid = 1'b0;
  logic         tapb_ready;
  logic [191:0] tapb_desc = '0;
  logic         evt_tvalid;
  logic         evt_tready = 1'b1;
  logic [127:0] evt_tdata;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `TLC_TOP dut (.*);

  // CLOCKS
  // Each clock starts at a random phase, so the seed moves the releases against the edges.
  task automatic run_clock(ref logic clock, input int period_ps, input int phase_ps);
    #(phase_ps * 1ps);
    forever begin
      clock = 1'b1;
      #((period_ps / 2) * 1ps);
      clock = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  endtask

  initial run_clock(core_clk, 709, $urandom_range(708));
  initial run_clock(tapa_clk, 1111, $urandom_range(1110));
  initial run_clock(tapb_clk, 1111, $urandom_range(1110));
  initial run_clock(ring_clk, 4000, $urandom_range(3999));
  initial run_clock(scan_clk, 10000, $urandom_range(9999));

  // RESETS
  // +skip_reset=NAME holds one raw reset released from the start; the selftest uses it.
  string skipped = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "" && !(skipped inside {"core", "tapa", "tapb", "ring"})) begin
      $fatal(1, "unknown reset '%s' in +skip_reset", skipped);
    end
    if (skipped == "core") core_rst_n = 1'b1;
    if (skipped == "tapa") tapa_rst_n = 1'b1;
    if (skipped == "tapb") tapb_rst_n = 1'b1;
    if (skipped == "ring") ring_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RESET_NS * 1ns) core_rst_n = 1'b1;
  end

  initial begin
    #(TAP_RESET_NS * 1ns);
    tapa_rst_n = 1'b1;
    tapb_rst_n = 1'b1;
  end

  initial begin
    #(RING_RESET_NS * 1ns) ring_rst_n = 1'b1;
  end

  // CHECKS
  localparam int REPORTED = 3;              // messages per output; the rest are only counted

  int errors = 0;
  bit watching = 1'b0;
  int samples [string];
  int unknown [string];
  int wrong [string];

  function automatic void expect_known(string name, logic [31:0] value, logic [31:0] idle, bit check_value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
      wrong[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      errors++;
      if (unknown[name]++ < REPORTED) $error("%t: %s is unknown (%b)", $realtime, name, value);
    end else if (check_value && value != idle) begin
      errors++;
      if (wrong[name]++ < REPORTED) $error("%t: %s is %0h, %0h expected", $realtime, name, value, idle);
    end
  endfunction

  // Outputs are sampled at the falling edge of their own clock, clear of the registers' updates.
  int tapa_edges = 0;
  int tapb_edges = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      expect_known("evt_tvalid", 16'(evt_tvalid), 16'd0, 1'b1);
    end
  end

  always @(negedge tapa_clk) begin
    if (watching) begin
      tapa_edges++;
      expect_known("tapa_ready", 16'(tapa_ready), 16'd1, tapa_edges > READY_EDGES);
    end
  end

  always @(negedge tapb_clk) begin
    if (watching) begin
      tapb_edges++;
      expect_known("tapb_ready", 16'(tapb_ready), 16'd1, tapb_edges > READY_EDGES);
    end
  end

  always @(negedge ring_clk) begin
    if (watching && $realtime > RING_RESET_NS * 1ns) begin
      expect_known("ring_out_frame", 16'(ring_out_frame), 16'd0, 1'b1);
    end
  end

  always @(negedge scan_clk) begin
    if (watching) begin
      expect_known("scan_out", scan_out, 16'd0, 1'b1);
    end
  end

`ifdef TLC_EVENT_STALLS
  // EVENT STALL COUNTER
  // evt_tready is held high, so no stall is counted and the count, its flag and the stall flop stay at 0.
  always @(negedge core_clk) begin
    if (watching) begin
      expect_known("stall", 32'(`TLC_CORE.u_event_queue.stall), 32'd0, 1'b1);
      expect_known("stall_count", `TLC_CORE.u_registers.stall_count, 32'd0, 1'b1);
      expect_known("stall_full", 32'(`TLC_CORE.u_registers.stall_full), 32'd0, 1'b1);
    end
  end
`endif

  // In reset every control output must already sit at its reset value.
  task automatic check_in_reset();
    expect_known("tapa_ready", 16'(tapa_ready), 16'd0, 1'b1);
    expect_known("tapb_ready", 16'(tapb_ready), 16'd0, 1'b1);
    expect_known("evt_tvalid", 16'(evt_tvalid), 16'd0, 1'b1);
    expect_known("ring_out_frame", 16'(ring_out_frame), 16'd0, 1'b1);
    expect_known("scan_out", scan_out, 16'd0, 1'b1);
  endtask

  function automatic int unknown_bits(logic [127:0] value);
    int count = 0;
    for (int index = 0; index < 128; index++) begin
      if ($isunknown(value[index])) count++;
    end
    return count;
  endfunction

  // CLOCK GATE ENABLES
  // Every tlc_clock_gate instance has a bound watch (reset_xcheck_gates). A gate whose clock never fell
  // while watched has checked nothing, so it fails too.
  int gate_faults = 0;

  task automatic report_gates();
    int gate_samples = 0;
    int gate_unknown = 0;
    int unsampled = 0;
    foreach (reset_xcheck_gates::samples[path]) begin
      gate_samples += reset_xcheck_gates::samples[path];
      gate_unknown += reset_xcheck_gates::unknown[path];
      if (reset_xcheck_gates::unknown[path] > 0) begin
        gate_faults++;
        $display("reset_xcheck: gate %s: %0d samples, %0d unknown", path, reset_xcheck_gates::samples[path],
                 reset_xcheck_gates::unknown[path]);
      end else if (reset_xcheck_gates::samples[path] == 0) begin
        gate_faults++;
        unsampled++;
        $error("clock gate enable %s was never sampled", path);
      end
    end
    $display("reset_xcheck: clock gate enables: %0d gates, %0d samples, %0d unknown, %0d never sampled",
             reset_xcheck_gates::samples.num(), gate_samples, gate_unknown, unsampled);
  endtask

  // SEQUENCE
  realtime init_done_at;
  int errors_at_init;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    $display("reset_xcheck: resets core %0.1f ns, taps %0.1f ns, ring %0.1f ns, skipped '%s'",
             CORE_RESET_NS, TAP_RESET_NS, RING_RESET_NS, skipped);

    #(CORE_RESET_NS * 1ns - 0.05ns);
    $display("reset_xcheck: in reset at %t", $realtime);
    check_in_reset();

    #0.1ns;
    watching = 1'b1;
    reset_xcheck_gates::watching = 1'b1;

    #(RING_RESET_NS * 1ns - $realtime - 0.05ns);
    expect_known("ring_out_frame", 16'(ring_out_frame), 16'd0, 1'b1);

    fork
      begin
        wait (`TLC_CORE.init_done === 1'b1);
        init_done_at = $realtime;
      end
      begin
        repeat (INIT_CYCLES + INIT_SLACK_CYCLES) @(posedge core_clk);
        init_done_at = -1.0;
      end
    join_any
    disable fork;

    if (init_done_at < 0) begin
      errors++;
      $error("%t: the init sequencer has not finished %0d core cycles after release (init_done %b)",
             $realtime, INIT_CYCLES + INIT_SLACK_CYCLES, `TLC_CORE.init_done);
    end else begin
      $display("reset_xcheck: init done at %t, %0.1f core cycles after the core reset's release",
               init_done_at, (init_done_at - CORE_RESET_NS * 1ns) / 0.709ns);
    end

    errors_at_init = errors;
    repeat (IDLE_EDGES) @(posedge core_clk);
    repeat (IDLE_EDGES / 4) @(posedge ring_clk);
    @(negedge scan_clk);
    @(negedge scan_clk);

    foreach (samples[name]) begin
      $display("reset_xcheck: %s: %0d samples, %0d unknown, %0d wrong", name, samples[name], unknown[name],
               wrong[name]);
    end
    $display("reset_xcheck: %0d failed samples after the init had finished", errors - errors_at_init);
    report_gates();
    $display("reset_xcheck: data outputs, unknown bits: evt_tdata %0d of 128, ring_out_data %0d of 8",
             unknown_bits(evt_tdata), unknown_bits(128'(ring_out_data)));
    if (errors == 0 && gate_faults == 0) begin
      $display("RESET XCHECK PASS: control outputs known and idle, %0d clock gate enables known",
               reset_xcheck_gates::samples.num());
    end else begin
      $display("RESET XCHECK FAIL: %0d bad samples of the control outputs, %0d bad clock gate enables",
               errors, gate_faults);
    end
    $finish;
  end

  initial begin
    #2us;
    $fatal(1, "reset_xcheck: watchdog at %t", $realtime);
  end

endmodule
