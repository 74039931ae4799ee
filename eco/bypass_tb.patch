diff --git a/tb/dfa_engine_tb.sv b/tb/dfa_engine_tb.sv
index b1b222d..70c1129 100644
--- a/tb/dfa_engine_tb.sv
+++ b/tb/dfa_engine_tb.sv
@@ -90,6 +90,9 @@ module dfa_engine_tb;
   localparam int SWEEP_TRIALS = 16;
   localparam int FLUSH_WORDS  = 70;
   localparam int FLUSH_LEAD   = 925;
+  localparam int BYPASS_LEAD  = 4;
+  localparam int BYPASS_FIRST = 8;
+  localparam int BYPASS_SWEEP = 20;
 
   localparam int READY_ALWAYS  = 0;
   localparam int READY_HELD    = 1;
@@ -238,6 +241,14 @@ module dfa_engine_tb;
   int unsigned last_flushes;
   int          last_enable_rises;
   int          enable_rises;
+  int          bypass_pending;
+  bit          bypass_pending_value;
+
+  // record timing
+  int          record_edge [8];
+  int          last_record_edge;
+  bit          gap_watch;
+  int          record_gap_most;
 
   // ----------------------------------------------------------------
   // Failure
@@ -379,6 +390,9 @@ module dfa_engine_tb;
       string message;
       if (!reference.check_record(match_record, message)) fail(message);
       if (turn_watch) watch_turns(int'(match_record[31:29]));
+      if (gap_watch && core_edge - last_record_edge > record_gap_most) record_gap_most = core_edge - last_record_edge;
+      record_edge[match_record[31:29]] = core_edge;
+      last_record_edge = core_edge;
     end
   endtask
 
@@ -593,6 +607,12 @@ module dfa_engine_tb;
     // The enable can act before the command's own slot comes back, so it counts as pending from here
     if (has_command && command.kind == KIND_WRITE && command.address == ADDRESS_CONTROL && command.data[0] &&
         !reference.enable && enable_set_pending == 0) enable_set_pending = command.id;
+    if (has_command && command.kind == KIND_WRITE && command.address == ADDRESS_CONTROL &&
+        (command.data[1] != reference.bypass || !reference.bypass_settled)) begin
+      bypass_pending       = command.id;
+      bypass_pending_value = command.data[1];
+      reference.unsettle_bypass();
+    end
     if (has_command) begin
       command.sent      = 1'b1;
       command.take_edge = flit_edge;
@@ -614,14 +634,20 @@ module dfa_engine_tb;
   // ----------------------------------------------------------------
   // Command outcomes
   // ----------------------------------------------------------------
+  // A lost write that the node had taken leaves bypass unsettled until the next CONTROL write
   task automatic lose_command(ring_command command);
     if (enable_set_pending == command.id && !command.taken) enable_set_pending = 0;
+    if (bypass_pending == command.id) begin
+      if (!command.taken) reference.settle_bypass(reference.bypass);
+      bypass_pending = 0;
+    end
     command.lost     = 1'b1;
     command.finished = 1'b1;
   endtask
 
   task automatic refuse_command(ring_command command, int code);
     if (enable_set_pending == command.id) enable_set_pending = 0;
+    keep_bypass(command);
     if (code == 1 && !command.directed) begin
       command.sent = 1'b0;
       command_queue.push_front(command);
@@ -662,12 +688,24 @@ module dfa_engine_tb;
     end
   endtask
 
+  // Both bits load at one edge, so a write that also carries bypass has set it by now
   task automatic apply_enable_set();
     reference.set_enable(1'b1);
     enable_rises++;
+    if (bypass_pending != 0 && bypass_pending == enable_set_pending) begin
+      reference.settle_bypass(bypass_pending_value);
+      bypass_pending = 0;
+    end
     enable_set_pending = 0;
   endtask
 
+  task automatic keep_bypass(ring_command command);
+    if (bypass_pending == command.id) begin
+      reference.settle_bypass(reference.bypass);
+      bypass_pending = 0;
+    end
+  endtask
+
   function automatic bit answer_required(ring_command command);
     if (command.kind == KIND_READ) return 1'b1;
     return command.expect_error != 0 && !command.reset_caught;
@@ -701,6 +739,7 @@ module dfa_engine_tb;
       command.finished    = 1'b1;
       if (enable_set_pending == command.id) enable_set_pending = 0;
       if (enable_clear_pending == command.id) enable_clear_pending = 0;
+      keep_bypass(command);
       outstanding.delete(i);
       return;
     end
@@ -720,6 +759,10 @@ module dfa_engine_tb;
         reference.set_enable(1'b0);
         enable_clear_pending = 0;
       end
+      if (bypass_pending == command.id) begin
+        reference.settle_bypass(bypass_pending_value);
+        bypass_pending = 0;
+      end
       outstanding.delete(i);
     end
   endtask
@@ -739,6 +782,7 @@ module dfa_engine_tb;
     byte unsigned                flush_history [$];
     dfa_reference::counter_set_t flush_copies [int];
     dfa_reference::counter_set_t flush_totals;
+    dfa_reference::counter_set_t pass_copies;
 
     function new();
       topping = 1'b0;
@@ -763,6 +807,10 @@ module dfa_engine_tb;
         command.expect_data = {31'd0, reference.enable};
         command.expect_mask = (address == ADDRESS_CONTROL) ? 32'hFFFF_FFFF : 32'hFFFF_FFFD;
         if (enable_set_pending != 0 || enable_clear_pending != 0) command.expect_mask[0] = 1'b0;
+        if (address == ADDRESS_CONTROL) begin
+          command.expect_data[1] = reference.bypass;
+          command.expect_mask[1] = reference.bypass_settled;
+        end
       end
       return command;
     endfunction
@@ -875,6 +923,7 @@ module dfa_engine_tb;
       stall_count   = 0;
       enable_set_pending   = 0;
       enable_clear_pending = 0;
+      bypass_pending       = 0;
       engine_quiet  = 1'b0;
       probe_active  = 1'b0;
       last_flushes  = 0;
@@ -996,14 +1045,19 @@ module dfa_engine_tb;
     endtask
 
     task automatic set_enable(bit value);
+      set_control(value, 1'b0);
+    endtask
+
+    task automatic set_control(bit value, bit bypass_value);
       ring_command command;
       ring_settle();
-      command = post(KIND_WRITE, ADDRESS_CONTROL, {31'd0, value});
+      command = post(KIND_WRITE, ADDRESS_CONTROL, {30'd0, bypass_value, value});
       wait_finished(command);
       if (command.refused || command.answered)
         fail($sformatf("%s: enable write refused (%0d) or answered (%0d)", command_text(command), command.refusal,
                        command.answer_data));
       if (reference.enable != value) fail("enable bit did not follow its write");
+      if (!reference.bypass_settled || reference.bypass != bypass_value) fail("bypass bit did not follow its write");
     endtask
 
     task automatic bring_up(dfa_reference::nfa_image image);
@@ -1147,6 +1201,7 @@ module dfa_engine_tb;
       wait_records();
       wait_idle();
       wait_records();
+      reference.confirm_held_misses();
       engine_quiet = 1'b1;
       payload_hold = 1'b0;
     endtask
@@ -1337,8 +1392,8 @@ module dfa_engine_tb;
       if (total[COUNT_HITS] + total[COUNT_MISSES] != total[COUNT_BYTES])
         fail("hits and misses do not add up to the bytes looked up");
       if (total[COUNT_MISSES] < reference.misses_at_least())
-        fail($sformatf("misses counter total %0d below the %0d first lookups of a key", total[COUNT_MISSES],
-                       reference.misses_at_least()));
+        fail($sformatf("misses counter total %0d below the %0d lookups of keys that cannot be cached",
+                       total[COUNT_MISSES], reference.misses_at_least()));
       if (total[COUNT_MATCHES] != reference.match_count)
         fail($sformatf("matches counter total %0d, expected %0d", total[COUNT_MATCHES], reference.match_count));
       if (total[COUNT_STALLS] != stall_count)
@@ -1616,6 +1671,622 @@ module dfa_engine_tb;
       push_flow(context_index, values, 1'b1, 1'b1);
     endfunction
 
+    // ----------------------------------------------------------------
+    // Cache bypass
+    // ----------------------------------------------------------------
+    task automatic write_control(bit [31:0] data);
+      ring_command command;
+      ring_settle();
+      command = post(KIND_WRITE, ADDRESS_CONTROL, data);
+      wait_finished(command);
+      if (command.refused || command.answered)
+        fail($sformatf("%s: CONTROL write %08h refused (%0d) or answered (%0d)", command_text(command), data,
+                       command.refusal, command.answer_data));
+    endtask
+
+    // The read checks itself against the reference
+    task automatic read_control();
+      bit [31:0] value;
+      ring_read(ADDRESS_CONTROL, value);
+    endtask
+
+    // The reference check is masked off here so that the message names the write before the read
+    task automatic check_control(bit [31:0] expected, string after);
+      ring_command command;
+      ring_settle();
+      command = post(KIND_READ, ADDRESS_CONTROL, 0);
+      command.expect_mask = '0;
+      wait_finished(command);
+      if (command.refused || command.answer_kind != KIND_RESPONSE)
+        fail($sformatf("%s after %s: refusal %0d, answer kind %0d", command_text(command), after, command.refusal,
+                       command.answer_kind));
+      if (command.answer_data != expected)
+        fail($sformatf("CONTROL read %08h after %s, expected %08h", command.answer_data, after, expected));
+      if (reference.bypass_settled && (reference.bypass != expected[1] || reference.enable != expected[0]))
+        fail($sformatf("CONTROL expected %08h after %s, but the reference holds enable %0d and bypass %0d", expected,
+                       after, reference.enable, reference.bypass));
+    endtask
+
+    // Error 1 is certain for a command taken in the ring cycle after the node took one
+    task automatic refuse_busy_write(bit [31:0] data, bit [31:0] expected);
+      ring_command command;
+      ring_command second;
+      ring_settle();
+      command = direct(ring_edge + 3, KIND_READ, ADDRESS_STATUS, 0);
+      second  = direct(ring_edge + 4, KIND_WRITE, ADDRESS_CONTROL, data);
+      expect_refusal(second, 1);
+      wait_finished(command);
+      check_control(expected, $sformatf("a CONTROL write of %08h refused with error 1", data));
+    endtask
+
+    // Counter events since the last call, each pass starting and ending on an idle engine
+    task automatic counter_step(output dfa_reference::counter_set_t delta);
+      dfa_reference::counter_set_t copies;
+      make_quiet();
+      take_snapshot(1'b0, copies);
+      for (int i = 0; i < COUNTERS; i++) delta[i] = copies[i] - pass_copies[i];
+      pass_copies = copies;
+    endtask
+
+    task automatic expect_all_misses(dfa_reference::counter_set_t delta, string label);
+      if (delta[COUNT_HITS] != 0 || delta[COUNT_MISSES] != delta[COUNT_BYTES] || delta[COUNT_BYTES] == 0)
+        fail($sformatf("%s: %0d hits and %0d misses in %0d lookups, expected every lookup a miss", label,
+                       delta[COUNT_HITS], delta[COUNT_MISSES], delta[COUNT_BYTES]));
+    endtask
+
+    task automatic expect_all_hits(dfa_reference::counter_set_t delta, string label);
+      if (delta[COUNT_MISSES] != 0 || delta[COUNT_HITS] != delta[COUNT_BYTES] || delta[COUNT_BYTES] == 0)
+        fail($sformatf("%s: %0d hits and %0d misses in %0d lookups, expected every lookup a hit", label,
+                       delta[COUNT_HITS], delta[COUNT_MISSES], delta[COUNT_BYTES]));
+    endtask
+
+    // Whole flows over the given bytes, interleaved over the contexts, kept for replay
+    function automatic void record_flows(bit [7:0] contexts, int flows, int length, string alphabet,
+                                         output word_t words [$]);
+      word_t kept [$];
+      kept = word_queue;
+      word_queue.delete();
+      for (int f = 0; f < flows; f++) begin
+        for (int c = 0; c < 8; c++) begin
+          byte unsigned values [$];
+          if (!contexts[c]) continue;
+          for (int i = 0; i < length; i++) values.push_back(alphabet[$urandom_range(alphabet.len() - 1)]);
+          push_flow(c, values, 1'b1, 1'b1);
+        end
+      end
+      interleave_words();
+      words = word_queue;
+      word_queue = kept;
+    endfunction
+
+    task automatic replay(word_t words [$], output dfa_reference::counter_set_t delta);
+      foreach (words[i]) word_queue.push_back(words[i]);
+      wait_sent();
+      counter_step(delta);
+    endtask
+
+    // Every lookup of a replay hits once each key has been filled
+    task automatic replay_until_hits(word_t words [$], string label);
+      dfa_reference::counter_set_t delta;
+      for (int pass = 0; pass < 6; pass++) begin
+        replay(words, delta);
+        if (delta[COUNT_MISSES] == 0) begin
+          expect_all_hits(delta, label);
+          $display("%s: every lookup hits from pass %0d", label, pass);
+          return;
+        end
+      end
+      fail($sformatf("%s: the replays still miss, %0d misses in %0d lookups in the last", label,
+                     delta[COUNT_MISSES], delta[COUNT_BYTES]));
+    endtask
+
+    task automatic restart_with(dfa_reference::nfa_image image, bit bypass_value);
+      set_enable(1'b0);
+      wait_records();
+      wait_idle();
+      load_tables(image, 1'b0, 1'b1);
+      set_control(1'b1, bypass_value);
+    endtask
+
+    // A positions that lead to themselves on every byte, so every lookup has the same A. Position
+    // 0 accepts, so every byte makes a record.
+    function automatic dfa_reference::nfa_image constant_image(int count, bit one_bank);
+      dfa_reference::nfa_image   image;
+      dfa_reference::state_set_t row;
+      image = new();
+      row = '0;
+      for (int k = 0; k < count; k++) row[one_bank ? 4 * k : k] = 1'b1;
+      image.start_set = row;
+      for (int k = 0; k < count; k++) image.follow[one_bank ? 4 * k : k] = row;
+      image.reach[0]  = row;
+      image.accept[0] = 1'b1;
+      return image;
+    endfunction
+
+    // Byte 80h + k, k from 1 to 62, leads from the start set to the accepting position 200, each
+    // through a key of its own
+    function automatic dfa_reference::nfa_image fresh_key_image();
+      dfa_reference::nfa_image image;
+      image = new();
+      image.start_set = 256'd1;
+      image.follow[0]   = (256'd1 << 200) | 256'd1;
+      image.follow[200] = '0;
+      image.reach[0]    = 256'd1;
+      for (int k = 1; k < 63; k++) begin
+        image.class_map[8'h80 + k] = 6'(k);
+        image.reach[k] = 256'd1 << 200;
+      end
+      image.accept[200] = 1'b1;
+      return image;
+    endfunction
+
+    // CONTROL read-back on an idle engine, before any table is loaded
+    task automatic bypass_read_back();
+      bit [31:0] value;
+      write_control(32'h2);
+      check_control(32'h2, "a CONTROL write of 00000002");
+      ring_read(ADDRESS_STATUS, value);
+      write_control(32'hFFFF_FFFE);
+      check_control(32'h2, "a CONTROL write of fffffffe");
+      write_control(32'h0);
+      check_control(32'h0, "a CONTROL write of 00000000");
+    endtask
+
+    // Misses run one at a time, and each ends within 16 + A cycles, so both the byte rate and the
+    // spacing of the records of back-to-back misses are bounded by it
+    task automatic bypass_throughput(int count, bit one_bank);
+      dfa_reference::counter_set_t delta;
+      dfa_reference::counter_set_t first;
+      dfa_reference::counter_set_t last;
+      int                          k1;
+      int                          k2;
+      int                          words;
+      real                         cycles;
+      real                         per_byte;
+      int                          bound;
+      restart_with(constant_image(count, one_bank), 1'b1);
+      counter_step(delta);
+      words = count > 16 ? 6 : 10;
+      for (int n = 0; n < words; n++) begin
+        for (int c = 0; c < 4; c++) push_word(c, {$urandom, $urandom}, 8, n == 0, n == words - 1);
+      end
+      core_cycles(200);
+      record_gap_most = 0;
+      gap_watch = 1'b1;
+      ring_write(ADDRESS_SNAPSHOT, 32'h0);
+      k1 = snapshot_edge;
+      read_copies(first);
+      while (ring_edge < k1 + (count > 16 ? 200 : 150)) @(negedge ring_clk);
+      ring_write(ADDRESS_SNAPSHOT, 32'h0);
+      k2 = snapshot_edge;
+      gap_watch = 1'b0;
+      if (word_queue.size() == 0) fail("bypass throughput: the payload ran dry inside the window");
+      read_copies(last);
+      wait_sent();
+      counter_step(delta);
+      expect_all_misses(delta, "bypass throughput traffic");
+
+      bound    = MISS_BASE + count;
+      cycles   = real'(k2 - k1) * 10.0 / core_period;
+      per_byte = cycles / real'(last[COUNT_BYTES] - first[COUNT_BYTES]);
+      $display("bypass throughput, A %0d in %0s: %0d bytes in %0.0f cycles, %0.2f cycles a byte (bound %0d), %0.0f Mb/s (bound %0.0f Mb/s), records of back-to-back misses at most %0d cycles apart",
+               count, one_bank ? "one follow bank" : "all four banks", last[COUNT_BYTES] - first[COUNT_BYTES],
+               cycles, per_byte, bound, 8000.0 / (per_byte * core_period), 8000.0 / (bound * core_period),
+               record_gap_most);
+      if (per_byte > real'(bound))
+        fail($sformatf("bypass throughput %0.2f cycles a byte at A %0d, bound %0d", per_byte, count, bound));
+      if (record_gap_most > bound)
+        fail($sformatf("bypassed misses %0d cycles apart at A %0d, bound %0d", record_gap_most, count, bound));
+    endtask
+
+    // Bypass set and cleared with enable 1 while the same flows run. The first set of flows stays
+    // on keys that the warm-up filled, the second adds byte c and so keys that it did not.
+    task automatic bypass_in_traffic();
+      dfa_reference::counter_set_t delta;
+      dfa_reference::counter_set_t cold;
+      word_t                       warm_words [$];
+      word_t                       cold_words [$];
+      dfa_reference::nfa_image     image;
+      image = search_image('{"ab", "bc", "z"});
+      restart_with(image, 1'b0);
+      counter_step(delta);
+      record_flows(8'h0F, 3, 14, "abz", warm_words);
+      record_flows(8'hF0, 3, 14, "abcz", cold_words);
+      replay_until_hits(warm_words, "warm flows");
+
+      // set under traffic
+      foreach (warm_words[i]) word_queue.push_back(warm_words[i]);
+      core_cycles(60);
+      write_control(32'h3);
+      wait_sent();
+      check_counters();
+      counter_step(delta);
+
+      // A frozen cache gives the same misses to the same flows
+      replay(warm_words, delta);
+      expect_all_hits(delta, "warm flows under bypass");
+      replay(cold_words, cold);
+      replay(cold_words, delta);
+      $display("new keys under bypass: %0d and %0d misses in two passes of %0d lookups", cold[COUNT_MISSES],
+               delta[COUNT_MISSES], delta[COUNT_BYTES]);
+      if (cold[COUNT_MISSES] == 0 || delta[COUNT_MISSES] != cold[COUNT_MISSES])
+        fail($sformatf("flows with new keys under bypass missed %0d times, then %0d times", cold[COUNT_MISSES],
+                       delta[COUNT_MISSES]));
+      check_counters();
+
+      // clear under traffic
+      foreach (cold_words[i]) word_queue.push_back(cold_words[i]);
+      foreach (cold_words[i]) word_queue.push_back(cold_words[i]);
+      core_cycles(80);
+      write_control(32'h1);
+      wait_sent();
+      check_counters();
+      counter_step(delta);
+      replay_until_hits(cold_words, "flows with new keys after bypass cleared");
+      check_counters();
+    endtask
+
+    // Bypass set with enable 1 on an idle engine and a warm cache. The stored entries go on hitting
+    // and the hits counter counts every one of them.
+    task automatic bypass_warm_cache(output word_t warm_words [$]);
+      dfa_reference::counter_set_t delta;
+      dfa_reference::counter_set_t again;
+      int                          warm_bytes;
+      restart_with(search_image('{"ab", "bc", "z"}), 1'b0);
+      counter_step(delta);
+      record_flows(8'h3C, 3, 12, "abz", warm_words);
+      warm_bytes = 0;
+      foreach (warm_words[i]) warm_bytes += warm_words[i].count;
+      replay_until_hits(warm_words, "warm flows before bypass");
+      probe_round(6);
+
+      write_control(32'h3);
+      check_control(32'h3, "a CONTROL write of 00000003 on a warm cache");
+      counter_step(delta);
+      replay(warm_words, delta);
+      replay(warm_words, again);
+      $display("warm flows under bypass: %0d and %0d hits in two passes of %0d lookups", delta[COUNT_HITS],
+               again[COUNT_HITS], warm_bytes);
+      expect_all_hits(delta, "warm flows after bypass set on an idle engine");
+      expect_all_hits(again, "warm flows after bypass set on an idle engine, second pass");
+      if (delta[COUNT_HITS] != warm_bytes || again[COUNT_HITS] != warm_bytes)
+        fail($sformatf("hits counter moved by %0d and %0d over two passes of %0d warm lookups under bypass",
+                       delta[COUNT_HITS], again[COUNT_HITS], warm_bytes));
+      probe(7, "z", 1'b1, 1'b1, HIT_LATENCY);
+      check_counters();
+    endtask
+
+    // Enable set in a second write after bypass. Bit 1 clear in that write clears bypass and
+    // fills are stored again, bit 1 set keeps bypass and every lookup misses.
+    task automatic bypass_two_writes(word_t words [$]);
+      dfa_reference::counter_set_t delta;
+      dfa_reference::counter_set_t again;
+      set_enable(1'b0);
+      wait_records();
+      wait_idle();
+      write_control(32'h2);
+      check_control(32'h2, "a CONTROL write of 00000002 with enable clear");
+      write_control(32'h1);
+      check_control(32'h1, "CONTROL writes of 00000002 and then 00000001");
+      probe_round(0);
+      replay_until_hits(words, "flows after enable set with bit 1 clear");
+      check_counters();
+
+      set_enable(1'b0);
+      wait_records();
+      wait_idle();
+      write_control(32'h2);
+      write_control(32'h3);
+      check_control(32'h3, "CONTROL writes of 00000002 and then 00000003");
+      counter_step(delta);
+      replay(words, delta);
+      replay(words, again);
+      expect_all_misses(delta, "flows after enable set with bit 1 set again");
+      expect_all_misses(again, "flows after enable set with bit 1 set again, second pass");
+      probe(0, "z", 1'b1, 1'b1);
+      probe(1, "z", 1'b1, 1'b1);
+      if (probe_latency == HIT_LATENCY)
+        fail("lookup of byte 7a under bypass hit after the same lookup had missed");
+      check_counters();
+    endtask
+
+    // Refused writes leave both bits as they were. Error 5 comes while the engine drains behind a
+    // held match port, error 1 from a write in the ring cycle after a read, and error 3 from
+    // writes of the same data to STATUS and to an unmapped address.
+    task automatic bypass_refused();
+      ring_command command;
+      bit [31:0]   value;
+      bit [15:0]   unmapped [$];
+
+      // errors 1 and 3 on an idle engine
+      write_control(32'h3);
+      refuse_busy_write(32'h0, 32'h3);
+      write_control(32'h1);
+      refuse_busy_write(32'h3, 32'h1);
+      unmapped = '{ADDRESS_STATUS, 16'h0004, 16'h0040, 16'h0400, 16'h4000, 16'h8000};
+      foreach (unmapped[i]) begin
+        command = post(KIND_WRITE, unmapped[i], 32'h2);
+        expect_refusal(command, 3);
+      end
+      check_control(32'h1, "CONTROL data 00000002 written to STATUS and to unmapped addresses");
+
+      // error 5
+      match_mode = READY_HELD;
+      push_traffic(8'h0F, 120, "abz", 30, 0);
+      core_cycles(500);
+      set_enable(1'b0);
+      engine_busy_known = 1'b1;
+      write_control(32'h2);
+      check_control(32'h2, "a CONTROL write of 00000002 while the engine drains");
+      command = post(KIND_WRITE, ADDRESS_CONTROL, 32'h1);
+      expect_late_error(command, 5);
+      check_control(32'h2, "a CONTROL write of 00000001 refused with error 5");
+      refuse_busy_write(32'h0, 32'h2);
+      write_control(32'h0);
+      command = post(KIND_WRITE, ADDRESS_CONTROL, 32'h3);
+      expect_late_error(command, 5);
+      check_control(32'h0, "a CONTROL write of 00000003 refused with error 5");
+      ring_read(ADDRESS_STATUS, value);
+      if (value[1]) fail("engine idle before the refused enable writes were checked");
+      match_mode = READY_ALWAYS;
+      wait_records();
+      wait_idle();
+      engine_busy_known = 1'b0;
+    endtask
+
+    // Two one-byte misses of fresh keys, then bypass cleared at a fixed core edge while the traffic
+    // is released a given number of core edges later. A lookup of the same key afterwards hits
+    // exactly when the fill was written.
+    task automatic bypass_fill_trial(int delay, int key_class, output bit written [2], output int spacing);
+      ring_command clear;
+      int          base;
+      write_control(32'h3);
+      make_quiet();
+      payload_hold = 1'b1;
+      push_word(0, 64'(8'h80 + key_class), 1, 1'b1, 1'b1);
+      push_word(1, 64'(8'h80 + key_class + 1), 1, 1'b1, 1'b1);
+      ring_settle();
+
+      base  = aligned_edge(ring_edge + 3);
+      clear = direct(base + BYPASS_LEAD, KIND_WRITE, ADDRESS_CONTROL, 32'h1);
+      while (ring_edge < base) @(negedge ring_clk);
+      repeat (delay) @(posedge core_clk);
+      #0.1;
+      payload_hold = 1'b0;
+      wait_finished(clear);
+      if (clear.refused || clear.answered) fail({command_text(clear), " refused or answered"});
+      wait_records();
+      spacing = record_edge[1] - record_edge[0];
+
+      for (int k = 0; k < 2; k++) begin
+        probe(2 + k, 8'(8'h80 + key_class + k), 1'b1, 1'b1);
+        written[k] = probe_latency == HIT_LATENCY;
+      end
+    endtask
+
+    task automatic bypass_fill_sweep();
+      bit    written [BYPASS_SWEEP][2];
+      int    spacing;
+      int    spacing_most;
+      int    changes [2];
+      string pattern [2];
+      restart_with(fresh_key_image(), 1'b0);
+      probe(7, 8'h80 + 62, 1'b1, 1'b1);
+      changes = '{0, 0};
+      pattern = '{"", ""};
+      spacing_most = 0;
+      for (int d = 0; d < BYPASS_SWEEP; d++) begin
+        bit outcome [2];
+        bypass_fill_trial(BYPASS_FIRST + d, 1 + 2 * d, outcome, spacing);
+        written[d] = outcome;
+        if (spacing > spacing_most) spacing_most = spacing;
+        if (spacing < 1 || spacing > MISS_BASE + 1)
+          fail($sformatf("bypass sweep offset %0d: second miss's record %0d cycles after the first, bound %0d", d,
+                         spacing, MISS_BASE + 1));
+        if (written[d][0] && !written[d][1])
+          fail($sformatf("bypass sweep offset %0d: the earlier fill was written and the later one not", d));
+        for (int k = 0; k < 2; k++) begin
+          pattern[k] = {pattern[k], written[d][k] ? "w" : "-"};
+          if (d > 0 && written[d][k] != written[d - 1][k]) changes[k]++;
+        end
+      end
+      $display("bypass cleared across two misses at offsets %0d to %0d, fills written (w): first %s, second %s, records at most %0d cycles apart",
+               BYPASS_FIRST, BYPASS_FIRST + BYPASS_SWEEP - 1, pattern[0], pattern[1], spacing_most);
+      for (int k = 0; k < 2; k++) begin
+        if (changes[k] > 1 || written[0][k])
+          fail($sformatf("bypass sweep: fill outcomes of miss %0d (%s) do not change once, from suppressed to written",
+                         k, pattern[k]));
+      end
+      if (changes[0] == 0) fail($sformatf("bypass sweep: the first fill was never written (%s), so the sweep missed its write cycle",
+                                          pattern[0]));
+      check_counters();
+    endtask
+
+    // The flush runs under bypass and clears keys that hit before it. Bypass keeps them out of the
+    // cache afterwards.
+    task automatic bypass_flush();
+      dfa_reference::counter_set_t delta;
+      word_t                       warm_words [$];
+      restart_with(counting_image(256'd1 << 10), 1'b0);
+      counter_step(delta);
+      record_flows(8'h0E, 3, 12, "az", warm_words);
+      replay_until_hits(warm_words, "warm flows before the flush");
+      write_control(32'h3);
+      replay(warm_words, delta);
+      expect_all_hits(delta, "warm flows under bypass");
+
+      make_flush_history();
+      push_flush_words();
+      wait_sent();
+      counter_step(delta);
+      if (!reference.flush_sure()) fail($sformatf("only %0d sets in the epoch", reference.epoch_sets.num()));
+      $display("flush traffic under bypass: %0d lookups, %0d hits, %0d flushes", delta[COUNT_BYTES],
+               delta[COUNT_HITS], delta[COUNT_FLUSHES]);
+      if (delta[COUNT_FLUSHES] != 1)
+        fail($sformatf("%0d flushes under bypass for %0d new sets, expected 1", delta[COUNT_FLUSHES],
+                       reference.epoch_sets.num()));
+      check_counters(1'b1);
+
+      reference.forget_cache();
+      replay(warm_words, delta);
+      expect_all_misses(delta, "warm flows after the flush under bypass");
+      check_counters();
+    endtask
+
+    // A ring reset keeps bypass, and the first command after it is a read or a write of CONTROL
+    task automatic bypass_ring_resets(dfa_reference::nfa_image image);
+      dfa_reference::counter_set_t delta;
+      ring_command                 first;
+      real                         widths [2];
+      real                         offsets [2];
+      widths  = '{18.0, 0.8};
+      offsets = '{2.2, 6.7};
+      restart_with(image, 1'b1);
+      counter_step(delta);
+      foreach (widths[n]) begin
+        passthrough_percent = 30;
+        push_traffic(8'hFF, 120, "abz", 30, 2);
+        core_cycles(200);
+        ring_settle();
+        @(posedge ring_clk);
+        #(offsets[n]);
+        ring_reset_fall();
+        #(widths[n]);
+        if (ring_phase($realtime) < 0.3 || ring_phase($realtime) > 4.7) #0.7;
+        ring_reset_rise();
+        direct_passthrough(ring_first_take - 1);
+        if (n == 0) begin
+          first = direct(ring_first_take, KIND_READ, ADDRESS_CONTROL, 0);
+          expect_response(first, 32'h3, 32'hFFFF_FFFF);
+          wait_sent();
+          counter_step(delta);
+          expect_all_misses(delta, "traffic across a ring reset under bypass");
+        end else begin
+          first = direct(ring_first_take, KIND_WRITE, ADDRESS_CONTROL, 32'h1);
+          wait_finished(first);
+          if (!first.taken || first.refused || first.answered)
+            fail({command_text(first), " in the first slot after a ring reset not carried out"});
+          read_control();
+          wait_sent();
+        end
+      end
+      passthrough_percent = 0;
+      check_counters();
+    endtask
+
+    // A core reset clears bypass. The first command that the ring serves after it reads or writes
+    // CONTROL, and the next load behaves as without bypass. A CONTROL write refused with error 2
+    // just before that slot must not set bypass.
+    task automatic bypass_core_resets(dfa_reference::nfa_image image);
+      ring_command early;
+      ring_command first;
+      ring_command caught;
+      string       outcome;
+      real         widths [2];
+      real         phases [2];
+      int          rise;
+      widths = '{0.5, 21.0};
+      phases = '{0.35, 0.7};
+      foreach (widths[n]) begin
+        write_control(32'h3);
+        push_traffic(8'hFF, 150, "abz", 30, 2);
+        core_cycles(300);
+        ring_settle();
+        wait_reset_moment(phases[n]);
+        core_reset_fall();
+        #(widths[n]);
+        core_reset_rise();
+        rise  = core_rise_edge[core_rise_edge.size() - 1];
+        if (n == 0) begin
+          early = direct(rise + 3, KIND_WRITE, ADDRESS_CONTROL, 32'h2);
+          first = direct(rise + 4, KIND_READ, ADDRESS_CONTROL, 0);
+          expect_refusal(early, 2);
+          expect_response(first, 32'h0, 32'hFFFF_FFFF);
+        end else begin
+          early = direct(rise + 3, KIND_READ, ADDRESS_CONTROL, 0);
+          first = direct(rise + 4, KIND_WRITE, ADDRESS_CONTROL, 32'h2);
+          expect_refusal(early, 2);
+          wait_finished(first);
+          if (!first.taken || first.refused || first.answered)
+            fail({command_text(first), " in the first slot after a core reset not carried out"});
+          read_control();
+          write_control(32'h0);
+        end
+        read_control();
+
+        // flows closed by the reset
+        word_queue.delete();
+        bring_up(image);
+        probe_round(2 + n);
+        push_traffic(8'hFF, 60, "abz", 30, 2);
+        wait_sent();
+        check_counters();
+      end
+
+      // bypass write caught in its crossing
+      push_traffic(8'hFF, 100, "abz", 30, 2);
+      core_cycles(200);
+      ring_settle();
+      caught = post(KIND_WRITE, ADDRESS_CONTROL, 32'h3);
+      wait_taken(caught);
+      core_reset_pulse(0.3, 4.0);
+      wait_finished(caught);
+      outcome = "no answer";
+      if (caught.refused || caught.answered) outcome = $sformatf("error %0d", caught.refused ? caught.refusal :
+                                                                  caught.answer_data);
+      $display("CONTROL write of 00000003 caught by a core reset: %s", outcome);
+      if ((caught.refused && caught.refusal != 2) ||
+          (caught.answered && !(caught.answer_kind == KIND_ERROR && caught.answer_data == ERROR_CORE_RESET)))
+        fail($sformatf("%s caught by a core reset: %s, expected error 2 or no answer", command_text(caught), outcome));
+      check_control(32'h0, "a CONTROL write of 00000003 caught by a core reset");
+      word_queue.delete();
+      bring_up(image);
+      probe_round(4);
+      check_counters();
+    endtask
+
+    task automatic run_bypass();
+      dfa_reference::nfa_image     image;
+      dfa_reference::counter_set_t delta;
+      word_t                       words [$];
+      pass_copies = '0;
+      bypass_read_back();
+
+      // enable and bypass in one write
+      image = search_image('{"ab", "bc", "z"});
+      load_tables(image);
+      set_control(1'b1, 1'b1);
+      read_control();
+      push_traffic(8'hFF, 80, "abcz", 30, 3);
+      wait_sent();
+      check_counters();
+      counter_step(delta);
+      expect_all_misses(delta, "enable and bypass set in one write");
+
+      bypass_throughput(8, 1'b0);
+      bypass_throughput(32, 1'b1);
+      bypass_in_traffic();
+      bypass_warm_cache(words);
+      bypass_two_writes(words);
+      bypass_refused();
+      bypass_fill_sweep();
+      bypass_flush();
+      bypass_ring_resets(image);
+      bypass_core_resets(image);
+    endtask
+
+    // The bypass part starts as after power-on, from a core reset with the ring idle and no tables.
+    // Both parts together run longer than the watchdog allows one run.
+    task automatic run_snapshot_bypass();
+      run_snapshot();
+      wait_sent();
+      wait_records();
+      ring_settle();
+      core_reset_pulse(0.3, 4.0);
+      watchdog_ns = $realtime + 400000.0;
+      run_bypass();
+    endtask
+
     // ----------------------------------------------------------------
     // Runs
     // ----------------------------------------------------------------
@@ -2798,12 +3469,20 @@ module dfa_engine_tb;
     last_flushes         = 0;
     last_enable_rises    = 0;
     enable_rises         = 0;
+    bypass_pending       = 0;
+    bypass_pending_value = 1'b0;
+    foreach (record_edge[c]) record_edge[c] = 0;
+    last_record_edge     = 0;
+    gap_watch            = 1'b0;
+    record_gap_most      = 0;
     bench_running        = 1'b1;
     $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
 
     sequences = new();
     sequences.power_on_reset();
     case (test_name)
+      "snapshot_bypass": sequences.run_snapshot_bypass();
+      "bypass":       sequences.run_bypass();
       "workload":     sequences.run_workload();
       "miss":         sequences.run_miss();
       "flush":        sequences.run_flush();
diff --git a/tb/dfa_reference.sv b/tb/dfa_reference.sv
index a5f2d36..ae06bbc 100644
--- a/tb/dfa_reference.sv
+++ b/tb/dfa_reference.sv
@@ -143,6 +143,10 @@ package dfa_reference;
     bit [31:0]   start_stage [8];
     bit          enable;
 
+    // Bypass is settled when no CONTROL write that may change it is in flight
+    bit          bypass;
+    bit          bypass_settled;
+
     // contexts
     bit          flow_open [CONTEXT_COUNT];
     int          current [CONTEXT_COUNT];
@@ -155,10 +159,17 @@ package dfa_reference;
     state_set_t  set_value [$];
     int          memo_next [int];
 
-    // epoch bookkeeping for hit and miss expectations
+    // Epoch bookkeeping for hit and miss expectations. A key outside epoch_keys cannot be in the
+    // cache, and held_back keeps the keys looked up only while bypass was settled set.
     bit          epoch_sets [int];
     bit          epoch_keys [int];
+    bit          held_back [int];
+    int unsigned bypass_lookups;
     int unsigned epoch_misses;
+
+    // A repeated lookup of a held-back key misses only if bypass was still set when it was made,
+    // so these misses count once the engine is idle and bypass has stayed settled.
+    int unsigned held_misses;
     int unsigned least_misses;
     bit          flush_possible;
 
@@ -195,9 +206,11 @@ package dfa_reference;
       foreach (class_map[b]) class_map[b] = 6'd0;
       foreach (follow_known[s]) follow_known[s] = 1'b0;
       foreach (reach_known[c]) reach_known[c] = 1'b0;
-      accept      = '0;
-      start_known = 1'b0;
-      enable      = 1'b0;
+      accept         = '0;
+      start_known    = 1'b0;
+      enable         = 1'b0;
+      bypass         = 1'b0;
+      bypass_settled = 1'b1;
       for (int c = 0; c < CONTEXT_COUNT; c++) begin
         flow_open[c] = 1'b0;
         expected[c].delete();
@@ -217,7 +230,10 @@ package dfa_reference;
       least_misses += epoch_misses;
       epoch_sets.delete();
       epoch_keys.delete();
-      epoch_misses = 0;
+      held_back.delete();
+      bypass_lookups = 0;
+      epoch_misses   = 0;
+      held_misses    = 0;
     endfunction
 
     function void set_enable(bit value);
@@ -228,9 +244,10 @@ package dfa_reference;
       enable = value;
     endfunction
 
-    // Once more sets exist than ids, flushes may have emptied the cache
+    // Once more sets exist than ids, flushes may have emptied the cache. A bypassed miss may take a
+    // new id for a set that already has one, so each such lookup counts as a possible set.
     function bit epoch_certain();
-      return epoch_sets.num() < FLUSH_FREE_SETS;
+      return epoch_sets.num() + bypass_lookups < FLUSH_FREE_SETS;
     endfunction
 
     function bit flush_sure();
@@ -275,6 +292,35 @@ package dfa_reference;
       return keys;
     endfunction
 
+    // --------------------------------------------------------------
+    // Bypass
+    // --------------------------------------------------------------
+    // A write that may clear bypass can let the fills of earlier lookups through
+    function void unsettle_bypass();
+      if (bypass) begin
+        foreach (held_back[key]) epoch_keys[key] = 1'b1;
+        held_back.delete();
+      end
+      bypass_settled = 1'b0;
+      held_misses    = 0;
+    endfunction
+
+    function void confirm_held_misses();
+      if (bypass_settled) epoch_misses += held_misses;
+      held_misses = 0;
+    endfunction
+
+    function void settle_bypass(bit value);
+      bypass         = value;
+      bypass_settled = 1'b1;
+    endfunction
+
+    // Only after a flush under a settled bypass, once every lookup of the flush traffic is done
+    function void forget_cache();
+      epoch_keys.delete();
+      held_back.delete();
+    endfunction
+
     function int intern(state_set_t value);
       if (!set_index.exists(value)) begin
         set_index[value] = set_value.size();
@@ -391,9 +437,12 @@ package dfa_reference;
           note.key_new   = !epoch_keys.exists(key) && epoch_certain();
         end
         if (!epoch_keys.exists(key)) begin
-          epoch_keys[key] = 1'b1;
-          epoch_misses++;
+          if (held_back.exists(key)) held_misses++;
+          else epoch_misses++;
+          if (bypass && bypass_settled) held_back[key] = 1'b1;
+          else epoch_keys[key] = 1'b1;
         end
+        if (bypass || !bypass_settled) bypass_lookups++;
         following = next_index(current[context_index], class_index, determined);
         if (!determined) begin
           error_message = $sformatf("context %0d byte %02h (class %0d) from %h reaches an unloaded table row",
