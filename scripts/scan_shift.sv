// Scan shift testbench: flushes a known stream through every chain of the stitched netlist.
`ifndef TLC_TOP
`define TLC_TOP whitethroat
`endif

`timescale 1ns / 1ps

// Tally of the clock gate models (scan_shift_cells.v), which count themselves and their rising clock edges.
package scan_shift_gates;

  localparam int MAX_REPORTS = 10;

  int gates = 0;
  longint edges = 0;
  int closed_edges = 0;

  function automatic void count();
    gates++;
  endfunction

  function automatic void closed(string gate);
    closed_edges++;
    if (closed_edges <= MAX_REPORTS) begin
      $display("SCAN GATE CLOSED %s at %0t", gate, $time);
    end
  endfunction

endpackage

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_REPORTS = 10;
  localparam realtime HALF_PERIOD = 5.0;  // scan_clk at 100 MHz

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         tapa_clk = 1'b0;
  logic         tapa_rst_n = 1'b1;
  logic         tapa_valid = 1'b0;
  logic         tapa_ready;
  logic [191:0] tapa_desc = '0;
  logic         tapb_clk = 1'b0;
  logic         tapb_rst_n = 1'b1;
  logic         tapb_valid = 1'b0;
  logic         tapb_ready;
  logic [191:0] tapb_desc = '0;
  logic         evt_tvalid;
  logic         evt_tready = 1'b0;
  logic [127:0] evt_tdata;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `TLC_TOP dut (.*);

  // CHAIN DESCRIPTION
  int flops [CHAINS];
  int lockups [CHAINS];
  bit inverts [CHAINS];
  bit seen [CHAINS];
  int longest = 0;

  task automatic read_chains(input string path);
    int file;
    int line_number = 0;
    int chain = -1;
    int counted = 0;
    int parity = 0;
    string line;
    string kind;
    string name;
    string in_port;
    string out_port;
    int value;
    int listed_flops;
    int listed_lockups;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read the chain description %s", path);
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      kind = "";
      void'($sscanf(line, "%s", kind));
      if (kind == "chain") begin
        if (chain >= 0 && counted != flops[chain]) begin
          $fatal(1, "SCAN FAIL: chain %0d lists %0d flops, its header %0d", chain, counted, flops[chain]);
        end
        if ($sscanf(line, "chain %d %s %s %d %d", value, in_port, out_port, listed_flops, listed_lockups) != 5) begin
          $fatal(1, "SCAN FAIL: line %0d of %s is no chain header: %s", line_number, path, line);
        end
        if (value < 0 || value >= CHAINS || seen[value]) begin
          $fatal(1, "SCAN FAIL: line %0d of %s names chain %0d twice or out of range", line_number, path, value);
        end
        if (in_port != $sformatf("scan_in[%0d]", value) || out_port != $sformatf("scan_out[%0d]", value)) begin
          $fatal(1, "SCAN FAIL: chain %0d runs from %s to %s", value, in_port, out_port);
        end
        chain = value;
        seen[chain] = 1'b1;
        flops[chain] = listed_flops;
        lockups[chain] = listed_lockups;
        counted = 0;
        parity = 0;
      end else if (kind == "flop" || kind == "lockup") begin
        if (chain < 0 || $sscanf(line, "%s %s %d", kind, name, value) != 3) begin
          $fatal(1, "SCAN FAIL: line %0d of %s cannot be read: %s", line_number, path, line);
        end
        if (kind == "flop") begin
          counted++;
          parity = 1 - parity;
        end
        if (value != parity) begin
          $fatal(1, "SCAN FAIL: line %0d of %s gives inversion %0d, expected %0d", line_number, path, value, parity);
        end
        inverts[chain] = parity[0];
      end else begin
        $fatal(1, "SCAN FAIL: line %0d of %s cannot be read: %s", line_number, path, line);
      end
    end
    $fclose(file);
    if (chain >= 0 && counted != flops[chain]) begin
      $fatal(1, "SCAN FAIL: chain %0d lists %0d flops, its header %0d", chain, counted, flops[chain]);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (!seen[i] || flops[i] == 0) begin
        $fatal(1, "SCAN FAIL: chain %0d is missing from %s", i, path);
      end
      if (flops[i] > longest) begin
        longest = flops[i];
      end
    end
  endtask

  // STIMULUS
  // Each chain gets a lone one in zeros and a lone zero in ones at its own
  // place, then random bits, so that a swapped or shorted chain shows.
  function automatic bit stream_bit(int chain, int cycle, bit random_bit);
    if (cycle < 32) begin
      return cycle == chain + 8;
    end
    if (cycle < 64) begin
      return cycle != chain + 40;
    end
    return random_bit;
  endfunction

  // SHIFT AND COMPARE
  initial begin
    string path;
    int seed = 1;
    int cycles;
    int errors [CHAINS];
    int total_errors = 0;
    bit sent [CHAINS][$];
    bit expected;
    bit next_bit;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    void'($value$plusargs("seed=%d", seed));
    read_chains(path);
    cycles = 2 * longest + MARGIN;
    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++) begin
      errors[i] = 0;
    end

    // n rising edges have passed at the n-th compare, so chain i then shows
    // the bit sent before edge n - flops[i], inverted once per flop.
    #(HALF_PERIOD);
    for (int n = 0; n <= cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= flops[i]) begin
          expected = sent[i][n - flops[i]] ^ inverts[i];
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (errors[i] <= MAX_REPORTS) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                       i, n, scan_out[i], expected, n - flops[i]);
            end
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        next_bit = stream_bit(i, n, 1'($urandom));
        sent[i].push_back(next_bit);
        scan_in[i] = next_bit;
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %2d: %5d flops, %0d lockups, %0d bits compared, %0d mismatches",
               i, flops[i], lockups[i], cycles - flops[i] + 1, errors[i]);
      total_errors += errors[i];
    end
    $display("SCAN gates: %0d clock gates, %0d rising clock edges at them, %0d with the gate closed",
             scan_shift_gates::gates, scan_shift_gates::edges, scan_shift_gates::closed_edges);
    if (total_errors > 0 || scan_shift_gates::closed_edges > 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches, %0d shift edges with a clock gate closed", total_errors,
             scan_shift_gates::closed_edges);
    end
    $display("SCAN PASS: %0d chains, longest %0d flops, %0d cycles, every clock gate open", CHAINS, longest, cycles);
    $finish;
  end

endmodule
