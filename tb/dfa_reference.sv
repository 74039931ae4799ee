// ==================================================================
// dfa_reference.sv
// Reference model of the NFA step and match records
// ==================================================================

package dfa_reference;

  typedef bit [255:0] state_set_t;

  // The six counters in address order, bytes in word 0
  typedef bit [5:0][31:0] counter_set_t;

  localparam int NFA_POSITIONS = 256;
  localparam int CLASS_COUNT   = 64;
  localparam int CONTEXT_COUNT = 8;

  // The cache has 511 ids, so an epoch with fewer sets needs no flush and one with more needs one
  localparam int FLUSH_SURE_SETS = 520;
  localparam int FLUSH_FREE_SETS = 500;

  // ----------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------
  function automatic bit address_mapped(bit [1:0] kind, bit [15:0] address);
    bit is_read;
    is_read = (kind == 2'd1);
    if (address == 16'h0000) return 1'b1;
    if (address == 16'h0001) return is_read;
    if (address == 16'h0002) return !is_read;
    if (address >= 16'h0010 && address <= 16'h0015) return is_read;
    if (address >= 16'h0100 && address <= 16'h01FF) return !is_read;
    if (address >= 16'h0200 && address <= 16'h020F) return !is_read;
    if (int'(address) >= 32'h1000 && int'(address) < 32'h1000 + 8 * NFA_POSITIONS) return !is_read;
    if (int'(address) >= 32'h1800 && int'(address) < 32'h1800 + 8 * CLASS_COUNT) return !is_read;
    return 1'b0;
  endfunction

  function automatic bit address_is_table(bit [15:0] address);
    return address >= 16'h0100;
  endfunction

  // ----------------------------------------------------------------
  // Lookup details of one byte
  // ----------------------------------------------------------------
  typedef struct {
    int          active;
    bit          key_new;
    bit          reported;
  } byte_note_t;

  // ----------------------------------------------------------------
  // Table image built by a test
  // ----------------------------------------------------------------
  class nfa_image;
    bit [5:0]   class_map [256];
    state_set_t follow [int];
    state_set_t reach [int];
    state_set_t accept;
    state_set_t start_set;
    int         next_position;
    int         next_class;
    int         char_class [byte unsigned];

    function new();
      foreach (class_map[b]) class_map[b] = 6'd0;
      accept        = '0;
      start_set     = '0;
      next_position = 1;
      next_class    = 1;
    endfunction

    function int class_of(byte unsigned value);
      if (!char_class.exists(value)) begin
        char_class[value] = next_class;
        class_map[value]  = next_class[5:0];
        next_class++;
        reach[char_class[value]] = '0;
      end
      return char_class[value];
    endfunction

    // Unanchored search: position 0 stays active and starts every pattern
    function void add_loop();
      state_set_t row;
      start_set[0] = 1'b1;
      row = follow.exists(0) ? follow[0] : '0;
      row[0] = 1'b1;
      follow[0] = row;
      for (int c = 0; c < CLASS_COUNT; c++) begin
        if (c == 0 || c < next_class) begin
          row = reach.exists(c) ? reach[c] : '0;
          row[0] = 1'b1;
          reach[c] = row;
        end
      end
    endfunction

    function void add_literal(string text);
      int previous;
      previous = 0;
      for (int i = 0; i < text.len(); i++) begin
        int position;
        int class_index;
        state_set_t row;
        position    = next_position++;
        class_index = class_of(text[i]);
        row = reach.exists(class_index) ? reach[class_index] : '0;
        row[position] = 1'b1;
        reach[class_index] = row;
        row = follow.exists(previous) ? follow[previous] : '0;
        row[position] = 1'b1;
        follow[previous] = row;
        if (!follow.exists(position)) follow[position] = '0;
        previous = position;
      end
      accept[previous] = 1'b1;
    endfunction

    // Literals first, then the loop, so every class row holds position 0
    function void build_search(string patterns [$]);
      reach[0] = '0;
      foreach (patterns[i]) add_literal(patterns[i]);
      add_loop();
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------
  class reference_model;

    // tables
    bit [5:0]    class_map [256];
    state_set_t  follow [NFA_POSITIONS];
    bit          follow_known [NFA_POSITIONS];
    state_set_t  reach [CLASS_COUNT];
    bit          reach_known [CLASS_COUNT];
    state_set_t  accept;
    state_set_t  start_set;
    bit          start_known;
    bit [31:0]   follow_stage [8];
    bit [31:0]   reach_stage [8];
    bit [31:0]   start_stage [8];
    bit          enable;

    // Bypass is settled when no CONTROL write that may change it is in flight
    bit          bypass;
    bit          bypass_settled;

    // contexts
    bit          flow_open [CONTEXT_COUNT];
    int          current [CONTEXT_COUNT];
    bit          current_known [CONTEXT_COUNT];
    int unsigned offset [CONTEXT_COUNT];
    int unsigned expected [CONTEXT_COUNT][$];

    // interned sets and the transition memo, which every table change clears
    int          set_index [state_set_t];
    state_set_t  set_value [$];
    int          memo_next [int];

    // Epoch bookkeeping for hit and miss expectations. A key outside epoch_keys cannot be in the
    // cache, and held_back keeps the keys looked up only while bypass was settled set.
    bit          epoch_sets [int];
    bit          epoch_keys [int];
    bit          held_back [int];
    int unsigned bypass_lookups;
    int unsigned epoch_misses;

    // A repeated lookup of a held-back key misses only if bypass was still set when it was made,
    // so these misses count once the engine is idle and bypass has stayed settled.
    int unsigned held_misses;
    int unsigned least_misses;
    bit          flush_possible;

    // counters since the last core reset
    int unsigned byte_count;
    int unsigned match_count;
    int unsigned record_count;

    // Copies of the clearing snapshots since the last core reset, added up modulo 2^32
    counter_set_t cleared;

    string       error_message;

    function new();
      foreach (follow_stage[w]) begin
        follow_stage[w] = '0;
        reach_stage[w]  = '0;
        start_stage[w]  = '0;
      end
      foreach (current[c]) begin
        current[c]       = 0;
        current_known[c] = 1'b0;
        offset[c]        = 0;
      end
      flush_possible = 1'b0;
      error_message  = "";
      core_reset();
    endfunction

    // --------------------------------------------------------------
    // Resets and enable
    // --------------------------------------------------------------
    function void core_reset();
      foreach (class_map[b]) class_map[b] = 6'd0;
      foreach (follow_known[s]) follow_known[s] = 1'b0;
      foreach (reach_known[c]) reach_known[c] = 1'b0;
      accept         = '0;
      start_known    = 1'b0;
      enable         = 1'b0;
      bypass         = 1'b0;
      bypass_settled = 1'b1;
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        flow_open[c] = 1'b0;
        expected[c].delete();
      end
      byte_count   = 0;
      match_count  = 0;
      record_count = 0;
      cleared      = '0;
      epoch_misses = 0;
      least_misses = 0;
      memo_next.delete();
      new_epoch();
    endfunction

    function void new_epoch();
      if (!epoch_certain()) flush_possible = 1'b1;
      least_misses += epoch_misses;
      epoch_sets.delete();
      epoch_keys.delete();
      held_back.delete();
      bypass_lookups = 0;
      epoch_misses   = 0;
      held_misses    = 0;
    endfunction

    function void set_enable(bit value);
      if (value && !enable) begin
        for (int c = 0; c < CONTEXT_COUNT; c++) flow_open[c] = 1'b0;
        new_epoch();
      end
      enable = value;
    endfunction

    // Once more sets exist than ids, flushes may have emptied the cache. A bypassed miss may take a
    // new id for a set that already has one, so each such lookup counts as a possible set.
    function bit epoch_certain();
      return epoch_sets.num() + bypass_lookups < FLUSH_FREE_SETS;
    endfunction

    function bit flush_sure();
      return epoch_sets.num() > FLUSH_SURE_SETS;
    endfunction

    // Cleared at each counter snapshot
    function bit take_flush_possible();
      bit result;
      result = flush_possible || !epoch_certain();
      flush_possible = 1'b0;
      return result;
    endfunction

    // Keys reachable from the start set over the classes in the class map
    function int reachable_keys();
      bit used [CLASS_COUNT];
      bit visited [int];
      int pending [$];
      int keys;
      foreach (used[c]) used[c] = 1'b0;
      foreach (class_map[b]) used[class_map[b]] = 1'b1;
      pending.push_back(intern(start_set));
      visited[pending[0]] = 1'b1;
      keys = 0;
      while (pending.size() > 0) begin
        int from;
        from = pending.pop_front();
        for (int c = 0; c < CLASS_COUNT; c++) begin
          int following;
          bit determined;
          if (!used[c]) continue;
          keys++;
          following = next_index(from, c[5:0], determined);
          if (!determined) return -1;
          if (!visited.exists(following)) begin
            visited[following] = 1'b1;
            pending.push_back(following);
          end
        end
      end
      return keys;
    endfunction

    // --------------------------------------------------------------
    // Bypass
    // --------------------------------------------------------------
    // A write that may clear bypass can let the fills of earlier lookups through
    function void unsettle_bypass();
      if (bypass) begin
        foreach (held_back[key]) epoch_keys[key] = 1'b1;
        held_back.delete();
      end
      bypass_settled = 1'b0;
      held_misses    = 0;
    endfunction

    function void confirm_held_misses();
      if (bypass_settled) epoch_misses += held_misses;
      held_misses = 0;
    endfunction

    function void settle_bypass(bit value);
      bypass         = value;
      bypass_settled = 1'b1;
    endfunction

    // Only after a flush under a settled bypass, once every lookup of the flush traffic is done
    function void forget_cache();
      epoch_keys.delete();
      held_back.delete();
    endfunction

    function int intern(state_set_t value);
      if (!set_index.exists(value)) begin
        set_index[value] = set_value.size();
        set_value.push_back(value);
      end
      return set_index[value];
    endfunction

    // --------------------------------------------------------------
    // Table writes
    // --------------------------------------------------------------
    function void write_table(bit [15:0] address, bit [31:0] data);
      int word;
      word = int'(address[2:0]);
      memo_next.delete();
      if (address >= 16'h0100 && address <= 16'h01FF) begin
        class_map[address[7:0]] = data[5:0];
      end else if (address >= 16'h0200 && address <= 16'h0207) begin
        accept[32 * word +: 32] = data;
      end else if (address >= 16'h0208 && address <= 16'h020F) begin
        start_stage[word] = data;
        if (word == 7) begin
          for (int w = 0; w < 8; w++) start_set[32 * w +: 32] = start_stage[w];
          start_known = 1'b1;
        end
      end else if (address >= 16'h1000 && address < 16'h1800) begin
        int row;
        row = (int'(address) - 32'h1000) >> 3;
        follow_stage[word] = data;
        if (word == 7) begin
          for (int w = 0; w < 8; w++) follow[row][32 * w +: 32] = follow_stage[w];
          follow_known[row] = 1'b1;
        end
      end else if (address >= 16'h1800 && address < 16'h1A00) begin
        int row;
        row = (int'(address) - 32'h1800) >> 3;
        reach_stage[word] = data;
        if (word == 7) begin
          for (int w = 0; w < 8; w++) reach[row][32 * w +: 32] = reach_stage[w];
          reach_known[row] = 1'b1;
        end
      end
    endfunction

    // --------------------------------------------------------------
    // NFA step
    // --------------------------------------------------------------
    function state_set_t step(state_set_t from, bit [5:0] class_index, output bit determined);
      state_set_t gathered;
      bit         unknown_row;
      gathered    = '0;
      unknown_row = 1'b0;
      determined  = 1'b1;
      for (int s = 0; s < NFA_POSITIONS; s++) begin
        if (from[s]) begin
          if (follow_known[s]) gathered |= follow[s];
          else unknown_row = 1'b1;
        end
      end

      // An unloaded row matters only where reach lets through a bit that the loaded rows leave clear
      if (!reach_known[class_index]) begin
        if (gathered != '0 || unknown_row) determined = 1'b0;
        return '0;
      end
      if (unknown_row && ((reach[class_index] & ~gathered) != '0)) determined = 1'b0;
      return gathered & reach[class_index];
    endfunction

    function int next_index(int from, bit [5:0] class_index, output bit determined);
      int         key;
      state_set_t result;
      key = from * CLASS_COUNT + int'(class_index);
      determined = 1'b1;
      if (memo_next.exists(key)) return memo_next[key];
      result = step(set_value[from], class_index, determined);
      if (!determined) return 0;
      memo_next[key] = intern(result);
      return memo_next[key];
    endfunction

    // --------------------------------------------------------------
    // Payload word
    // --------------------------------------------------------------
    function void take_word(int context_index, bit [63:0] data, int count, bit start, bit finish,
                            output byte_note_t note);
      note.active    = 0;
      note.key_new   = 1'b0;
      note.reported  = 1'b0;
      if (count == 0 || count > 8) return;
      if (start) begin
        flow_open[context_index]     = 1'b1;
        current[context_index]       = intern(start_set);
        current_known[context_index] = start_known;
        offset[context_index]        = 0;
        epoch_sets[current[context_index]] = 1'b1;
      end
      if (!flow_open[context_index]) return;
      for (int i = 0; i < count; i++) begin
        byte unsigned value;
        bit [5:0]     class_index;
        int           following;
        int           key;
        bit           determined;
        value       = data[8 * i +: 8];
        class_index = class_map[value];
        if (!current_known[context_index]) begin
          error_message = $sformatf("context %0d runs from an unloaded start set", context_index);
          return;
        end
        key = current[context_index] * CLASS_COUNT + int'(class_index);
        if (i == 0) begin
          note.active    = $countones(set_value[current[context_index]]);
          note.key_new   = !epoch_keys.exists(key) && epoch_certain();
        end
        if (!epoch_keys.exists(key)) begin
          if (held_back.exists(key)) held_misses++;
          else epoch_misses++;
          if (bypass && bypass_settled) held_back[key] = 1'b1;
          else epoch_keys[key] = 1'b1;
        end
        if (bypass || !bypass_settled) bypass_lookups++;
        following = next_index(current[context_index], class_index, determined);
        if (!determined) begin
          error_message = $sformatf("context %0d byte %02h (class %0d) from %h reaches an unloaded table row",
                                    context_index, value, class_index, set_value[current[context_index]]);
          return;
        end
        epoch_sets[following] = 1'b1;
        byte_count++;
        if ((set_value[following] & accept) != '0) begin
          expected[context_index].push_back(offset[context_index]);
          match_count++;
          if (i == 0) note.reported = 1'b1;
        end
        current[context_index] = following;
        offset[context_index]  = (offset[context_index] + 1) & 32'h1FFF_FFFF;
      end
      if (finish) flow_open[context_index] = 1'b0;
    endfunction

    // --------------------------------------------------------------
    // Match record check
    // --------------------------------------------------------------
    function bit check_record(bit [31:0] record, output string message);
      int          context_index;
      int unsigned record_offset;
      context_index = int'(record[31:29]);
      record_offset = 32'(record[28:0]);
      if (expected[context_index].size() == 0) begin
        message = $sformatf("record %08h (context %0d offset %0d) not expected", record, context_index,
                            record_offset);
        return 1'b0;
      end
      if (expected[context_index][0] != record_offset) begin
        message = $sformatf("record %08h (context %0d offset %0d), expected offset %0d", record, context_index,
                            record_offset, expected[context_index][0]);
        return 1'b0;
      end
      void'(expected[context_index].pop_front());
      record_count++;
      return 1'b1;
    endfunction

    function int records_pending();
      int total;
      total = 0;
      for (int c = 0; c < CONTEXT_COUNT; c++) total += expected[c].size();
      return total;
    endfunction

    function int unsigned misses_at_least();
      return least_misses + epoch_misses;
    endfunction

    // --------------------------------------------------------------
    // Snapshots
    // --------------------------------------------------------------
    // A clearing snapshot restarts the live counters, so its copies join the earlier intervals
    function void take_clearing(counter_set_t copies);
      for (int i = 0; i < 6; i++) cleared[i] += copies[i];
    endfunction

    // What a counter would read had every snapshot been plain
    function bit [31:0] counter_total(int index, bit [31:0] live);
      return live + cleared[index];
    endfunction

  endclass

endpackage
