`timescale 1ns/1ps
// Self-checking testbench of the correlator against the reference model.

// LEVEL UNDER TEST
`ifndef TLC_DUT
`define TLC_DUT whitethroat
`endif
`ifndef TLC_INTERVALS
`define TLC_INTERVALS 4
`endif

module whitethroat_tb;
  import tlc_ref_model::*;
  import tlc_ref_model_check::*;
  import tlc_flow_placer_pkg::*;

  localparam int INTERVALS = `TLC_INTERVALS;
  localparam real TAP_PERIOD = 1.111;
  localparam real RING_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int TAPS = 2;

  // Ready falls within 4 tap edges of a reset, the event output clears within 5 core edges and the ring
  // output within 4 ring edges (synchronizer plus a metastable first stage plus the clearing edge).
  localparam int READY_FALL_EDGES = 4;
  localparam int READY_RISE_EDGES = 4;
  localparam int EVENT_CLEAR_EDGES = 5;
  localparam int RING_CLEAR_EDGES = 4;
  localparam int RING_RESPONSE_CYCLES = 16;

  // An event leaves 13 core cycles after its FIFO read when nothing holds it up. The read is seen at the ports
  // only through the write pointer: its Gray copy changes one tap edge after the transfer, and the read can
  // be on the third core edge after the first one that samples it, or one edge later for the tap's parity.
  localparam int PIPELINE_CYCLES = 13;
  localparam int SYNC_READ_EDGES = 3;

  // REGISTERS OF RELEASE 1.3
  localparam logic [3:0] REVISION = 4'd1;  // STATUS[11:8]
  localparam logic [7:0] REG_EVENT_STALLS = 8'h04;
  localparam int STALL_HISTORY = 1024;      // core edges kept for the read window

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.709;
  int errors = 0;
  int trace_slot = -1;
  int error_lines = 40;
  logic [31:0] readback;
  bit answered_dummy;
  int ring_first_dropped = 0;
  string first_error = "";
  longint core_cycles = 0;
  longint ring_cycles = 0;

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= error_lines)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic tapa_clk = 1'b0;
  logic tapb_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tapa_rst_n = 1'b0;
  logic tapb_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  real tap_phase[TAPS] = '{0.0, 0.0};

  function automatic real rounded_half(real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = rounded_half(core_period);
    #(core_period - high);
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #0.1;
    #(tap_phase[0]);
    forever begin
      tapa_clk = 1'b1;
      #(rounded_half(TAP_PERIOD));
      tapa_clk = 1'b0;
      #(TAP_PERIOD - rounded_half(TAP_PERIOD));
    end
  end

  initial begin
    #0.1;
    #(tap_phase[1]);
    forever begin
      tapb_clk = 1'b1;
      #(rounded_half(TAP_PERIOD));
      tapb_clk = 1'b0;
      #(TAP_PERIOD - rounded_half(TAP_PERIOD));
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  realtime core_edge_time[64];

  always @(posedge core_clk) begin
    core_edge_time[core_cycles % 64] = $realtime;
    core_cycles <= core_cycles + 1;
  end

  always @(posedge ring_clk)
    ring_cycles <= ring_cycles + 1;

  // DESIGN
  // A macro clock pin inverted against its domain is not seen from the ports. Without delays the macro then
  // samples its registered inputs half a cycle early and its read data still arrive in time, and the bench may
  // not bind a check into the macros.
  logic tap_valid[TAPS] = '{1'b0, 1'b0};
  logic [191:0] tap_desc[TAPS] = '{192'd0, 192'd0};
  wire tapa_ready;
  wire tapb_ready;
  logic evt_tready = 1'b1;
  wire evt_tvalid;
  wire [127:0] evt_tdata;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  `TLC_DUT dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tapa_clk       (tapa_clk),
    .tapa_rst_n     (tapa_rst_n),
    .tapa_valid     (tap_valid[0]),
    .tapa_ready     (tapa_ready),
    .tapa_desc      (tap_desc[0]),
    .tapb_clk       (tapb_clk),
    .tapb_rst_n     (tapb_rst_n),
    .tapb_valid     (tap_valid[1]),
    .tapb_ready     (tapb_ready),
    .tapb_desc      (tap_desc[1]),
    .evt_tvalid     (evt_tvalid),
    .evt_tready     (evt_tready),
    .evt_tdata      (evt_tdata),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // MODEL AND HOST STATE
  tlc_model model;
  tlc_flow_placer placer;

  localparam int MAX_FLOWS = 1100;
  logic [103:0] flow_tuple[MAX_FLOWS];
  logic [9:0] flow_slot[MAX_FLOWS];
  int flow_total = 0;

  typedef struct {
    descriptor_t desc;
    int index;                             // acceptance number on its tap
    bit maybe;                             // may be dropped by a reset
    bit quiet;                             // nothing else in flight when accepted
    int phase;
    realtime accepted_at;
  } sent_t;

  typedef struct {
    descriptor_t desc;
    int phase;
  } offer_t;

  typedef struct {
    int way;
    int index;
    logic [63:0] entry;
    bit load;
    int bound[TAPS];                       // acceptances before the response
    bit bound_set;
  } pending_write_t;

  typedef struct {
    bit miss_register;
    int tap;
    logic [9:0] slot;
    longint low;                           // hits or misses already counted at the request
    logic [63:0] value;
    int bound[TAPS];
    bit bound_set;
  } pending_read_t;

  offer_t offer_queue[TAPS][$];
  sent_t in_flight[TAPS][$];
  pending_write_t pending_writes[$];
  pending_read_t pending_reads[$];

  int accepted_count[TAPS] = '{0, 0};
  int event_count[TAPS] = '{0, 0};
  int hit_count[TAPS] = '{0, 0};
  int dropped_count[TAPS] = '{0, 0};
  bit skipped_maybe[TAPS] = '{1'b0, 1'b0};
  bit watch_successor[TAPS] = '{1'b0, 1'b0};
  logic [9:0] watch_slot = '0;
  int successor_seen[TAPS] = '{0, 0};
  int four_apart_seen[TAPS] = '{0, 0};
  int class_count[4] = '{0, 0, 0, 0};
  int holes_seen = 0;
  int between_seen = 0;
  int quiet_checked = 0;
  realtime latency_max = 0.0;
  realtime latency_min = 1.0e9;
  logic [127:0] last_event[TAPS];
  realtime last_event_time[TAPS] = '{0.0, 0.0};
  realtime previous_event_time[TAPS] = '{0.0, 0.0};
  longint miss_base[TAPS] = '{0, 0};
  longint popped_hits[TAPS][FLOWS];
  int phase_left[TAPS][int];
  int unsigned timestamp_next[TAPS] = '{0, 0};

  // TAP LINKS
  int tap_spacing[TAPS] = '{0, 0};         // idle tap cycles after each transfer
  int idle_left[TAPS] = '{0, 0};
  realtime tap_rise_time[TAPS] = '{0.0, 0.0};
  bit init_done = 1'b0;
  bit tap_taken[TAPS] = '{1'b0, 1'b0};
  bit tap_hold[TAPS] = '{1'b0, 1'b0};
  bit first_offer[TAPS] = '{1'b0, 1'b0};
  descriptor_t first_offer_desc[TAPS];
  int tap_offer_phase[TAPS] = '{-1, -1};
  bit maybe_window[TAPS] = '{1'b0, 1'b0};
  int reset_edges[TAPS] = '{0, 0};
  int release_edges[TAPS] = '{-1, -1};
  bit measure_window = 1'b0;
  int starved[TAPS] = '{0, 0};
  int ready_low_seen[TAPS] = '{0, 0};
  bit ring_active = 1'b0;
  realtime tready_low_at = 0.0;

  function automatic bit fifo_reset_request(int tap);
    return !core_rst_n || (tap == 0 ? !tapa_rst_n : !tapb_rst_n);
  endfunction

  function automatic bit tap_ready(int tap);
    return (tap == 0) ? tapa_ready : tapb_ready;
  endfunction

  // Values driven at a falling edge are what the next rising edge samples, and ready (a register) is already
  // the value of that edge, so a transfer is known here.
  function automatic void tap_edge(int tap);
    logic ready = tap_ready(tap);
    if (scan_mode)
      return;
    if (ready !== 1'b0 && ready !== 1'b1 && core_cycles > 0 && !fifo_reset_request(tap))
      fail($sformatf("tap %0d ready is unknown", tap));
    if (fifo_reset_request(tap) && reset_edges[tap] >= READY_FALL_EDGES && ready === 1'b1)
      fail($sformatf("tap %0d ready high %0d edges into a FIFO reset", tap, reset_edges[tap]));
    if (release_edges[tap] >= READY_RISE_EDGES && ready !== 1'b1) begin
      fail($sformatf("tap %0d ready still low %0d edges after the reset ended", tap, release_edges[tap]));
      release_edges[tap] = -1;
    end
    if (ready === 1'b1)
      release_edges[tap] = -1;
    if (ready !== 1'b1) begin
      ready_low_seen[tap]++;
      if (fifo_reset_request(tap))
        maybe_window[tap] = 1'b0;
    end

    if (tap_taken[tap]) begin
      tap_valid[tap] = 1'b0;
      tap_taken[tap] = 1'b0;
      idle_left[tap] = tap_spacing[tap];
    end
    if (first_offer[tap]) begin
      first_offer[tap] = 1'b0;
      if (tap_valid[tap])
        offer_queue[tap].push_front('{desc: tap_desc[tap], phase: tap_offer_phase[tap]});
      tap_desc[tap] = first_offer_desc[tap];
      tap_offer_phase[tap] = -1;
      tap_valid[tap] = 1'b1;
    end
    if (tap_hold[tap] && tap_valid[tap]) begin
      offer_queue[tap].push_front('{desc: tap_desc[tap], phase: tap_offer_phase[tap]});
      tap_valid[tap] = 1'b0;
    end
    if (idle_left[tap] > 0) begin
      idle_left[tap]--;
    end else if (!tap_valid[tap] && !tap_hold[tap] && offer_queue[tap].size() > 0) begin
      offer_t offer = offer_queue[tap].pop_front();
      tap_desc[tap] = offer.desc;
      tap_offer_phase[tap] = offer.phase;
      tap_valid[tap] = 1'b1;
    end
    if (measure_window && !tap_valid[tap])
      starved[tap]++;

    if (tap_valid[tap] && ready === 1'b1) begin
      sent_t sent;
      sent.desc = tap_desc[tap];
      sent.index = accepted_count[tap];
      sent.maybe = maybe_window[tap] || fifo_reset_request(tap);
      sent.quiet = in_flight[0].size() == 0 && in_flight[1].size() == 0 && !ring_active && evt_tready
                   && core_rst_n && tapa_rst_n && tapb_rst_n && ring_rst_n && init_done;
      sent.phase = tap_offer_phase[tap];
      sent.accepted_at = tap_rise_time[tap] + TAP_PERIOD;
      in_flight[tap].push_back(sent);
      accepted_count[tap]++;
      tap_taken[tap] = 1'b1;
    end
  endfunction

  always @(negedge tapa_clk)
    tap_edge(0);

  always @(negedge tapb_clk)
    tap_edge(1);

  always @(posedge tapa_clk) begin
    tap_rise_time[0] = $realtime;
    reset_edges[0] <= fifo_reset_request(0) ? reset_edges[0] + 1 : 0;
    if (release_edges[0] >= 0)
      release_edges[0] <= release_edges[0] + 1;
  end

  always @(posedge tapb_clk) begin
    tap_rise_time[1] = $realtime;
    reset_edges[1] <= fifo_reset_request(1) ? reset_edges[1] + 1 : 0;
    if (release_edges[1] >= 0)
      release_edges[1] <= release_edges[1] + 1;
  end

  function automatic void offer(int tap, descriptor_t desc, int phase = -1);
    offer_queue[tap].push_back('{desc: desc, phase: phase});
    if (phase >= 0) begin
      if (!phase_left[tap].exists(phase))
        phase_left[tap][phase] = 0;
      phase_left[tap][phase] = phase_left[tap][phase] + 1;
    end
  endfunction

  // EVENT SINK AND SCOREBOARD
  int tready_mode = 0;                     // 0 always, 1 random, 2 held low
  int tready_percent = 50;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [127:0] previous_data = '0;
  int core_reset_edges = 0;

  always @(posedge core_clk)
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;

  function automatic void settle_phase(int tap, int phase);
    if (phase >= 0 && phase_left[tap].exists(phase))
      phase_left[tap][phase] = phase_left[tap][phase] - 1;
  endfunction

  function automatic bit older_in_flight(int tap, int bound);
    return in_flight[tap].size() > 0 && in_flight[tap][0].index < bound;
  endfunction

  function automatic void commit_write();
    pending_write_t write = pending_writes.pop_front();
    model.write_entry(write.way, write.index, write.entry);
    if (write.load)
      model.clear_slot(write.entry[62:53]);
  endfunction

  function automatic longint hits_total(int tap, logic [9:0] slot);
    return popped_hits[tap][slot] + longint'(model.hits_since_read(tap[0], slot));
  endfunction

  // Reads and writes of the ring take effect at one point of the issue order, known once every descriptor
  // accepted before the response has produced its event.
  function automatic void settle_ring();
    while (pending_writes.size() > 0 && pending_writes[0].bound_set
           && !older_in_flight(0, pending_writes[0].bound[0]) && !older_in_flight(1, pending_writes[0].bound[1]))
      commit_write();
    while (pending_reads.size() > 0 && pending_reads[0].bound_set
           && !older_in_flight(pending_reads[0].tap, pending_reads[0].bound[pending_reads[0].tap])) begin
      pending_read_t read = pending_reads.pop_front();
      if (read.miss_register) begin
        longint high = longint'(model.misses[read.tap]);
        longint total = miss_base[read.tap] + longint'(read.value[31:0]);
        if (total < read.low || total > high)
          fail($sformatf("MISS_%s read %0d, the model allows %0d to %0d", read.tap ? "B" : "A", read.value[31:0],
                         read.low - miss_base[read.tap], high - miss_base[read.tap]));
        else
          miss_base[read.tap] = total;
      end else begin
        int low = int'(read.low - popped_hits[read.tap][read.slot]);
        int high = model.hits_since_read(read.tap[0], read.slot);
        int position = -1;
        if (low < 0)
          low = 0;
        for (int candidate = low; candidate <= high && position < 0; candidate++)
          if (model.counter_at(read.tap[0], read.slot, candidate) == read.value)
            position = candidate;
        if (position < 0)
          fail($sformatf("READ_COUNTERS tap %0d slot %0d gave %016h, the model has %016h to %016h", read.tap,
                         read.slot, read.value, model.counter_at(read.tap[0], read.slot, low),
                         model.counter_at(read.tap[0], read.slot, high)));
        else begin
          model.counter_read(read.tap[0], read.slot, position);
          popped_hits[read.tap][read.slot] += position;
        end
      end
    end
  endfunction

  function automatic void take_event(logic [127:0] word, realtime at);
    int tap = int'(word[98]);
    sent_t sent;
    logic [127:0] expected;
    logic [103:0] tuple;
    logic hit_old;
    logic hit_new;
    logic [9:0] slot_old;
    logic [9:0] slot_new;

    while (in_flight[tap].size() > 0 && in_flight[tap][0].desc.timestamp != word[31:0] && in_flight[tap][0].maybe) begin
      settle_phase(tap, in_flight[tap][0].phase);
      void'(in_flight[tap].pop_front());
      dropped_count[tap]++;
      skipped_maybe[tap] = 1'b1;
    end
    if (in_flight[tap].size() == 0 || in_flight[tap][0].desc.timestamp != word[31:0]) begin
      int found = -1;
      foreach (in_flight[tap][i])
        if (found < 0 && in_flight[tap][i].desc.timestamp == word[31:0])
          found = i;
      if (found < 0) begin
        fail($sformatf("event %032h matches no descriptor in flight on tap %0d", word, tap));
        return;
      end
      fail($sformatf("tap %0d event for timestamp %08h overtook %0d earlier descriptors", tap, word[31:0], found));
      for (int i = 0; i < found; i++) begin
        settle_phase(tap, in_flight[tap][0].phase);
        void'(in_flight[tap].pop_front());
      end
    end
    sent = in_flight[tap].pop_front();
    settle_phase(tap, sent.phase);
    event_count[tap]++;
    if (sent.maybe && skipped_maybe[tap])
      fail($sformatf("tap %0d descriptor %08h left after an earlier one of the same reset was dropped", tap,
                     sent.desc.timestamp));
    if (!sent.maybe)
      skipped_maybe[tap] = 1'b0;

    // a pending table write shows where it took effect when the two tables disagree
    tuple = tuple_of(sent.desc);
    if (pending_writes.size() > 0) begin
      model.lookup(tuple, hit_old, slot_old);
      model.lookup_with(tuple, pending_writes[0].way, pending_writes[0].index, pending_writes[0].entry,
                        hit_new, slot_new);
      if ({hit_old, slot_old} != {hit_new, slot_new} && word[99] == hit_new && (!hit_new || word[97:88] == slot_new)) begin
        if (pending_writes[0].load) begin
          watch_successor = '{1'b1, 1'b1};
          watch_slot = pending_writes[0].entry[62:53];
        end
        commit_write();
      end
    end

    expected = model.process(tap[0], sent.desc);
    if (trace_slot >= 0 && expected[99] && int'(expected[97:88]) == trace_slot)
      $display("TRACE tap %0d [%08h,+%0d) class %0d lost %0d between %0d:%s", tap, sent.desc.seq_number,
               sent.desc.length, expected[101:100], expected[104:102], expected[107:105],
               model.lists[tap][trace_slot].image());
    if (expected[99] && model.lists[tap][expected[97:88]].broken() != "")
      fail($sformatf("tap %0d slot %0d: the update rule left a broken list (%s):%s", tap, expected[97:88],
                     model.lists[tap][expected[97:88]].broken(), model.lists[tap][expected[97:88]].image()));
    if (word !== expected) begin
      logic hit;
      logic [9:0] slot;
      model.lookup(tuple, hit, slot);
      fail($sformatf("tap %0d event %032h, expected %032h (slot %0d, list%s)", tap, word, expected, slot,
                     hit ? model.lists[tap][slot].image() : " none"));
    end
    // DR-5 the first event of each tap after a flow load, issued two cycles after the clear on that tap
    if (watch_successor[tap]) begin
      watch_successor[tap] = 1'b0;
      if (word[99] && word[97:88] == watch_slot && at - last_event_time[tap] > 3.5 * core_period
          && at - last_event_time[tap] < 4.5 * core_period)
        successor_seen[tap]++;
    end
    if (word[99] && last_event[tap][99] && word[97:88] == last_event[tap][97:88]
        && at - last_event_time[tap] > 3.5 * core_period && at - last_event_time[tap] < 4.5 * core_period)
      four_apart_seen[tap]++;
    last_event[tap] = word;
    previous_event_time[tap] = last_event_time[tap];
    last_event_time[tap] = at;
    if (word[99]) begin
      hit_count[tap]++;
      class_count[word[101:100]]++;
      holes_seen += int'(word[104:102]);
      between_seen += int'(word[107:105]);
    end

    // departure 13 cycles after the FIFO read when nothing else was in flight
    if (sent.quiet && tready_low_at < sent.accepted_at) begin
      realtime latency = at - sent.accepted_at;
      longint departure = core_cycles;
      longint sampled = departure;
      longint read_edge = departure - PIPELINE_CYCLES;
      while (sampled > departure - 40 && core_edge_time[(sampled - 1) % 64] > sent.accepted_at + TAP_PERIOD + 0.0005)
        sampled--;
      quiet_checked++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      assert (read_edge >= sampled + SYNC_READ_EDGES && read_edge <= sampled + SYNC_READ_EDGES + 1)
      else fail($sformatf("tap %0d event left %0d core edges after its write pointer was first sampled, %0d or %0d expected",
                          tap, departure - sampled, SYNC_READ_EDGES + PIPELINE_CYCLES,
                          SYNC_READ_EDGES + PIPELINE_CYCLES + 1));
    end
    settle_ring();
  endfunction

  function automatic void event_edge();
    bit ready_next;
    if (!core_rst_n && core_reset_edges >= EVENT_CLEAR_EDGES && evt_tvalid !== 1'b0)
      fail($sformatf("evt_tvalid high %0d edges into a core reset", core_reset_edges));
    if (core_rst_n && core_cycles > 8 && evt_tvalid !== 1'b0 && evt_tvalid !== 1'b1)
      fail("evt_tvalid is unknown");

    // held until taken, except across a core reset
    if (previous_valid && !previous_ready && core_rst_n && core_reset_edges == 0) begin
      if (evt_tvalid !== 1'b1)
        fail("evt_tvalid fell before the event was taken");
      else if (evt_tdata !== previous_data)
        fail($sformatf("evt_tdata changed from %032h to %032h before it was taken", previous_data, evt_tdata));
    end

    case (tready_mode)
      0: ready_next = 1'b1;
      1: ready_next = chance(tready_percent);
      default: ready_next = 1'b0;
    endcase
    if (stall_left > 0 && evt_tvalid === 1'b1) begin
      ready_next = 1'b0;
      stall_left--;
    end
    if (stall_to_read) begin
      if (ring_requests_sent < stall_read_request
          || core_rise_time + 2.0 * core_period < ring_last_byte_time - 0.00025)
        ready_next = 1'b0;
      else
        stall_to_read = 1'b0;
    end
    evt_tready = ready_next;
    if (!ready_next)
      tready_low_at = $realtime;
    count_stall(ready_next);

    previous_valid = (evt_tvalid === 1'b1);
    previous_ready = ready_next;
    previous_data = evt_tdata;
    if (evt_tvalid === 1'b1 && ready_next && powered_up)
      take_event(evt_tdata, $realtime + core_period / 2.0);
    else
      settle_ring();
  endfunction

  always @(negedge core_clk)
    event_edge();

  // REGISTERED OUTPUTS
  // R2-3: every output changes only with an edge of its own clock, so no reset reaches a
  // port except through a register, and the scan outputs stay at 0 in func.
  realtime ring_rise_time = 0.0;
  realtime core_rise_time = 0.0;

  always @(posedge ring_clk)
    ring_rise_time = $realtime;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  function automatic void registered_output(string name, realtime edge_at);
    if (scan_mode)
      edge_at = scan_rise_time;
    if ($realtime > 0.0 && $realtime != edge_at)
      fail($sformatf("%s changed %0.3f ns after its clock edge", name, $realtime - edge_at));
  endfunction

  always @(tapa_ready)
    registered_output("tapa_ready", tap_rise_time[0]);

  always @(tapb_ready)
    registered_output("tapb_ready", tap_rise_time[1]);

  always @(evt_tvalid or evt_tdata)
    registered_output("evt_tvalid or evt_tdata", core_rise_time);

  always @(ring_out_frame or ring_out_data)
    registered_output("ring_out_frame or ring_out_data", ring_rise_time);

  realtime scan_rise_time = 0.0;

  always @(posedge scan_clk)
    scan_rise_time = $realtime;

  always @(scan_out)
    if ($realtime > 0.0 && !scan_mode && scan_out !== '0)
      fail($sformatf("scan_out is %04h in func", scan_out));

  // RESET EFFECTS ON THE SCOREBOARD
  bit powered_up = 1'b0;
  bit ring_reset_seen = 1'b0;

  function automatic void mark_in_flight(int tap);
    foreach (in_flight[tap][i])
      in_flight[tap][i].maybe = 1'b1;
    maybe_window[tap] = 1'b1;
  endfunction

  function automatic void purge_maybe(int tap, realtime older_than = 1.0e12);
    while (in_flight[tap].size() > 0 && in_flight[tap][0].maybe && in_flight[tap][0].accepted_at < older_than) begin
      settle_phase(tap, in_flight[tap][0].phase);
      void'(in_flight[tap].pop_front());
      dropped_count[tap]++;
    end
    skipped_maybe[tap] = 1'b0;
  endfunction

  always @(negedge tapa_rst_n)
    if (core_cycles > 0)
      mark_in_flight(0);

  always @(negedge tapb_rst_n)
    if (core_cycles > 0)
      mark_in_flight(1);

  always @(posedge tapa_rst_n)
    if (core_rst_n)
      release_edges[0] = 0;

  always @(posedge tapb_rst_n)
    if (core_rst_n)
      release_edges[1] = 0;

  always @(negedge core_rst_n) begin
    if (core_cycles > 0) begin
      mark_in_flight(0);
      mark_in_flight(1);
    end
    init_done = 1'b0;
    ring_reset_seen = 1'b1;
  end

  // The pipeline and queue are gone by now, so the model starts again from the init sequencer's zeros
  always @(posedge core_rst_n) begin
    powered_up = 1'b1;
    purge_maybe(0);
    purge_maybe(1);
    pending_writes.delete();
    pending_reads.delete();
    model.reset();
    placer.clear();
    miss_base = '{0, 0};
    foreach (popped_hits[tap, slot])
      popped_hits[tap][slot] = 0;
    if (tapa_rst_n)
      release_edges[0] = 0;
    if (tapb_rst_n)
      release_edges[1] = 0;
  end

  always @(negedge ring_rst_n)
    ring_reset_seen = 1'b1;

  // Descriptors accepted up to the fall of ready and still waiting a while after the reset ended were
  // dropped with the FIFO
  task automatic forget_dropped(int tap, realtime asserted_at);
    repeat (300)
      @(posedge core_clk);
    purge_maybe(tap, asserted_at + (READY_FALL_EDGES + 1) * TAP_PERIOD);
  endtask

  // RING HOST
  logic [8:0] ring_transmit[$];           // frame flag and byte
  logic [7:0] ring_received[$];
  bit ring_receiving = 1'b0;
  bit ring_expecting = 1'b0;
  int ring_expected_length = 0;           // 0 when the response ends only with its flag
  bit ring_closing = 1'b0;
  int ring_responses = 0;
  longint ring_response_start = 0;
  logic [7:0] ring_response[$];
  int ring_reset_edges = 0;
  int ring_idle_edges = 0;
  longint ring_last_byte = 0;
  realtime ring_last_byte_time = 0.0;     // ring edge that samples the last request byte
  realtime ring_response_time = 0.0;      // ring edge that drives the first response byte
  int ring_requests_sent = 0;
  event ring_tick;

  always @(posedge ring_clk)
    ring_reset_edges <= (ring_rst_n && core_rst_n) ? 0 : ring_reset_edges + 1;

  function automatic void complete_response();
    if (!ring_expecting)
      fail($sformatf("ring response %0d bytes, opcode %02h, with no request outstanding", ring_received.size(),
                     ring_received[0]));
    ring_response = ring_received;
    ring_received.delete();
    ring_receiving = 1'b0;
    ring_responses++;
    ring_expecting = 1'b0;
  endfunction

  // A response of a known length is complete at its last byte, so the next request can start in the cycle
  // after it, as the ring allows. The flag must then be low.
  function automatic void ring_edge();
    if (scan_mode) begin
      ->ring_tick;
      return;
    end
    if (ring_reset_edges >= RING_CLEAR_EDGES && ring_out_frame !== 1'b0)
      fail($sformatf("ring_out_frame high %0d edges into a ring reset", ring_reset_edges));
    if (powered_up) begin
      if (ring_closing && ring_out_frame === 1'b1)
        fail($sformatf("ring response to opcode %02h is longer than %0d bytes", ring_response[0],
                       ring_response.size()));
      ring_closing = 1'b0;
      if (ring_out_frame === 1'b1) begin
        if (!ring_receiving) begin
          ring_response_start = ring_cycles;
          ring_response_time = ring_rise_time;
        end
        ring_received.push_back(ring_out_data);
        ring_receiving = 1'b1;
        if (ring_expecting && ring_expected_length > 0 && ring_received.size() == ring_expected_length) begin
          complete_response();
          ring_closing = 1'b1;
        end
      end else if (ring_receiving && (ring_reset_edges > 0 || !ring_rst_n || !core_rst_n)) begin
        ring_receiving = 1'b0;
        ring_received.delete();
      end else if (ring_receiving) begin
        complete_response();
      end
      if (ring_transmit.size() > 0) begin
        logic [8:0] next = ring_transmit.pop_front();
        ring_in_frame = next[8];
        ring_in_data = next[7:0];
        ring_last_byte = ring_cycles + 1;
        ring_last_byte_time = $realtime + RING_PERIOD / 2.0;
        if (ring_transmit.size() == 0)
          ring_requests_sent++;
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
      end
      ring_idle_edges = ring_in_frame ? 0 : ring_idle_edges + 1;
    end
    ->ring_tick;
  endfunction

  always @(negedge ring_clk)
    ring_edge();

  // Send one request and wait for its response; answered stays 0 when none came
  task automatic ring_request(input logic [7:0] request[$], input int response_length, output bit answered,
                              input int wait_cycles = 0, input bit immediate = 1'b0);
    int responses_before;
    longint last_byte;
    int limit;
    answered = 1'b0;
    while (ring_active)
      @(ring_tick);
    ring_active = 1'b1;
    if (!immediate && ring_idle_edges == 0)
      @(ring_tick);
    ring_reset_seen = 1'b0;
    responses_before = ring_responses;
    ring_expected_length = response_length;
    foreach (request[i])
      ring_transmit.push_back({1'b1, request[i]});
    while (ring_transmit.size() > 0)
      @(ring_tick);
    last_byte = ring_last_byte;
    ring_expecting = 1'b1;
    limit = (wait_cycles > 0) ? wait_cycles : (init_done ? RING_RESPONSE_CYCLES + 2 : 2000);
    for (int cycle = 0; cycle < limit && ring_responses == responses_before && !ring_reset_seen; cycle++)
      @(ring_tick);
    while (ring_receiving && !ring_reset_seen)
      @(ring_tick);
    if (ring_reset_seen) begin
      ring_expecting = 1'b0;
    end else if (ring_responses != responses_before) begin
      answered = 1'b1;
      if (ring_response.size() != response_length)
        fail($sformatf("ring response to opcode %02h has %0d bytes, expected %0d", request[0],
                       ring_response.size(), response_length));
      if (init_done && wait_cycles == 0 && ring_response_start - last_byte > RING_RESPONSE_CYCLES)
        fail($sformatf("ring response to opcode %02h began %0d cycles after the request", request[0],
                       ring_response_start - last_byte));
    end else if (wait_cycles == 0) begin
      fail($sformatf("no ring response to opcode %02h", request[0]));
    end
    if (!answered)
      ring_expecting = 1'b0;
    ring_expected_length = 0;
    ring_active = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output bit answered);
    logic [7:0] request[$] = '{8'h04, address};
    bit miss_read = (address == 8'h02 || address == 8'h03);
    pending_read_t read;
    if (miss_read) begin
      read.miss_register = 1'b1;
      read.tap = (address == 8'h03);
      read.slot = '0;
      read.low = longint'(model.misses[read.tap]);
      read.bound_set = 1'b0;
    end
    ring_request(request, 5, answered);
    value = '0;
    if (answered) begin
      if (ring_response[0] != 8'h84)
        fail($sformatf("READ_REG %02h answered %02h", address, ring_response[0]));
      value = {ring_response[1], ring_response[2], ring_response[3], ring_response[4]};
      if (miss_read) begin
        read.value = {32'd0, value};
        read.bound = accepted_count;
        read.bound_set = 1'b1;
        pending_reads.push_back(read);
        settle_ring();
      end
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    bit answered;
    read_register(address, value, answered);
    if (answered && value !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  // The read takes effect between the request and the response, so the model's position is found later
  task automatic read_counters(int tap, logic [9:0] slot, output logic [63:0] value, output bit answered);
    logic [7:0] request[$] = '{8'h03, {tap[0], 5'd0, slot[9:8]}, slot[7:0]};
    pending_read_t read;
    read.miss_register = 1'b0;
    read.tap = tap;
    read.slot = slot;
    read.low = hits_total(tap, slot);
    read.bound_set = 1'b0;
    ring_request(request, 9, answered);
    value = '0;
    if (answered) begin
      if (ring_response[0] != 8'h83)
        fail($sformatf("READ_COUNTERS answered %02h", ring_response[0]));
      for (int i = 1; i <= 8; i++)
        value = {value[55:0], ring_response[i]};
      read.value = value;
      read.bound = accepted_count;
      read.bound_set = 1'b1;
      pending_reads.push_back(read);
      settle_ring();
    end
  endtask

  task automatic check_counters(int tap, logic [9:0] slot);
    logic [63:0] value;
    bit answered;
    read_counters(tap, slot, value, answered);
  endtask

  function automatic logic [79:0] entry_field(table_write_t write);
    return {write.way[2:0], write.index[6:0], write.valid, write.slot, write.tag, 6'd0};
  endfunction

  // One table write; the host waits until the model has placed it in the issue order
  task automatic table_request(table_write_t write, output bit answered);
    logic [79:0] field = entry_field(write);
    logic [7:0] request[$];
    pending_write_t pending;
    logic [7:0] opcode = {3'd0, write.overflow, 2'd0, write.load, !write.load};
    string name = write.overflow ? (write.load ? "LOAD_OVERFLOW" : "WRITE_OVERFLOW")
                                 : (write.load ? "LOAD_FLOW" : "WRITE_ENTRY");
    request.push_back(opcode);
    for (int i = 9; i >= 0; i--)
      request.push_back(field[8*i +: 8]);
    pending.way = write.overflow ? WAYS + write.way : write.way;
    pending.index = write.index;
    pending.entry = table_entry(write.valid, write.slot, write.tag);
    pending.load = write.load;
    pending.bound_set = 1'b0;
    pending_writes.push_back(pending);
    ring_request(request, 1, answered);
    if (answered) begin
      if (ring_response[0] != (opcode | 8'h80))
        fail($sformatf("%s answered %02h", name, ring_response[0]));
      if (pending_writes.size() > 0) begin
        pending_writes[pending_writes.size()-1].bound = accepted_count;
        pending_writes[pending_writes.size()-1].bound_set = 1'b1;
      end
      if (pending_writes.size() == 1 && !write_matters())
        commit_write();
      settle_ring();
      for (int cycle = 0; cycle < 100000 && pending_writes.size() > 0; cycle++)
        @(negedge core_clk);
      if (pending_writes.size() > 0)
        fail("a table write never found its place in the issue order");
    end else if (pending_writes.size() > 0) begin
      void'(pending_writes.pop_back());
      note("table write lost to a reset, the host sends it again");
    end
  endtask

  // Whether a descriptor still in flight could see the table write or the clear on either side of it
  function automatic bit write_matters();
    logic hit_old;
    logic hit_new;
    logic [9:0] slot_old;
    logic [9:0] slot_new;
    for (int tap = 0; tap < TAPS; tap++) begin
      foreach (in_flight[tap][i]) begin
        logic [103:0] tuple = tuple_of(in_flight[tap][i].desc);
        model.lookup(tuple, hit_old, slot_old);
        model.lookup_with(tuple, pending_writes[0].way, pending_writes[0].index, pending_writes[0].entry, hit_new,
                          slot_new);
        if ({hit_old, slot_old} != {hit_new, slot_new})
          return 1'b1;
        if (pending_writes[0].load && hit_old && slot_old == pending_writes[0].entry[62:53])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Place a flow by cuckoo moves; returns 0 when the host gave up
  task automatic load_flow(int flow, output bit placed);
    table_write_t writes[$];
    bit answered;
    placed = placer.place(flow, flow_tuple[flow], flow_slot[flow], writes);
    foreach (writes[i]) begin
      table_request(writes[i], answered);
      if (!answered)
        fail($sformatf("flow %0d table write %0d not answered", flow, i));
    end
  endtask

  function automatic logic [31:0] status_value();
    return {20'd0, REVISION, 4'(INTERVALS), 3'd0, 1'b1};
  endfunction

  task automatic wait_init();
    logic [31:0] value;
    bit answered;
    int polls = 0;
    value = '0;
    while (!value[0] && polls < 200) begin
      read_register(8'h01, value, answered);
      polls++;
    end
    if (!value[0])
      fail("init sequencer never finished");
    if (value !== status_value())
      fail($sformatf("STATUS reads %08h", value));
    init_done = 1'b1;
  endtask

  // TRAFFIC
  logic [31:0] send_top[TAPS][MAX_FLOWS];
  logic [31:0] recent_start[TAPS][MAX_FLOWS];
  logic [15:0] recent_length[TAPS][MAX_FLOWS];

  localparam int MODE_CONTIGUOUS = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_JUMBO = 3;

  function automatic logic [103:0] random_tuple();
    logic [31:0] source = random32();
    logic [31:0] destination = random32();
    logic [31:0] ports = random32();
    return {source, destination, ports, 8'd6};
  endfunction

  function automatic int new_flow(logic [31:0] isn);
    int flow = flow_total;
    logic [103:0] tuple;
    do
      tuple = random_tuple();
    while (placer.conflicts(tuple));
    flow_tuple[flow] = tuple;
    flow_slot[flow] = 10'(flow);
    for (int tap = 0; tap < TAPS; tap++) begin
      send_top[tap][flow] = isn;
      recent_start[tap][flow] = isn;
      recent_length[tap][flow] = 16'd0;
    end
    flow_total++;
    return flow;
  endfunction

  function automatic descriptor_t make_descriptor(int tap, int flow, logic [31:0] seq, logic [15:0] length);
    descriptor_t desc;
    logic [31:0] flags = random32();
    {desc.source_address, desc.destination_address, desc.source_port, desc.destination_port,
     desc.protocol} = flow_tuple[flow];
    desc.seq_number = seq;
    desc.length = length;
    desc.flags = flags[7:0];
    desc.timestamp = {tap[0], timestamp_next[tap][30:0]};
    timestamp_next[tap]++;
    return desc;
  endfunction

  function automatic descriptor_t copy_descriptor(int tap, descriptor_t desc);
    descriptor_t copy = desc;
    copy.timestamp = {tap[0], timestamp_next[tap][30:0]};
    timestamp_next[tap]++;
    return copy;
  endfunction

  function automatic logic [15:0] segment_length(int mode);
    if (mode == MODE_RANDOM && chance(5))
      return 16'(1 + random_below(65535));
    return 16'(64 + random_below(1397));
  endfunction

  // Next segment of one flow on one tap; the sender keeps its highest end
  function automatic descriptor_t next_segment(int tap, int flow, int mode);
    logic [31:0] top = send_top[tap][flow];
    logic [31:0] seq = top;
    logic [15:0] length = segment_length(mode);
    int roll = random_below(100);
    if (mode == MODE_JUMBO) begin
      length = 16'hFFFF;
    end else if (mode == MODE_CONTIGUOUS) begin
      if (roll < 10 && recent_length[tap][flow] != 0) begin
        seq = recent_start[tap][flow];
        length = recent_length[tap][flow];
      end
    end else if (mode == MODE_WORKLOAD) begin
      if (roll < 5 && recent_length[tap][flow] != 0) begin
        seq = recent_start[tap][flow];
        length = recent_length[tap][flow];
      end else if (roll < 9) begin
        seq = top + 32'(1 + random_below(3000));
      end else if (roll < 12) begin
        length = 16'd0;
      end
    end else begin
      if (roll < 8 && recent_length[tap][flow] != 0) begin
        seq = recent_start[tap][flow] + 32'(random_below(64));
        length = recent_length[tap][flow];
      end else if (roll < 18) begin
        seq = top + 32'(1 + random_below(6000));
      end else if (roll < 22) begin
        length = 16'd0;
      end else if (roll < 27) begin
        seq = top + 32'(1 << 20) + random_below(1 << 28);
      end else if (roll < 32) begin
        seq = top - 32'h4000_0000 + 32'(random_below(6000)) - 32'd3000;
      end else if (roll < 35) begin
        seq = top + 32'h8000_0000 - 32'(length) + 32'(random_below(3)) - 32'd1;
      end else if (roll < 38) begin
        seq = top + 32'h4000_0000 - 32'(length) + 32'(random_below(3)) - 32'd1;
      end else if (roll < 45) begin
        seq = top - 32'(random_below(4000));
        length = 16'(1 + random_below(8000));
      end
    end
    if (length != 0 && seq_lt(top, seq + 32'(length)) && seq_lt(seq + 32'(length) - top, 32'h4000_0000))
      send_top[tap][flow] = seq + 32'(length);
    if (length != 0) begin
      recent_start[tap][flow] = seq;
      recent_length[tap][flow] = length;
    end
    return make_descriptor(tap, flow, seq, length);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // Offer one descriptor and wait until its event has left. A descriptor offered after that issues at least 17
  // cycles after this one, so on tap B it reads the mark that this one wrote on tap A.
  task automatic send_wait(int tap, descriptor_t desc);
    int target = event_count[tap] + in_flight[tap].size() + offer_queue[tap].size()
                 + int'(tap_valid[tap] && !tap_taken[tap]) + 1;
    int limit = 0;
    offer(tap, desc);
    while (event_count[tap] < target && limit < 20000) begin
      @(negedge core_clk);
      limit++;
    end
    if (event_count[tap] < target)
      fail($sformatf("tap %0d descriptor %08h produced no event", tap, desc.timestamp));
  endtask

  task automatic send_segment(int tap, int flow, logic [31:0] seq, logic [15:0] length);
    send_wait(tap, make_descriptor(tap, flow, seq, length));
  endtask

  task automatic drain(int limit_cycles = 200000);
    int cycles = 0;
    while ((offer_queue[0].size() > 0 || offer_queue[1].size() > 0 || tap_valid[0] || tap_valid[1]
            || in_flight[0].size() > 0 || in_flight[1].size() > 0 || ring_active || pending_writes.size() > 0
            || pending_reads.size() > 0) && cycles < limit_cycles) begin
      @(negedge core_clk);
      cycles++;
      if (cycles % 400 == 0) begin
        purge_stale(0);
        purge_stale(1);
      end
    end
    if (cycles >= limit_cycles)
      fail($sformatf("traffic did not drain: offered %0d/%0d, in flight %0d/%0d, ring writes %0d, reads %0d",
                     offer_queue[0].size(), offer_queue[1].size(), in_flight[0].size(), in_flight[1].size(),
                     pending_writes.size(), pending_reads.size()));
  endtask

  // A marked descriptor that is still waiting long after its reset was dropped with the FIFO
  function automatic void purge_stale(int tap);
    if (in_flight[tap].size() > 0 && in_flight[tap][0].maybe && !fifo_reset_request(tap)
        && $realtime - in_flight[tap][0].accepted_at > 300.0 * core_period)
      purge_maybe(tap);
  endfunction

  // PHASED TRAFFIC
  // Tap B takes a flow group only after every tap A event of that group has left, and tap A comes back to a
  // group only after every tap B event of it has left, so tap B always reads the mark of tap A's last update.
  int phase_group_count = 8;
  int phase_group_size = 8;
  int phase_segments = 16;
  int phase_first_flow = 0;
  int phase_mode = MODE_WORKLOAD;
  int phase_drop_percent = 3;
  int phase_swap_percent = 3;
  offer_t staged_b[$];

  function automatic bit phase_done(int tap, int phase);
    return phase < 0 || (phase_left[tap].exists(phase) && phase_left[tap][phase] == 0);
  endfunction

  function automatic void build_phase(int phase);
    int group = phase % phase_group_count;
    int first = phase_first_flow + group * phase_group_size;
    descriptor_t list_a[$];
    descriptor_t list_b[$];
    int last_b[int];
    for (int segment = 0; segment < phase_segments; segment++)
      for (int member = 0; member < phase_group_size; member++)
        list_a.push_back(next_segment(0, first + member, phase_mode));
    for (int i = 0; i + phase_group_size < list_a.size(); i++) begin
      if (chance(phase_swap_percent)) begin
        descriptor_t swap = list_a[i];
        list_a[i] = list_a[i + phase_group_size];
        list_a[i + phase_group_size] = swap;
      end
    end
    foreach (list_a[i]) begin
      int member = i % phase_group_size;
      if (chance(phase_drop_percent) && last_b.exists(member))
        list_b.push_back(copy_descriptor(1, list_b[last_b[member]]));
      else
        list_b.push_back(copy_descriptor(1, list_a[i]));
      last_b[member] = list_b.size() - 1;
    end
    for (int i = 0; i + phase_group_size < list_b.size(); i++) begin
      if (chance(phase_swap_percent)) begin
        descriptor_t swap = list_b[i];
        list_b[i] = list_b[i + phase_group_size];
        list_b[i + phase_group_size] = swap;
      end
    end
    foreach (list_a[i])
      offer(0, list_a[i], phase);
    foreach (list_b[i]) begin
      staged_b.push_back('{desc: list_b[i], phase: phase});
      if (!phase_left[1].exists(phase))
        phase_left[1][phase] = 0;
      phase_left[1][phase] = phase_left[1][phase] + 1;
    end
  endfunction

  task automatic run_phases(int phases);
    fork
      begin : feed_a
        for (int phase = 0; phase < phases; phase++) begin
          while (!phase_done(1, phase - phase_group_count) || offer_queue[0].size() > 2 * phase_segments * phase_group_size)
            @(negedge core_clk);
          build_phase(phase);
        end
      end
      begin : feed_b
        for (int phase = 0; phase < phases; phase++) begin
          while (!phase_done(0, phase) || (phase + 1 < phases && !phase_done(0, phase + 1) && phase == 0))
            @(negedge core_clk);
          wait_core(20);
          while (staged_b.size() > 0 && staged_b[0].phase == phase)
            offer_queue[1].push_back(staged_b.pop_front());
        end
      end
    join
  endtask

  // TESTS
  task automatic start_up();
    tap_hold = '{1'b0, 1'b0};
    core_rst_n = 1'b0;
    tapa_rst_n = 1'b0;
    tapb_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    for (int i = 0; i < 4; i++) begin
      #(0.1 + real'(random_below(3000)) / 1000.0);
      case ((i + seed) % 4)
        0: core_rst_n = 1'b1;
        1: tapa_rst_n = 1'b1;
        2: tapb_rst_n = 1'b1;
        default: ring_rst_n = 1'b1;
      endcase
    end
    wait_ring_ready();
    expect_register(8'h00, REG_ID_VALUE);
    wait_init();
  endtask

  // The ring side leaves reset at most 3 ring edges after the reset rises
  task automatic wait_ring_ready();
    repeat (4)
      @(negedge ring_clk);
  endtask

  task automatic load_flows(int first, int count);
    bit placed;
    for (int flow = first; flow < first + count; flow++) begin
      load_flow(flow, placed);
      if (!placed)
        fail($sformatf("flow %0d could not be placed among %0d", flow, count));
    end
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint stop_cycle;
    int start_count[TAPS];
    int stop_count[TAPS];
    real rate[TAPS];
    int phases = 30;
    start_up();
    for (int i = 0; i < 32; i++)
      void'(new_flow(random32()));
    load_flows(0, 32);
    phase_group_count = 4;
    phase_mode = MODE_WORKLOAD;
    fork
      run_phases(phases);
      begin : measure
        while (accepted_count[0] < 1000 || accepted_count[1] < 1000)
          @(negedge core_clk);
        start_cycle = core_cycles;
        start_count = accepted_count;
        starved = '{0, 0};
        measure_window = 1'b1;
        while (accepted_count[0] < phases * 128 - 700 && accepted_count[1] < phases * 128 - 700)
          @(negedge core_clk);
        measure_window = 1'b0;
        stop_cycle = core_cycles;
        stop_count = accepted_count;
      end
    join
    drain();
    for (int tap = 0; tap < TAPS; tap++)
      rate[tap] = real'(stop_count[tap] - start_count[tap]) * 1000.0 / (real'(stop_cycle - start_cycle) * core_period);
    if (starved[0] != 0 || starved[1] != 0)
      fail($sformatf("a tap ran out of descriptors during the measurement (%0d, %0d edges)", starved[0], starved[1]));
    $display("workload: %0d core cycles, tap A %0d and tap B %0d descriptors accepted, %0.2f and %0.2f M/s",
             stop_cycle - start_cycle, stop_count[0] - start_count[0], stop_count[1] - start_count[1], rate[0],
             rate[1]);
    $display("FIGURE tap_rate_mps %0.2f", (rate[0] < rate[1]) ? rate[0] : rate[1]);
    if (rate[0] < 705.0 || rate[1] < 705.0)
      fail("sustained tap rate below 705 M descriptors/s");
    for (int flow = 0; flow < 32; flow += 9) begin
      check_counters(0, flow_slot[flow]);
      check_counters(1, flow_slot[flow]);
    end
    drain();
  endtask

  // Offer a list of segments on one tap, one after another, each waiting for its event
  task automatic send_list(int tap, int flow, logic [31:0] base, logic [31:0] offsets[$], logic [15:0] length);
    foreach (offsets[i])
      send_segment(tap, flow, base + offsets[i], length);
  endtask

  function automatic int field_lost(int tap);
    return int'(last_event[tap][104:102]);
  endfunction

  function automatic int field_between(int tap);
    return int'(last_event[tap][107:105]);
  endfunction

  function automatic int field_class(int tap);
    return int'(last_event[tap][101:100]);
  endfunction

  task automatic expect_last(int tap, string name, int kind, int lost, int between);
    if (field_class(tap) != kind || field_lost(tap) != lost || field_between(tap) != between || !last_event[tap][99])
      fail($sformatf("%s: tap %0d event class %0d lost %0d between %0d, expected %0d %0d %0d", name, tap,
                     field_class(tap), field_lost(tap), field_between(tap), kind, lost, between));
  endtask

  // A hand-worked value at two ranges or at four
  function automatic int at_count(int two, int four);
    return (INTERVALS == 2) ? two : four;
  endfunction

  task automatic send_expect(int tap, int flow, logic [31:0] seq, logic [15:0] length, string name, int kind,
                             int lost, int between);
    send_segment(tap, flow, seq, length);
    expect_last(tap, name, kind, lost, between);
  endtask

  // Tap B opens a hole at `hole_end`, then more ranges fill its list until it holds INTERVALS + 1 and the hole
  // retires
  task automatic retire_hole_b(int flow, logic [31:0] hole_end, string name, int lost, int between);
    send_segment(1, flow, hole_end - 32'd1000, 16'd100);
    for (int i = 0; i < INTERVALS; i++)
      send_segment(1, flow, hole_end + 32'(200 * i), 16'd100);
    expect_last(1, name, CLASS_NEW, lost, between);
  endtask

  task automatic test_random();
    int flow;
    int first_random;
    logic [31:0] top;
    start_up();
    for (int i = 0; i < 24; i++)
      void'(new_flow(32'h0));
    load_flows(0, 24);

    // Hand-worked list of the model checks, through the design. Three ranges stand after [1250,1270), and
    // ranges above them fill the list to INTERVALS + 1, so at two ranges [1250,1270) itself retires the hole
    // below it. The window then passes the holes [1270,1300) and [1400,1500). At two ranges it passes only
    // [1270,1300), because no segment that the window accepts can pass the top range.
    send_segment(0, 0, 1000, 100);
    send_segment(0, 0, 1100, 100);
    send_segment(0, 0, 1000, 50);
    send_segment(0, 0, 5000, 0);
    send_segment(0, 0, 1300, 100);
    send_segment(0, 0, 1250, 20);
    for (int i = 0; i < INTERVALS - 2; i++)
      send_segment(0, 0, 32'(1500 + 100 * i), 10);
    expect_last(0, "full list retires its lowest hole", at_count(CLASS_OUT_OF_ORDER, CLASS_NEW), 1, 0);
    // R2-5 window passing the holes below it, all lost
    send_segment(0, 0, at_count(32'h4000_0500, 32'h4000_05a0), 10);
    expect_last(0, "window passes the lower holes", CLASS_NEW, at_count(1, 2), 0);
    send_segment(0, 1, 0, 100);
    send_segment(0, 1, 32'h3FFF_FFC0, 100);
    send_segment(0, 1, 32'h4000_0064, 100);
    expect_last(0, "window passes a hole", CLASS_NEW, 1, 0);
    send_segment(0, 1, 150, 100);
    send_segment(0, 1, 0, 200);
    expect_last(0, "segment ending on the window", CLASS_RETRANSMITTED, 0, 0);
    send_segment(0, 1, 0, 201);
    send_segment(0, 1, 32'h8000_0100, 100);
    expect_last(0, "segment far ahead", CLASS_RETRANSMITTED, 0, 0);

    // Tap B flags against tap A's mark of 5000. The holes [4100,4200) and [3900,4000), the second opened below
    // every range, lie under the mark, and [4300,5200) over it. Each segment that leaves INTERVALS + 1 ranges
    // retires the lowest hole: at four ranges 6000, 7000 and 8000 retire [3900,4000), [4100,4200) and
    // [4300,5200), and at two ranges 5200, 3800 and 6000 retire [4100,4200), [3900,4000) and [4300,5200).
    send_segment(0, 4, 4900, 100);
    send_expect(1, 4, 4000, 100, "mark 5000, tap B at 4000", CLASS_NEW, 0, 0);
    send_expect(1, 4, 4200, 100, "mark 5000, tap B at 4200", CLASS_NEW, 0, 0);
    send_expect(1, 4, 5200, 100, "mark 5000, tap B at 5200", CLASS_NEW, 0, at_count(1, 0));
    send_expect(1, 4, 3800, 100, "mark 5000, tap B at 3800", CLASS_OUT_OF_ORDER, 0, at_count(1, 0));
    send_expect(1, 4, 6000, 100, "mark 5000, tap B at 6000", CLASS_NEW, at_count(1, 0), at_count(0, 1));
    send_expect(1, 4, 7000, 100, "mark 5000, tap B at 7000", CLASS_NEW, at_count(1, 0), at_count(0, 1));
    send_expect(1, 4, 8000, 100, "mark 5000, tap B at 8000", CLASS_NEW, 1, 0);

    // DR-7 the mark compared at 2^31 - 1, 2^31 and 2^31 + 1
    for (int i = 0; i < 3; i++) begin
      logic [31:0] mark = 32'h1000_0000;
      send_segment(0, 5 + i, mark - 32'd100, 100);
      retire_hole_b(5 + i, mark + 32'h8000_0000 + 32'(i) - 32'd1, $sformatf("mark at 2^31 %s", i == 0 ? "- 1" : (i == 1 ? "" : "+ 1")),
                    i == 2 ? 0 : 1, i == 2 ? 1 : 0);
    end

    // DR-7 initial sequence numbers in both halves, with no mark and with a mark
    retire_hole_b(8, 32'h9000_0000, "upper half, no mark", 1, 0);
    retire_hole_b(9, 32'h1000_0000, "lower half, no mark", 1, 0);
    send_segment(0, 10, 32'h9000_0000 - 32'd2000, 3000);
    retire_hole_b(10, 32'h9000_0000, "upper half under the mark", 0, 1);
    send_segment(0, 11, 32'h1000_0000 - 32'd2000, 3000);
    retire_hole_b(11, 32'h1000_0000, "lower half under the mark", 0, 1);

    // DR-7 a true end of 0 is written as mark 1
    send_segment(0, 12, 32'hFFFF_FF00, 256);
    retire_hole_b(12, 32'd0, "hole ending at 0 under mark 1", 0, 1);
    send_segment(0, 13, 32'hFFFF_FF00, 256);
    retire_hole_b(13, 32'd2, "hole ending at 2 over mark 1", 1, 0);

    // classification at 2^30 and 2^31 from the highest end, on each tap
    for (int i = 0; i < 6; i++) begin
      logic [31:0] distance[6] = '{32'h3FFF_FFFF, 32'h4000_0000, 32'h4000_0001, 32'h7FFF_FFFF, 32'h8000_0000,
                                  32'h8000_0001};
      send_segment(0, 14 + i, 1000, 1000);
      send_segment(0, 14 + i, 2000 + distance[i] - 32'd100, 100);
      send_segment(1, 14 + i, 1000, 1000);
      send_segment(1, 14 + i, 2000 + distance[i] - 32'd100, 100);
    end

    // random traffic with retransmission, reordering, loss, wrap and segments near the window
    first_random = flow_total;
    for (int i = 0; i < 24; i++)
      void'(new_flow(chance(25) ? 32'hFFFF_F000 + random_below(4096) : random32()));
    load_flows(first_random, 24);
    phase_first_flow = first_random;
    phase_group_count = 3;
    phase_group_size = 8;
    phase_segments = 10;
    phase_mode = MODE_RANDOM;
    phase_drop_percent = 6;
    phase_swap_percent = 6;
    run_phases(18);
    drain();
    for (int i = 0; i < 24; i += 5) begin
      check_counters(0, flow_slot[i]);
      check_counters(1, flow_slot[i]);
      check_counters(0, flow_slot[first_random + 2 * i]);
      check_counters(1, flow_slot[first_random + 2 * i]);
    end
    drain();
  endtask

  // The smallest value ahead of `from` whose bit k is 1 and whose lower bits are 0. It and the value just
  // below it agree above bit k, so their serial comparison is decided by the carry through bit k.
  function automatic logic [31:0] carry_point(logic [31:0] from, int k);
    longint unsigned step = longint'(1) << (k + 1);
    longint unsigned offset = longint'(from - 32'(longint'(1) << k));
    longint unsigned rounded = (offset + step - 1) / step * step;
    return 32'(rounded + (longint'(1) << k));
  endfunction

  // Segments of one flow on one tap, each after the last one's event, or all three at once so that each
  // classification takes the list of the op two cycles ahead
  task automatic send_group(int tap, int flow, logic [31:0] starts[$], logic [15:0] lengths[$], bit at_once);
    if (at_once) begin
      foreach (starts[i])
        if (i + 1 < starts.size())
          offer(tap, make_descriptor(tap, flow, starts[i], lengths[i]));
      send_segment(tap, flow, starts[starts.size()-1], lengths[starts.size()-1]);
    end else begin
      foreach (starts[i])
        send_segment(tap, flow, starts[i], lengths[i]);
    end
  endtask

  // Every bit of the serial comparisons of a range start and end against the next window and of a segment
  // end against the window: a range is placed at a carry point, a segment then puts the next window one
  // below it, and a last segment ends on the carry point one above that window. The range with the carry
  // point stands second and third in a list of four ranges for its start and third for its end, and second,
  // at the top, in a list of two for both.
  task automatic walk_carries(int tap, int flow, bit at_once);
    logic [31:0] top = 32'd100;
    send_segment(tap, flow, 32'd0, 100);
    for (int k = 0; k < 31; k++) begin
      for (int part = 0; part < 3; part++) begin
        logic [31:0] point = carry_point(top + 32'd1000, k);
        while (point - top >= 32'h2000_0000) begin
          top = top + 32'h1FFF_0000;
          send_segment(tap, flow, top - 32'd100, 100);
          point = carry_point(top + 32'd1000, k);
        end
        // one byte more on the top range drops the ranges below it, so the next range stands second
        if (part == 0) begin
          send_segment(tap, flow, top, 1);
          top = top + 32'd1;
        end
        if (part < 2)
          send_group(tap, flow, '{point, point - 32'd1 + WINDOW - 32'd100, point - 32'd1},
                     '{16'd100, 16'd100, 16'd1}, at_once);
        else
          send_group(tap, flow, '{point - 32'd100, point - 32'd1 + WINDOW - 32'd100, point - 32'd50},
                     '{16'd100, 16'd100, 16'd50}, at_once);
        top = point - 32'd1 + WINDOW;
      end
    end
  endtask

  // The same for a range start that stands lowest, which only a list emptied by a flow load allows
  task automatic walk_lowest_carries(int flow);
    for (int k = 0; k < 31; k++) begin
      logic [31:0] point = carry_point(32'(k) << 27, k);
      bit answered;
      table_request(placer.place_at(flow, flow_tuple[flow], flow_slot[flow], placer.placed_way[flow]), answered);
      for (int tap = 0; tap < TAPS; tap++)
        send_group(tap, flow, '{point, point - 32'd1 + WINDOW - 32'd100, point - 32'd1}, '{16'd100, 16'd100, 16'd1},
                   1'b0);
    end
  endtask

  // Comparisons of a range start one below the next window, and of a segment start just above the window, in
  // the orientation that the walks above leave out. A range [p - 1, p + 99) stands lowest, read from memory,
  // when a segment puts the next window at p, whose lowest set bit is k. The start is then clamped to p, so
  // [p - 1, p + 1) is out of order and not retransmitted. Then the window is put at 0x1F and at 1, and a
  // segment at 0x3F or at 2^19 follows the op two cycles ahead. The carry out of bit 5, or out of bit 19 with a
  // borrow into bit 0, must cross every bit above it to keep the start above the window, and a segment at the
  // window then lies outside every range.
  task automatic clamp_carries(int flow);
    bit answered;
    for (int k = 0; k < 31; k++) begin
      logic [31:0] point = 32'(longint'(1) << k) | 32'h8000_0000;
      table_request(placer.place_at(flow, flow_tuple[flow], flow_slot[flow], placer.placed_way[flow]), answered);
      send_segment(0, flow, point - 32'd1, 100);
      send_expect(0, flow, point + WINDOW - 32'd100, 100, $sformatf("window at bit %0d", k), CLASS_NEW, 0, 0);
      send_expect(0, flow, point - 32'd1, 2, $sformatf("range start below the window at bit %0d", k),
                  CLASS_OUT_OF_ORDER, 0, 0);
    end
    table_request(placer.place_at(flow, flow_tuple[flow], flow_slot[flow], placer.placed_way[flow]), answered);
    send_group(0, flow, '{WINDOW + 32'h1F - 32'd100, 32'h3F}, '{16'd100, 16'd100}, 1'b1);
    send_expect(0, flow, 32'h1F, 16, "segment start above the window", CLASS_OUT_OF_ORDER, at_count(1, 0), 0);
    table_request(placer.place_at(flow, flow_tuple[flow], flow_slot[flow], placer.placed_way[flow]), answered);
    send_group(0, flow, '{WINDOW + 32'h1 - 32'd100, 32'h0008_0000}, '{16'd100, 16'd100}, 1'b1);
    send_expect(0, flow, 32'h1, 16, "segment start 2^19 above the window", CLASS_OUT_OF_ORDER, at_count(1, 0), 0);
    $display("clamp carries: 31 range starts below the window and 2 segment starts above it, at %0d ranges",
             INTERVALS);
  endtask

  function automatic void all_resets_to(logic level);
    core_rst_n = level;
    tapa_rst_n = level;
    tapb_rst_n = level;
    ring_rst_n = level;
  endfunction

  // In shift, scan_clk drives every tree: a ring request clocked by it is answered, and each tap's reset
  // drops and raises its ready on its edges. The mode changes only under reset, since scan_mode is static
  // within a mode, and the resets last 40 scan cycles, longer than the core side of the ring bridge needs.
  // scan_en stays 0, so that a netlist with its scan chains captures as the RTL does instead of shifting.
  task automatic shift_clocks();
    logic [7:0] request[2] = '{8'h04, 8'h00};
    logic [7:0] response[$];
    drain();
    all_resets_to(1'b0);
    #20.0;
    scan_mode = 1'b1;
    repeat (40)
      @(negedge scan_clk);
    all_resets_to(1'b1);
    repeat (10)
      @(negedge scan_clk);
    foreach (request[i]) begin
      ring_in_frame = 1'b1;
      ring_in_data = request[i];
      @(negedge scan_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    for (int cycle = 0; cycle < 40 && response.size() < 5; cycle++) begin
      @(negedge scan_clk);
      if (ring_out_frame === 1'b1)
        response.push_back(ring_out_data);
    end
    if (response.size() != 5 || response[0] != 8'h84 || {response[1], response[2], response[3], response[4]} != REG_ID_VALUE)
      fail($sformatf("READ_REG ID in shift gave %0d bytes", response.size()));
    tapa_rst_n = 1'b0;
    tapb_rst_n = 1'b0;
    repeat (READY_FALL_EDGES + 1)
      @(negedge scan_clk);
    if (tapa_ready !== 1'b0 || tapb_ready !== 1'b0)
      fail("tap ready still high in shift after a reset");
    tapa_rst_n = 1'b1;
    tapb_rst_n = 1'b1;
    repeat (READY_RISE_EDGES + 8)
      @(negedge scan_clk);
    if (tapa_ready !== 1'b1 || tapb_ready !== 1'b1)
      fail("tap ready still low in shift after a reset");
    all_resets_to(1'b0);
    repeat (40)
      @(negedge scan_clk);
    scan_mode = 1'b0;
    release_edges = '{-1, -1};
    #40.0;
    all_resets_to(1'b1);
    wait_ring_ready();
  endtask

  // A segment that ends exactly 2^30 above the highest end, while the lowest range starts on the window's
  // lower edge, lies exactly 2^31 from that start and counts as below the window. Its neighbours 2^30 - 1
  // and 2^30 + 1 go first.
  task automatic test_window_edge();
    start_up();
    for (int i = 0; i < 9; i++)
      void'(new_flow(32'h0));
    load_flows(0, 9);

    // each tap on flows of its own, so tap B's flags need no mark; the walks of the op two cycles ahead wait
    // for the others, so that nothing comes between their descriptors
    fork
      walk_lowest_carries(8);
      walk_carries(0, 4, 1'b0);
      walk_carries(1, 6, 1'b0);
    join
    fork
      walk_carries(0, 5, 1'b1);
      walk_carries(1, 7, 1'b1);
    join

    // A hole counted when the trim drops a range stays covered: a late segment inside it is retransmitted, one
    // across the window's lower edge changes nothing, and filling the list retires the next hole only. Two
    // ranges stand after the trim, which fills a list of two.
    send_segment(0, 3, 0, 100);
    send_segment(0, 3, 32'h2666_6667, 100);
    send_segment(0, 3, 32'h4000_0001, 100);
    expect_last(0, "trim drops a range", CLASS_NEW, 1, 0);
    send_segment(0, 3, 32'h0CCC_CCCD, 100);
    expect_last(0, "late segment inside the counted hole", CLASS_RETRANSMITTED, 0, 0);
    send_segment(0, 3, 32'h0000_0040, 100);
    expect_last(0, "late segment across the window edge", CLASS_OUT_OF_ORDER, 0, 0);
    for (int i = 0; i < INTERVALS - 2; i++)
      send_segment(0, 3, 32'h4000_00C9 + 32'(200 * i), 100);
    if (INTERVALS > 2)
      expect_last(0, "list filled after the trim", CLASS_NEW, 0, 0);
    send_segment(0, 3, 32'h4000_00C9 + 32'(200 * (INTERVALS - 2)), 100);
    expect_last(0, "next hole retired", CLASS_NEW, 1, 0);
    // At four ranges the clamp comparisons run after the counts (late_cases), so that the lines above stay those
    // of release 1.2
    if (INTERVALS == 2) begin
      int flow = new_flow(32'h0);
      load_flows(flow, 1);
      clamp_carries(flow);
    end
    for (int i = 0; i < 3; i++) begin
      send_segment(0, i, 0, 100);
      send_segment(0, i, 200, 100);
      send_segment(0, i, 400, 100);
      send_segment(0, i, 32'h3FFF_FFC0, 100);
      send_segment(0, i, 32'h7FFF_FFC0 + 32'(i == 0 ? 1 : (i == 1 ? -1 : 0)), 100);
      send_segment(0, i, 32'h4000_0100, 100);
      send_segment(0, i, 32'h8000_0000, 50);
      send_segment(0, i, 32'h4000_0200, 100);
      send_segment(0, i, 32'h4000_0300, 100);
      send_segment(0, i, 32'h0000_0010, 50);
    end
    drain();
    shift_clocks();
  endtask

  localparam logic [9:0] MARK_SLOTS[8] = '{10'd42, 10'd43, 10'd298, 10'd299, 10'd554, 10'd555, 10'd810, 10'd811};

  // R2-1 and DR-3: loss upstream of tap A against loss between the taps, each seen at both taps
  task automatic test_loss_split();
    logic [31:0] base;
    int lost_a;
    int lost_b;
    int between_b;
    start_up();
    for (int i = 0; i < 17; i++)
      void'(new_flow(32'h0));
    foreach (MARK_SLOTS[i])
      flow_slot[9 + i] = MARK_SLOTS[i];
    load_flows(0, 17);

    // upstream only: both taps see the same segments, in step
    base = 32'hC000_0000;
    lost_a = 0;
    lost_b = 0;
    between_b = 0;
    for (int i = 0; i < 8; i++) begin
      send_segment(0, 0, base + 32'(2000 * i), 1000);
      lost_a += field_lost(0);
      send_segment(1, 0, base + 32'(2000 * i), 1000);
      lost_b += field_lost(1);
      between_b += field_between(1);
    end
    if (between_b != 0 || lost_b != lost_a || lost_a == 0)
      fail($sformatf("R2-1 upstream loss: tap A lost %0d, tap B upstream %0d and between %0d", lost_a, lost_b,
                     between_b));

    // between the taps only: tap A sees every segment, tap B misses every other one
    base = 32'h2000_0000;
    lost_a = 0;
    lost_b = 0;
    between_b = 0;
    for (int i = 0; i < 14; i++) begin
      send_segment(0, 1, base + 32'(1000 * i), 1000);
      lost_a += field_lost(0);
      if (i % 2 == 0 || i == 13) begin
        send_segment(1, 1, base + 32'(1000 * i), 1000);
        lost_b += field_lost(1);
        between_b += field_between(1);
      end
    end
    if (lost_a != 0 || lost_b != 0 || between_b == 0)
      fail($sformatf("loss between the taps: tap A lost %0d, tap B upstream %0d and between %0d", lost_a, lost_b,
                     between_b));

    // both kinds in one flow: tap B opens the hole between the taps while tap A's lowest range still covers
    // it, and the upstream hole above it later
    base = 32'h7FFF_F000;
    lost_b = 0;
    between_b = 0;
    for (int i = 0; i < 22; i++) begin
      if (i % 4 != 3 || i < 7)
        send_segment(0, 2, base + 32'(1000 * i), 1000);
      if ((i % 4 != 3 || i < 7) && i != 1 && i != 4) begin
        send_segment(1, 2, base + 32'(1000 * i), 1000);
        lost_b += field_lost(1);
        between_b += field_between(1);
      end
    end
    if (lost_b == 0 || between_b == 0)
      fail($sformatf("mixed loss: tap B upstream %0d and between %0d", lost_b, between_b));

    // DR-3 tap B far behind tap A: tap A's mark has passed the holes it retired, so they count as between
    base = 32'h0000_1000;
    for (int i = 0; i < 8; i++)
      send_segment(0, 3, base + 32'(2000 * i), 1000);
    for (int i = 0; i < 8; i++)
      send_segment(1, 3, base + 32'(2000 * i), 1000);

    // out-of-order arrival at tap B with the hole flagged at each position
    send_segment(0, 4, 32'h9000_0000, 4000);
    send_segment(1, 4, 32'h9000_0000 + 32'd3000, 1000);
    send_segment(1, 4, 32'h9000_0000 + 32'd1000, 1000);
    send_segment(1, 4, 32'h9000_0000 + 32'd6000, 1000);
    send_segment(1, 4, 32'h9000_0000 + 32'd8000, 1000);
    send_segment(1, 4, 32'h9000_0000 + 32'd10000, 1000);
    send_segment(1, 4, 32'h9000_0000 + 32'd12000, 1000);

    // R2-1 with a full list: the holes between ranges of 100 bytes every 200 are lost upstream of tap A. Tap A
    // retires the hole at 100 first and moves its mark to 300, then tap B retires the same hole, which it
    // flagged as upstream when it opened it.
    for (int i = 0; i < INTERVALS; i++) begin
      send_segment(0, 5, 32'(200 * i), 100);
      send_segment(1, 5, 32'(200 * i), 100);
    end
    send_segment(0, 5, 32'(200 * INTERVALS), 100);
    expect_last(0, "shared hole retired at tap A", CLASS_NEW, 1, 0);
    send_segment(1, 5, 32'(200 * INTERVALS), 100);
    expect_last(1, "shared hole retired at tap B", CLASS_NEW, 1, 0);

    // Model case: tap A takes [3U,3U+100) and [6U,6U+100) in units U of 2^32 / 20, then [0,100), which lies
    // below its window. Tap B's hole [100,3U) lies below tap A's mark although tap A never listed it, so the
    // trim counts it between the taps.
    send_segment(0, 6, 32'h2666_6667, 100);
    send_segment(0, 6, 32'h4CCC_CCCE, 100);
    send_segment(0, 6, 32'd0, 100);
    expect_last(0, "below tap A's window", CLASS_RETRANSMITTED, 0, 0);
    send_segment(1, 6, 32'd0, 100);
    send_segment(1, 6, 32'h2666_6667, 100);
    send_segment(1, 6, 32'h4CCC_CCCE, 100);
    expect_last(1, "hole below tap A's mark that tap A never listed", CLASS_NEW, 0, 1);

    // Model case: tap A's lowest range ends at 0, so its mark is 1, and tap B's hole of one byte at 0 counts
    // between the taps
    send_segment(0, 7, 32'hFFFF_FF00, 256);
    send_segment(1, 7, 32'hFFFF_FF00, 256);
    for (int i = 0; i < INTERVALS; i++)
      send_segment(1, 7, 32'(1 + 200 * i), 100);
    expect_last(1, "one byte at 0 under mark 1", CLASS_NEW, 0, 1);

    // Model case: tap B's hole [100,400) holds tap A's hole [300,400) and is flagged upstream. It splits when
    // [200,300) arrives, and [100,200), which tap A saw, retires as upstream once the list holds INTERVALS + 1
    // ranges. At two ranges the split itself fills the list.
    send_segment(0, 8, 32'd0, 300);
    send_segment(0, 8, 32'd400, 100);
    send_segment(1, 8, 32'd0, 100);
    send_segment(1, 8, 32'd400, 100);
    send_segment(1, 8, 32'd200, 100);
    for (int i = 0; i < INTERVALS - 2; i++)
      send_segment(1, 8, 32'(600 + 200 * i), 100);
    expect_last(1, "split hole that tap A partly saw", at_count(CLASS_OUT_OF_ORDER, CLASS_NEW), 1, 0);

    // DR-10: the two halves of a mark word and the same word in each of the four mark macros hold their own
    // marks. Tap A writes them in this order with falling marks, odd in the lower half and even in the upper,
    // so a write that reached another slot, even in one bit, would lower that slot's mark. Tap B's hole ends
    // on the mark and would then count upstream.
    foreach (MARK_SLOTS[i])
      send_segment(0, 9 + i, 32'(8 - i) << 24, MARK_SLOTS[i][0] ? 16'd1000 : 16'd1001);
    foreach (MARK_SLOTS[i]) begin
      logic [31:0] start = 32'(8 - i) << 24;
      logic [31:0] mark = start + (MARK_SLOTS[i][0] ? 32'd1000 : 32'd1001);
      send_segment(1, 9 + i, start, 100);
      for (int j = 0; j < INTERVALS; j++)
        send_segment(1, 9 + i, mark + 32'(200 * j), 100);
      expect_last(1, $sformatf("hole under the mark of slot %0d", MARK_SLOTS[i]), CLASS_NEW, 0, 1);
    end

    // At four ranges the sweep runs after the counts (late_cases), so that the lines above stay those of
    // release 1.2
    if (INTERVALS == 2) begin
      int flow = new_flow(32'h0);
      load_flows(flow, 1);
      mark_age_sweep(flow);
    end

    for (int flow = 0; flow < 9; flow++) begin
      check_counters(0, flow_slot[flow]);
      check_counters(1, flow_slot[flow]);
    end
    drain();
  endtask

  // A tap B op reads the mark as written by tap A's ops issued 7 or more cycles before it, and not by those
  // issued 1, 3 or 5 cycles before. Tap A raises the mark from 100 to 1100 while tap B, after a delay swept over
  // several cycles, opens the hole [100,1000), which the mark read puts between the taps or upstream. The two
  // events leave with nothing else in flight, so their spacing is the spacing of the ops. The model takes
  // both in the order of their events, so it is given the flag that the spacing calls for before the hole
  // retires.
  task automatic mark_age_sweep(int flow);
    int seen[int];
    bit answered;
    for (int step = 0; step < 48; step++) begin
      int offset;
      bit new_mark;
      table_request(placer.place_at(flow, flow_tuple[flow], flow_slot[flow], placer.placed_way[flow]), answered);
      send_segment(0, flow, 32'd0, 100);
      send_segment(1, flow, 32'd0, 100);
      wait_core(4);
      fork
        send_wait(0, make_descriptor(0, flow, 32'd100, 16'd1000));
        begin
          #(0.2 * real'(step));
          send_wait(1, make_descriptor(1, flow, 32'd1000, 16'd100));
        end
      join
      offset = int'($floor((last_event_time[1] - last_event_time[0]) / core_period + 0.5));
      new_mark = offset >= 7;
      seen[offset] = seen.exists(offset) ? seen[offset] + 1 : 1;
      model.lists[1][flow_slot[flow]].ranges[1].upstream = !new_mark;
      for (int i = 0; i < INTERVALS - 1; i++)
        send_segment(1, flow, 32'(2000 + 200 * i), 100);
      expect_last(1, $sformatf("hole opened %0d cycles after the mark rose", offset), CLASS_NEW, int'(!new_mark),
                  int'(new_mark));
    end
    begin
      string spacings = "";
      foreach (seen[offset])
        spacings = {spacings, $sformatf(" %0d (%0d)", offset, seen[offset])};
      $display("mark age: tap B ops this many cycles after tap A's (times):%s", spacings);
      if (!seen.exists(5) || !seen.exists(7))
        fail("the sweep never put a tap B op 5 and 7 cycles after tap A's");
    end
  endtask

  // Ring requests sent as given, with no wait for a response
  task automatic ring_send_raw(logic [8:0] symbols[$]);
    foreach (symbols[i])
      ring_transmit.push_back(symbols[i]);
    while (ring_transmit.size() > 0)
      @(ring_tick);
  endtask

  task automatic expect_error_response(logic [7:0] opcode);
    logic [7:0] request[$] = '{opcode};
    bit answered;
    ring_request(request, 1, answered);
    if (answered && ring_response[0] != 8'hFF)
      fail($sformatf("opcode %02h answered %02h, expected FF", opcode, ring_response[0]));
  endtask

  task automatic expect_dropped(logic [7:0] request[$], string name);
    bit answered;
    ring_request(request, 0, answered, 40);
    if (answered)
      fail($sformatf("%s was answered, it must be dropped", name));
  endtask

  function automatic int flow_with_index(int way, logic [6:0] index);
    int flow = new_flow(random32());
    while (way_index(flow_tuple[flow], way) != index || placer.conflicts(flow_tuple[flow]))
      flow_tuple[flow] = random_tuple();
    return flow;
  endfunction

  int saturating[TAPS];
  int saturation_left[TAPS];

  // Full rate with few descriptors in flight, so that a lookup offered beside the stream issues soon
  task automatic saturation_stream();
    while (saturation_left[0] > 0 || saturation_left[1] > 0) begin
      for (int tap = 0; tap < TAPS; tap++)
        while (saturation_left[tap] > 0 && offer_queue[tap].size() < 2 && in_flight[tap].size() < 24) begin
          offer(tap, next_segment(tap, saturating[tap], MODE_JUMBO));
          saturation_left[tap]--;
        end
      @(negedge core_clk);
    end
  endtask

  // Lookups of one flow on both taps, each waiting for its event
  task automatic look_up_both(int flow);
    fork
      send_wait(0, next_segment(0, flow, MODE_RANDOM));
      send_wait(1, next_segment(1, flow, MODE_CONTIGUOUS));
    join
  endtask

  task automatic table_requests(table_write_t writes[$], int lookup_flow = -1);
    bit answered;
    foreach (writes[i]) begin
      table_request(writes[i], answered);
      if (!answered)
        fail($sformatf("table write %0d of %0d not answered", i, writes.size()));
      if (lookup_flow >= 0)
        look_up_both(lookup_flow);
    end
  endtask

  task automatic expect_overflow_entry(int entry, bit all_fields = 1'b0);
    for (int field = 0; field < (all_fields || placer.overflow_occupant[entry] >= 0 ? 4 : 1); field++) begin
      logic [7:0] address = 8'h20 + 8'(4 * entry + field);
      expect_register(address, model.overflow_register(address));
    end
  endtask

  // A flow of the ring run's set, which leaves the way entry (UNREACHABLE_WAY, UNREACHABLE_INDEX) to no flow
  localparam int UNREACHABLE_WAY = 5;
  localparam logic [6:0] UNREACHABLE_INDEX = 7'd0;

  function automatic int set_flow(int way = -1, logic [6:0] index = '0);
    int flow = new_flow(random32());
    while (way_index(flow_tuple[flow], UNREACHABLE_WAY) == UNREACHABLE_INDEX
           || (way >= 0 && way_index(flow_tuple[flow], way) != index) || placer.conflicts(flow_tuple[flow]))
      flow_tuple[flow] = random_tuple();
    return flow;
  endfunction

  // DR-10: each half of a mark word keeps its mark when the other half is written. In each mark macro four
  // word pairs take complementary marks, written lower half first in two and upper half first in the other
  // two, so that a write reaching any bit of the other half lowers that mark. Tap B then opens a hole ending
  // on each mark, and the window counts it at once.
  task automatic mark_halves(int first);
    logic [31:0] pattern = 32'h5555_5555;
    int flows[$];
    logic [31:0] marks[$];
    for (int file = 0; file < 4; file++)
      for (int pair = 0; pair < 4; pair++) begin
        int lower = first + 256 * file + 40 + 2 * pair;
        logic [31:0] first_mark = pair[0] ? ~pattern : pattern;
        flows.push_back(pair < 2 ? lower : lower + 1);
        flows.push_back(pair < 2 ? lower + 1 : lower);
        marks.push_back(first_mark);
        marks.push_back(~first_mark);
      end
    foreach (flows[i])
      offer(0, make_descriptor(0, flows[i], marks[i] - 32'd1000, 16'd1000));
    send_segment(0, flows[0], marks[0] - 32'd500, 16'd10);
    foreach (flows[i]) begin
      offer(1, make_descriptor(1, flows[i], marks[i] - 32'd1000, 16'd100));
      offer(1, make_descriptor(1, flows[i], marks[i], 16'd100));
      offer(1, make_descriptor(1, flows[i], marks[i] + WINDOW - 32'd900, 16'd100));
    end
    send_segment(1, flows[0], marks[0] - 32'd1000, 16'd10);
  endtask

  // DR-4 and R2-2: 1,024 flows placed by cuckoo moves and the overflow table, lookups during the moves, the
  // overflow table's priorities and moves, ring protocol and registers
  task automatic test_ring();
    bit answered;
    bit placed;
    int unplaced = 0;
    int moved_lookups = 0;
    int stranger;
    int first;
    int held;
    int removed;
    int successor;
    logic [9:0] shared_slot;
    logic [63:0] value;
    table_write_t writes[$];
    table_write_t write;
    logic [8:0] symbols[$];
    int responses_before;
    start_up();

    // flow set: twelve flows share their way-0 index, more than any one index could hold (DR-4), and no flow
    // reaches one way entry, so at most 1,023 fit in the ways and the overflow table takes the rest (R2-2)
    stranger = new_flow(32'h1000);
    first = flow_total;
    for (int i = 0; i < 12; i++)
      void'(set_flow(0, 7'd42));
    while (flow_total < first + 1024)
      void'(set_flow());
    for (int flow = first; flow < first + 1024; flow++)
      flow_slot[flow] = 10'(flow - first);

    // R2-5 and DR-11: the first flow delivers 0 to 100 on both taps, loses 100 to 200, then runs in
    // order on both taps in descriptors of 65,535 bytes, through the whole sequence space and far enough to
    // saturate its counts. The hole leaves the window and is counted lost once, upstream at tap B.
    load_flow(first, placed);
    send_segment(0, first, 32'd0, 16'd100);
    send_segment(1, first, 32'd0, 16'd100);
    send_top[0][first] = 32'd200;
    send_top[1][first] = 32'd200;
    saturating = '{first, first};
    saturation_left = '{65536, 65536};
    fork
      saturation_stream();
    join_none

    // Registers and protocol. No run reaches the miss counts' saturation at 2^32 - 1, which takes 2^32 misses
    // (about 6 s of core time at one descriptor every two cycles) and has no preset, nor that of EVENT_STALLS,
    // which takes 2^32 stall cycles (about 3 s).
    expect_register(8'h01, status_value());
    expect_register(8'h02, 32'd0);
    expect_register(8'h03, 32'd0);
    expect_event_stalls("no stall while the flow streams", 0);
    expect_register(8'hFF, 32'd0);
    expect_register(8'h20, 32'd0);
    expect_register(8'h3E, 32'd0);
    expect_register(8'h40, 32'd0);
    expect_error_response(8'h00);
    expect_error_response(8'h05);
    expect_error_response(8'h10);
    expect_error_response(8'h13);
    expect_error_response(8'h7F);
    expect_error_response(8'h84);
    expect_error_response(8'h92);
    expect_error_response(8'hFF);
    expect_dropped('{8'h04}, "READ_REG without its address");
    expect_dropped('{8'h03, 8'h00}, "READ_COUNTERS one byte short");
    expect_dropped('{8'h01, 8'h12, 8'h34, 8'h56, 8'h78, 8'h9A}, "WRITE_ENTRY five bytes short");
    expect_dropped('{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, "LOAD_FLOW one byte short");
    expect_dropped('{8'h11, 8'h00, 8'h00, 8'h00}, "WRITE_OVERFLOW seven bytes short");
    expect_dropped('{8'h12, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, "LOAD_OVERFLOW one byte short");
    begin
      logic [7:0] request[$] = '{8'h04, 8'h00, 8'hA5, 8'h5A};
      ring_request(request, 5, answered);
      if (answered && {ring_response[1], ring_response[2], ring_response[3], ring_response[4]} != REG_ID_VALUE)
        fail("READ_REG with extra bytes did not return ID");
    end

    // a request that begins while another is outstanding is dropped and has no effect
    placer.tuples[stranger] = flow_tuple[stranger];
    placer.slots[stranger] = 10'd1023;
    symbols = '{{1'b1, 8'h04}, {1'b1, 8'h00}, {1'b0, 8'h00}};
    begin
      logic [79:0] field = entry_field(placer.entry_write(1'b1, stranger, 0, int'(way_index(flow_tuple[stranger], 0)), 1'b1));
      symbols.push_back({1'b1, 8'h02});
      for (int i = 9; i >= 0; i--)
        symbols.push_back({1'b1, field[8*i +: 8]});
    end
    placer.tuples.delete(stranger);
    placer.slots.delete(stranger);
    while (ring_active)
      @(ring_tick);
    ring_active = 1'b1;
    responses_before = ring_responses;
    ring_expecting = 1'b1;
    ring_send_raw(symbols);
    repeat (40)
      @(ring_tick);
    if (ring_responses != responses_before + 1 || ring_response[0] != 8'h84)
      fail($sformatf("two overlapping requests gave %0d responses", ring_responses - responses_before));
    ring_expecting = 1'b0;
    ring_active = 1'b0;
    send_segment(0, stranger, 32'h1000, 100);
    if (last_event[0][99])
      fail("the dropped LOAD_FLOW took effect");

    // While the first flow streams: a way beats an overflow entry of the same key, and the lower of two
    // overflow entries wins; the extra entries carry slot 1023, whose flow would show any wrong choice. Then
    // flows move between a way and an overflow entry, looked up after each write, and the table is left
    // with every overflow entry free for the set.
    writes.delete();
    void'(placer.place_in_overflow(first + 1, flow_tuple[first + 1], flow_slot[first + 1], writes));
    load_flow(first + 2, placed);
    table_requests(writes, first + 1);
    expect_overflow_entry(0);
    begin
      int spare = placer.free_overflow();
      write = placer.overflow_write(1'b0, first + 2, spare, 1'b1);
      write.slot = 10'd1023;
      writes = '{write};
      table_requests(writes, first + 2);
      expect_overflow_entry(spare, 1'b1);
      write.tag = flow_tag(flow_tuple[first + 1]);
      write.index = int'(way_index(flow_tuple[first + 1], 0));
      writes = '{write};
      table_requests(writes, first + 1);
      expect_overflow_entry(spare, 1'b1);
      write.valid = 1'b0;
      writes = '{write};
      table_requests(writes, first + 1);
      expect_overflow_entry(spare, 1'b1);
    end
    writes.delete();
    if (!placer.move_to_way(first + 1, writes))
      fail("the flow in the overflow table found no free way entry");
    table_requests(writes, first + 1);
    writes.delete();
    if (!placer.move_to_overflow(first + 2, writes))
      fail("no free overflow entry for a move");
    table_requests(writes, first + 2);
    expect_overflow_entry(placer.placed_way[first + 2] - WAYS);
    writes.delete();
    if (!placer.move_to_way(first + 2, writes))
      fail("the moved flow found no free way entry to return to");
    table_requests(writes, first + 2);
    expect_overflow_entry(0);

    // every overflow entry holds a flow and its slot, once with high and once with low slot numbers
    for (int round = 0; round < 2; round++) begin
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
        int flow = (round == 0) ? first + 1016 + entry : first + 3 + entry;
        writes.delete();
        void'(placer.place_in_overflow(flow, flow_tuple[flow], flow_slot[flow], writes));
        table_requests(writes, flow);
        expect_register(8'h20 + 8'(4 * entry), model.overflow_register(8'h20 + 8'(4 * entry)));
      end
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
        table_request(placer.remove(placer.overflow_occupant[entry]), answered);
    end

    // the rest of the set, with lookups of each moving flow on both taps while both of its entries are valid
    for (int flow = first + 3; flow < first + 1024; flow++) begin
      bit busy = flow >= first + 960;
      writes.delete();
      placed = placer.place(flow, flow_tuple[flow], flow_slot[flow], writes);
      if (!placed) begin
        unplaced++;
        note($sformatf("host could not place flow %0d after %0d kicks", flow - first, placer.kicks_last));
        continue;
      end
      foreach (writes[i]) begin
        table_request(writes[i], answered);
        if (!answered)
          fail($sformatf("table write for flow %0d not answered", flow));
        if (busy && !writes[i].load && writes[i].valid) begin
          int mover = -1;
          foreach (placer.slots[candidate])
            if (mover < 0 && placer.slots[candidate] == writes[i].slot)
              mover = candidate;
          look_up_both(mover);
          moved_lookups += 2;
        end
      end
      if (busy) begin
        offer(0, next_segment(0, flow, MODE_RANDOM));
        offer(1, next_segment(1, flow, MODE_CONTIGUOUS));
      end
    end
    $display("ring: %0d flows placed, %0d not placed, %0d moves, %0d in the overflow table, %0d lookups of moving flows",
             1024 - unplaced, unplaced, placer.moves_total, placer.overflow_loads, moved_lookups);
    if (unplaced != 0 || placer.overflow_loads == 0)
      fail("the set needs the overflow table for its last flow, and every flow must be placed");
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
      expect_overflow_entry(entry);
    mark_halves(first);

    while (saturation_left[0] > 0 || saturation_left[1] > 0)
      @(negedge core_clk);
    drain();
    for (int tap = 0; tap < TAPS; tap++) begin
      read_counters(tap, flow_slot[first], value, answered);
      if (answered && (value[15:0] != 16'hFFFF || value[63:48] != 16'd1 || value[47:32] != 16'd0))
        fail($sformatf("tap %0d counters %016h after 65,537 descriptors and one hole left behind the window", tap,
                       value));
      read_counters(tap, flow_slot[first], value, answered);
      if (answered && value != 64'd0)
        fail($sformatf("tap %0d counters read %016h after the clearing read", tap, value));
    end
    drain();

    // DR-2 probes near the top and the bottom of the window
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [31:0] top = send_top[tap][first];
      send_segment(tap, first, top - 32'd1000, 500);
      expect_last(tap, "DR-2 retransmission near the top", CLASS_RETRANSMITTED, 0, 0);
      send_segment(tap, first, top - 32'h4000_0000 - 32'd70000, 1000);
      expect_last(tap, "DR-2 retransmission below the window", CLASS_RETRANSMITTED, 0, 0);
      send_segment(tap, first, top - 32'h4000_0000 + 32'd100, 50);
      expect_last(tap, "DR-2 retransmission at the clamped start", CLASS_RETRANSMITTED, 0, 0);
      send_segment(tap, first, top - 32'h4000_0000 - 32'd500, 1000);
      expect_last(tap, "DR-2 segment across the window edge", CLASS_OUT_OF_ORDER, 0, 0);
    end

    held = -1;
    foreach (placer.overflow_occupant[entry])
      if (held < 0 && placer.overflow_occupant[entry] >= 0)
        held = placer.overflow_occupant[entry];

    // every flow looked up once on each tap
    for (int flow = first; flow < first + 1024; flow++) begin
      offer(0, next_segment(0, flow, MODE_CONTIGUOUS));
      offer(1, next_segment(1, flow, MODE_CONTIGUOUS));
    end
    drain();

    // counter reads and table misses meet updates of the same word
    shared_slot = 10'd100;
    for (int i = 0; i < 300; i++) begin
      int flow = first + 100 + (i % 2);
      offer(0, next_segment(0, flow, MODE_RANDOM));
      offer(1, next_segment(1, flow, MODE_CONTIGUOUS));
      if (i % 7 == 3) begin
        offer(0, make_descriptor(0, stranger, 32'(i), 16'd10));
        offer(1, make_descriptor(1, stranger, 32'(i), 16'd10));
      end
    end
    for (int i = 0; i < 3; i++) begin
      check_counters(0, shared_slot);
      check_counters(1, shared_slot + 10'd1);
      check_counters(0, shared_slot + 10'd1);
      check_counters(1, shared_slot);
      read_register(8'h02, readback, answered);
      read_register(8'h03, readback, answered);
    end
    drain();
    check_counters(0, shared_slot);
    check_counters(0, shared_slot + 10'd1);
    check_counters(1, shared_slot);
    check_counters(1, shared_slot + 10'd1);
    read_register(8'h02, readback, answered);
    read_register(8'h03, readback, answered);
    drain();
    expect_register(8'h02, 32'd0);
    expect_register(8'h03, 32'd0);

    // flows removed from a way and from the overflow table, their slots given to new flows
    for (int i = 0; i < 2; i++) begin
      removed = (i == 0) ? first + 7 : held;
      table_request(placer.remove(removed), answered);
      send_segment(0, removed, send_top[0][removed], 100);
      send_segment(1, removed, send_top[1][removed], 100);
      successor = new_flow(32'h5000_0000);
      flow_slot[successor] = flow_slot[removed];
      writes.delete();
      if (!placer.place(successor, flow_tuple[successor], flow_slot[successor], writes))
        fail("the successor of a removed flow could not be placed");
      table_requests(writes);
      for (int j = 0; j < 6; j++) begin
        offer(0, next_segment(0, successor, MODE_RANDOM));
        offer(1, next_segment(1, successor, MODE_CONTIGUOUS));
      end
      drain();
      check_counters(0, flow_slot[successor]);
      check_counters(1, flow_slot[successor]);
    end
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
      expect_overflow_entry(entry);
    drain();
  endtask

  // DR-1: the two flows of a counter word at full rate, one flow two and four cycles apart, and reads that
  // meet updates
  task automatic test_counters();
    int word_a0;
    int word_a1;
    int word_b0;
    int word_b1;
    int single_a;
    int single_b;
    int other_a;
    int other_b;
    bit answered;
    logic [63:0] value;
    start_up();
    for (int i = 0; i < 8; i++)
      void'(new_flow(random32()));
    flow_slot[0] = 10'd6;
    flow_slot[1] = 10'd7;
    flow_slot[2] = 10'd516;
    flow_slot[3] = 10'd517;
    flow_slot[4] = 10'd300;
    flow_slot[5] = 10'd801;
    flow_slot[6] = 10'd302;
    flow_slot[7] = 10'd803;
    load_flows(0, 8);
    word_a0 = 0;
    word_a1 = 1;
    word_b0 = 2;
    word_b1 = 3;
    single_a = 4;
    single_b = 5;
    other_a = 6;
    other_b = 7;

    // DR-1 two flows of one counter word alternating at full rate, on each tap
    for (int i = 0; i < 600; i++) begin
      offer(0, next_segment(0, (i % 2) ? word_a1 : word_a0, MODE_RANDOM));
      offer(1, next_segment(1, (i % 2) ? word_b1 : word_b0, MODE_RANDOM));
    end
    drain();

    // Model case: one flow four cycles apart with nothing between on its tap, from a link that idles every
    // other cycle, so that each descriptor's read misses the write of the one before
    tap_spacing = '{1, 1};
    for (int i = 0; i < 200; i++) begin
      offer(0, next_segment(0, single_a, MODE_RANDOM));
      offer(1, next_segment(1, single_b, MODE_RANDOM));
    end
    drain();
    tap_spacing = '{0, 0};
    $display("counters: %0d and %0d events of one slot four cycles after the last with nothing between",
             four_apart_seen[0], four_apart_seen[1]);
    if (four_apart_seen[0] == 0 || four_apart_seen[1] == 0)
      fail("no descriptor issued four cycles after one of the same slot with nothing between");

    // one flow two cycles apart, then one flow and one counter word four cycles apart
    for (int i = 0; i < 400; i++) begin
      offer(0, next_segment(0, single_a, MODE_RANDOM));
      offer(1, next_segment(1, single_b, MODE_RANDOM));
    end
    for (int i = 0; i < 400; i++) begin
      offer(0, next_segment(0, (i % 2) ? other_a : single_a, MODE_RANDOM));
      offer(1, next_segment(1, (i % 2) ? other_b : single_b, MODE_RANDOM));
    end
    for (int i = 0; i < 400; i++) begin
      offer(0, next_segment(0, (i % 2) ? other_a : ((i % 4) ? word_a1 : word_a0), MODE_RANDOM));
      offer(1, next_segment(1, (i % 2) ? other_b : ((i % 4) ? word_b1 : word_b0), MODE_RANDOM));
    end
    drain();
    for (int flow = 4; flow < 8; flow++) begin
      check_counters(0, flow_slot[flow]);
      check_counters(1, flow_slot[flow]);
    end

    // Each tap on the other tap's counter macro, three words in turn, so that every read misses both the
    // recent word and the one ahead and comes from memory. Tap B runs in order on flows that tap A updates.
    for (int i = 0; i < 90; i++) begin
      offer(0, next_segment(0, (i % 3 == 0) ? single_b : ((i % 3 == 1) ? single_a : other_b), MODE_RANDOM));
      offer(1, next_segment(1, (i % 3 == 0) ? single_a : ((i % 3 == 1) ? word_a0 : other_a), MODE_CONTIGUOUS));
    end
    drain();
    check_counters(0, flow_slot[single_b]);
    check_counters(1, flow_slot[single_a]);
    check_counters(0, flow_slot[other_b]);
    check_counters(1, flow_slot[other_a]);

    // DR-10 and R2-4: slots 6 and 7 share a mark word, tap A writing it and tap B reading it at full
    // rate, which would meet on one edge if tap A wrote at E11. Tap B runs in order, so its flags do not depend
    // on how old the mark is that it reads.
    for (int i = 0; i < 400; i++) begin
      offer(0, next_segment(0, (i % 2) ? word_a1 : word_a0, MODE_RANDOM));
      offer(1, next_segment(1, (i % 2) ? word_a0 : word_a1, MODE_CONTIGUOUS));
    end
    drain();

    // reads and clears of both halves while both flows of the word update
    for (int i = 0; i < 1000; i++) begin
      offer(0, next_segment(0, (i % 2) ? word_a1 : word_a0, MODE_RANDOM));
      offer(1, next_segment(1, (i % 2) ? word_b1 : word_b0, MODE_RANDOM));
    end
    for (int i = 0; i < 8; i++) begin
      check_counters(0, flow_slot[word_a0 + (i % 2)]);
      check_counters(1, flow_slot[word_b0 + (i % 2)]);
      check_counters(0, flow_slot[word_b0]);
    end
    drain();
    for (int flow = 0; flow < 4; flow++) begin
      check_counters(0, flow_slot[flow]);
      check_counters(1, flow_slot[flow]);
    end

    drain();
  endtask

  // DR-5 a flow replaced in its slot while the old and new flows stream at full rate on both taps
  task automatic test_replace();
    int incumbent;
    int newcomer;
    int way = 3;
    bit answered;
    start_up();
    incumbent = new_flow(32'h1000_0000);
    newcomer = flow_with_index(way, way_index(flow_tuple[incumbent], way));
    send_top[0][newcomer] = 32'h9000_0000;
    send_top[1][newcomer] = 32'h9000_0000;
    flow_slot[incumbent] = 10'd77;
    flow_slot[newcomer] = 10'd77;
    table_request(placer.place_at(incumbent, flow_tuple[incumbent], flow_slot[incumbent], way), answered);
    for (int round = 0; round < 16; round++) begin
      int start[TAPS];
      int swap;
      start = accepted_count;
      for (int i = 0; i < 160; i++) begin
        offer(0, next_segment(0, (i % 2) ? newcomer : incumbent, MODE_CONTIGUOUS));
        offer(1, next_segment(1, (i % 2) ? newcomer : incumbent, MODE_CONTIGUOUS));
      end
      while (accepted_count[0] < start[0] + 40 + 2 * round || accepted_count[1] < start[1] + 40)
        @(negedge core_clk);
      table_request(placer.place_at(newcomer, flow_tuple[newcomer], flow_slot[newcomer], way), answered);
      drain();
      swap = incumbent;
      incumbent = newcomer;
      newcomer = swap;
    end
    check_counters(0, 10'd77);
    check_counters(1, 10'd77);
    drain();
    $display("replace: the new flow's first descriptor issued two cycles after the clear in %0d rounds on tap A, %0d on tap B",
             successor_seen[0], successor_seen[1]);
    if (successor_seen[0] == 0 || successor_seen[1] == 0)
      fail("no round put the new flow's descriptor two cycles after the clear on both taps");
  endtask

  // Random and long stalls of evt_tready under full-rate traffic
  task automatic test_backpressure();
    int first;
    start_up();
    for (int i = 0; i < 32; i++)
      void'(new_flow(random32()));
    load_flows(0, 32);
    phase_group_count = 4;
    phase_group_size = 8;
    phase_segments = 10;
    phase_mode = MODE_RANDOM;
    fork
      begin
        run_phases(12);
        phases_done = 1'b1;
      end
      stall_reads();
      begin : stalls
        tready_mode = 1;
        tready_percent = 50;
        wait_core(600);
        tready_mode = 2;
        ready_low_seen = '{0, 0};
        wait_core(400);
        if (ready_low_seen[0] == 0 || ready_low_seen[1] == 0)
          fail("a long stall never filled the FIFOs");
        tready_mode = 1;
        tready_percent = 10;
        wait_core(600);
        tready_percent = 90;
        wait_core(400);
        tready_mode = 2;
        wait_core(200);
        tready_mode = 1;
        tready_percent = 30;
      end
    join
    drain();
    tready_mode = 0;
    for (int flow = 0; flow < 32; flow += 5) begin
      check_counters(0, flow_slot[flow]);
      check_counters(1, flow_slot[flow]);
    end
    drain();
  endtask

  // EVENT STALL COUNT
  // The bench counts the stalls at the ports, N(k) being those of the core edges before edge k since the
  // core reset. A read of EVENT_STALLS executes in a core cycle c after the ring edge that samples its
  // address and before the one that drives its response, and returns N(c - 1) less N(c' - 1) of the read
  // before it. The sum of the reads since the reset must therefore lie between N at the first and the last
  // edge of that window, and it is exact when no stall falls between them.
  longint stall_total = 0;                 // N of the edge ahead
  longint stalls_before[STALL_HISTORY];    // N(k)
  realtime stall_edge_time[STALL_HISTORY];
  longint stall_read_sum = 0;              // sum of the reads since the reset
  longint stall_window_first = 0;          // first and last core edge of the last read's window
  longint stall_window_last = 0;
  int stall_reads_checked = 0;
  int stall_left = 0;                      // stall cycles still to make, one per edge with an event waiting
  bit stall_to_read = 1'b0;                // stall until the last edge that a read must count
  int stall_read_request = 0;
  bit phases_done = 1'b0;

  always @(posedge core_clk)
    stall_edge_time[core_cycles % STALL_HISTORY] = $realtime;

  function automatic void count_stall(bit ready);
    if (!core_rst_n) begin
      stall_total = 0;
      stall_read_sum = 0;
    end
    stalls_before[core_cycles % STALL_HISTORY] = stall_total;
    if (core_rst_n && evt_tvalid === 1'b1 && !ready)
      stall_total++;
  endfunction

  function automatic longint stalls_at(longint edge_number);
    return stalls_before[edge_number % STALL_HISTORY];
  endfunction

  task automatic read_event_stalls(output logic [31:0] value, output bit exact, output bit answered,
                                   input bit immediate = 1'b0);
    logic [7:0] request[$] = '{8'h04, REG_EVENT_STALLS};
    longint first;
    longint last;
    longint low;
    longint high;
    longint sum;
    value = '0;
    exact = 1'b0;
    ring_request(request, 5, answered, 0, immediate);
    if (!answered)
      return;
    if (ring_response[0] != 8'h84)
      fail($sformatf("READ_REG %02h answered %02h", REG_EVENT_STALLS, ring_response[0]));
    value = {ring_response[1], ring_response[2], ring_response[3], ring_response[4]};

    // edges after the one that sampled the address and before the one that drove the response; an edge at the
    // same time as either counts as inside
    first = core_cycles;
    last = -1;
    for (longint k = core_cycles - 1; k >= 0 && k > core_cycles - STALL_HISTORY + 2; k--) begin
      realtime at = stall_edge_time[k % STALL_HISTORY];
      if (last < 0 && at < ring_response_time + 0.0005)
        last = k;
      if (at <= ring_last_byte_time - 0.0005)
        break;
      first = k;
    end
    if (last < first || first < core_cycles - STALL_HISTORY + 3 || first < 1) begin
      fail($sformatf("EVENT_STALLS read with no core edge in its window (%0d to %0d)", first, last));
      return;
    end
    stall_window_first = first;
    stall_window_last = last;
    low = stalls_at(first - 1);
    high = stalls_at(last - 1);
    sum = stall_read_sum + longint'(value);
    exact = low == high;
    stall_reads_checked++;
    if (sum < low || sum > high) begin
      fail($sformatf("EVENT_STALLS reads %0d, the stalls since the last read allow %0d to %0d", value,
                     low - stall_read_sum, high - stall_read_sum));
      sum = low;
    end
    stall_read_sum = sum;
  endtask

  // A read that no stall meets, with the value that the case itself gives
  task automatic expect_event_stalls(string name, longint expected, bit immediate = 1'b0);
    logic [31:0] value;
    bit exact;
    bit answered;
    read_event_stalls(value, exact, answered, immediate);
    if (!answered)
      fail($sformatf("%s: EVENT_STALLS read not answered", name));
    else if (!exact)
      fail($sformatf("%s: a stall met the read of EVENT_STALLS, so it is not exact", name));
    else if (longint'(value) != expected)
      fail($sformatf("%s: EVENT_STALLS reads %0d, expected %0d", name, value, expected));
  endtask

  // Reads 30 core cycles apart while the back-pressure run streams
  task automatic stall_reads();
    logic [31:0] value;
    bit exact;
    bit answered;
    while (!phases_done) begin
      wait_core(30);
      read_event_stalls(value, exact, answered);
    end
  endtask

  // Descriptors on both taps, so that events wait at the port
  task automatic offer_burst(int count);
    for (int i = 0; i < count; i++) begin
      offer(0, next_segment(0, i % 8, MODE_CONTIGUOUS));
      offer(1, next_segment(1, 8 + i % 8, MODE_CONTIGUOUS));
    end
    while (evt_tvalid !== 1'b1)
      @(negedge core_clk);
  endtask

  task automatic stall_run(int length);
    longint start = stall_total;
    offer_burst(8);
    stall_left = length;
    while (stall_left > 0)
      @(negedge core_clk);
    if (stall_total - start != length)
      fail($sformatf("a run of %0d stall cycles made %0d at the port", length, stall_total - start));
  endtask

  task automatic event_stall_cases();
    int lengths[8] = '{1, 2, 3, 4, 9, 33, 256, 1031};
    int pieces[4] = '{1, 5, 2, 1};
    int streamed_reads = stall_reads_checked;
    logic [31:0] values[5];
    bit exact;
    bit answered;
    longint base;
    longint sum;
    longint last_counted;
    string text;

    // the reads while the taps streamed, closed by one after the drain
    tready_mode = 0;
    drain();
    expect_event_stalls("after the back-pressure traffic", stall_total - stall_read_sum);
    $display("event stalls: %0d reads as both taps streamed at full rate with random and long stalls, %0d stalls",
             streamed_reads, stall_total);

    // runs of known length, and separate runs in one read
    text = "";
    foreach (lengths[i]) begin
      stall_run(lengths[i]);
      drain();
      expect_event_stalls($sformatf("run of %0d stalls", lengths[i]), lengths[i]);
      if (i > 0)
        text = {text, ", "};
      text = {text, $sformatf("%0d", lengths[i])};
    end
    foreach (pieces[i]) begin
      stall_run(pieces[i]);
      wait_core(4);
    end
    drain();
    expect_event_stalls("runs of 1, 5, 2 and 1 stalls", 9);
    $display("event stalls: runs of %s stall cycles, and of 1, 5, 2 and 1 apart, each read exactly", text);

    // A run that ends on the last edge that the read must count: the edge two before the first edge after
    // the ring edge that samples the address
    offer_burst(8);
    base = stall_total;
    tready_mode = 2;
    wait_core(20);
    stall_read_request = ring_requests_sent + 1;
    stall_to_read = 1'b1;
    tready_mode = 0;
    read_event_stalls(values[0], exact, answered);
    stall_to_read = 1'b0;
    last_counted = stall_window_first - 2;
    if (!answered || !exact)
      fail("a run ending two edges before the read's window left the read inexact");
    else if (stalls_at(last_counted + 1) - stalls_at(last_counted) != 1
             || stalls_at(stall_window_first) != stalls_at(last_counted + 1))
      fail("the run did not end on the last edge that the read must count");
    else if (longint'(values[0]) != stall_total - base)
      fail($sformatf("a run of %0d stalls up to the read's last counted edge reads %0d", stall_total - base,
                     values[0]));
    drain();
    expect_event_stalls("the read after the trailing run", 0);
    $display("event stalls: a run of %0d ending two core edges before the read's window, read exactly", values[0]);

    // back-to-back reads with no stall, then four while the port stalls in every cycle, each stall counted
    // once whether it falls in the cycle of a clearing read or not
    expect_event_stalls("first of two back-to-back reads", 0);
    expect_event_stalls("second of two back-to-back reads", 0, 1'b1);
    offer_burst(8);
    base = stall_total;
    tready_mode = 2;
    wait_core(10);
    for (int i = 0; i < 4; i++) begin
      read_event_stalls(values[i], exact, answered, i > 0);
      if (!answered)
        fail("EVENT_STALLS read during a stall not answered");
    end
    tready_mode = 0;
    drain();
    read_event_stalls(values[4], exact, answered);
    sum = 0;
    foreach (values[i])
      sum += longint'(values[i]);
    if (!exact || sum != stall_total - base)
      fail($sformatf("five reads across a stall of %0d cycles add up to %0d", stall_total - base, sum));
    $display("event stalls: back-to-back reads in a stall of %0d cycles gave %0d, %0d, %0d and %0d, then %0d",
             stall_total - base, values[0], values[1], values[2], values[3], values[4]);

    // core_rst_n in mid-count, while the port stalls, clears the count, which then counts again. The first
    // descriptors after the release go to flows of each tap's own, as in the bursts.
    stall_run(40);
    offer_burst(8);
    tready_mode = 2;
    wait_core(10);
    background_first = '{0, 8};
    fork
      pulse_core_reset(36.0, 0, 16);
      begin
        wait_core(3);
        tready_mode = 0;
      end
    join
    drain();
    expect_event_stalls("first read after a core reset in mid-count", 0);
    stall_run(25);
    drain();
    expect_event_stalls("run of 25 stalls after the core reset", 25);
    $display("event stalls: 0 after a core reset in mid-count, then a run of 25 read exactly");
  endtask

  // RESET TESTS
  bit background_on = 1'b0;
  int background_first[TAPS] = '{0, 0};
  int background_count[TAPS] = '{1, 1};

  // Tap A and tap B run disjoint flows here, so a dropped descriptor never moves tap B's view of a mark
  task automatic background_traffic();
    while (background_on) begin
      for (int tap = 0; tap < TAPS; tap++)
        while (offer_queue[tap].size() < 24)
          offer(tap, next_segment(tap, background_first[tap] + random_below(background_count[tap]), MODE_RANDOM));
      @(negedge core_clk);
    end
  endtask

  // A descriptor offered on the first tap edge after the release
  function automatic void offer_first_cycle(int tap);
    first_offer_desc[tap] = next_segment(tap, background_first[tap], MODE_RANDOM);
    first_offer[tap] = 1'b1;
  endfunction

  task automatic pulse_tap_reset(int tap, real length);
    realtime asserted_at = $realtime;
    if (tap == 0)
      tapa_rst_n = 1'b0;
    else
      tapb_rst_n = 1'b0;
    #(length);
    if (tap == 0)
      tapa_rst_n = 1'b1;
    else
      tapb_rst_n = 1'b1;
    offer_first_cycle(tap);
    fork
      forget_dropped(tap, asserted_at);
    join_none
  endtask

  // A ring request whose first byte goes out on the first ring edge after a release. The ring side is still in
  // reset at that edge, so the request is under way when it leaves reset and must be dropped. The host then
  // sends it again.
  task automatic ring_first_cycle(string after);
    logic [7:0] request[$] = '{8'h04, 8'h00};
    bit answered;
    ring_request(request, 5, answered, RING_RESPONSE_CYCLES + 2, 1'b1);
    if (answered)
      fail($sformatf("READ_REG sent on the first ring edge after %s was answered", after));
    else
      ring_first_dropped++;
    expect_register(8'h00, REG_ID_VALUE);
  endtask

  task automatic pulse_ring_reset(real length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
    ring_first_cycle("ring_rst_n");
  endtask

  // The core reset clears the flow table, so the host loads its flows again after the init
  task automatic pulse_core_reset(real length, int first_flow, int flow_count, int overflow_entry = -1);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    offer_first_cycle(0);
    offer_first_cycle(1);
    ring_first_cycle("core_rst_n");
    wait_init();
    if (overflow_entry >= 0)
      expect_overflow_entry(overflow_entry, 1'b1);
    load_flows(first_flow, flow_count);
  endtask

  // Assert a ring reset a given number of ring edges into a request, then send a request at once after it
  task automatic ring_reset_into(logic [7:0] request[$], int response_length, int offset, bit core_side,
                                 bit first_cycle, output bit answered);
    fork
      ring_request(request, response_length, answered, 200);
      begin
        while (ring_transmit.size() == 0)
          @(negedge ring_clk);
        repeat (offset)
          @(negedge ring_clk);
        #(RING_PERIOD / 4.0);
        if (core_side)
          core_rst_n = 1'b0;
        else
          ring_rst_n = 1'b0;
        #(core_side ? 36.0 : 64.0);
      end
    join
    if (core_side) begin
      core_rst_n = 1'b1;
      ring_first_cycle("core_rst_n");
    end else begin
      ring_rst_n = 1'b1;
      if (first_cycle) begin
        ring_first_cycle("ring_rst_n");
      end else begin
        wait_ring_ready();
        expect_register(8'h00, REG_ID_VALUE);
      end
    end
  endtask

  task automatic all_resets(real skew);
    realtime asserted_at = $realtime;
    core_rst_n = 1'b0;
    #(real'(random_below(int'(skew * 1000.0))) / 1000.0);
    tapa_rst_n = 1'b0;
    #(real'(random_below(int'(skew * 1000.0))) / 1000.0);
    tapb_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #36.0;
    tapa_rst_n = 1'b1;
    offer_first_cycle(0);
    core_rst_n = 1'b1;
    #(real'(random_below(int'(skew * 1000.0))) / 1000.0);
    tapb_rst_n = 1'b1;
    offer_first_cycle(1);
    #28.0;
    ring_rst_n = 1'b1;
    ring_first_cycle("all resets");
    fork
      forget_dropped(0, asserted_at + skew);
      forget_dropped(1, asserted_at + 2.0 * skew);
    join_none
  endtask

  task automatic reset_set_up();
    start_up();
    for (int i = 0; i < 8; i++)
      void'(new_flow(random32()));
    load_flows(0, 8);
    background_first = '{0, 4};
    background_count = '{4, 4};
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_core(300);
  endtask

  task automatic reset_wind_down();
    background_on = 1'b0;
    wait_core(2);
    drain();
    for (int flow = 0; flow < 8; flow += 3) begin
      check_counters(0, flow_slot[flow]);
      check_counters(1, flow_slot[flow]);
    end
    read_register(8'h02, readback, answered_dummy);
    read_register(8'h03, readback, answered_dummy);
    drain();
    $display("resets: %0d requests on the first ring edge after a release, every one dropped", ring_first_dropped);
  endtask

  // The sweep reloads one flow of each tap's background set after a core reset, and the rest miss
  task automatic load_one_per_tap();
    load_flows(background_first[0], 1);
    load_flows(background_first[1], 1);
  endtask

  // DR-6, DR-9 and R2-3: each reset alone in mid-traffic at its minimum length and all together, its
  // assertion swept across a tap clock period and across every cycle of a ring transfer, an access on the
  // first edge after each, from a random start state
  task automatic test_reset_sweep();
    logic [7:0] requests[3][$] = '{'{8'h04, 8'h01}, '{8'h03, 8'h83, 8'hFE}, '{8'h03, 8'h03, 8'hFD}};
    int lengths[3] = '{5, 9, 9};
    reset_set_up();

    // both taps at once, and a core reset that must clear an overflow entry
    fork
      pulse_tap_reset(0, 36.0);
      pulse_tap_reset(1, 36.0);
    join
    wait_core(300);
    begin
      table_write_t writes[$];
      if (!placer.move_to_overflow(1, writes))
        fail("no overflow entry for the flow that the core reset must clear");
      table_requests(writes);
      expect_overflow_entry(0);
    end
    wait_core(150);
    pulse_core_reset(36.0, 0, 8, 0);
    wait_core(300);

    // each tap's reset swept across a tap clock period, the core reset across a quarter of one
    for (int step = 0; step < 10; step++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (tap == 0)
          @(posedge tapa_clk);
        else
          @(posedge tapb_clk);
        #(TAP_PERIOD * real'(step) / 10.0);
        pulse_tap_reset(tap, 36.0);
        wait_core(80);
      end
    end
    for (int step = 0; step < 4; step++) begin
      @(posedge tapa_clk);
      #(TAP_PERIOD * real'(step) / 4.0);
      pulse_core_reset(36.0, 0, 0);
      load_one_per_tap();
      wait_core(200);
    end

    // Every ring cycle of a READ_REG and, between the two taps, of a READ_COUNTERS, until a request is answered
    // before its reset; some releases are followed by a request on their first ring edge
    for (int kind = 0; kind < 3; kind++) begin
      bit answered = 1'b0;
      for (int offset = (kind == 2); !answered && offset < lengths[kind] + 3 + RING_RESPONSE_CYCLES + 2;
           offset += (kind == 0 ? 1 : 2))
        ring_reset_into(requests[kind], lengths[kind], offset, 1'b0, offset % 8 < 2, answered);
    end
    for (int offset = 0; offset < 24; offset += 8) begin
      ring_reset_into(requests[1], 9, offset, 1'b1, 1'b1, answered_dummy);
      wait_init();
      load_one_per_tap();
      wait_core(200);
    end
    for (int round = 0; round < 2; round++) begin
      all_resets(8.0);
      wait_init();
      load_one_per_tap();
      wait_core(300);
    end
    reset_wind_down();
  endtask

  // RING RESET DURING THE INIT
  // A READ_COUNTERS sent during the init is captured and waits for the init to end, and a ring reset then drops
  // its response. The READ_REG sent after that reset must get its own response and no other. Each phase starts
  // the core reset a further eighth of a ring period after a falling ring edge that a rising core edge closely
  // follows, so that the end of the init lands at every place in the ring cycle.
  localparam int CLOCK_PHASES = 8;
  int ring_frame_bytes = 0;

  always @(negedge ring_clk)
    if (powered_up && !scan_mode && ring_out_frame === 1'b1)
      ring_frame_bytes++;

  task automatic start_in_clock_phase(int phase);
    realtime ahead = core_period;
    for (int ring_edges = 0; ring_edges < 2000 && ahead >= core_period / 8.0; ring_edges++) begin
      @(ring_tick);
      ahead = core_rise_time + core_period - $realtime;
    end
    if (ahead >= core_period / 8.0)
      fail("no falling ring edge with a rising core edge just after it");
    #(RING_PERIOD * (real'(phase) + 0.5) / real'(CLOCK_PHASES));
  endtask

  // A READ_REG of ID, every byte of its response compared
  task automatic expect_id_bytes(string name, int wait_cycles, bit immediate, output bit answered);
    logic [7:0] request[$] = '{8'h04, 8'h00};
    logic [39:0] expected = {8'h84, REG_ID_VALUE};
    string bytes = "";
    bit wrong = 1'b0;
    ring_request(request, 5, answered, wait_cycles, immediate);
    if (!answered) begin
      fail($sformatf("%s got no response", name));
      return;
    end
    foreach (ring_response[i]) begin
      bytes = {bytes, $sformatf(" %02h", ring_response[i])};
      if (i >= 5 || ring_response[i] !== expected[39 - 8*i -: 8])
        wrong = 1'b1;
    end
    if (wrong)
      fail($sformatf("%s was answered%s, expected %010h", name, bytes, expected));
  endtask

  task automatic ring_reset_in_init(int phase);
    logic [7:0] counters_request[$] = '{8'h03, 8'h00, 8'h00};
    logic [7:0] status_request[$] = '{8'h04, 8'h01};
    string name = $sformatf("phase %0d of %0d", phase, CLOCK_PHASES);
    logic [63:0] counts;
    bit answered;
    int bytes_before;
    longint id_cycle;

    // a count on tap A's half of slot 0 (flow 0) that stands at the core reset
    if (!placer.is_placed(0))
      load_flows(0, 1);
    for (int i = 0; i < 2; i++)
      send_wait(0, next_segment(0, 0, MODE_CONTIGUOUS));
    read_counters(0, flow_slot[0], counts, answered);
    if (answered && counts[15:0] == 16'd0)
      fail($sformatf("%s: no segment counted on tap A's slot 0", name));
    for (int i = 0; i < 2; i++)
      send_wait(0, next_segment(0, 0, MODE_CONTIGUOUS));

    // core reset at its minimum, READ_COUNTERS on the sixth ring edge after it
    bytes_before = ring_frame_bytes;
    start_in_clock_phase(phase);
    core_rst_n = 1'b0;
    #36.0;
    core_rst_n = 1'b1;
    repeat (5)
      @(ring_tick);

    // ring reset at its minimum, four ring cycles after the request's last byte
    fork
      begin
        ring_request(counters_request, 9, answered, 200, 1'b1);
        if (answered)
          fail($sformatf("%s: the READ_COUNTERS sent in the init was answered across a ring reset", name));
      end
      begin
        @(ring_tick);
        while (ring_transmit.size() > 0)
          @(ring_tick);
        repeat (4)
          @(ring_tick);
        ring_rst_n = 1'b0;
        repeat (16)
          @(ring_tick);
        ring_rst_n = 1'b1;
      end
    join

    // ID on the sixth ring edge after the release, still in the init, and 400 core cycles later
    repeat (5)
      @(ring_tick);
    id_cycle = core_cycles;
    expect_id_bytes($sformatf("%s: READ_REG of ID in the init after the ring reset", name), 60, 1'b1, answered);
    while (core_cycles < id_cycle + 400)
      @(negedge core_clk);
    expect_id_bytes($sformatf("%s: READ_REG of ID after the init", name), RING_RESPONSE_CYCLES + 2, 1'b0,
                    answered);
    if (answered && ring_response_start - ring_last_byte > RING_RESPONSE_CYCLES)
      fail($sformatf("%s: READ_REG of ID after the init answered %0d ring cycles after the request", name,
                     ring_response_start - ring_last_byte));
    repeat (RING_RESPONSE_CYCLES)
      @(ring_tick);
    if (ring_frame_bytes - bytes_before != 10)
      fail($sformatf("%s: %0d response bytes on the ring since the core reset, 10 expected", name,
                     ring_frame_bytes - bytes_before));

    // a further request after the init, and the captured op's slot
    ring_request(status_request, 5, answered, RING_RESPONSE_CYCLES + 2);
    if (!answered) begin
      fail($sformatf("%s: READ_REG of STATUS after the init got no response", name));
      // A stuck ring node waits for a reset, so the host gives it one before the next phase.
      pulse_ring_reset(64.0);
    end
    wait_init();
    // The init zeroes the count too, so a read of 0 shows that no count survived and that the captured op left
    // the half at 0, not the clear itself.
    read_counters(0, flow_slot[0], counts, answered);
    if (answered && counts !== 64'd0)
      fail($sformatf("%s: tap A's counter half of slot 0 reads %016h after the captured READ_COUNTERS", name,
                     counts));
  endtask

  task automatic ring_reset_in_init_cases();
    for (int phase = 0; phase < CLOCK_PHASES; phase++)
      ring_reset_in_init(phase);
    drain();
    $display("ring reset in the init: %0d clock phases, two ID reads in each", CLOCK_PHASES);
  endtask

  bit counts_reported = 1'b0;

  task automatic report_counts();
    counts_reported = 1'b1;
    $display("events: tap A %0d, tap B %0d (hits %0d, %0d), dropped by resets %0d, %0d",
             event_count[0], event_count[1], hit_count[0], hit_count[1], dropped_count[0], dropped_count[1]);
    $display("classes: new %0d, retransmitted %0d, out of order %0d, control %0d; holes %0d, between %0d",
             class_count[0], class_count[1], class_count[2], class_count[3], holes_seen, between_seen);
    if (quiet_checked > 0)
      $display("departure after acceptance, nothing else in flight: %0d events, %0.3f to %0.3f ns",
               quiet_checked, latency_min, latency_max);
  endtask

  // LATE CASES
  // Cases added after release 1.2 that send descriptors run here, after the counts, so that each run still
  // prints the lines of that release. Their events are checked as any others but not counted above.
  task automatic late_cases();
    case (test_name)
      "window_edge": begin
        // the shift check ends with a core reset, so the init is awaited first
        if (INTERVALS != 2) begin
          int flow;
          wait_init();
          flow = new_flow(32'h0);
          load_flows(flow, 1);
          clamp_carries(flow);
          drain();
        end
      end
      "ring": begin
        // Address 0x04 holds EVENT_STALLS now, so unused addresses are read at 0x05 and 0x1F. They are read
        // here because one more read during the run would move its traffic.
        expect_register(8'h05, 32'd0);
        expect_register(8'h1F, 32'd0);
      end
      "backpressure": begin
        event_stall_cases();
      end
      "reset_sweep": begin
        ring_reset_in_init_cases();
      end
      "loss_split": begin
        if (INTERVALS != 2) begin
          int flow = new_flow(32'h0);
          load_flows(flow, 1);
          mark_age_sweep(flow);
          drain();
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic finish_run();
    if (!counts_reported)
      report_counts();
    foreach (in_flight[tap])
      foreach (in_flight[tap][i])
        if (!in_flight[tap][i].maybe)
          fail($sformatf("tap %0d descriptor %08h produced no event", tap, in_flight[tap][i].desc.timestamp));
    if (event_count[0] + dropped_count[0] + in_flight[0].size() != accepted_count[0]
        || event_count[1] + dropped_count[1] + in_flight[1].size() != accepted_count[1])
      fail("events and drops do not add up to the accepted descriptors");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, first: %s", errors, first_error);
      $display("BENCH FAIL");
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // Events every test must see, so that no run passes on an idle design
  task automatic require_events(int minimum_a, int minimum_b);
    if (event_count[0] < minimum_a || event_count[1] < minimum_b)
      fail($sformatf("only %0d and %0d events, the test needs %0d and %0d", event_count[0], event_count[1],
                     minimum_a, minimum_b));
  endtask

  initial begin
    int model_errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_slot=%d", trace_slot));
    void'($value$plusargs("error_lines=%d", error_lines));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());
    tap_phase[0] = real'(random_below(1111)) / 1000.0;
    tap_phase[1] = real'(random_below(1111)) / 1000.0;
    model = new(INTERVALS);
    placer = new();
    foreach (popped_hits[tap, slot])
      popped_hits[tap][slot] = 0;
    model_errors = check_model(INTERVALS);
    if (model_errors != 0)
      fail($sformatf("reference model fails %0d hand-worked cases", model_errors));
    if (INTERVALS != 2 && INTERVALS != 4)
      fail($sformatf("the hand-worked cases have values for two and four ranges, not %0d", INTERVALS));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": begin
        test_workload();
        require_events(3800, 3800);
      end
      "random": begin
        test_random();
        require_events(1450, 1450);
      end
      "ring": begin
        test_ring();
        require_events(67000, 67000);
      end
      "counters": begin
        test_counters();
        require_events(3200, 3200);
      end
      "replace": begin
        test_replace();
        require_events(2500, 2500);
      end
      "backpressure": begin
        test_backpressure();
        require_events(950, 950);
      end
      "reset_sweep": begin
        test_reset_sweep();
        require_events(8000, 8000);
      end
      "window_edge": begin
        test_window_edge();
        require_events(30, 0);
      end
      "loss_split": begin
        test_loss_split();
        require_events(40, 30);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_counts();
    late_cases();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2000000.0;
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    finish_run();
  end

endmodule
