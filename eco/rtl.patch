diff --git a/rtl/tlc_event_queue.sv b/rtl/tlc_event_queue.sv
index 50a90bc..70c3b99 100644
--- a/rtl/tlc_event_queue.sv
+++ b/rtl/tlc_event_queue.sv
@@ -13,7 +13,8 @@ module tlc_event_queue
   output logic                 evt_tvalid,
   input  logic                 evt_tready,
   output logic [EVT_WIDTH-1:0] evt_tdata,
-  output logic                 pop
+  output logic                 pop,
+  output logic                 stall         // registered, one cycle after the ports
 );
 
   localparam int DEPTH = 16;
@@ -142,6 +143,17 @@ module tlc_event_queue
     skid_data <= head;
   end
 
+  // STALL
+  // Registered here, beside the output register, so that the late tready crosses no more than this flop's
+  // input path. The counter in the registers unit then works from a full cycle.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall <= 1'b0;
+    end else begin
+      stall <= evt_tvalid & ~evt_tready;
+    end
+  end
+
   // INTERFACE RULES
   // The raw reset also holds the checks off, because the synchronized reset is random at power-up until
   // its synchronizer has filled.
diff --git a/rtl/tlc_pkg.sv b/rtl/tlc_pkg.sv
index 0fb5f0c..dbc9c55 100644
--- a/rtl/tlc_pkg.sv
+++ b/rtl/tlc_pkg.sv
@@ -79,7 +79,9 @@ package tlc_pkg;
   localparam logic [7:0] REG_STATUS = 8'h01;
   localparam logic [7:0] REG_MISS_A = 8'h02;
   localparam logic [7:0] REG_MISS_B = 8'h03;
+  localparam logic [7:0] REG_EVENT_STALLS = 8'h04;
   localparam logic [31:0] ID_VALUE = 32'h5754_4C43;
+  localparam logic [3:0] REVISION = 4'd1;  // STATUS[11:8]
   localparam logic [2:0] REG_OVERFLOW_PAGE = 3'b001;  // 0x20 + 4 x entry + field
 
   // OVERFLOW TABLE
diff --git a/rtl/tlc_registers.sv b/rtl/tlc_registers.sv
index d3843e6..d53b7a1 100644
--- a/rtl/tlc_registers.sv
+++ b/rtl/tlc_registers.sv
@@ -10,6 +10,7 @@ module tlc_registers
   input  logic        init_done,
   input  logic        miss_a,      // cycle 5
   input  logic        miss_b,
+  input  logic        stall,       // registered event stall
   input  logic        read,
   input  logic [7:0]  address,
   input  logic [31:0] overflow_data,
@@ -72,13 +73,43 @@ module tlc_registers
     end
   end
 
+  // EVENT STALL COUNTER
+  // Counts like the miss counters, so a stall in the cycle of its clearing read is the first count after it
+  logic [31:0] stall_count;
+  logic        stall_full;
+  logic        clear_stall;
+  logic        stall_clk;
+
+  assign clear_stall = read && address == REG_EVENT_STALLS;
+
+  tlc_clock_gate u_stall_gate (
+    .clk       (clk),
+    .enable    (rst | clear_stall | (stall & ~stall_full)),
+    .scan_en   (scan_en),
+    .gated_clk (stall_clk)
+  );
+
+  always_ff @(posedge stall_clk) begin
+    if (rst) begin
+      stall_count <= '0;
+      stall_full <= 1'b0;
+    end else if (clear_stall) begin
+      stall_count <= {31'd0, stall};
+      stall_full <= 1'b0;
+    end else begin
+      stall_count <= stall_count + 32'd1;
+      stall_full <= stall_count == 32'hFFFF_FFFE;
+    end
+  end
+
   // READ
   always_comb begin
     case (address)
       REG_ID: data = ID_VALUE;
-      REG_STATUS: data = {24'd0, 4'(INTERVALS), 3'd0, init_done};
+      REG_STATUS: data = {20'd0, REVISION, 4'(INTERVALS), 3'd0, init_done};
       REG_MISS_A: data = miss_a_count;
       REG_MISS_B: data = miss_b_count;
+      REG_EVENT_STALLS: data = stall_count;
       default: data = address[7:5] == REG_OVERFLOW_PAGE ? overflow_data : '0;
     endcase
   end
diff --git a/rtl/whitethroat.sv b/rtl/whitethroat.sv
index d300316..08d487f 100644
--- a/rtl/whitethroat.sv
+++ b/rtl/whitethroat.sv
@@ -284,6 +284,7 @@ module whitethroat
 
   // ISSUE
   logic       event_pop;
+  logic       event_stall;
   logic [1:0] issued_op;
   logic       issued_tap;
   logic       issued_table_write;
@@ -444,6 +445,7 @@ module whitethroat
     .init_done     (init_done),
     .miss_a        (op_a == OP_DESC && !hit),
     .miss_b        (op_b == OP_DESC && !hit),
+    .stall         (event_stall),
     .read          (register_read),
     .address       (register_address),
     .overflow_data (overflow_data),
@@ -463,7 +465,8 @@ module whitethroat
     .evt_tvalid (evt_tvalid),
     .evt_tready (evt_tready),
     .evt_tdata  (evt_tdata),
-    .pop        (event_pop)
+    .pop        (event_pop),
+    .stall      (event_stall)
   );
 
   // SCAN
