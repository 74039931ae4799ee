diff -ru a/rtl/dfa_engine.sv b/rtl/dfa_engine.sv
--- a/rtl/dfa_engine.sv
+++ b/rtl/dfa_engine.sv
@@ -99,6 +99,7 @@
   // Shared buses
   // ----------------------------------------------------------------
   logic                   enable;
+  logic                   bypass;
   logic                   epoch_restart;
   logic                   table_write;
   logic [15:0]            table_address;
@@ -244,6 +245,7 @@
     .scan_en           (scan_en),
     .scan_mode         (scan_mode),
     .epoch_restart     (epoch_restart),
+    .bypass            (bypass),
     .byte_available    (byte_available),
     .pop_valid         (pop_valid),
     .pop_context       (pop_context),
@@ -397,6 +399,7 @@
     .ring_out_address  (ring_out_address),
     .ring_out_data     (ring_out_data),
     .enable            (enable),
+    .bypass            (bypass),
     .epoch_restart     (epoch_restart),
     .engine_idle       (unpacker_idle & lookup_idle & miss_idle),
     .table_write       (table_write),
diff -ru a/rtl/lookup.sv b/rtl/lookup.sv
--- a/rtl/lookup.sv
+++ b/rtl/lookup.sv
@@ -11,6 +11,7 @@
   input  logic                        scan_en,
   input  logic                        scan_mode,
   input  logic                        epoch_restart,
+  input  logic                        bypass,
 
   // unpacker
   input  logic [CONTEXTS-1:0]         byte_available,
@@ -102,6 +103,7 @@
   logic                     fill_read;
   logic                     fill_modify;
   logic                     fill_write;
+  logic                     fill_store;
   logic                     fill_busy;
   logic                     fill_start;
   logic [KEY_BITS-1:0]      fill_key;
@@ -206,8 +208,10 @@
   logic        bank_access;
   logic [63:0] bank_read [2];
 
-  // The fill reads and writes in L1 slots that the arbiter left free
+  // The fill reads and writes in L1 slots that the arbiter left free.
+  // Under bypass its write cycle still takes the slot but stores nothing.
   assign fill_slot    = fill_read | fill_write;
+  assign fill_store   = fill_write & ~bypass;
   assign bank_address = fill_slot ? fill_set[7:0] : l1_set[7:0];
   assign bank_select  = fill_slot ? fill_set[8] : l1_set[8];
   assign bank_access  = fill_slot | l1_valid;
@@ -217,7 +221,7 @@
       .clk        (clk),
       .scan_mode  (scan_mode),
       .enable     (bank_access & (bank_select == 1'(b))),
-      .write      (fill_write),
+      .write      (fill_store),
       .address    (bank_address),
       .write_data (fill_word),
       .read_data  (bank_read[b])
@@ -496,7 +500,7 @@
       cache_valid <= '0;
     end else if (flush_done | epoch_restart) begin
       cache_valid <= '0;
-    end else if (fill_write) begin
+    end else if (fill_store) begin
       cache_valid[{fill_set, fill_way}] <= 1'b1;
     end
   end
diff -ru a/rtl/ring_control.sv b/rtl/ring_control.sv
--- a/rtl/ring_control.sv
+++ b/rtl/ring_control.sv
@@ -25,6 +25,7 @@
 
   // engine control
   output logic        enable,
+  output logic        bypass,
   output logic        epoch_restart,
   input  logic        engine_idle,
   output logic        table_write,
@@ -138,11 +139,13 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable        <= 1'b0;
+      bypass        <= 1'b0;
       epoch_restart <= 1'b0;
       table_write   <= 1'b0;
     end else begin
       if (execute & write_control & ~enable_refused) begin
         enable <= command_data[0];
+        bypass <= command_data[1];
       end
 
       epoch_restart <= execute & enable_rise & engine_idle;
@@ -221,7 +224,7 @@
   logic        exchange_clk;
 
   always_comb begin
-    read_data = {30'd0, engine_idle & command_address[0], enable};
+    read_data = {30'd0, command_address[0] ? engine_idle : bypass, enable};
     if (command_address[4]) begin
       case (command_address[2:0])
         3'd0:    read_data = snapshot[0];
diff -ru a/rtl/ring_slave.sv b/rtl/ring_slave.sv
--- a/rtl/ring_slave.sv
+++ b/rtl/ring_slave.sv
@@ -34,6 +34,7 @@
 
   // engine control
   output logic        enable,
+  output logic        bypass,
   output logic        epoch_restart,
   input  logic        engine_idle,
   output logic        table_write,
@@ -113,6 +114,7 @@
     .answer_error       (answer_error),
     .answer_data        (answer_data),
     .enable             (enable),
+    .bypass             (bypass),
     .epoch_restart      (epoch_restart),
     .engine_idle        (engine_idle),
     .table_write        (table_write),
