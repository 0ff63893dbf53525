diff -ru a/rtl/burst_scheduler.sv b/rtl/burst_scheduler.sv
--- a/rtl/burst_scheduler.sv
+++ b/rtl/burst_scheduler.sv
@@ -4,11 +4,14 @@
 // reason of its own) round-robin over ports, control before bulk, then over
 // the chains of a list, and S2 applies it: credits and sequence, tag, host
 // credits and the burst command, which leaves through a two-entry skid buffer.
+// A paused port's heads are neither eligible nor droppable in S0, so the port
+// takes no S1 turn from the cycle after its bit is set.
 module burst_scheduler (
   input  logic                   clk,
   input  logic                   reset_n,
   input  logic                   scan_en,
   input  logic                   freeze,
+  input  logic [3:0]             port_pause,
 
   // heads
   input  logic [31:0][47:0]      head_word,
@@ -68,16 +71,25 @@
   );
 
   // S0 eligibility
+  // The pause mask sits at these registers' inputs, where the hit-write paths
+  // leave more room than S1 does.
   logic [CHAINS-1:0] eligible;
   logic [CHAINS-1:0] droppable;
+  logic [CHAINS-1:0] running;
+
+  always_comb begin
+    for (int c = 0; c < CHAINS; c++) begin
+      running[c] = !port_pause[c / PORT_CHAINS];
+    end
+  end
 
   always_ff @(posedge advance_clk or negedge reset_n) begin
     if (!reset_n) begin
       eligible <= '0;
       droppable <= '0;
     end else begin
-      eligible <= resident_next & head_ready_next;
-      droppable <= resident_next & ~head_ready_next;
+      eligible <= resident_next & head_ready_next & running;
+      droppable <= resident_next & ~head_ready_next & running;
     end
   end
 
diff -ru a/rtl/reg_block.sv b/rtl/reg_block.sv
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -2,7 +2,8 @@
 // A request is captured, decoded in the next cycle and acknowledged in the
 // cycle after that, except a context command, which is passed to slot A and
 // acknowledged in the cycle after the context pipeline reports it done. The
-// block also keeps the parked and active counts and the drop counters.
+// block also keeps the parked and active counts, the drop counters and the
+// port pause bits.
 module reg_block #(
   parameter int FIFO_DEPTH = 16
 ) (
@@ -44,7 +45,10 @@
   input  logic            drop_event,
   input  logic [3:0]      stale_completion,
   input  logic [3:0][7:0] host_credits,
-  input  logic [3:0][6:0] free_count
+  input  logic [3:0][6:0] free_count,
+
+  // root ports whose heads the scheduler neither grants nor drops
+  output logic [3:0]      port_pause
 );
 
   localparam logic [1:0] STATE_READY = 2'd2;
@@ -61,6 +65,7 @@
   localparam logic [9:0] ADDRESS_IN_FLIGHT = 10'h014;
   localparam logic [9:0] ADDRESS_DROPPED = 10'h018;
   localparam logic [9:0] ADDRESS_STALE_CPL = 10'h019;
+  localparam logic [9:0] ADDRESS_PORT_PAUSE = 10'h01A;
 
   // Request capture
   logic        access_pending;
@@ -95,6 +100,7 @@
   logic command_valid;
   logic clear_dropped;
   logic clear_stale;
+  logic write_pause;
   logic read_done;
 
   assign write_access = access_pending && access_write;
@@ -105,6 +111,7 @@
   assign command_valid = access_wdata == 32'd1 || access_wdata == 32'd2;
   assign clear_dropped = write_access && access_address == ADDRESS_DROPPED;
   assign clear_stale = write_access && access_address == ADDRESS_STALE_CPL;
+  assign write_pause = write_access && access_address == ADDRESS_PORT_PAUSE;
   assign read_done = context_done && !context_write;
 
   // Sequencing
@@ -204,6 +211,15 @@
     end
   end
 
+  // Port pause
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      port_pause <= '0;
+    end else if (write_pause) begin
+      port_pause <= access_wdata[3:0];
+    end
+  end
+
   // Read data
   logic [31:0] read_value;
 
@@ -216,6 +232,7 @@
       ADDRESS_CTX_DATA_HI: read_value = {16'd0, staging_high};
       ADDRESS_DROPPED: read_value = {16'd0, dropped_count};
       ADDRESS_STALE_CPL: read_value = {16'd0, stale_count};
+      ADDRESS_PORT_PAUSE: read_value = {28'd0, port_pause};
       default: read_value = '0;
     endcase
     for (int p = 0; p < 4; p++) begin
diff -ru a/rtl/xhci_sched.sv b/rtl/xhci_sched.sv
--- a/rtl/xhci_sched.sv
+++ b/rtl/xhci_sched.sv
@@ -257,6 +257,9 @@
   logic        header_dropped;
   logic        drop_event;
 
+  // Root ports paused by PORT_PAUSE
+  logic [3:0] port_pause;
+
   reg_block #(
     .FIFO_DEPTH(FIFO_DEPTH)
   ) u_reg_block (
@@ -287,7 +290,8 @@
     .drop_event(drop_event),
     .stale_completion(stale_completion),
     .host_credits(host_credits_p),
-    .free_count(free_count_p)
+    .free_count(free_count_p),
+    .port_pause(port_pause)
   );
 
   // Slot-A arbiter
@@ -510,6 +514,7 @@
     .reset_n(core_reset_n),
     .scan_en(scan_en),
     .freeze(freeze),
+    .port_pause(port_pause),
     .head_word(head_word),
     .head_index(head_index),
     .head_ready_next(head_ready_next),
