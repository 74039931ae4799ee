--- a/rtl/ring_control.sv
+++ b/rtl/ring_control.sv
@@ -158,6 +158,7 @@
   logic [31:0]         counter  [COUNTERS];
   logic [31:0]         snapshot [COUNTERS];
   logic                snapshot_clk;
+  logic                clear;
 
   // Two records can be made in one cycle
   assign count_step[COUNT_BYTES]   = {1'b0, count_byte};
@@ -167,10 +168,13 @@
   assign count_step[COUNT_MATCHES] = count_match;
   assign count_step[COUNT_STALLS]  = {1'b0, count_stall};
 
+  // A clearing snapshot restarts each counter with this cycle's events
+  assign clear = execute & write_snapshot & command_data[0];
+
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     clock_gate u_gate (
       .clk         (clk),
-      .enable      ((|count_step[index]) | ~rst_n),
+      .enable      ((|count_step[index]) | clear | ~rst_n),
       .test_enable (scan_en),
       .clk_gated   (counter_clk[index])
     );
@@ -180,6 +184,8 @@
     always_ff @(posedge counter_clk[index]) begin
       if (!rst_n) begin
         value <= '0;
+      end else if (clear) begin
+        value <= 32'(count_step[index]);
       end else begin
         value <= value + 32'(count_step[index]);
       end
@@ -196,10 +202,15 @@
     .clk_gated   (snapshot_clk)
   );
 
-  // No reset term is needed. A core reset lasts at least two edges, and
-  // the second one copies the counters that the first has cleared.
+  // A reset pulse that ends just before an edge may reach the counters
+  // only at the next edge, which would copy their old values, so the
+  // copies are cleared by the reset too.
   always_ff @(posedge snapshot_clk) begin
-    snapshot <= counter;
+    if (!rst_n) begin
+      snapshot <= '{default: '0};
+    end else begin
+      snapshot <= counter;
+    end
   end
 
   // ----------------------------------------------------------------
