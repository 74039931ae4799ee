# ==================================================================
# snapshot_clear_tb.patch
# Bench and reference model of the clearing snapshot
# ==================================================================
--- a/tb/dfa_reference.sv
+++ b/tb/dfa_reference.sv
@@ -7,6 +7,9 @@
 
   typedef bit [255:0] state_set_t;
 
+  // The six counters in address order, bytes in word 0
+  typedef bit [5:0][31:0] counter_set_t;
+
   localparam int NFA_POSITIONS = 256;
   localparam int CLASS_COUNT   = 64;
   localparam int CONTEXT_COUNT = 8;
@@ -164,6 +167,9 @@
     int unsigned match_count;
     int unsigned record_count;
 
+    // Copies of the clearing snapshots since the last core reset, added up modulo 2^32
+    counter_set_t cleared;
+
     string       error_message;
 
     function new();
@@ -199,6 +205,7 @@
       byte_count   = 0;
       match_count  = 0;
       record_count = 0;
+      cleared      = '0;
       epoch_misses = 0;
       least_misses = 0;
       memo_next.delete();
@@ -440,6 +447,19 @@
       return least_misses + epoch_misses;
     endfunction
 
+    // --------------------------------------------------------------
+    // Snapshots
+    // --------------------------------------------------------------
+    // A clearing snapshot restarts the live counters, so its copies join the earlier intervals
+    function void take_clearing(counter_set_t copies);
+      for (int i = 0; i < 6; i++) cleared[i] += copies[i];
+    endfunction
+
+    // What a counter would read had every snapshot been plain
+    function bit [31:0] counter_total(int index, bit [31:0] live);
+      return live + cleared[index];
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/dfa_engine_tb.sv
+++ b/tb/dfa_engine_tb.sv
@@ -85,6 +85,11 @@
   localparam int MISS_BASE    = 16;
   localparam int ANSWER_LIMIT = 11;
   localparam int TURN_LIMIT   = 32;
+  localparam int SWEEP_WORDS  = 5;
+  localparam int SWEEP_LEAD   = 9;
+  localparam int SWEEP_TRIALS = 16;
+  localparam int FLUSH_WORDS  = 70;
+  localparam int FLUSH_LEAD   = 925;
 
   localparam int READY_ALWAYS  = 0;
   localparam int READY_HELD    = 1;
@@ -728,9 +733,18 @@
     bit topping;
     int flow_left [8];
 
+    dfa_reference::counter_set_t last_copies;
+    int                          phase_edge;
+    byte unsigned                sweep_history [$];
+    byte unsigned                flush_history [$];
+    dfa_reference::counter_set_t flush_copies [int];
+    dfa_reference::counter_set_t flush_totals;
+
     function new();
       topping = 1'b0;
       foreach (flow_left[c]) flow_left[c] = 0;
+      last_copies = '0;
+      phase_edge  = 0;
     endfunction
 
     // ----------------------------------------------------------------
@@ -1300,32 +1314,216 @@
     // ----------------------------------------------------------------
     // Counters
     // ----------------------------------------------------------------
-    task automatic check_counters(bit expect_flush = 1'b0);
-      bit flush_free;
+    // Each check runs on totals, which add the copies of every clearing snapshot since the core reset
+    task automatic check_counters(bit expect_flush = 1'b0, bit clearing = 1'b0, bit [30:0] ignored = '0);
+      bit        flush_free;
       bit [31:0] value [COUNTERS];
+      bit [31:0] total [COUNTERS];
       make_quiet();
       flush_free = !reference.take_flush_possible() && enable_rises == last_enable_rises;
-      ring_write(ADDRESS_SNAPSHOT, 0);
-      for (int i = 0; i < COUNTERS; i++) ring_read(ADDRESS_COUNTERS + 16'(i), value[i]);
-      $display("counters: bytes %0d hits %0d misses %0d flushes %0d matches %0d stalls %0d", value[0], value[1],
-               value[2], value[3], value[4], value[5]);
-      if (value[COUNT_BYTES] != reference.byte_count)
-        fail($sformatf("bytes counter %0d, expected %0d", value[COUNT_BYTES], reference.byte_count));
-      if (value[COUNT_HITS] + value[COUNT_MISSES] != value[COUNT_BYTES])
+      ring_write(ADDRESS_SNAPSHOT, {ignored, clearing});
+      for (int i = 0; i < COUNTERS; i++) begin
+        ring_read(ADDRESS_COUNTERS + 16'(i), value[i]);
+        total[i]       = reference.counter_total(i, value[i]);
+        last_copies[i] = value[i];
+      end
+      $display("counters: bytes %0d hits %0d misses %0d flushes %0d matches %0d stalls %0d, %0s snapshot", value[0],
+               value[1], value[2], value[3], value[4], value[5], clearing ? "clearing" : "plain");
+      if (reference.cleared != '0)
+        $display("totals:   bytes %0d hits %0d misses %0d flushes %0d matches %0d stalls %0d", total[0], total[1],
+                 total[2], total[3], total[4], total[5]);
+      if (total[COUNT_BYTES] != reference.byte_count)
+        fail($sformatf("bytes counter total %0d, expected %0d", total[COUNT_BYTES], reference.byte_count));
+      if (total[COUNT_HITS] + total[COUNT_MISSES] != total[COUNT_BYTES])
         fail("hits and misses do not add up to the bytes looked up");
-      if (value[COUNT_MISSES] < reference.misses_at_least())
-        fail($sformatf("misses counter %0d below the %0d first lookups of a key", value[COUNT_MISSES],
+      if (total[COUNT_MISSES] < reference.misses_at_least())
+        fail($sformatf("misses counter total %0d below the %0d first lookups of a key", total[COUNT_MISSES],
                        reference.misses_at_least()));
-      if (value[COUNT_MATCHES] != reference.match_count)
-        fail($sformatf("matches counter %0d, expected %0d", value[COUNT_MATCHES], reference.match_count));
-      if (value[COUNT_STALLS] != stall_count)
-        fail($sformatf("stalls counter %0d, expected %0d", value[COUNT_STALLS], stall_count));
-      if (flush_free && value[COUNT_FLUSHES] != last_flushes)
-        fail($sformatf("flushes counter moved from %0d to %0d", last_flushes, value[COUNT_FLUSHES]));
-      if (expect_flush && value[COUNT_FLUSHES] <= last_flushes)
-        fail($sformatf("flushes counter stayed at %0d after more sets than ids", value[COUNT_FLUSHES]));
-      last_flushes      = value[COUNT_FLUSHES];
+      if (total[COUNT_MATCHES] != reference.match_count)
+        fail($sformatf("matches counter total %0d, expected %0d", total[COUNT_MATCHES], reference.match_count));
+      if (total[COUNT_STALLS] != stall_count)
+        fail($sformatf("stalls counter total %0d, expected %0d", total[COUNT_STALLS], stall_count));
+      if (flush_free && total[COUNT_FLUSHES] != last_flushes)
+        fail($sformatf("flushes counter total moved from %0d to %0d", last_flushes, total[COUNT_FLUSHES]));
+      if (expect_flush && total[COUNT_FLUSHES] <= last_flushes)
+        fail($sformatf("flushes counter total stayed at %0d after more sets than ids", total[COUNT_FLUSHES]));
+      last_flushes      = total[COUNT_FLUSHES];
       last_enable_rises = enable_rises;
+      if (clearing) reference.take_clearing(last_copies);
+    endtask
+
+    // ----------------------------------------------------------------
+    // Snapshots
+    // ----------------------------------------------------------------
+    task automatic read_copies(output dfa_reference::counter_set_t copies);
+      bit [31:0] value;
+      for (int i = 0; i < COUNTERS; i++) begin
+        ring_read(ADDRESS_COUNTERS + 16'(i), value);
+        copies[i] = value;
+      end
+    endtask
+
+    function automatic string copies_text(dfa_reference::counter_set_t copies);
+      return $sformatf("bytes %0d hits %0d misses %0d flushes %0d matches %0d stalls %0d", copies[0], copies[1],
+                       copies[2], copies[3], copies[4], copies[5]);
+    endfunction
+
+    // Counters count a byte after it is taken, a record after its byte and a stall a cycle late,
+    // so copies taken under traffic may trail the bench but never lead it
+    task automatic check_not_ahead(dfa_reference::counter_set_t copies, bit clearing, string label);
+      bit [31:0] total [COUNTERS];
+      for (int i = 0; i < COUNTERS; i++) total[i] = clearing ? reference.cleared[i] : copies[i] + reference.cleared[i];
+      if (total[COUNT_BYTES] > reference.byte_count || total[COUNT_MATCHES] > reference.match_count ||
+          total[COUNT_STALLS] > stall_count)
+        fail($sformatf("%s: copies %s add up to more than the %0d bytes, %0d matches and %0d stalls so far", label,
+                       copies_text(copies), reference.byte_count, reference.match_count, stall_count));
+    endtask
+
+    // Bits 31:1 of the written data are random, since only bit 0 may count
+    task automatic take_snapshot(bit clearing, output dfa_reference::counter_set_t copies);
+      ring_write(ADDRESS_SNAPSHOT, {31'($urandom), clearing});
+      read_copies(copies);
+      if (clearing) reference.take_clearing(copies);
+      check_not_ahead(copies, clearing, clearing ? "clearing snapshot" : "plain snapshot");
+    endtask
+
+    // Kinds c (clearing) and p (plain), each read at once
+    task automatic snapshot_series(string kinds, int spacing_min, int spacing_max);
+      dfa_reference::counter_set_t copies;
+      dfa_reference::counter_set_t previous;
+      bit                          same_interval;
+      same_interval = 1'b0;
+      for (int n = 0; n < kinds.len(); n++) begin
+        bit clearing;
+        clearing = kinds[n] == "c";
+        ring_cycles($urandom_range(spacing_max, spacing_min));
+        take_snapshot(clearing, copies);
+        $display("%0s snapshot under traffic: %s", clearing ? "clearing" : "plain", copies_text(copies));
+        if (same_interval) begin
+          for (int i = 0; i < COUNTERS; i++) begin
+            if (copies[i] < previous[i])
+              fail($sformatf("counter %0d fell from %0d to %0d with no clearing snapshot between", i, previous[i],
+                             copies[i]));
+          end
+        end
+        previous      = copies;
+        same_interval = !clearing;
+      end
+    endtask
+
+    function automatic string random_kinds(int count);
+      string kinds;
+      kinds = "";
+      for (int n = 0; n < count; n++) kinds = {kinds, ($urandom_range(2) != 0) ? "c" : "p"};
+      return kinds;
+    endfunction
+
+    // exact fit of the totals
+    function automatic bit totals_fit(dfa_reference::counter_set_t live, dfa_reference::counter_set_t extra);
+      bit [31:0] total [COUNTERS];
+      for (int i = 0; i < COUNTERS; i++) total[i] = reference.counter_total(i, live[i]) + extra[i];
+      return total[COUNT_BYTES] == reference.byte_count && total[COUNT_MATCHES] == reference.match_count &&
+             total[COUNT_STALLS] == stall_count && total[COUNT_HITS] + total[COUNT_MISSES] == total[COUNT_BYTES];
+    endfunction
+
+    // ----------------------------------------------------------------
+    // Snapshot replays
+    // ----------------------------------------------------------------
+    // 147 ring periods are exactly 1,250 core periods, so ring edges that far apart meet the core
+    // clock at the same phase, and a trial started on one replays the last cycle for cycle
+    function automatic int phase_period();
+      int core_ps;
+      int a;
+      int b;
+      core_ps = 2 * int'(core_period * 500.0);
+      a = 10000;
+      b = core_ps;
+      while (b != 0) begin
+        int r;
+        r = a % b;
+        a = b;
+        b = r;
+      end
+      return core_ps / a;
+    endfunction
+
+    function automatic int aligned_edge(int earliest);
+      int period;
+      period = phase_period();
+      if (phase_edge == 0) phase_edge = earliest;
+      return phase_edge + period * ((earliest - phase_edge + period - 1) / period);
+    endfunction
+
+    // Context 0 walks a and b histories that no other context reaches, so nearly every byte it
+    // sends misses, while contexts 1 to 3 hit on runs of a. Every a is accepted.
+    function automatic void make_sweep_history();
+      bit        seen [1024];
+      bit [9:0]  window;
+      foreach (seen[i]) seen[i] = 1'b0;
+      for (int k = 0; k <= 10; k++) seen[(1 << k) - 1] = 1'b1;
+      window = '0;
+      sweep_history.delete();
+      for (int i = 0; i < 8 * SWEEP_WORDS; i++) begin
+        bit [9:0] with_a;
+        bit [9:0] with_b;
+        with_a = {window[8:0], 1'b1};
+        with_b = {window[8:0], 1'b0};
+        if (!seen[with_a] || seen[with_b]) begin
+          window = with_a;
+          sweep_history.push_back("a");
+        end else begin
+          window = with_b;
+          sweep_history.push_back("b");
+        end
+        seen[window] = 1'b1;
+      end
+    endfunction
+
+    function automatic void push_sweep_words();
+      for (int n = 0; n < SWEEP_WORDS; n++) begin
+        bit [63:0] data;
+        for (int i = 0; i < 8; i++) data[8 * i +: 8] = sweep_history[8 * n + i];
+        push_word(0, data, 8, n == 0, n == SWEEP_WORDS - 1);
+        for (int c = 1; c < 4; c++) push_word(c, "aaaaaaaa", 8, n == 0, n == SWEEP_WORDS - 1);
+      end
+    endfunction
+
+    // The primer flow warms the keys of the runs of a and leaves the round-robin pick in one place,
+    // so that every trial starts from the same state
+    task automatic replay_trial(int lead, int delay, bit clearing, bit flush_traffic,
+                                output dfa_reference::counter_set_t copies, output dfa_reference::counter_set_t rest);
+      ring_command snapshot;
+      int          base;
+
+      // new epoch and primer
+      set_enable(1'b0);
+      wait_idle();
+      set_enable(1'b1);
+      push_word(7, "aaaaaaaa", 8, 1'b1, 1'b0);
+      push_word(7, "aaaa", 4, 1'b0, 1'b1);
+      make_quiet();
+      payload_hold = 1'b1;
+      if (flush_traffic) push_flush_words();
+      else push_sweep_words();
+      ring_settle();
+
+      // traffic and snapshot
+      base     = aligned_edge(ring_edge + 3);
+      snapshot = direct(base + lead, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), clearing});
+      while (ring_edge < base) @(negedge ring_clk);
+      repeat (delay) @(posedge core_clk);
+      #0.1;
+      payload_hold = 1'b0;
+      wait_taken(snapshot);
+      if (!snapshot.taken || snapshot.refused)
+        fail($sformatf("%s of replay %0d/%0d not taken (refusal %0d)", command_text(snapshot), lead, delay,
+                       snapshot.refusal));
+      read_copies(copies);
+      if (clearing) reference.take_clearing(copies);
+
+      // rest of the trial
+      check_counters(reference.flush_sure(), 1'b1);
+      rest = last_copies;
     endtask
 
     // ----------------------------------------------------------------
@@ -2081,6 +2279,7 @@
         passthrough_percent  = $urandom_range(50);
         push_traffic(8'($urandom_range(255, 1)), 200, {alphabet, "xz"}, $urandom_range(60, 2), 4);
         core_cycles($urandom_range(400));
+        if ($urandom_range(1) != 0) snapshot_series(random_kinds($urandom_range(3, 1)), 0, 40);
         event_kind = $urandom_range(4);
         $display("phase %0d: event %0d, match ready %0d%%, gaps %0d%%", phase, event_kind,
                  match_mode == READY_RANDOM ? match_random_percent : 100, payload_gap_percent);
@@ -2111,11 +2310,419 @@
           wait_idle();
           set_enable(1'b1);
         end
-        if (phase % 2 == 1) check_counters();
+        if (phase % 2 == 1) check_counters(1'b0, 1'($urandom_range(1)), 31'($urandom));
       end
       probe_round($urandom_range(7));
     endtask
 
+    // ----------------------------------------------------------------
+    // Snapshot clear
+    // ----------------------------------------------------------------
+    task automatic snapshot_idle();
+      dfa_reference::counter_set_t copies;
+      dfa_reference::counter_set_t again;
+
+      // clearing snapshot in an idle engine
+      push_traffic(8'hFF, 120, "abxz", 40, 3);
+      wait_sent();
+      check_counters(1'b0, 1'b1, 31'($urandom));
+      read_copies(again);
+      if (again != last_copies)
+        fail($sformatf("COUNTERS moved from %s to %s with no SNAPSHOT write", copies_text(last_copies),
+                       copies_text(again)));
+      ring_write(ADDRESS_SNAPSHOT, {31'($urandom), 1'b0});
+      read_copies(copies);
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (copies[i] != 0)
+          fail($sformatf("counter %0d read %0d after a clearing snapshot in an idle engine, expected 0", i, copies[i]));
+      end
+
+      // bits 31:1 ignored
+      push_traffic(8'hFF, 120, "abxz", 40, 3);
+      wait_sent();
+      check_counters(1'b0, 1'b0, '1);
+      check_counters(1'b0, 1'b0, '0);
+      push_traffic(8'hFF, 60, "az", 40, 3);
+      wait_sent();
+      check_counters(1'b0, 1'b1, 31'h4000_0000);
+      check_counters();
+    endtask
+
+    // Trial d releases the traffic d core edges later than trial 0, so its copying edge falls one
+    // cycle earlier in the traffic than that of trial d - 1, and the difference of their copies
+    // gives the events of the copying cycle of trial d
+    task automatic snapshot_sweep();
+      dfa_reference::counter_set_t copies [SWEEP_TRIALS];
+      dfa_reference::counter_set_t rest [SWEEP_TRIALS];
+      dfa_reference::counter_set_t events;
+      dfa_reference::counter_set_t plain_copies;
+      dfa_reference::counter_set_t plain_rest;
+      int                          chosen;
+      make_sweep_history();
+      for (int d = 0; d < SWEEP_TRIALS; d++) replay_trial(SWEEP_LEAD, d, 1'b1, 1'b0, copies[d], rest[d]);
+
+      // same traffic in every trial
+      for (int d = 1; d < SWEEP_TRIALS; d++) begin
+        for (int i = 0; i < COUNTERS; i++) begin
+          if (copies[d][i] + rest[d][i] != copies[0][i] + rest[0][i])
+            fail($sformatf("sweep trial %0d: counter %0d adds up to %0d, trial 0 to %0d", d, i,
+                           copies[d][i] + rest[d][i], copies[0][i] + rest[0][i]));
+          if (copies[d][i] > copies[d - 1][i])
+            fail($sformatf("sweep trial %0d: counter %0d copied %0d, trial %0d one cycle later %0d", d, i,
+                           copies[d][i], d - 1, copies[d - 1][i]));
+        end
+      end
+
+      chosen = -1;
+      for (int d = 1; d < SWEEP_TRIALS; d++) begin
+        for (int i = 0; i < COUNTERS; i++) events[i] = copies[d - 1][i] - copies[d][i];
+        $display("sweep trial %0d: copying cycle counts %s", d, copies_text(events));
+        if (chosen < 0 && events[COUNT_BYTES] == 1 && events[COUNT_MATCHES] == 2 && events[COUNT_STALLS] == 1)
+          chosen = d;
+      end
+      if (chosen < 0) fail("no sweep trial copied in a cycle with a lookup, two matches and a stall");
+      $display("sweep trial %0d: clearing snapshot copied %s, and the counters went on to %s", chosen,
+               copies_text(copies[chosen]), copies_text(rest[chosen]));
+
+      // plain snapshot at the same edge
+      replay_trial(SWEEP_LEAD, chosen, 1'b0, 1'b0, plain_copies, plain_rest);
+      if (plain_copies != copies[chosen])
+        fail($sformatf("plain snapshot of sweep trial %0d copied %s, the clearing one %s", chosen,
+                       copies_text(plain_copies), copies_text(copies[chosen])));
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (plain_rest[i] != copies[chosen][i] + rest[chosen][i])
+          fail($sformatf("after the plain snapshot of sweep trial %0d counter %0d reached %0d, expected %0d", chosen,
+                         i, plain_rest[i], copies[chosen][i] + rest[chosen][i]));
+      end
+    endtask
+
+    // series under sustained traffic
+    task automatic snapshot_traffic();
+      passthrough_percent  = 20;
+      match_mode           = READY_RANDOM;
+      match_random_percent = 70;
+      push_traffic(8'hFF, 600, "abx", 60, 3);
+      snapshot_series("ccpcppccpcpccc", 10, 60);
+      wait_sent();
+      match_mode          = READY_ALWAYS;
+      passthrough_percent = 0;
+      check_counters(reference.flush_sure());
+    endtask
+
+    // The ring reset lands a given time after the ring edge that takes the clearing snapshot. The
+    // core side may have taken it or not, and the copies read after the reset and the live
+    // counters in an idle engine must fit exactly one of the two.
+    task automatic abandon_snapshot(real offset);
+      dfa_reference::counter_set_t earlier;
+      dfa_reference::counter_set_t later;
+      dfa_reference::counter_set_t live;
+      ring_command                 snapshot;
+      int                          flit_edge;
+      bit                          changed;
+      bit                          carried;
+      bit                          skipped;
+      string                       outcome;
+      push_traffic(8'hFF, 80, "az", 40, 2);
+      core_cycles(60);
+      take_snapshot(1'b1, earlier);
+      ring_settle();
+      flit_edge = ring_edge + 3;
+      snapshot  = direct(flit_edge, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
+      while (ring_edge < flit_edge - 1) @(negedge ring_clk);
+      @(posedge ring_clk);
+      #(offset);
+      ring_reset_fall();
+      #9.0;
+      if (ring_phase($realtime) < 0.3 || ring_phase($realtime) > 4.7) #0.7;
+      ring_reset_rise();
+      read_copies(later);
+      changed = later != earlier;
+
+      // outcome from the totals
+      make_quiet();
+      take_snapshot(1'b0, live);
+      carried = totals_fit(live, later);
+      skipped = totals_fit(live, '0);
+      if (carried) outcome = skipped ? "both outcomes" : "carried out";
+      else outcome = skipped ? "not carried out" : "neither outcome";
+      $display("clearing snapshot abandoned %0.1f ns after its ring edge: COUNTERS %0s, counts fit %0s", offset,
+               changed ? "changed" : "kept", outcome);
+      if (carried && skipped) fail("abandoned clearing snapshot: the counts fit both outcomes");
+      if (!carried && !skipped)
+        fail($sformatf("abandoned clearing snapshot: live %s with copies %s fit neither outcome", copies_text(live),
+                       copies_text(later)));
+      if (changed && !carried)
+        fail($sformatf("abandoned clearing snapshot half done: COUNTERS changed to %s, the counters did not restart",
+                       copies_text(later)));
+      if (carried) reference.take_clearing(later);
+    endtask
+
+    task automatic snapshot_ring_resets();
+      dfa_reference::counter_set_t copies;
+      ring_command                 dropped;
+      ring_command                 first;
+      real                         offsets [8];
+      offsets = '{3.1, 8.8, 10.4, 11.0, 11.6, 12.2, 13.0, 16.2};
+
+      // first slot after a ring reset
+      passthrough_percent = 20;
+      push_traffic(8'hFF, 300, "az", 40, 2);
+      core_cycles(200);
+      for (int n = 0; n < 2; n++) begin
+        ring_settle();
+        @(posedge ring_clk);
+        #(n == 0 ? 2.3 : 7.1);
+        ring_reset_fall();
+        #(n == 0 ? 14.0 : 0.6);
+        if (ring_phase($realtime) < 0.3 || ring_phase($realtime) > 4.7) #0.7;
+        ring_reset_rise();
+        dropped = direct(ring_first_take - 1, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
+        first   = direct(ring_first_take, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
+        wait_taken(first);
+        if (!first.taken || first.refused)
+          fail($sformatf("%s in the first slot after a ring reset not taken (refusal %0d)", command_text(first),
+                         first.refusal));
+        if (!dropped.lost) fail({command_text(dropped), " taken ahead of the first slot after a ring reset"});
+        read_copies(copies);
+        reference.take_clearing(copies);
+        check_not_ahead(copies, 1'b1, "clearing snapshot after a ring reset");
+        ring_cycles(30);
+      end
+      wait_sent();
+      check_counters();
+
+      // abandoned by a ring reset
+      foreach (offsets[n]) abandon_snapshot(offsets[n]);
+      passthrough_percent = 0;
+    endtask
+
+    // The core reset catches the clearing snapshot in its crossing, then held by the ring side for
+    // its acknowledge, then taken in the ring cycle after a short pulse, where error 2 is certain
+    task automatic snapshot_core_resets();
+      dfa_reference::counter_set_t copies;
+      ring_command                 caught;
+      ring_command                 early;
+      ring_command                 first;
+      int                          flit_edge;
+      int                          rise;
+      string                       outcome;
+
+      for (int n = 0; n < 3; n++) begin
+        if (n == 0) begin
+          push_traffic(8'hFF, 100, "az", 40, 2);
+          wait_sent();
+        end else begin
+          // the engine is disabled since the last reset, so a waiting word counts stalls
+          push_word(1, "zzzzzzzz", 8, 1'b1, 1'b1);
+          ring_cycles(10);
+        end
+        take_snapshot(1'b0, copies);
+        if (copies == '0) fail("counters all 0 ahead of the core reset");
+        if (n > 0) begin
+          payload_hold = 1'b1;
+          @(negedge core_clk);
+          #0.1;
+          word_queue.delete();
+          bus_loaded = 1'b0;
+        end
+
+
+        // clearing snapshot and core reset
+        ring_settle();
+        if (n < 2) begin
+          caught = post(KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
+          wait_taken(caught);
+          ring_cycles(n == 0 ? 0 : 3);
+          core_reset_pulse(0.3, 4.0);
+        end else begin
+          flit_edge = ring_edge + 3;
+          caught    = direct(flit_edge, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
+          while (ring_edge < flit_edge - 1) @(negedge ring_clk);
+          wait_reset_moment(0.3);
+          core_reset_fall();
+          #0.4;
+          core_reset_rise();
+          if (core_fall_edge[core_fall_edge.size() - 1] != flit_edge - 1 ||
+              core_rise_edge[core_rise_edge.size() - 1] != flit_edge - 1)
+            fail("core reset pulse left its ring cycle");
+        end
+
+        // answer and counters after the reset
+        wait_finished(caught);
+        outcome = "no answer";
+        if (caught.refused || caught.answered) outcome = $sformatf("error %0d", caught.refused ? caught.refusal :
+                                                                    caught.answer_data);
+        $display("clearing snapshot caught by a core reset (case %0d): %s", n, outcome);
+        if ((caught.refused && caught.refusal != 2) ||
+            (caught.answered && !(caught.answer_kind == KIND_ERROR && caught.answer_data == ERROR_CORE_RESET)))
+          fail($sformatf("%s caught by a core reset: %s, expected error 2 or no answer", command_text(caught),
+                         outcome));
+        if (n == 2 && outcome != "error 2")
+          fail($sformatf("%s taken as the ring side saw the core reset: %s, expected error 2", command_text(caught),
+                         outcome));
+        ring_cycles(10);
+        read_copies(copies);
+        if (copies != '0) fail($sformatf("COUNTERS read %s after the core reset, expected 0", copies_text(copies)));
+        payload_hold = 1'b0;
+        check_counters();
+      end
+
+      // first command after a core reset
+      push_word(2, "azazazaz", 8, 1'b1, 1'b0);
+      wait_reset_moment(0.6);
+      core_reset_fall();
+      #3.0;
+      core_reset_rise();
+      rise  = core_rise_edge[core_rise_edge.size() - 1];
+      early = direct(rise + 3, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
+      first = direct(rise + 4, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
+      expect_refusal(early, 2);
+      wait_taken(first);
+      if (!first.taken || first.refused)
+        fail($sformatf("%s in the first slot after a core reset not taken (refusal %0d)", command_text(first),
+                       first.refusal));
+      read_copies(copies);
+      if (copies[COUNT_STALLS] == 0 || copies[COUNT_BYTES] != 0 || copies[COUNT_HITS] != 0 ||
+          copies[COUNT_MISSES] != 0 || copies[COUNT_FLUSHES] != 0 || copies[COUNT_MATCHES] != 0)
+        fail($sformatf("clearing snapshot in the first slot after a core reset copied %s, expected stalls alone",
+                       copies_text(copies)));
+      reference.take_clearing(copies);
+      check_not_ahead(copies, 1'b1, "clearing snapshot after a core reset");
+    endtask
+
+    // ----------------------------------------------------------------
+    // Flush in the copying cycle
+    // ----------------------------------------------------------------
+    // No lookup retires in a cycle that counts a flush, so the flush gets replays of its own.
+    // Context 0 walks a De Bruijn order of ten-byte histories, so every byte takes a new id and no
+    // set is searched twice, and the epoch runs out of ids well before the port stops stalling.
+    function automatic void make_flush_history();
+      bit seen [1024];
+      int window;
+      foreach (seen[i]) seen[i] = 1'b0;
+      window  = 0;
+      seen[0] = 1'b1;
+      flush_history.delete();
+      while (flush_history.size() < 8 * FLUSH_WORDS) begin
+        int next;
+        next = ((window << 1) | 1) & 32'h3FF;
+        if (seen[next]) next = (window << 1) & 32'h3FF;
+        seen[next] = 1'b1;
+        window = next;
+        flush_history.push_back(next[0] ? "a" : "b");
+      end
+    endfunction
+
+    function automatic void push_flush_words();
+      for (int n = 0; n < FLUSH_WORDS; n++) begin
+        bit [63:0] data;
+        for (int i = 0; i < 8; i++) data[8 * i +: 8] = flush_history[8 * n + i];
+        push_word(0, data, 8, n == 0, n == FLUSH_WORDS - 1);
+      end
+    endfunction
+
+    // Each placement runs once
+    task automatic flush_trial(int lead, int delay, output dfa_reference::counter_set_t copies);
+      int                          key;
+      dfa_reference::counter_set_t rest;
+      key = 16 * lead + delay;
+      if (flush_copies.exists(key)) begin
+        copies = flush_copies[key];
+        return;
+      end
+      replay_trial(lead, delay, 1'b1, 1'b1, copies, rest);
+      $display("flush trial %0d/%0d: copies %s", lead, delay, copies_text(copies));
+
+      // same traffic in every trial
+      if (flush_copies.num() == 0) begin
+        for (int i = 0; i < COUNTERS; i++) flush_totals[i] = copies[i] + rest[i];
+      end
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (copies[i] + rest[i] != flush_totals[i])
+          fail($sformatf("flush trial %0d/%0d: counter %0d adds up to %0d, the first trial to %0d", lead, delay, i,
+                         copies[i] + rest[i], flush_totals[i]));
+      end
+      if (flush_totals[COUNT_FLUSHES] == 0) fail("flush trial counted no flush");
+      flush_copies[key] = copies;
+    endtask
+
+    // The flush is counted after the copying edge at lead low and before it at lead high, with
+    // the traffic released at the aligned edge. Released d core edges later, the copying edge
+    // falls d cycles earlier in the traffic, and 9 edges cover a ring period.
+    task automatic snapshot_flush();
+      dfa_reference::counter_set_t copies;
+      dfa_reference::counter_set_t later;
+      dfa_reference::counter_set_t events;
+      int                          low;
+      int                          high;
+      int                          early;
+      int                          late;
+      make_flush_history();
+
+      // ring edges
+      low = FLUSH_LEAD;
+      flush_trial(low, 0, copies);
+      while (copies[COUNT_FLUSHES] == flush_totals[COUNT_FLUSHES]) begin
+        low -= 16;
+        flush_trial(low, 0, copies);
+      end
+      high = low + 1;
+      flush_trial(high, 0, copies);
+      while (copies[COUNT_FLUSHES] != flush_totals[COUNT_FLUSHES]) begin
+        low  = high;
+        high = high + 16;
+        flush_trial(high, 0, copies);
+      end
+      while (high - low > 1) begin
+        int middle;
+        middle = (low + high) / 2;
+        flush_trial(middle, 0, copies);
+        if (copies[COUNT_FLUSHES] == flush_totals[COUNT_FLUSHES]) high = middle;
+        else low = middle;
+      end
+
+      // core edges
+      late  = 0;
+      early = 9;
+      while (early - late > 1) begin
+        int middle;
+        middle = (late + early) / 2;
+        flush_trial(high, middle, copies);
+        if (copies[COUNT_FLUSHES] == flush_totals[COUNT_FLUSHES]) late = middle;
+        else early = middle;
+      end
+
+      // trial early copies in the cycle that counts the flush, trial late one cycle later
+      flush_trial(high, early, copies);
+      flush_trial(high, late, later);
+      for (int i = 0; i < COUNTERS; i++) events[i] = later[i] - copies[i];
+      $display("flush trial %0d/%0d: copying cycle counts %s", high, early, copies_text(events));
+      if (events[COUNT_FLUSHES] != 1 || events[COUNT_STALLS] != 1)
+        fail($sformatf("flush trial %0d/%0d: copying cycle counts %s, expected a flush and a stall", high, early,
+                       copies_text(events)));
+    endtask
+
+    task automatic run_snapshot();
+      dfa_reference::nfa_image image;
+      bring_up(counting_image(256'd1 << 1));
+      snapshot_idle();
+      snapshot_sweep();
+      snapshot_flush();
+      snapshot_traffic();
+      snapshot_ring_resets();
+      snapshot_core_resets();
+
+      // counting again after the core resets
+      image = search_image('{"ab", "z"});
+      bring_up(image);
+      push_traffic(8'hFF, 100, "abz", 30, 2);
+      core_cycles(200);
+      snapshot_series("cpc", 5, 20);
+      wait_sent();
+      check_counters();
+    endtask
+
+
     // nothing lost, nothing extra
     task automatic run_end();
       match_mode = READY_ALWAYS;
@@ -2206,6 +2813,7 @@
       "ring_reset":   sequences.run_ring_reset();
       "errors":       sequences.run_errors();
       "random":       sequences.run_random();
+      "snapshot":     sequences.run_snapshot();
       default:        fail({"unknown test ", test_name});
     endcase
     sequences.run_end();
