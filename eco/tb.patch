diff --git a/tb/whitethroat_tb.sv b/tb/whitethroat_tb.sv
index e007e48..acb5e68 100644
--- a/tb/whitethroat_tb.sv
+++ b/tb/whitethroat_tb.sv
@@ -34,6 +34,11 @@ module whitethroat_tb;
   localparam int PIPELINE_CYCLES = 13;
   localparam int SYNC_READ_EDGES = 3;
 
+  // REGISTERS OF RELEASE 1.3
+  localparam logic [3:0] REVISION = 4'd1;  // STATUS[11:8]
+  localparam logic [7:0] REG_EVENT_STALLS = 8'h04;
+  localparam int STALL_HISTORY = 1024;      // core edges kept for the read window
+
   // RUN SETTINGS
   string test_name = "workload";
   int seed = 1;
@@ -596,9 +601,21 @@ module whitethroat_tb;
       1: ready_next = chance(tready_percent);
       default: ready_next = 1'b0;
     endcase
+    if (stall_left > 0 && evt_tvalid === 1'b1) begin
+      ready_next = 1'b0;
+      stall_left--;
+    end
+    if (stall_to_read) begin
+      if (ring_requests_sent < stall_read_request
+          || core_rise_time + 2.0 * core_period < ring_last_byte_time - 0.00025)
+        ready_next = 1'b0;
+      else
+        stall_to_read = 1'b0;
+    end
     evt_tready = ready_next;
     if (!ready_next)
       tready_low_at = $realtime;
+    count_stall(ready_next);
 
     previous_valid = (evt_tvalid === 1'b1);
     previous_ready = ready_next;
@@ -738,6 +755,9 @@ module whitethroat_tb;
   int ring_reset_edges = 0;
   int ring_idle_edges = 0;
   longint ring_last_byte = 0;
+  realtime ring_last_byte_time = 0.0;     // ring edge that samples the last request byte
+  realtime ring_response_time = 0.0;      // ring edge that drives the first response byte
+  int ring_requests_sent = 0;
   event ring_tick;
 
   always @(posedge ring_clk)
@@ -769,8 +789,10 @@ module whitethroat_tb;
                        ring_response.size()));
       ring_closing = 1'b0;
       if (ring_out_frame === 1'b1) begin
-        if (!ring_receiving)
+        if (!ring_receiving) begin
           ring_response_start = ring_cycles;
+          ring_response_time = ring_rise_time;
+        end
         ring_received.push_back(ring_out_data);
         ring_receiving = 1'b1;
         if (ring_expecting && ring_expected_length > 0 && ring_received.size() == ring_expected_length) begin
@@ -788,6 +810,9 @@ module whitethroat_tb;
         ring_in_frame = next[8];
         ring_in_data = next[7:0];
         ring_last_byte = ring_cycles + 1;
+        ring_last_byte_time = $realtime + RING_PERIOD / 2.0;
+        if (ring_transmit.size() == 0)
+          ring_requests_sent++;
       end else begin
         ring_in_frame = 1'b0;
         ring_in_data = 8'h00;
@@ -985,6 +1010,10 @@ module whitethroat_tb;
     end
   endtask
 
+  function automatic logic [31:0] status_value();
+    return {20'd0, REVISION, 4'(INTERVALS), 3'd0, 1'b1};
+  endfunction
+
   task automatic wait_init();
     logic [31:0] value;
     bit answered;
@@ -996,7 +1025,7 @@ module whitethroat_tb;
     end
     if (!value[0])
       fail("init sequencer never finished");
-    if (value !== {24'd0, 4'(INTERVALS), 3'd0, 1'b1})
+    if (value !== status_value())
       fail($sformatf("STATUS reads %08h", value));
     init_done = 1'b1;
   endtask
@@ -2041,11 +2070,12 @@ module whitethroat_tb;
     join_none
 
     // Registers and protocol. No run reaches the miss counts' saturation at 2^32 - 1, which takes 2^32 misses
-    // (about 6 s of core time at one descriptor every two cycles) and has no preset.
-    expect_register(8'h01, {24'd0, 4'(INTERVALS), 3'd0, 1'b1});
+    // (about 6 s of core time at one descriptor every two cycles) and has no preset, nor that of EVENT_STALLS,
+    // which takes 2^32 stall cycles (about 3 s).
+    expect_register(8'h01, status_value());
     expect_register(8'h02, 32'd0);
     expect_register(8'h03, 32'd0);
-    expect_register(8'h04, 32'd0);
+    expect_event_stalls("no stall while the flow streams", 0);
     expect_register(8'hFF, 32'd0);
     expect_register(8'h20, 32'd0);
     expect_register(8'h3E, 32'd0);
@@ -2448,7 +2478,11 @@ module whitethroat_tb;
     phase_segments = 10;
     phase_mode = MODE_RANDOM;
     fork
-      run_phases(12);
+      begin
+        run_phases(12);
+        phases_done = 1'b1;
+      end
+      stall_reads();
       begin : stalls
         tready_mode = 1;
         tready_percent = 50;
@@ -2478,6 +2512,241 @@ module whitethroat_tb;
     drain();
   endtask
 
+  // EVENT STALL COUNT
+  // The bench counts the stalls at the ports, N(k) being those of the core edges before edge k since the
+  // core reset. A read of EVENT_STALLS executes in a core cycle c after the ring edge that samples its
+  // address and before the one that drives its response, and returns N(c - 1) less N(c' - 1) of the read
+  // before it. The sum of the reads since the reset must therefore lie between N at the first and the last
+  // edge of that window, and it is exact when no stall falls between them.
+  longint stall_total = 0;                 // N of the edge ahead
+  longint stalls_before[STALL_HISTORY];    // N(k)
+  realtime stall_edge_time[STALL_HISTORY];
+  longint stall_read_sum = 0;              // sum of the reads since the reset
+  longint stall_window_first = 0;          // first and last core edge of the last read's window
+  longint stall_window_last = 0;
+  int stall_reads_checked = 0;
+  int stall_left = 0;                      // stall cycles still to make, one per edge with an event waiting
+  bit stall_to_read = 1'b0;                // stall until the last edge that a read must count
+  int stall_read_request = 0;
+  bit phases_done = 1'b0;
+
+  always @(posedge core_clk)
+    stall_edge_time[core_cycles % STALL_HISTORY] = $realtime;
+
+  function automatic void count_stall(bit ready);
+    if (!core_rst_n) begin
+      stall_total = 0;
+      stall_read_sum = 0;
+    end
+    stalls_before[core_cycles % STALL_HISTORY] = stall_total;
+    if (core_rst_n && evt_tvalid === 1'b1 && !ready)
+      stall_total++;
+  endfunction
+
+  function automatic longint stalls_at(longint edge_number);
+    return stalls_before[edge_number % STALL_HISTORY];
+  endfunction
+
+  task automatic read_event_stalls(output logic [31:0] value, output bit exact, output bit answered,
+                                   input bit immediate = 1'b0);
+    logic [7:0] request[$] = '{8'h04, REG_EVENT_STALLS};
+    longint first;
+    longint last;
+    longint low;
+    longint high;
+    longint sum;
+    value = '0;
+    exact = 1'b0;
+    ring_request(request, 5, answered, 0, immediate);
+    if (!answered)
+      return;
+    if (ring_response[0] != 8'h84)
+      fail($sformatf("READ_REG %02h answered %02h", REG_EVENT_STALLS, ring_response[0]));
+    value = {ring_response[1], ring_response[2], ring_response[3], ring_response[4]};
+
+    // edges after the one that sampled the address and before the one that drove the response; an edge at the
+    // same time as either counts as inside
+    first = core_cycles;
+    last = -1;
+    for (longint k = core_cycles - 1; k >= 0 && k > core_cycles - STALL_HISTORY + 2; k--) begin
+      realtime at = stall_edge_time[k % STALL_HISTORY];
+      if (last < 0 && at < ring_response_time + 0.0005)
+        last = k;
+      if (at <= ring_last_byte_time - 0.0005)
+        break;
+      first = k;
+    end
+    if (last < first || first < core_cycles - STALL_HISTORY + 3 || first < 1) begin
+      fail($sformatf("EVENT_STALLS read with no core edge in its window (%0d to %0d)", first, last));
+      return;
+    end
+    stall_window_first = first;
+    stall_window_last = last;
+    low = stalls_at(first - 1);
+    high = stalls_at(last - 1);
+    sum = stall_read_sum + longint'(value);
+    exact = low == high;
+    stall_reads_checked++;
+    if (sum < low || sum > high) begin
+      fail($sformatf("EVENT_STALLS reads %0d, the stalls since the last read allow %0d to %0d", value,
+                     low - stall_read_sum, high - stall_read_sum));
+      sum = low;
+    end
+    stall_read_sum = sum;
+  endtask
+
+  // A read that no stall meets, with the value that the case itself gives
+  task automatic expect_event_stalls(string name, longint expected, bit immediate = 1'b0);
+    logic [31:0] value;
+    bit exact;
+    bit answered;
+    read_event_stalls(value, exact, answered, immediate);
+    if (!answered)
+      fail($sformatf("%s: EVENT_STALLS read not answered", name));
+    else if (!exact)
+      fail($sformatf("%s: a stall met the read of EVENT_STALLS, so it is not exact", name));
+    else if (longint'(value) != expected)
+      fail($sformatf("%s: EVENT_STALLS reads %0d, expected %0d", name, value, expected));
+  endtask
+
+  // Reads 30 core cycles apart while the back-pressure run streams
+  task automatic stall_reads();
+    logic [31:0] value;
+    bit exact;
+    bit answered;
+    while (!phases_done) begin
+      wait_core(30);
+      read_event_stalls(value, exact, answered);
+    end
+  endtask
+
+  // Descriptors on both taps, so that events wait at the port
+  task automatic offer_burst(int count);
+    for (int i = 0; i < count; i++) begin
+      offer(0, next_segment(0, i % 8, MODE_CONTIGUOUS));
+      offer(1, next_segment(1, 8 + i % 8, MODE_CONTIGUOUS));
+    end
+    while (evt_tvalid !== 1'b1)
+      @(negedge core_clk);
+  endtask
+
+  task automatic stall_run(int length);
+    longint start = stall_total;
+    offer_burst(8);
+    stall_left = length;
+    while (stall_left > 0)
+      @(negedge core_clk);
+    if (stall_total - start != length)
+      fail($sformatf("a run of %0d stall cycles made %0d at the port", length, stall_total - start));
+  endtask
+
+  task automatic event_stall_cases();
+    int lengths[8] = '{1, 2, 3, 4, 9, 33, 256, 1031};
+    int pieces[4] = '{1, 5, 2, 1};
+    int streamed_reads = stall_reads_checked;
+    logic [31:0] values[5];
+    bit exact;
+    bit answered;
+    longint base;
+    longint sum;
+    longint last_counted;
+    string text;
+
+    // the reads while the taps streamed, closed by one after the drain
+    tready_mode = 0;
+    drain();
+    expect_event_stalls("after the back-pressure traffic", stall_total - stall_read_sum);
+    $display("event stalls: %0d reads as both taps streamed at full rate with random and long stalls, %0d stalls",
+             streamed_reads, stall_total);
+
+    // runs of known length, and separate runs in one read
+    text = "";
+    foreach (lengths[i]) begin
+      stall_run(lengths[i]);
+      drain();
+      expect_event_stalls($sformatf("run of %0d stalls", lengths[i]), lengths[i]);
+      if (i > 0)
+        text = {text, ", "};
+      text = {text, $sformatf("%0d", lengths[i])};
+    end
+    foreach (pieces[i]) begin
+      stall_run(pieces[i]);
+      wait_core(4);
+    end
+    drain();
+    expect_event_stalls("runs of 1, 5, 2 and 1 stalls", 9);
+    $display("event stalls: runs of %s stall cycles, and of 1, 5, 2 and 1 apart, each read exactly", text);
+
+    // A run that ends on the last edge that the read must count: the edge two before the first edge after
+    // the ring edge that samples the address
+    offer_burst(8);
+    base = stall_total;
+    tready_mode = 2;
+    wait_core(20);
+    stall_read_request = ring_requests_sent + 1;
+    stall_to_read = 1'b1;
+    tready_mode = 0;
+    read_event_stalls(values[0], exact, answered);
+    stall_to_read = 1'b0;
+    last_counted = stall_window_first - 2;
+    if (!answered || !exact)
+      fail("a run ending two edges before the read's window left the read inexact");
+    else if (stalls_at(last_counted + 1) - stalls_at(last_counted) != 1
+             || stalls_at(stall_window_first) != stalls_at(last_counted + 1))
+      fail("the run did not end on the last edge that the read must count");
+    else if (longint'(values[0]) != stall_total - base)
+      fail($sformatf("a run of %0d stalls up to the read's last counted edge reads %0d", stall_total - base,
+                     values[0]));
+    drain();
+    expect_event_stalls("the read after the trailing run", 0);
+    $display("event stalls: a run of %0d ending two core edges before the read's window, read exactly", values[0]);
+
+    // back-to-back reads with no stall, then four while the port stalls in every cycle, each stall counted
+    // once whether it falls in the cycle of a clearing read or not
+    expect_event_stalls("first of two back-to-back reads", 0);
+    expect_event_stalls("second of two back-to-back reads", 0, 1'b1);
+    offer_burst(8);
+    base = stall_total;
+    tready_mode = 2;
+    wait_core(10);
+    for (int i = 0; i < 4; i++) begin
+      read_event_stalls(values[i], exact, answered, i > 0);
+      if (!answered)
+        fail("EVENT_STALLS read during a stall not answered");
+    end
+    tready_mode = 0;
+    drain();
+    read_event_stalls(values[4], exact, answered);
+    sum = 0;
+    foreach (values[i])
+      sum += longint'(values[i]);
+    if (!exact || sum != stall_total - base)
+      fail($sformatf("five reads across a stall of %0d cycles add up to %0d", stall_total - base, sum));
+    $display("event stalls: back-to-back reads in a stall of %0d cycles gave %0d, %0d, %0d and %0d, then %0d",
+             stall_total - base, values[0], values[1], values[2], values[3], values[4]);
+
+    // core_rst_n in mid-count, while the port stalls, clears the count, which then counts again. The first
+    // descriptors after the release go to flows of each tap's own, as in the bursts.
+    stall_run(40);
+    offer_burst(8);
+    tready_mode = 2;
+    wait_core(10);
+    background_first = '{0, 8};
+    fork
+      pulse_core_reset(36.0, 0, 16);
+      begin
+        wait_core(3);
+        tready_mode = 0;
+      end
+    join
+    drain();
+    expect_event_stalls("first read after a core reset in mid-count", 0);
+    stall_run(25);
+    drain();
+    expect_event_stalls("run of 25 stalls after the core reset", 25);
+    $display("event stalls: 0 after a core reset in mid-count, then a run of 25 read exactly");
+  endtask
+
   // RESET TESTS
   bit background_on = 1'b0;
   int background_first[TAPS] = '{0, 0};
@@ -2738,6 +3007,15 @@ module whitethroat_tb;
           drain();
         end
       end
+      "ring": begin
+        // Address 0x04 holds EVENT_STALLS now, so unused addresses are read at 0x05 and 0x1F. They are read
+        // here because one more read during the run would move its traffic.
+        expect_register(8'h05, 32'd0);
+        expect_register(8'h1F, 32'd0);
+      end
+      "backpressure": begin
+        event_stall_cases();
+      end
       "loss_split": begin
         if (INTERVALS != 2) begin
           int flow = new_flow(32'h0);
