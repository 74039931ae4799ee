// ==================================================================
// dfa_engine_tb.sv
// Self-checking testbench of the DFA engine
// ==================================================================

`timescale 1ns/1ps

module dfa_engine_tb;

  import dfa_pkg::*;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic        core_clk         = 1'b0;
  logic        core_rst_n       = 1'b1;
  logic        ring_clk         = 1'b0;
  logic        ring_rst_n       = 1'b1;

  logic        payload_valid    = 1'b0;
  logic        payload_ready;
  logic [63:0] payload_data     = '0;
  logic [2:0]  payload_context  = '0;
  logic [3:0]  payload_count    = '0;
  logic        payload_start    = 1'b0;
  logic        payload_end      = 1'b0;

  logic        match_valid;
  logic        match_ready      = 1'b0;
  logic [31:0] match_record;

  logic        ring_in_valid    = 1'b0;
  logic [1:0]  ring_in_kind     = '0;
  logic [3:0]  ring_in_hop      = '0;
  logic [15:0] ring_in_address  = '0;
  logic [31:0] ring_in_data     = '0;

  logic        ring_out_valid;
  logic [1:0]  ring_out_kind;
  logic [3:0]  ring_out_hop;
  logic [15:0] ring_out_address;
  logic [31:0] ring_out_data;

  logic        scan_en          = 1'b0;
  logic        scan_mode        = 1'b0;
  logic [7:0]  scan_in          = '0;
  logic [7:0]  scan_out;

  dfa_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .payload_valid    (payload_valid),
    .payload_ready    (payload_ready),
    .payload_data     (payload_data),
    .payload_context  (payload_context),
    .payload_count    (payload_count),
    .payload_start    (payload_start),
    .payload_end      (payload_end),
    .match_valid      (match_valid),
    .match_ready      (match_ready),
    .match_record     (match_record),
    .ring_in_valid    (ring_in_valid),
    .ring_in_kind     (ring_in_kind),
    .ring_in_hop      (ring_in_hop),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_kind    (ring_out_kind),
    .ring_out_hop     (ring_out_hop),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------
  localparam int NEVER        = 32'h4000_0000;
  localparam int GAP_SEARCH   = 500;
  localparam int MOMENT_TRIES = 64;
  localparam int PHASE_LIMIT  = 400;
  localparam int HIT_LATENCY  = 6;
  localparam int MISS_BASE    = 16;
  localparam int ANSWER_LIMIT = 11;
  localparam int TURN_LIMIT   = 32;
  localparam int SWEEP_WORDS  = 5;
  localparam int SWEEP_CYCLES = 76;
  localparam int SWEEP_TRIALS = 16;
  localparam int FLUSH_WORDS  = 70;
  localparam int FLUSH_CYCLES = 7866;
  localparam int BYPASS_LEAD  = 4;
  localparam int BYPASS_AHEAD = 26;
  localparam int BYPASS_SWEEP = 20;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_HELD    = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_RANDOM  = 3;

  localparam int TRIAL_WRITE    = 0;
  localparam int TRIAL_READ     = 1;
  localparam int TRIAL_SNAPSHOT = 2;
  localparam int TRIAL_IDLE_WRITE    = 3;
  localparam int TRIAL_IDLE_SNAPSHOT = 4;

  localparam int TAKE_SURE  = 0;
  localparam int TAKE_OPEN  = 1;
  localparam int TAKE_NEVER = 2;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [3:0]  hop;
    logic [15:0] address;
    logic [31:0] data;
  } flit_t;

  typedef struct {
    int        context_index;
    bit [63:0] data;
    int        count;
    bit        start;
    bit        finish;
  } word_t;

  class ring_command;
    int        id;
    bit [1:0]  kind;
    bit [15:0] address;
    bit [31:0] data;
    bit        directed;
    int        take_edge;
    bit        sent;
    bit        taken;
    bit        refused;
    int        refusal;
    bit        lost;
    bit        finished;
    int        expect_error;
    bit [31:0] expect_data;
    bit [31:0] expect_mask;
    bit        reset_caught;
    int        normal_until;
    int        deadline;
    bit        answered;
    int        answer_slot;
    bit [1:0]  answer_kind;
    bit [31:0] answer_data;

    function new(int number, bit [1:0] flit_kind, bit [15:0] flit_address, bit [31:0] flit_data);
      id           = number;
      kind         = flit_kind;
      address      = flit_address;
      data         = flit_data;
      directed     = 1'b0;
      take_edge    = 0;
      sent         = 1'b0;
      taken        = 1'b0;
      refused      = 1'b0;
      refusal      = 0;
      lost         = 1'b0;
      finished     = 1'b0;
      expect_error = 0;
      expect_data  = '0;
      expect_mask  = '0;
      reset_caught = 1'b0;
      normal_until = 0;
      deadline     = 0;
      answered     = 1'b0;
      answer_slot  = 0;
      answer_kind  = '0;
      answer_data  = '0;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         ring_period;
  real         ring_high;
  real         watchdog_ns;
  bit          bench_running;
  bit          outputs_judged;
  bit          trace;
  string       trial_label;

  dfa_reference::reference_model reference;

  // payload driver
  word_t       word_queue [$];
  word_t       bus_word;
  bit          bus_loaded;
  bit          bus_taken;
  bit          payload_hold;
  int          payload_gap_percent;
  int          release_count;
  int unsigned stall_count;
  int unsigned words_taken;
  int          core_edge;
  realtime     core_edge_time [512];

  // round-robin watch
  bit          turn_watch;
  int          turn_wait [8];
  int          turn_most;

  // match receiver
  int          match_mode;
  int          match_random_percent;
  int          match_pattern_index;
  bit [3:0]    match_pattern;

  // latency probes
  bit          engine_quiet;
  bit          probe_active;
  int          probe_edge;
  int          probe_context;
  int          probe_active_count;
  bit          probe_key_new;
  int          probe_latency;
  int          probe_count;
  int          miss_count;
  int          least_slack;

  // ring master
  int          ring_edge;
  realtime     ring_edge_time [int];
  flit_t       sent_flit [int];
  ring_command sent_command [int];
  flit_t       directed_flit [int];
  ring_command directed_command [int];
  ring_command command_queue [$];
  ring_command outstanding [$];
  ring_command node_command;
  bit          node_held;
  int          node_accept_edge;
  bit          attempt_pending;
  int          ring_first_take;
  realtime     ring_reset_time;
  realtime     core_reset_time;
  int          ring_fall_edge;
  int          ring_taking_from;
  bit          ring_low_pulse;
  ring_command abandoned [$];
  bit          ring_quiet;
  int          passthrough_percent;
  int          command_total;
  int          core_fall_edge [$];
  int          core_rise_edge [$];
  // Pending enable writes are kept as command numbers, because the simulator folds a handle compared with null
  int          enable_set_pending;
  int          enable_clear_pending;
  bit          engine_busy_known;
  int          snapshot_edge;
  int unsigned last_flushes;
  int          last_enable_rises;
  int          enable_rises;
  int          bypass_pending;
  bit          bypass_pending_value;

  // record timing
  int          record_edge [8];
  int          last_record_edge;
  bit          gap_watch;
  int          record_gap_most;

  // ----------------------------------------------------------------
  // Failure
  // ----------------------------------------------------------------
  task automatic fail(string message);
    if (trial_label != "") message = {message, ", in trial: ", trial_label};
    $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // The simulator rounds every delay to 1 ps, so each period is kept as it runs
  function automatic real whole_ps(real value);
    return $rtoi(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  task automatic read_periods();
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    if (!$value$plusargs("ring_period_ns=%f", ring_period)) ring_period = 10.0;
    if (!$value$plusargs("ring_high_ns=%f", ring_high)) ring_high = 5.0;
    core_period = 2.0 * whole_ps(core_period / 2.0);
    ring_period = whole_ps(ring_period);
    ring_high   = whole_ps(ring_high);
  endtask

  initial begin
    read_periods();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The first ring edge rises at 3.37 ns. A ring period that is no whole number of core periods
  // lets the ring edges drift against the core edges. Each phase lasts at least 4 ns, the least
  // that the ring side must meet.
  initial begin
    read_periods();
    #3.37;
    forever begin
      ring_clk = 1'b1;
      #(ring_high);
      ring_clk = 1'b0;
      #(ring_period - ring_high);
    end
  end

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time[core_edge % 512] = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time[ring_edge] = $realtime;
    if (ring_edge_time.exists(ring_edge - 64)) ring_edge_time.delete(ring_edge - 64);
    if (sent_flit.exists(ring_edge - 64)) sent_flit.delete(ring_edge - 64);
    if (sent_command.exists(ring_edge - 64)) sent_command.delete(ring_edge - 64);
    if (ring_edge > ring_first_take) ring_quiet = 1'b0;
  end

  // From the fall of ring_rst_n until the first flit taken after the release leaves
  always @(posedge ring_out_valid)
    if (outputs_judged && ring_quiet)
      fail($sformatf("ring_out_valid rose %0.3f ns after ring_rst_n fell, ahead of the first flit after the release",
                     $realtime - ring_reset_time));

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------
  initial begin
    #1.0;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // ----------------------------------------------------------------
  // Outputs hold between their own clock edges
  // ----------------------------------------------------------------
  // Inputs change at the falling edges, so an output that moves between a rising edge and the
  // following falling edge has a path from an input, unless a reset landed in between.

  always @(posedge core_clk) begin
    logic [33:0] held;
    realtime     since;
    #(core_period * 0.3);
    since = $realtime;
    held  = {payload_ready, match_valid, match_record};
    @(negedge core_clk);
    #0.05;
    if (outputs_judged && core_rst_n && core_reset_time < since &&
        held != {payload_ready, match_valid, match_record})
      fail("payload or match outputs moved between core edges");
  end

  always @(posedge ring_clk) begin
    logic [54:0] held;
    realtime     since;
    #3.0;
    since = $realtime;
    held  = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_address, ring_out_data};
    @(negedge ring_clk);
    #0.05;
    if (outputs_judged && ring_rst_n && ring_reset_time < since &&
        held != {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_address, ring_out_data})
      fail("ring outputs moved between ring edges");
  end

  // ----------------------------------------------------------------
  // Payload port and match port, sampled between core edges
  // ----------------------------------------------------------------
  always @(negedge core_clk) if (bench_running) core_slot();

  task automatic core_slot();
    bit offer;
    bit next_ready;

    // outputs in core reset
    if (!core_rst_n && $realtime > core_reset_time && (payload_ready || match_valid))
      fail("payload_ready or match_valid high in core reset");

    // payload
    if (bus_taken) begin
      bus_loaded = 1'b0;
      bus_taken  = 1'b0;
    end
    if (!core_rst_n) release_count = 0;
    else if (release_count < 1000) release_count++;
    if (!bus_loaded && !payload_hold && word_queue.size() > 0 &&
        $urandom_range(99) >= payload_gap_percent) begin
      bus_word   = word_queue.pop_front();
      bus_loaded = 1'b1;
    end

    // Words wait out a core reset, so that the stall counter stays exact
    offer = bus_loaded && core_rst_n && release_count >= 4;
    payload_valid   = offer;
    payload_context = bus_word.context_index[2:0];
    payload_data    = offer ? bus_word.data : {$urandom, $urandom};
    payload_count   = bus_word.count[3:0];
    payload_start   = bus_word.start;
    payload_end     = bus_word.finish;
    if (offer && payload_ready) begin
      take_word(bus_word);
      bus_taken = 1'b1;
    end else if (offer) begin
      stall_count++;
    end
    if (outputs_judged && core_rst_n && payload_ready && !reference.enable && enable_set_pending == 0)
      fail("payload_ready high while the enable bit is clear");

    // match
    case (match_mode)
      READY_ALWAYS:  next_ready = 1'b1;
      READY_HELD:    next_ready = 1'b0;
      READY_PATTERN: begin
        next_ready = match_pattern[match_pattern_index];
        match_pattern_index = (match_pattern_index + 1) % 4;
      end
      default:       next_ready = ($urandom_range(99) < match_random_percent);
    endcase
    match_ready = next_ready;
    if (probe_active && match_valid) finish_probe();
    if (probe_active && !next_ready) probe_active = 1'b0;
    if (outputs_judged && match_valid && next_ready) begin
      string message;
      if (!reference.check_record(match_record, message)) fail(message);
      if (turn_watch) watch_turns(int'(match_record[31:29]));
      if (gap_watch && core_edge - last_record_edge > record_gap_most) record_gap_most = core_edge - last_record_edge;
      record_edge[match_record[31:29]] = core_edge;
      last_record_edge = core_edge;
    end
  endtask

  // L0 picks round-robin, so while every byte makes a record, a context with records still to
  // come sees only a few records of the other contexts between two of its own
  task automatic watch_turns(int served);
    for (int c = 0; c < 8; c++) begin
      if (c == served || reference.expected[c].size() == 0) begin
        turn_wait[c] = 0;
      end else begin
        turn_wait[c]++;
        if (turn_wait[c] > turn_most) turn_most = turn_wait[c];
        if (turn_wait[c] > TURN_LIMIT)
          fail($sformatf("context %0d waited while %0d records of other contexts left", c, turn_wait[c]));
      end
    end
  endtask

  task automatic take_word(word_t word);
    dfa_reference::byte_note_t note;
    if (!reference.enable) begin
      if (enable_set_pending != 0) begin
        apply_enable_set();
      end else begin
        fail("payload word taken while the enable bit is clear");
      end
    end
    reference.take_word(word.context_index, word.data, word.count, word.start, word.finish, note);
    if (reference.error_message != "") fail({"reference model: ", reference.error_message});
    words_taken++;

    // An accepting one-byte word into an idle engine is a measurable lookup
    if (engine_quiet && word.count == 1 && note.reported && match_mode == READY_ALWAYS) begin
      probe_active       = 1'b1;
      probe_edge         = core_edge + 1;
      probe_context      = word.context_index;
      probe_active_count = note.active;
      probe_key_new      = note.key_new;
    end else begin
      probe_active = 1'b0;
    end
    engine_quiet = 1'b0;
  endtask

  task automatic finish_probe();
    int latency;
    int bound;
    latency = core_edge - probe_edge;
    bound   = HIT_LATENCY + MISS_BASE + probe_active_count;
    probe_active = 1'b0;
    if (match_record[31:29] != probe_context[2:0]) return;
    probe_latency = latency;
    probe_count++;
    if (latency > bound)
      fail($sformatf("lookup latency %0d edges with %0d active positions, bound %0d", latency,
                     probe_active_count, bound));
    if (probe_key_new) begin
      int slack;
      slack = MISS_BASE + probe_active_count - (latency - HIT_LATENCY);
      miss_count++;
      if (slack < least_slack) least_slack = slack;
      $display("miss: context %0d, A %0d, M %0d, slack %0d", probe_context, probe_active_count,
               latency - HIT_LATENCY, slack);
    end
  endtask

  // ----------------------------------------------------------------
  // Ring, sampled between ring edges
  // ----------------------------------------------------------------
  always @(negedge ring_clk) if (bench_running) ring_slot();

  function automatic flit_t passthrough_result(flit_t value);
    flit_t result;
    result = value;
    if (value.kind == KIND_WRITE || value.kind == KIND_READ) result.hop = value.hop - 4'd1;
    return result;
  endfunction

  function automatic bit is_command_for_node(flit_t value);
    return value.valid && (value.kind == KIND_WRITE || value.kind == KIND_READ) && value.hop == 4'd0;
  endfunction

  function automatic string flit_text(flit_t value);
    if (!value.valid) return "empty";
    return $sformatf("kind %0d hop %0d address %04h data %08h", value.kind, value.hop, value.address,
                     value.data);
  endfunction

  function automatic string command_text(ring_command command);
    return $sformatf("command %0d (%s %04h, taken at ring edge %0d)", command.id,
                     command.kind == KIND_READ ? "read" : "write", command.address, command.take_edge);
  endfunction

  // 2 for a sure refusal, 1 where the reset edge is not pinned down
  function automatic int core_reset_view(int flit_edge);
    int view;
    view = 0;
    foreach (core_fall_edge[i]) begin
      if (flit_edge >= core_fall_edge[i] + 2 && flit_edge <= core_rise_edge[i] + 3) return 2;
      if (flit_edge == core_fall_edge[i] + 1) view = 1;
    end
    return view;
  endfunction

  // 2 for certainly busy, 1 for possibly busy
  function automatic int node_busy(int flit_edge);
    if (!node_held) return 0;
    if (flit_edge == node_accept_edge + 1) return 2;
    if (node_command.answered) return (flit_edge > node_command.answer_slot) ? 0 : 1;
    if (node_command.finished && flit_edge >= node_accept_edge + ANSWER_LIMIT + 1) return 0;
    return 1;
  endfunction

  function automatic bit [3:0] immediate_allowed(ring_command command, int flit_edge);
    bit [3:0] allowed;
    int       view;
    int       busy;
    allowed = '0;
    view = core_reset_view(flit_edge);
    if (view == 2) return 4'b0100;
    if (view == 1) allowed[2] = 1'b1;
    busy = node_busy(flit_edge);
    if (busy == 2) return allowed | 4'b0010;
    if (busy == 1) allowed[1] = 1'b1;
    if (dfa_reference::address_mapped(command.kind, command.address)) allowed[0] = 1'b1;
    else allowed[3] = 1'b1;
    return allowed;
  endfunction

  function automatic string refusal_text(ring_command command, int code, int flit_edge, bit [3:0] allowed);
    string rule;
    rule = $sformatf("%s refused with error %0d in its own slot, allowed errors %b", command_text(command), code,
                     allowed);
    if (code != 1 || ring_first_take == NEVER) return rule;
    if (flit_edge == ring_first_take && ring_low_pulse)
      return {"first flit after a ring reset refused as busy, after a pulse that fell and rose within one low ",
              "phase of ring_clk, but the abandoned command never makes the node busy: ", rule};
    if (flit_edge == ring_first_take)
      return {"first flit after a ring reset refused as busy, but the abandoned command never makes the node ",
              "busy: ", rule};
    if (flit_edge == ring_first_take + 1)
      return {"second flit after a ring reset refused as busy, but the node is free again by then: ", rule};
    return rule;
  endfunction

  task automatic ring_slot();
    flit_t       observed;
    flit_t       offered;
    int          slot;
    bit          explained;
    bit          taken;
    ring_command command;
    bit          has_command;
    slot     = ring_edge;
    observed = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_address, ring_out_data};
    if (!observed.valid) observed = '0;
    explained = 1'b0;
    offered   = sent_flit.exists(slot - 1) ? sent_flit[slot - 1] : '0;
    has_command = sent_command.exists(slot - 1);
    if (has_command) command = sent_command[slot - 1];
    taken     = offered.valid && (slot - 1) >= ring_first_take;
    if (has_command) attempt_pending = 1'b0;
    if (trace && (offered.valid || observed.valid))
      $display("%t ring %0d: in %s / out %s", $realtime, slot, flit_text(offered), flit_text(observed));

    if (!ring_rst_n || (ring_edge_time.exists(slot - 1) && ring_reset_time > ring_edge_time[slot - 1])) begin
      // ring reset since the flit was taken
      if (outputs_judged && observed.valid) fail("ring_out_valid high across a ring reset");
      if (has_command) begin
        lose_command(command, slot - 1 >= ring_taking_from && slot - 1 < ring_fall_edge);
        abandoned.push_back(command);
      end
    end else if (!outputs_judged) begin
      if (has_command) lose_command(command);
    end else begin
      if (has_command && !taken) begin
        lose_command(command);
        abandoned.push_back(command);
      end
      if (taken && !is_command_for_node(offered)) begin
        if (observed != passthrough_result(offered))
          fail($sformatf("flit taken at ring edge %0d (%s) left as %s, expected %s", slot - 1, flit_text(offered),
                         flit_text(observed), flit_text(passthrough_result(offered))));
        explained = 1'b1;
      end else if (taken && has_command) begin
        bit [3:0] allowed;
        bit       refusal;
        allowed = immediate_allowed(command, slot - 1);
        refusal = observed.valid && observed.kind == KIND_ERROR && observed.hop == 4'd0 &&
                  observed.address == command.address && observed.data >= 1 && observed.data <= 3;
        // A host reads any error in the own slot as a refusal, so a late answer must never leave there
        if (refusal && allowed[observed.data[1:0]]) begin
          refuse_command(command, observed.data);
          explained = 1'b1;
        end else if (refusal && answer_owner(observed, slot) >= 0) begin
          fail($sformatf("error %0d of %s left in the own slot of %s, which reads as its refusal: %s", observed.data,
                         command_text(outstanding[answer_owner(observed, slot)]), command_text(command),
                         refusal_text(command, observed.data, slot - 1, allowed)));
        end else if (refusal) begin
          fail(refusal_text(command, observed.data, slot - 1, allowed));
        end else if (!allowed[0]) begin
          fail($sformatf("%s answered in its own slot by %s, allowed errors %b", command_text(command),
                         flit_text(observed), allowed));
        end else if (observed.valid) begin
          fail($sformatf("%s taken, but its own slot carried %s", command_text(command), flit_text(observed)));
        end else begin
          accept_command(command, slot - 1);
        end
      end
      if (observed.valid && !explained) late_answer(observed, slot);
      if (explained) begin
        foreach (outstanding[i]) outstanding[i].deadline++;
      end
    end
    check_deadlines(slot);
    drive_ring(slot + 1);
  endtask

  task automatic drive_ring(int flit_edge);
    flit_t       value;
    ring_command command;
    bit          has_command;
    value       = '0;
    has_command = 1'b0;
    if (directed_flit.exists(flit_edge)) begin
      value = directed_flit[flit_edge];
      directed_flit.delete(flit_edge);
      if (directed_command.exists(flit_edge)) begin
        has_command = 1'b1;
        command = directed_command[flit_edge];
        directed_command.delete(flit_edge);
      end
    end else if (!attempt_pending && command_queue.size() > 0 && ring_rst_n && flit_edge >= ring_first_take) begin
      has_command = 1'b1;
      command = command_queue.pop_front();
      value   = {1'b1, command.kind, 4'd0, command.address, command.data};
    end else if (passthrough_percent > 0 && $urandom_range(99) < passthrough_percent) begin
      value.valid   = 1'b1;
      value.kind    = 2'($urandom_range(3));
      value.hop     = (value.kind <= KIND_READ) ? 4'($urandom_range(15, 1)) : 4'($urandom_range(15));
      value.address = 16'($urandom);
      value.data    = $urandom;
    end
    // The enable can act before the command's own slot comes back, so it counts as pending from here
    if (has_command && command.kind == KIND_WRITE && command.address == ADDRESS_CONTROL && command.data[0] &&
        !reference.enable && enable_set_pending == 0) enable_set_pending = command.id;
    if (has_command && command.kind == KIND_WRITE && command.address == ADDRESS_CONTROL &&
        (command.data[1] != reference.bypass || !reference.bypass_settled)) begin
      bypass_pending       = command.id;
      bypass_pending_value = command.data[1];
      reference.unsettle_bypass();
    end
    if (has_command) begin
      command.sent      = 1'b1;
      command.take_edge = flit_edge;
      sent_command[flit_edge] = command;
      attempt_pending   = 1'b1;
    end
    sent_flit[flit_edge] = value;
    ring_in_valid   = value.valid;
    if (value.valid) begin
      ring_in_kind    = value.kind;
      ring_in_hop     = value.hop;
      ring_in_address = value.address;
      ring_in_data    = value.data;
    end else begin
      {ring_in_kind, ring_in_hop, ring_in_address, ring_in_data} = 54'({$urandom, $urandom});
    end
  endtask

  // ----------------------------------------------------------------
  // Command outcomes
  // ----------------------------------------------------------------
  // A lost write that the node had taken, or may have taken from a flit before the last rising
  // edge ahead of a ring reset, leaves bypass unsettled until the next CONTROL write or read
  task automatic lose_command(ring_command command, bit maybe_taken = 1'b0);
    if (enable_set_pending == command.id && !command.taken) enable_set_pending = 0;
    if (bypass_pending == command.id) begin
      if (!command.taken && !maybe_taken) reference.settle_bypass(reference.bypass);
      bypass_pending = 0;
    end
    command.lost     = 1'b1;
    command.finished = 1'b1;
  endtask

  task automatic refuse_command(ring_command command, int code);
    if (enable_set_pending == command.id) enable_set_pending = 0;
    keep_bypass(command);
    if (code == 1 && !command.directed) begin
      command.sent = 1'b0;
      command_queue.push_front(command);
      return;
    end
    command.refused  = 1'b1;
    command.refusal  = code;
    command.finished = 1'b1;
  endtask

  task automatic accept_command(ring_command command, int flit_edge);
    command.taken    = 1'b1;
    command.deadline = flit_edge + ANSWER_LIMIT;
    node_command     = command;
    node_held        = 1'b1;
    node_accept_edge = flit_edge;
    if (core_reset_view(flit_edge) == 1 || core_fall_edge[core_fall_edge.size() - 1] >= flit_edge)
      catch_in_reset(command);
    outstanding.push_back(command);
    if (command.kind == KIND_WRITE && command.expect_error == 0) apply_write(command);
  endtask

  task automatic catch_in_reset(ring_command command);
    int fall;
    fall = core_fall_edge[core_fall_edge.size() - 1];
    command.reset_caught = 1'b1;
    command.normal_until = fall + 3;
    if (command.deadline < fall + 2 + ANSWER_LIMIT + 1) command.deadline = fall + 2 + ANSWER_LIMIT + 1;
  endtask

  task automatic apply_write(ring_command command);
    if (command.address == ADDRESS_CONTROL) begin
      if (command.data[0] && !reference.enable) enable_set_pending = command.id;
      if (!command.data[0] && reference.enable) enable_clear_pending = command.id;
    end else if (command.address == ADDRESS_SNAPSHOT) begin
      snapshot_edge = command.take_edge;
    end else if (dfa_reference::address_is_table(command.address)) begin
      reference.write_table(command.address, command.data);
    end
  endtask

  // Both bits load at one edge, so a write that also carries bypass has set it by now
  task automatic apply_enable_set();
    reference.set_enable(1'b1);
    enable_rises++;
    if (bypass_pending != 0 && bypass_pending == enable_set_pending) begin
      reference.settle_bypass(bypass_pending_value);
      bypass_pending = 0;
    end
    enable_set_pending = 0;
  endtask

  task automatic keep_bypass(ring_command command);
    if (bypass_pending == command.id) begin
      reference.settle_bypass(reference.bypass);
      bypass_pending = 0;
    end
  endtask

  function automatic bit answer_required(ring_command command);
    if (command.kind == KIND_READ) return 1'b1;
    return command.expect_error != 0 && !command.reset_caught;
  endfunction

  function automatic bit answer_fits(ring_command command, flit_t observed, int slot);
    if (command.answered || command.address != observed.address) return 1'b0;
    if (observed.kind == KIND_RESPONSE)
      return command.kind == KIND_READ && (!command.reset_caught || slot <= command.normal_until);
    if (observed.data == ERROR_CORE_RESET && command.reset_caught) return 1'b1;
    if (command.expect_error != 0 && observed.data == command.expect_error)
      return !command.reset_caught || slot <= command.normal_until;
    return 1'b0;
  endfunction

  function automatic int answer_owner(flit_t observed, int slot);
    foreach (outstanding[i]) if (answer_fits(outstanding[i], observed, slot)) return i;
    return -1;
  endfunction

  task automatic late_answer(flit_t observed, int slot);
    if (observed.hop != 4'd0 || observed.kind == KIND_WRITE || observed.kind == KIND_READ)
      fail($sformatf("flit %s left ring_out at ring edge %0d with nothing to forward", flit_text(observed),
                     slot));
    foreach (outstanding[i]) begin
      ring_command command;
      command = outstanding[i];
      if (!answer_fits(command, observed, slot)) continue;
      if (observed.kind == KIND_RESPONSE && ((observed.data ^ command.expect_data) & command.expect_mask) != 0)
        fail($sformatf("%s read %08h, expected %08h under mask %08h", command_text(command), observed.data,
                       command.expect_data, command.expect_mask));
      command.answered    = 1'b1;
      command.answer_slot = slot;
      command.answer_kind = observed.kind;
      command.answer_data = observed.data;
      command.finished    = 1'b1;
      if (enable_set_pending == command.id) enable_set_pending = 0;
      if (enable_clear_pending == command.id) enable_clear_pending = 0;
      keep_bypass(command);
      outstanding.delete(i);
      return;
    end
    foreach (abandoned[i])
      if (abandoned[i].address == observed.address)
        fail($sformatf("answer %s at ring edge %0d for %s, which a ring reset abandoned", flit_text(observed), slot,
                       command_text(abandoned[i])));
    fail($sformatf("answer %s at ring edge %0d matches no command", flit_text(observed), slot));
  endtask

  task automatic check_deadlines(int slot);
    for (int i = outstanding.size() - 1; i >= 0; i--) begin
      ring_command command;
      command = outstanding[i];
      if (slot <= command.deadline) continue;
      if (answer_required(command)) fail($sformatf("%s got no answer by ring edge %0d", command_text(command),
                                                   command.deadline));
      command.finished = 1'b1;
      if (enable_set_pending == command.id) apply_enable_set();
      if (enable_clear_pending == command.id) begin
        reference.set_enable(1'b0);
        enable_clear_pending = 0;
      end
      if (bypass_pending == command.id) begin
        reference.settle_bypass(bypass_pending_value);
        bypass_pending = 0;
      end
      outstanding.delete(i);
    end
  endtask

  // ----------------------------------------------------------------
  // Test sequences
  // ----------------------------------------------------------------
  // Kept in a class so that the simulator builds each step once instead of inlining it
  class test_sequences;

    bit topping;
    int flow_left [8];

    dfa_reference::counter_set_t last_copies;
    int                          phase_edge;
    byte unsigned                sweep_history [$];
    byte unsigned                flush_history [$];
    dfa_reference::counter_set_t flush_copies [int];
    dfa_reference::counter_set_t flush_totals;
    dfa_reference::counter_set_t pass_copies;
    int                          sweep_trials;

    function new();
      topping = 1'b0;
      sweep_trials = 0;
      foreach (flow_left[c]) flow_left[c] = 0;
      last_copies = '0;
      phase_edge  = 0;
    endfunction

    // ----------------------------------------------------------------
    // Commands from the tests
    // ----------------------------------------------------------------
    function automatic ring_command new_command(bit [1:0] kind, bit [15:0] address, bit [31:0] data);
      ring_command command;
      command_total++;
      command = new(command_total, kind, address, data);
      if (kind == KIND_WRITE && dfa_reference::address_is_table(address)) begin
        if (reference.enable || enable_set_pending != 0 || engine_busy_known) command.expect_error = 4;
      end
      if (kind == KIND_WRITE && address == ADDRESS_CONTROL && data[0] && !reference.enable &&
          enable_set_pending == 0 && engine_busy_known) command.expect_error = 5;
      if (kind == KIND_READ && (address == ADDRESS_CONTROL || address == ADDRESS_STATUS)) begin
        command.expect_data = {31'd0, reference.enable};
        command.expect_mask = (address == ADDRESS_CONTROL) ? 32'hFFFF_FFFF : 32'hFFFF_FFFD;
        if (enable_set_pending != 0 || enable_clear_pending != 0) command.expect_mask[0] = 1'b0;
        if (address == ADDRESS_CONTROL) begin
          command.expect_data[1] = reference.bypass;
          command.expect_mask[1] = reference.bypass_settled;
        end
      end
      return command;
    endfunction

    function automatic ring_command post(bit [1:0] kind, bit [15:0] address, bit [31:0] data);
      ring_command command;
      command = new_command(kind, address, data);
      command_queue.push_back(command);
      return command;
    endfunction

    task automatic wait_finished(ring_command command);
      int start;
      start = ring_edge;
      while (!command.finished) begin
        @(negedge ring_clk);
        if (ring_edge - start > 2000) fail({command_text(command), " never finished"});
      end
    endtask

    task automatic wait_taken(ring_command command);
      while (!command.taken && !command.finished) @(negedge ring_clk);
    endtask

    task automatic ring_write(bit [15:0] address, bit [31:0] data);
      ring_command command;
      command = post(KIND_WRITE, address, data);
      wait_taken(command);
      if (command.refused) fail($sformatf("%s refused with error %0d", command_text(command), command.refusal));
    endtask

    task automatic ring_read(bit [15:0] address, output bit [31:0] data);
      ring_command command;
      command = post(KIND_READ, address, 0);
      wait_finished(command);
      if (command.refused || command.answer_kind != KIND_RESPONSE)
        fail($sformatf("%s failed: refusal %0d, answer kind %0d data %0d", command_text(command),
                       command.refusal, command.answer_kind, command.answer_data));
      data = command.answer_data;
    endtask

    task automatic ring_settle();
      while (command_queue.size() > 0 || outstanding.size() > 0 || attempt_pending) @(negedge ring_clk);
    endtask

    // A command at an exact ring edge, never retried
    function automatic ring_command direct(int flit_edge, bit [1:0] kind, bit [15:0] address, bit [31:0] data);
      ring_command command;
      command = new_command(kind, address, data);
      command.directed = 1'b1;
      directed_flit[flit_edge]    = {1'b1, kind, 4'd0, address, data};
      directed_command[flit_edge] = command;
      return command;
    endfunction

    function automatic void direct_passthrough(int flit_edge);
      flit_t value;
      value.valid   = 1'b1;
      value.kind    = KIND_WRITE;
      value.hop     = 4'd3;
      value.address = 16'($urandom);
      value.data    = $urandom;
      directed_flit[flit_edge] = value;
    endfunction

    // A flit for another node, of any kind
    function automatic void direct_foreign(int flit_edge);
      flit_t value;
      value.valid   = 1'b1;
      value.kind    = 2'($urandom_range(3));
      value.hop     = (value.kind <= KIND_READ) ? 4'($urandom_range(15, 1)) : 4'($urandom_range(15));
      value.address = 16'($urandom);
      value.data    = $urandom;
      directed_flit[flit_edge] = value;
    endfunction

    task automatic expect_refusal(ring_command command, int code);
      wait_finished(command);
      if (!command.refused || command.refusal != code)
        fail($sformatf("%s: expected error %0d, got refusal %0d answer %0d/%0d", command_text(command), code,
                       command.refusal, command.answer_kind, command.answer_data));
    endtask

    task automatic expect_late_error(ring_command command, int code);
      wait_finished(command);
      if (command.refused || !command.answered || command.answer_kind != KIND_ERROR ||
          command.answer_data != code)
        fail($sformatf("%s: expected late error %0d", command_text(command), code));
    endtask

    task automatic expect_response(ring_command command, bit [31:0] value, bit [31:0] mask);
      wait_finished(command);
      if (command.refused || !command.answered || command.answer_kind != KIND_RESPONSE ||
          ((command.answer_data ^ value) & mask) != 0)
        fail($sformatf("%s: expected response %08h, refusal %0d answer %0d/%08h", command_text(command), value,
                       command.refusal, command.answer_kind, command.answer_data));
    endtask

    // ----------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------
    task automatic note_core_reset_fall();
      reference.core_reset();
      stall_count   = 0;
      enable_set_pending   = 0;
      enable_clear_pending = 0;
      bypass_pending       = 0;
      engine_quiet  = 1'b0;
      probe_active  = 1'b0;
      last_flushes  = 0;
      last_enable_rises = enable_rises;
      core_fall_edge.push_back(ring_edge);
      core_rise_edge.push_back(NEVER);
      foreach (outstanding[i]) catch_in_reset(outstanding[i]);
    endtask

    task automatic core_reset_fall();
      core_rst_n = 1'b0;
      core_reset_time = $realtime;
      note_core_reset_fall();
      #0.01;
      if (outputs_judged && (payload_ready || match_valid))
        fail("payload_ready or match_valid still high after core_rst_n fell");
    endtask

    // A pulse can fall between two core edges, so the release count restarts here as well
    task automatic core_reset_rise();
      if (near_ring_edge($realtime)) #0.7;
      core_rst_n    = 1'b1;
      release_count = 0;
      core_rise_edge[core_rise_edge.size() - 1] = ring_edge;
    endtask

    task automatic ring_reset_fall();
      ring_rst_n       = 1'b0;
      ring_reset_time  = $realtime;
      ring_fall_edge   = ring_edge;
      ring_taking_from = ring_first_take;
      ring_first_take  = NEVER;
      ring_quiet       = 1'b1;
      abandoned.delete();
      foreach (outstanding[i]) begin
        lose_command(outstanding[i]);
        abandoned.push_back(outstanding[i]);
      end
      outstanding.delete();
      node_held       = 1'b0;
      #0.01;
      if (outputs_judged && ring_out_valid) fail("ring_out_valid still high after ring_rst_n fell");
    endtask

    // fell after the falling edge of ring_clk and rises before its next rising edge
    task automatic ring_reset_rise();
      ring_low_pulse  = ring_edge == ring_fall_edge && ring_edge_time.exists(ring_fall_edge) &&
                        ring_reset_time - ring_edge_time[ring_fall_edge] > ring_high;
      ring_rst_n      = 1'b1;
      ring_first_take = ring_edge + 3;
    endtask

    task automatic power_on_reset();
      #0.5;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_reset_time = $realtime;
      core_reset_time = $realtime;
      ring_first_take = NEVER;
      note_core_reset_fall();
      #0.01;
      outputs_judged = 1'b1;
      #40.0;
      wait_reset_moment(0.3);
      core_reset_rise();
      #2.1;
      ring_reset_rise();
      while (ring_edge < ring_first_take + 1 || ring_edge < core_rise_edge[core_rise_edge.size() - 1] + 5)
        @(negedge ring_clk);
    endtask

    // ----------------------------------------------------------------
    // Tables and enable
    // ----------------------------------------------------------------
    task automatic write_row(bit [15:0] base, dfa_reference::state_set_t row, int last_word);
      for (int w = 0; w <= last_word; w++) ring_write(16'(base + w), row[32 * w +: 32]);
    endtask

    function automatic bit [31:0] staged_word(bit [15:0] base, int word);
      if (base >= ADDRESS_REACH) return reference.reach_stage[word];
      if (base >= ADDRESS_FOLLOW) return reference.follow_stage[word];
      return reference.start_stage[word];
    endfunction

    // Words 0 to 6 of a row stay staged from the row before, so only the words that change are sent
    task automatic write_row_staged(bit [15:0] base, dfa_reference::state_set_t row);
      for (int w = 0; w < 7; w++) begin
        if (staged_word(base, w) != row[32 * w +: 32]) ring_write(16'(base + w), row[32 * w +: 32]);
      end
      ring_write(16'(base + 7), row[255:224]);
    endtask

    // A register read between two rows, at word addresses 0 to 5 in turn, must leave the staged words
    task automatic read_between(int turn);
      bit [15:0] addresses [6];
      bit [31:0] value;
      addresses = '{ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_COUNTERS + 16'd2, ADDRESS_COUNTERS + 16'd3,
                    ADDRESS_COUNTERS + 16'd4, ADDRESS_COUNTERS + 16'd5};
      ring_read(addresses[turn % 6], value);
    endtask

    task automatic load_tables(dfa_reference::nfa_image image, bit split_row = 1'b0, bit staged = 1'b0);
      int                        deferred;
      int                        rows [$];
      dfa_reference::state_set_t deferred_row;
      deferred = -1;
      for (int b = 0; b < 256; b++) begin
        if (image.class_map[b] != reference.class_map[b]) ring_write(ADDRESS_CLASS_MAP + 16'(b), 32'(image.class_map[b]));
      end
      for (int w = 0; w < 8; w++) begin
        if (image.accept[32 * w +: 32] != reference.accept[32 * w +: 32])
          ring_write(ADDRESS_ACCEPT + 16'(w), image.accept[32 * w +: 32]);
      end
      if (!reference.start_known || image.start_set != reference.start_set)
        write_row(ADDRESS_START_SET, image.start_set, 7);

      // The last follow row may be held back at word 6 until after the reach rows
      foreach (image.follow[s]) begin
        if (!reference.follow_known[s] || reference.follow[s] != image.follow[s]) rows.push_back(s);
      end
      if (split_row && rows.size() > 0) begin
        deferred     = rows.pop_back();
        deferred_row = image.follow[deferred];
      end
      foreach (rows[i]) begin
        if (staged && i % 8 == 0) read_between(i / 8);
        if (staged) write_row_staged(ADDRESS_FOLLOW + 16'(8 * rows[i]), image.follow[rows[i]]);
        else write_row(ADDRESS_FOLLOW + 16'(8 * rows[i]), image.follow[rows[i]], 7);
      end
      if (deferred >= 0) write_row(ADDRESS_FOLLOW + 16'(8 * deferred), deferred_row, 6);
      foreach (image.reach[c]) begin
        if (reference.reach_known[c] && reference.reach[c] == image.reach[c]) continue;
        if (staged) read_between(c);
        if (staged) write_row_staged(ADDRESS_REACH + 16'(8 * c), image.reach[c]);
        else write_row(ADDRESS_REACH + 16'(8 * c), image.reach[c], 7);
      end
      if (deferred >= 0) begin
        ring_write(ADDRESS_FOLLOW + 16'(8 * deferred + 7), deferred_row[255:224]);
      end
    endtask

    task automatic set_enable(bit value);
      set_control(value, 1'b0);
    endtask

    task automatic set_control(bit value, bit bypass_value);
      ring_command command;
      ring_settle();
      command = post(KIND_WRITE, ADDRESS_CONTROL, {30'd0, bypass_value, value});
      wait_finished(command);
      if (command.refused || command.answered)
        fail($sformatf("%s: enable write refused (%0d) or answered (%0d)", command_text(command), command.refusal,
                       command.answer_data));
      if (reference.enable != value) fail("enable bit did not follow its write");
      if (!reference.bypass_settled || reference.bypass != bypass_value) fail("bypass bit did not follow its write");
    endtask

    task automatic bring_up(dfa_reference::nfa_image image);
      load_tables(image);
      set_enable(1'b1);
    endtask

    // ----------------------------------------------------------------
    // Payload helpers
    // ----------------------------------------------------------------
    function automatic void push_word(int context_index, bit [63:0] data, int count, bit start, bit finish);
      word_t word;
      word.context_index = context_index;
      word.data          = data;
      word.count         = count;
      word.start         = start;
      word.finish        = finish;
      word_queue.push_back(word);
    endfunction

    function automatic void push_flow(int context_index, byte unsigned values [$], bit start, bit finish);
      int position;
      position = 0;
      while (position < values.size()) begin
        bit [63:0] data;
        int        count;
        count = $urandom_range(8, 1);
        if (count > values.size() - position) count = values.size() - position;
        data = {$urandom, $urandom};
        for (int i = 0; i < count; i++) data[8 * i +: 8] = values[position + i];
        push_word(context_index, data, count, start && position == 0, finish && position + count == values.size());
        position += count;
      end
    endfunction

    function automatic byte unsigned pick_byte(string alphabet);
      if ($urandom_range(99) < 8) return 8'($urandom);
      return alphabet[$urandom_range(alphabet.len() - 1)];
    endfunction

    // Round-robin words over the contexts, with flows of random length
    function automatic void push_traffic(bit [7:0] contexts, int words, string alphabet, int flow_max,
                                         int odd_percent, int count_min = 1, int restart_percent = 2);
      int context_index;
      context_index = 0;
      for (int n = 0; n < words; n++) begin
        bit [63:0] data;
        int        count;
        bit        start;
        bit        finish;
        do context_index = (context_index + 1) % 8; while (!contexts[context_index]);
        data = {$urandom, $urandom};
        if ($urandom_range(99) < odd_percent) begin
          // count 0 or above 8, or a word outside any flow
          case ($urandom_range(2))
            0: push_word(context_index, data, 0, 1'($urandom_range(1)), 1'($urandom_range(1)));
            1: push_word(context_index, data, $urandom_range(15, 9), 1'($urandom_range(1)), 1'($urandom_range(1)));
            default: if (flow_left[context_index] == 0) push_word(context_index, data, $urandom_range(8, 1), 0, 0);
          endcase
          continue;
        end
        start = 1'b0;
        if (flow_left[context_index] == 0) begin
          flow_left[context_index] = $urandom_range(flow_max, 1);
          start = 1'b1;
        end else if ($urandom_range(99) < restart_percent) begin
          flow_left[context_index] = $urandom_range(flow_max, 1);
          start = 1'b1;
        end

        // with count_min 8 every flow is a whole number of words
        if (start && count_min == 8) flow_left[context_index] = 8 * ((flow_left[context_index] + 7) / 8);
        count = $urandom_range(8, count_min);
        if (count > flow_left[context_index]) count = flow_left[context_index];
        for (int i = 0; i < count; i++) data[8 * i +: 8] = pick_byte(alphabet);
        flow_left[context_index] -= count;
        finish = flow_left[context_index] == 0;
        push_word(context_index, data, count, start, finish);
      end
    endfunction

    // Round-robin over contexts, each context keeping its own order
    function automatic void interleave_words();
      word_t lanes [8][$];
      bit    more;
      foreach (word_queue[i]) lanes[word_queue[i].context_index].push_back(word_queue[i]);
      word_queue.delete();
      do begin
        more = 1'b0;
        for (int c = 0; c < 8; c++) begin
          if (lanes[c].size() > 0) begin
            word_queue.push_back(lanes[c].pop_front());
            more = 1'b1;
          end
        end
      end while (more);
    endfunction

    task automatic core_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    task automatic ring_cycles(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    task automatic wait_sent(int limit = 200000);
      int start;
      start = core_edge;
      while (word_queue.size() > 0 || bus_loaded) begin
        @(negedge core_clk);
        if (core_edge - start > limit)
          fail($sformatf("payload words not taken after %0d cycles (%0d queued, context %0d, count %0d, ready %0d)",
                         limit, word_queue.size(), bus_word.context_index, bus_word.count, payload_ready));
      end
    endtask

    task automatic wait_records(int limit = 20000);
      int start;
      start = core_edge;
      while (reference.records_pending() > 0) begin
        @(negedge core_clk);
        if (core_edge - start > limit)
          fail($sformatf("%0d match records missing after %0d cycles", reference.records_pending(), limit));
      end
    endtask

    task automatic wait_idle();
      bit [31:0] status;
      for (int tries = 0; tries < 200; tries++) begin
        ring_read(ADDRESS_STATUS, status);
        if (status[1]) return;
      end
      fail("engine never idle");
    endtask

    // Every byte looked up and every record out, so the next lookup is uncontended
    task automatic make_quiet();
      wait_sent();
      payload_hold = 1'b1;
      wait_records();
      wait_idle();
      wait_records();
      reference.confirm_held_misses();
      engine_quiet = 1'b1;
      payload_hold = 1'b0;
    endtask

    task automatic probe(int context_index, byte unsigned value, bit start, bit finish, int expect_latency = -1);
      int count;
      int limit;
      make_quiet();
      count = probe_count;
      push_word(context_index, {56'd0, value}, 1, start, finish);
      limit = core_edge + 2000;
      while (probe_count == count && core_edge < limit) @(negedge core_clk);
      if (probe_count == count) fail($sformatf("probe byte %02h on context %0d was not measured", value,
                                               context_index));
      if (expect_latency >= 0 && probe_latency != expect_latency)
        fail($sformatf("lookup of byte %02h after a fill took %0d edges, expected a hit in %0d", value,
                       probe_latency, expect_latency));
    endtask

    // Pairs of contexts start equal flows in consecutive words, each round on a cold cache
    task automatic equal_flows(int rounds, string alphabet);
      for (int round = 0; round < rounds; round++) begin
        byte unsigned values [$];
        for (int i = 0; i < 24; i++) values.push_back(pick_byte(alphabet));
        for (int c = 0; c < 8; c += 2) begin
          for (int i = 0; i < values.size(); i += 8) begin
            bit [63:0] data;
            int        count;
            count = (values.size() - i > 8) ? 8 : values.size() - i;
            data  = '0;
            for (int b = 0; b < count; b++) data[8 * b +: 8] = values[i + b];
            push_word(c, data, count, i == 0, i + count == values.size());
            push_word(c + 1, data, count, i == 0, i + count == values.size());
          end
        end
        wait_sent();
        set_enable(1'b0);
        wait_records();
        wait_idle();
        set_enable(1'b1);
      end
    endtask

    // Byte z enters an accepting position from the start set, first a miss and then a hit
    task automatic probe_round(int context_index);
      probe(context_index, "z", 1'b1, 1'b1);
      probe((context_index + 1) % 8, "z", 1'b1, 1'b1, HIT_LATENCY);
    endtask

    // ----------------------------------------------------------------
    // Reset pulses
    // ----------------------------------------------------------------
    task automatic core_reset_pulse(real phase, real width);
      wait_reset_moment(phase);
      core_reset_fall();
      core_reset_end(width);
    endtask

    // The ring refuses commands with error 2 up to the fourth ring edge after the release. The
    // command there is served, or refused as busy while a caught command's error 2 still waits
    // for an empty slot, and then a read sent again is served.
    task automatic core_reset_end(real width);
      ring_command early;
      ring_command first;
      ring_command owed;
      int          rise;
      #(width);
      core_reset_rise();
      rise  = core_rise_edge[core_rise_edge.size() - 1];
      early = direct(rise + 3, KIND_READ, ADDRESS_STATUS, 0);
      first = direct(rise + 4, KIND_READ, ADDRESS_STATUS, 0);
      expect_refusal(early, 2);
      wait_finished(first);
      if (first.refused && first.refusal == 1) begin
        owed = node_command;
        wait_finished(owed);
        if (!owed.reset_caught || !owed.answered || owed.answer_kind != KIND_ERROR ||
            owed.answer_data != ERROR_CORE_RESET || owed.answer_slot <= rise + 5)
          fail($sformatf("%s refused as busy at the fourth ring edge after a core reset, but %s owed no %s",
                         command_text(first), command_text(owed), "error 2 past its slot"));
        first = post(KIND_READ, ADDRESS_STATUS, 0);
      end
      expect_response(first, 32'h2, 32'hFFFF_FFFF);
    endtask

    // The flit at the second ring edge after the release is dropped and the one at the third is taken
    task automatic ring_reset_pulse(real offset, real width);
      ring_command first;
      @(posedge ring_clk);
      #(offset);
      ring_reset_fall();
      #(width);
      if (near_ring_edge($realtime)) #0.7;
      ring_reset_rise();
      direct_passthrough(ring_first_take - 1);
      first = direct(ring_first_take, KIND_READ, ADDRESS_STATUS, 0);
      expect_response(first, {31'd0, reference.enable}, 32'h1);
    endtask

    // The core samples the request and the ring reset at the same edge, so it ignores the request.
    // The request is gone long before the core sees the reset end, and the write is never carried
    // out. Where the clocks keep a fixed phase, the gap that the trial needs may never come.
    task automatic ring_reset_catch_write();
      ring_command dropped;
      ring_command control;
      int          flit_edge;
      int          core_before;
      ring_settle();
      flit_edge = ring_edge + 3;
      while (core_gap(flit_edge + 1) < 0.3 || core_gap(flit_edge + 1) > core_period - 0.1) begin
        flit_edge++;
        if (flit_edge > ring_edge + GAP_SEARCH)
          fail($sformatf("no ring edge in the next %0d leaves 0.3 ns to %0.3f ns before the next rising core_clk edge, for the write caught by a ring reset (core period %0.3f ns, ring period %0g ns)",
                         GAP_SEARCH, core_period - 0.1, core_period, ring_period));
      end
      dropped = direct(flit_edge, KIND_WRITE, ADDRESS_CONTROL, 32'h0);
      while (ring_edge < flit_edge) @(negedge ring_clk);
      @(posedge ring_clk);
      core_before = core_edge;
      #0.05;
      if (core_edge != core_before) fail("core edge between the request and the ring reset");
      ring_reset_fall();
      #25.0;
      if (near_ring_edge($realtime)) #0.7;
      ring_reset_rise();
      if (!dropped.lost) fail({command_text(dropped), " survived the ring reset"});
      control = post(KIND_READ, ADDRESS_CONTROL, 0);
      expect_response(control, 32'h1, 32'hFFFF_FFFF);
    endtask

    // Taken at the first ring edge after core_rst_n falls, the write gets error 2. The pulse is over
    // before its request reaches the core, which must still ignore it.
    task automatic core_reset_catch_write();
      ring_command caught;
      ring_command control;
      int          flit_edge;
      ring_settle();
      flit_edge = ring_edge + 3;
      caught = direct(flit_edge, KIND_WRITE, ADDRESS_CONTROL, 32'h1);
      while (ring_edge < flit_edge - 1) @(negedge ring_clk);
      wait_reset_moment(0.3);
      core_reset_fall();
      #0.4;
      core_reset_rise();
      if (core_fall_edge[core_fall_edge.size() - 1] != flit_edge - 1 ||
          core_rise_edge[core_rise_edge.size() - 1] != flit_edge - 1)
        fail("core reset pulse left its ring cycle");
      wait_finished(caught);
      if (!(caught.refused && caught.refusal == 2) &&
          !(caught.answered && caught.answer_kind == KIND_ERROR && caught.answer_data == ERROR_CORE_RESET))
        fail($sformatf("%s: expected error 2, refusal %0d answer %0d/%0d", command_text(caught), caught.refusal,
                       caught.answer_kind, caught.answer_data));
      ring_cycles(10);
      control = post(KIND_READ, ADDRESS_CONTROL, 0);
      expect_response(control, 32'h0, 32'hFFFF_FFFF);
    endtask

    // A read caught by a core reset while every slot leaves full owes its error 2 until the first
    // empty slot. The node is still busy at the fourth ring edge after the release, so a CONTROL
    // write there must get error 1 in its own slot and must not be carried out.
    task automatic core_reset_full_ring();
      ring_command caught;
      ring_command write;
      int          flit_edge;
      int          last_full;
      bit [31:0]   expected;
      string       slot_text;
      ring_settle();
      flit_edge   = ring_edge + 3;
      last_full   = flit_edge + 9;
      trial_label = {"read caught by a core reset with every slot full, then a CONTROL write at the fourth ring edge ",
                     "after the release"};
      caught = direct(flit_edge, KIND_READ, ADDRESS_CONTROL, 0);
      for (int e = flit_edge + 1; e <= last_full; e++) direct_foreign(e);
      write = direct(flit_edge + 6, KIND_WRITE, ADDRESS_CONTROL, 32'h2);

      // pulse between edges k + 2 and k + 3
      while (ring_edge < flit_edge + 2) @(negedge ring_clk);
      wait_reset_moment(0.3);
      core_reset_fall();
      #0.2;
      core_reset_rise();
      if (core_fall_edge[core_fall_edge.size() - 1] != flit_edge + 2 ||
          core_rise_edge[core_rise_edge.size() - 1] != flit_edge + 2)
        fail("core reset pulse left its ring cycle");

      // the write's effect agrees with its own slot
      wait_finished(write);
      wait_finished(caught);
      slot_text = write.refused ? $sformatf("error %0d", write.refusal) : "nothing";
      expected  = write.refused ? 32'h0 : {30'd0, write.data[1:0]};
      check_control(expected, $sformatf("%s with %s in its own slot", command_text(write), slot_text));

      $display("read caught by a core reset with every slot full: CONTROL write got %s, error 2 left at ring edge %0d",
               slot_text, caught.answer_slot);

      // answers in their slots
      if (!write.refused || write.refusal != 1)
        fail($sformatf("%s: expected error 1 while error 2 of %s waits, got %s", command_text(write),
                       command_text(caught), slot_text));
      if (!caught.answered || caught.answer_kind != KIND_ERROR || caught.answer_data != ERROR_CORE_RESET)
        fail($sformatf("%s: expected late error 2, got answer %0d/%0d", command_text(caught), caught.answer_kind,
                       caught.answer_data));
      if (caught.answer_slot != last_full + 2)
        fail($sformatf("%s: error 2 left at ring edge %0d, not in the first empty slot at ring edge %0d",
                       command_text(caught), caught.answer_slot, last_full + 2));
      trial_label = "";
    endtask

    // ----------------------------------------------------------------
    // Reset sweeps
    // ----------------------------------------------------------------
    // Offsets from the rising ring edge before the fall, next to each ring edge and between. The
    // last two are taken back from the next rising edge. A fall at whole tenths of a nanosecond
    // from a rising ring edge never meets a core edge at 1.176 ns and 10 ns, nor at 1 ns with a
    // ring period whose ps count is a multiple of 4.
    function automatic real sweep_offset(int index);
      real anchors [8];
      if (index % 10 == 8) return ring_period - 0.3;
      if (index % 10 == 9) return ring_period - 0.1;
      anchors = '{0.1, 0.3, ring_high / 2.0, ring_high - 0.3, ring_high - 0.1, ring_high + 0.1, ring_high + 0.3,
                  ring_high + (ring_period - ring_high) / 2.0};
      return $floor(anchors[index % 10] * 10.0 + 0.5) / 10.0;
    endfunction

    // tenths where the time has no finer part
    function automatic string ns_text(real value);
      real finer;
      finer = value * 10.0 - $floor(value * 10.0 + 0.5);
      if (finer < 1.0e-6 && finer > -1.0e-6) return $sformatf("%0.1f", value);
      return $sformatf("%0.3f", value);
    endfunction

    // from several ring periods down to under a core period
    function automatic real sweep_width(int index);
      real widths [6];
      widths = '{45.0, 17.2, 9.0, 2.5, 0.8, 0.4};
      return widths[index % 6];
    endfunction

    function automatic string kind_text(int kind);
      string names [5];
      names = '{"write", "read", "clearing snapshot", "CONTROL write", "clearing snapshot"};
      return names[kind];
    endfunction

    function automatic string group_text(int kind, int lead);
      string before_fall;
      before_fall = (lead == 0) ? "no command before" : "a read answered before";
      if (kind >= TRIAL_IDLE_WRITE)
        return $sformatf("%s at ring edge k+1 to an idle node, %s", kind_text(kind), before_fall);
      return $sformatf("%s at ring edge k-%0d", kind_text(kind), lead);
    endfunction

    function automatic string trial_text(int kind, int lead, real offset, real width);
      return $sformatf("%s, reset falling at k + %s ns for %0.1f ns", group_text(kind, lead), ns_text(offset), width);
    endfunction

    // The node raises request at the ring edge after the flit's, and the core side takes the
    // command at its third rising edge after that, behind the request synchronizer. It sees a ring
    // reset at its second or third edge after the fall, so a take by the first edge is sure and
    // one after the third comes too late.
    function automatic int core_take_class(int flit_edge, realtime fall);
      int take_edge;
      int seen_edge;
      take_edge = core_edge_after(ring_edge_time[flit_edge + 1]) + 2;
      seen_edge = core_edge_after(fall);
      if (take_edge <= seen_edge) return TAKE_SURE;
      if (take_edge <= seen_edge + 2) return TAKE_OPEN;
      return TAKE_NEVER;
    endfunction

    // The node never takes the command of the last rising edge before the fall, in either phase.
    // The interface lets a fall within the setup time of a rising edge count as one just after it,
    // which no trial needs, since every offset keeps 0.1 ns or more from the edges.
    function automatic int take_class(int flit_edge, realtime fall);
      if (flit_edge >= ring_fall_edge) return TAKE_NEVER;
      return core_take_class(flit_edge, fall);
    endfunction

    // After the release a passing flit at the second ring edge is dropped. The third carries a read
    // of SNAPSHOT, which has no read register, so it gets error 3. The abandoned command never makes
    // the node busy for it. The fourth carries a read that must be served. Bits of the read outside
    // the mask are left to the caller.
    task automatic release_flits(bit [15:0] address, bit [31:0] mask, output ring_command first,
                                 output ring_command second, output int first_refusal);
      direct_passthrough(ring_first_take - 1);
      first  = direct(ring_first_take, KIND_READ, ADDRESS_SNAPSHOT, 0);
      second = direct(ring_first_take + 1, KIND_READ, address, 0);
      second.expect_mask &= mask;

      wait_finished(first);
      if (!first.refused || first.refusal != 3)
        fail($sformatf("%s in the first flit after a ring reset: expected error 3, refusal %0d answer %0d/%08h",
                       command_text(first), first.refusal, first.answer_kind, first.answer_data));
      first_refusal = first.refusal;
      wait_finished(second);
      if (second.refused || !second.answered || second.answer_kind != KIND_RESPONSE)
        fail($sformatf("%s in the flit after the first after a ring reset not served: refusal %0d answer %0d/%08h",
                       command_text(second), second.refusal, second.answer_kind, second.answer_data));
    endtask

    // A ring reset falls a given time after rising ring edge k, with a command for this node in the
    // flit of edge k - lead and passing flits behind it. The command gets no answer and is carried
    // out in full or not at all, as take_class allows. A write flips bypass, and a read after the
    // release shows it. For a clearing snapshot the copies and the live counters in an idle engine
    // must fit exactly one of the two outcomes.
    //
    // Where the reference allows it, the flit of edge k + 1 holds a CONTROL write that would clear
    // enable. The node still holds the trial's command there or drops the flit in the reset, so the
    // write only shows that a flit refused after the fall does nothing. ring_reset_idle_trial covers
    // a free node.
    task automatic ring_reset_trial(int kind, int lead, real offset, real width, output string outcome,
                                    output int allowed, output int first_refusal);
      dfa_reference::counter_set_t earlier;
      dfa_reference::counter_set_t later;
      dfa_reference::counter_set_t live;
      ring_command                 swept;
      ring_command                 after;
      ring_command                 first;
      ring_command                 second;
      bit                          after_sent;
      int                          flit_edge;
      realtime                     fall;
      bit                          carried;
      bit                          skipped;

      if (kind == TRIAL_SNAPSHOT) take_snapshot(1'b1, earlier);
      ring_settle();
      flit_edge   = ring_edge + 3;
      trial_label = {"ring reset, ", trial_text(kind, lead, offset, width)};
      case (kind)
        TRIAL_WRITE: swept = direct(flit_edge, KIND_WRITE, ADDRESS_CONTROL, {30'd0, !reference.bypass, 1'b1});
        TRIAL_READ:  swept = direct(flit_edge, KIND_READ, ADDRESS_STATUS, 0);
        default:     swept = direct(flit_edge, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
      endcase
      for (int e = 1; e <= lead; e++) direct_passthrough(flit_edge + e);

      // A write trial leaves bypass open until the read, so the write after the fall would take over
      // its bookkeeping. It is sent only where bypass is settled.
      after_sent = kind != TRIAL_WRITE && reference.enable && reference.bypass_settled;
      if (after_sent) after = direct(flit_edge + lead + 1, KIND_WRITE, ADDRESS_CONTROL,
                                     {30'd0, reference.bypass, 1'b0});
      else direct_passthrough(flit_edge + lead + 1);

      // reset and release
      while (ring_edge < flit_edge + lead - 1) @(negedge ring_clk);
      @(posedge ring_clk);
      #(offset);
      fall = $realtime;
      ring_reset_fall();
      #(width);
      if (near_ring_edge($realtime)) #0.7;
      ring_reset_rise();
      release_flits((kind == TRIAL_WRITE) ? ADDRESS_CONTROL : ADDRESS_STATUS, 32'hFFFF_FFFE, first, second,
                    first_refusal);
      if (after_sent && !second.answer_data[0])
        fail({command_text(after), " cleared enable, though its flit was taken after ring_rst_n fell"});
      expect_response(second, 32'h1, (kind == TRIAL_WRITE) ? 32'hFFFF_FFFD : 32'h1);
      if (after_sent) wait_finished(after);
      wait_finished(swept);
      allowed = take_class(flit_edge, fall);
      if (kind == TRIAL_READ) begin
        outcome     = "no answer";
        trial_label = "";
        return;
      end

      // carried out or not
      if (kind == TRIAL_WRITE) begin
        carried = second.answer_data[1] == swept.data[1];
        reference.settle_bypass(second.answer_data[1]);
      end else begin
        read_copies(later);
        make_quiet();
        take_snapshot(1'b0, live);
        carried = totals_fit(live, later);
        skipped = totals_fit(live, '0);
        if (carried && skipped) fail("abandoned clearing snapshot: the counts fit both outcomes");
        if (!carried && !skipped)
          fail($sformatf("abandoned clearing snapshot: live %s with copies %s fit neither outcome", copies_text(live),
                         copies_text(later)));
        if (later != earlier && !carried)
          fail($sformatf("abandoned clearing snapshot half done: COUNTERS changed to %s, the counters did not restart",
                         copies_text(later)));
        if (carried) reference.take_clearing(later);
      end
      outcome = carried ? "carried out" : "not carried out";
      if (carried && lead == 0 && ring_low_pulse)
        fail({"abandoned command carried out after the core side saw the reset end, though its flit came at the ",
              "last rising edge before a pulse that fell and rose within one low phase"});
      if (carried && lead == 0)
        fail("abandoned command carried out, though its flit came at the last rising edge before the fall");
      if (carried && allowed == TAKE_NEVER)
        fail("abandoned command carried out, though the core side saw the ring reset before its request arrived");
      if (!carried && allowed == TAKE_SURE)
        fail("abandoned command not carried out, though the core side took it before it saw the ring reset");
      trial_label = "";
    endtask

    // A ring reset falls a given time after rising ring edge k while the node is free, with no
    // command for it in the flits before the fall, or with a read whose answer has already left.
    // The flit of edge k + 1 carries a command for this node, a CONTROL write that clears enable and
    // flips bypass, or a clearing snapshot. It must get no answer and never be carried out. The
    // flits after the release are checked as in ring_reset_trial.
    task automatic ring_reset_idle_trial(int kind, int lead, real offset, real width, output int first_refusal);
      dfa_reference::counter_set_t earlier;
      dfa_reference::counter_set_t later;
      dfa_reference::counter_set_t live;
      ring_command                 earlier_read;
      ring_command                 after;
      ring_command                 first;
      ring_command                 second;
      bit [31:0]                   value;
      bit [1:0]                    control;
      int                          fall_edge;

      if (kind == TRIAL_IDLE_SNAPSHOT) take_snapshot(1'b1, earlier);
      ring_settle();
      if (!reference.bypass_settled) begin
        ring_read(ADDRESS_CONTROL, value);
        reference.settle_bypass(value[1]);
      end
      trial_label = {"ring reset, ", trial_text(kind, lead, offset, width)};
      if (lead > 0) begin
        earlier_read = direct(ring_edge + 2, KIND_READ, ADDRESS_STATUS, 0);
        expect_response(earlier_read, {31'd0, reference.enable}, 32'h1);
      end

      // passing flits up to the fall, the command just after it
      fall_edge = ring_edge + 2;
      direct_passthrough(fall_edge);
      control = {reference.bypass, reference.enable};
      if (kind == TRIAL_IDLE_WRITE)
        after = direct(fall_edge + 1, KIND_WRITE, ADDRESS_CONTROL, {30'd0, ~control[1], 1'b0});
      else
        after = direct(fall_edge + 1, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});

      // reset and release
      while (ring_edge < fall_edge - 1) @(negedge ring_clk);
      @(posedge ring_clk);
      #(offset);
      ring_reset_fall();
      #(width);
      if (near_ring_edge($realtime)) #0.7;
      ring_reset_rise();
      release_flits((kind == TRIAL_IDLE_WRITE) ? ADDRESS_CONTROL : ADDRESS_STATUS, 32'hFFFF_FFFC, first, second,
                    first_refusal);
      wait_finished(after);

      // never carried out
      if (kind == TRIAL_IDLE_WRITE) begin
        if (second.answer_data[1:0] != control)
          fail($sformatf("%s changed CONTROL from %0d to %0d, though its flit was taken after ring_rst_n fell",
                         command_text(after), control, second.answer_data[1:0]));
      end else begin
        read_copies(later);
        make_quiet();
        take_snapshot(1'b0, live);
        if (later != earlier)
          fail($sformatf("%s changed COUNTERS from %s to %s, though its flit was taken after ring_rst_n fell",
                         command_text(after), copies_text(earlier), copies_text(later)));
        if (!totals_fit(live, '0))
          fail($sformatf("%s restarted the counters (live %s), though its flit was taken after ring_rst_n fell",
                         command_text(after), copies_text(live)));
      end
      trial_label = "";
    endtask

    // One summary line per group of trials. Each offset is tried with the widths listed, or with
    // the next width in turn where none are.
    task automatic ring_reset_group(int kind, int lead, int indices [$], int widths [$], string alphabet);
      string summary;
      string outcome;
      int    allowed;
      int    first_refusal;
      int    carried;
      int    skipped;
      int    open;
      int    silent;
      int    refused;
      summary = "";
      silent  = 0;
      carried = 0;
      skipped = 0;
      open    = 0;
      refused = 0;
      if (widths.size() == 0) widths.push_back(-1);
      for (int n = 0; n < indices.size() * widths.size(); n++) begin
        real offset;
        real width;
        int  choice;
        choice = widths[n % widths.size()];
        if (choice < 0) choice = sweep_trials++;
        offset = sweep_offset(indices[n / widths.size()]);
        width  = sweep_width(choice);
        if (kind == TRIAL_SNAPSHOT || kind == TRIAL_IDLE_SNAPSHOT) begin
          push_traffic(8'hFF, 80, "az", 40, 2);
          core_cycles(60);
        end else if (word_queue.size() < 40) begin
          push_traffic(8'hFF, 60, alphabet, 30, 2);
        end
        if (kind >= TRIAL_IDLE_WRITE) begin
          ring_reset_idle_trial(kind, lead, offset, width, first_refusal);
          outcome = "not carried out";
          allowed = TAKE_NEVER;
        end else begin
          ring_reset_trial(kind, lead, offset, width, outcome, allowed, first_refusal);
        end
        if (outcome == "carried out") carried++;
        if (outcome == "not carried out") skipped++;
        if (allowed == TAKE_OPEN) open++;
        if (outcome == "no answer") silent++;
        if (first_refusal == 3) refused++;
        if (n > 0) summary = {summary, ", "};
        summary = $sformatf("%s%s/%0.1f %s", summary, ns_text(offset), width, (outcome == "carried out") ? "c" :
                            (outcome == "not carried out") ? "n" : (outcome == "no answer") ? "-" : "a");
      end
      if (kind == TRIAL_READ)
        $display("ring reset sweep, %s, offset/width (ns): %s; no answer in %0d of %0d, first flit error 3 in %0d",
                 group_text(kind, lead), summary, silent, indices.size() * widths.size(), refused);
      else if (kind >= TRIAL_IDLE_WRITE)
        $display("ring reset sweep, %s, offset/width (ns): %s; not carried out and no answer in %0d of %0d, %s",
                 group_text(kind, lead), summary, skipped, indices.size() * widths.size(),
                 $sformatf("first flit error 3 in %0d", refused));
      else
        $display("ring reset sweep, %s, offset/width (ns): %s; carried out %0d, not carried out %0d, %s",
                 group_text(kind, lead), summary, carried, skipped,
                 $sformatf("either allowed in %0d, first flit error 3 in %0d", open, refused));
    endtask

    // Every group runs in mid-traffic: payload words, match_ready in a pattern or at random, and
    // passing flits. The compact form keeps the offsets next to the ring edges.
    task automatic ring_reset_sweep(bit compact, string alphabet);
      int all [$];
      int edges [$];
      int some [$];
      int turn [$];
      int short [$];
      int ends [$];
      int every [$];
      int spread [$];
      all   = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
      edges = '{0, 4, 5, 9};
      short = '{4, 5};
      ends  = '{0, 5};
      every = '{0, 1, 2, 3, 4, 5};
      spread = '{0, 3, 5};
      passthrough_percent = 30;
      match_mode          = READY_PATTERN;
      match_pattern       = 4'b0110;
      if (compact) begin
        ring_reset_group(TRIAL_WRITE, 0, edges, short, alphabet);
        ring_reset_group(TRIAL_WRITE, 1, edges, turn, alphabet);
        some = '{4, 9};
        ring_reset_group(TRIAL_WRITE, 2, some, turn, alphabet);
        match_mode           = READY_RANDOM;
        match_random_percent = 60;
        ring_reset_group(TRIAL_READ, 0, edges, turn, alphabet);
        some = '{5};
        ring_reset_group(TRIAL_READ, 1, some, turn, alphabet);
        ring_reset_group(TRIAL_SNAPSHOT, 0, some, turn, alphabet);
        some = '{0, 9};
        ring_reset_group(TRIAL_SNAPSHOT, 1, some, turn, alphabet);
        some = '{4, 5, 9};
        ring_reset_group(TRIAL_IDLE_WRITE, 0, some, turn, alphabet);
        some = '{6};
        ring_reset_group(TRIAL_IDLE_SNAPSHOT, 0, some, turn, alphabet);
      end else begin
        ring_reset_group(TRIAL_WRITE, 0, all, every, alphabet);
        ring_reset_group(TRIAL_WRITE, 1, all, turn, alphabet);
        some = '{0, 2, 4, 6, 8};
        ring_reset_group(TRIAL_WRITE, 2, some, turn, alphabet);
        match_mode           = READY_RANDOM;
        match_random_percent = 70;
        ring_reset_group(TRIAL_READ, 0, all, ends, alphabet);
        some = '{1, 3, 5, 7, 9};
        ring_reset_group(TRIAL_READ, 1, some, turn, alphabet);
        some = '{0, 2, 4, 6, 8};
        ring_reset_group(TRIAL_READ, 2, some, turn, alphabet);
        match_pattern = 4'b1011;
        match_mode    = READY_PATTERN;
        some = '{0, 4, 5, 6, 7, 9};
        ring_reset_group(TRIAL_SNAPSHOT, 0, some, ends, alphabet);
        some = '{0, 1, 2, 5, 9};
        ring_reset_group(TRIAL_SNAPSHOT, 1, some, turn, alphabet);
        some = '{2};
        ring_reset_group(TRIAL_SNAPSHOT, 2, some, turn, alphabet);
        ring_reset_group(TRIAL_IDLE_WRITE, 0, all, spread, alphabet);
        ring_reset_group(TRIAL_IDLE_WRITE, 1, edges, turn, alphabet);
        some = '{0, 4, 5, 7, 9};
        ring_reset_group(TRIAL_IDLE_SNAPSHOT, 0, some, turn, alphabet);
        some = '{5};
        ring_reset_group(TRIAL_IDLE_SNAPSHOT, 1, some, turn, alphabet);
      end
      wait_sent();
      match_mode          = READY_ALWAYS;
      passthrough_percent = 0;
      if (reference.bypass) write_control(32'h1);
      check_counters();
    endtask

    // ----------------------------------------------------------------
    // Abandoned reads
    // ----------------------------------------------------------------
    // A read of a COUNTERS copy sits in the flit of edge k - lead, and every flit from edge
    // k - lead + 1 to k + 1 passes on to another node. The request rises at edge k - lead + 1 and
    // the acknowledge comes back through two ring edges, so the answer is ready at edge
    // k - lead + 4, and from a lead of 4 on it waits for an empty slot when the ring reset falls.
    // The read gets no answer, before or after the release, and the flits after the release are
    // checked as in ring_reset_trial. No other command of the trial reads a COUNTERS copy, so an
    // answer for the read fails by name.
    task automatic abandoned_read_trial(int lead, real offset, real width, output int first_refusal);
      ring_command swept;
      ring_command first;
      ring_command second;
      int          flit_edge;

      ring_settle();
      flit_edge   = ring_edge + 3;
      trial_label = $sformatf("ring reset, read at ring edge k-%0d behind passing flits, %s %0.1f ns for %0.1f ns",
                              lead, "reset falling at k +", offset, width);
      swept = direct(flit_edge, KIND_READ, ADDRESS_COUNTERS + 16'(lead % COUNTERS), 0);
      for (int e = 1; e <= lead + 1; e++) direct_passthrough(flit_edge + e);

      // The rise is kept even 0.1 ns before a rising edge, so that a short pulse stays inside its
      // phase. The simulator has no delays and counts that edge exactly.
      while (ring_edge < flit_edge + lead - 1) @(negedge ring_clk);
      @(posedge ring_clk);
      #(offset);
      ring_reset_fall();
      #(width);
      ring_reset_rise();
      release_flits(ADDRESS_STATUS, 32'hFFFF_FFFE, first, second, first_refusal);
      expect_response(second, {31'd0, reference.enable}, 32'h1);

      // empty slots for a leftover answer
      ring_cycles(ANSWER_LIMIT);
      trial_label = "";
    endtask

    // Offsets and widths in turn, with the leads rotating
    task automatic abandoned_read_group(string title, int leads [$], real offsets [$], real widths [$],
                                        string alphabet);
      string summary;
      int    trials;
      int    refused;
      summary = "";
      refused = 0;
      trials  = offsets.size() * widths.size();
      for (int n = 0; n < trials; n++) begin
        int  lead;
        real offset;
        real width;
        int  first_refusal;
        lead   = leads[n % leads.size()];
        offset = offsets[n / widths.size()];
        width  = widths[n % widths.size()];
        if (word_queue.size() < 40) push_traffic(8'hFF, 60, alphabet, 30, 2);
        abandoned_read_trial(lead, offset, width, first_refusal);
        if (first_refusal == 3) refused++;
        if (n > 0) summary = {summary, ", "};
        summary = $sformatf("%sk-%0d %0.1f/%0.1f -", summary, lead, offset, width);
      end
      $display("ring reset, %s, flit offset/width (ns): %s; no answer in %0d of %0d, first flit error 3 in %0d",
               title, summary, trials, trials, refused);
    endtask

    // Two timelines next to the sweep. In the first the read's answer waits behind passing flits
    // from four to eight flits before the fall. In the second the core side has carried the read
    // out and raised acknowledge when a 0.4 ns pulse falls about 8 ns after the deciding edge, so
    // the core side drops it only after the next rising edge, and the node still sees it high at
    // the third rising edge after the release, one edge before the first flit is decided.
    task automatic abandoned_reads(string alphabet);
      passthrough_percent = 30;
      match_mode          = READY_PATTERN;
      match_pattern       = 4'b0110;
      abandoned_read_group("read at ring edge k-4 to k-8 with its answer waiting behind passing flits",
                           '{4, 5, 6, 7, 8}, '{0.1, 5.1, 9.5}, '{0.4, 17.2, 45.0}, alphabet);
      abandoned_read_group("read at ring edge k-1 carried out before a pulse 8 ns after its deciding edge k",
                           '{1}, '{7.8, 8.0, 8.2}, '{0.4}, alphabet);
      wait_sent();
      match_mode          = READY_ALWAYS;
      passthrough_percent = 0;
      check_counters();
    endtask

    // A core reset falls a given time after rising ring edge k, with a command for this node in
    // the flit of edge k - lead and passing flits while the ring side sees the reset. The command
    // bookkeeping takes error 2 from a caught command, a response from a read only, and requires
    // one answer for a read. CONTROL reads 0 after the reset, and after a snapshot trial so do
    // COUNTERS and the counters.
    task automatic core_reset_trial(int kind, int lead, real offset, real width, output string outcome);
      dfa_reference::counter_set_t copies;
      ring_command                 swept;
      int                          flit_edge;
      ring_settle();
      flit_edge   = ring_edge + 3;
      trial_label = {"core reset, ", trial_text(kind, lead, offset, width)};
      case (kind)
        TRIAL_WRITE: swept = direct(flit_edge, KIND_WRITE, ADDRESS_CONTROL, {30'd0, 1'b1, reference.enable});
        TRIAL_READ:  swept = direct(flit_edge, KIND_READ, ADDRESS_CONTROL, 0);
        default:     swept = direct(flit_edge, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
      endcase
      // The slots after edges k and k + 1 stay free for an answer that may still leave normally
      for (int e = flit_edge + 1; e <= flit_edge + lead + 1; e++) directed_flit[e] = '0;
      direct_passthrough(flit_edge + lead + 2);
      direct_passthrough(flit_edge + lead + 3);

      // reset and release, with the words still queued dropped
      while (ring_edge < flit_edge + lead - 1) @(negedge ring_clk);
      @(posedge ring_clk);
      #(offset);
      core_reset_fall();
      payload_hold = 1'b1;
      word_queue.delete();
      bus_loaded   = 1'b0;
      core_reset_end(width);
      wait_finished(swept);

      if (swept.refused) outcome = $sformatf("error %0d in its own slot", swept.refusal);
      else if (!swept.answered) outcome = "no answer";
      else if (swept.answer_kind == KIND_RESPONSE) outcome = "response";
      else outcome = $sformatf("error %0d", swept.answer_data);

      // engine state after the reset
      check_control(32'h0, "the core reset");
      if (kind == TRIAL_SNAPSHOT) begin
        read_copies(copies);
        if (copies != '0) fail($sformatf("COUNTERS read %s after the core reset, expected 0", copies_text(copies)));
        check_counters();
      end
      payload_hold = 1'b0;
      trial_label  = "";
    endtask

    // Trials with traffic load a small image first, because the core reset leaves the tables
    // undefined. The others meet a disabled engine with a word waiting, whose stalls count.
    task automatic core_reset_sweep(bit compact);
      dfa_reference::nfa_image image;
      int                      kinds [$];
      int                      leads [$];
      int                      indices [$];
      int                      traffic [$];
      string                   summary [3];
      image = search_image('{"z"});
      if (compact) begin
        kinds   = '{TRIAL_WRITE, TRIAL_READ, TRIAL_SNAPSHOT, TRIAL_WRITE, TRIAL_READ, TRIAL_SNAPSHOT};
        leads   = '{0, 0, 0, 0, 3, 1};
        indices = '{0, 4, 5, 9, 9, 0};
        traffic = '{1, 1, 0, 1, 0, 1};
      end else begin
        for (int n = 0; n < 20; n++) begin
          kinds.push_back(n % 3);
          leads.push_back(0);
          indices.push_back(n % 10);
          traffic.push_back(n % 4 != 3);
        end
        kinds   = {kinds, TRIAL_WRITE, TRIAL_READ, TRIAL_READ, TRIAL_READ, TRIAL_SNAPSHOT, TRIAL_SNAPSHOT, TRIAL_WRITE};
        leads   = {leads, 1, 2, 3, 4, 1, 3, 2};
        indices = {indices, 1, 3, 5, 8, 9, 0, 7};
        traffic = {traffic, 1, 1, 0, 1, 1, 0, 1};
      end
      foreach (summary[k]) summary[k] = "";
      passthrough_percent = 25;
      foreach (kinds[n]) begin
        string outcome;
        real   offset;
        real   width;
        if (traffic[n] != 0) begin
          if (!reference.enable) bring_up(image);
          match_mode    = READY_PATTERN;
          match_pattern = 4'b1101;
          push_traffic(8'h3F, 60, "az", 20, 2);
          core_cycles(80);
        end else begin
          push_word(1, "zzzzzzzz", 8, 1'b1, 1'b1);
          ring_cycles(2);
        end
        // kinds and widths turn over at different rates
        offset = sweep_offset(indices[n]);
        width  = sweep_width(n + n / 6);
        core_reset_trial(kinds[n], leads[n], offset, width, outcome);
        if (summary[kinds[n]] != "") summary[kinds[n]] = {summary[kinds[n]], ", "};
        summary[kinds[n]] = $sformatf("%sk-%0d +%s/%0.1f %s", summary[kinds[n]], leads[n], ns_text(offset), width,
                                      outcome);
      end
      foreach (summary[k])
        $display("core reset sweep, %s, flit/offset/width (ns): %s", kind_text(k), summary[k]);
      match_mode          = READY_ALWAYS;
      passthrough_percent = 0;

      // traffic again
      bring_up(image);
      push_traffic(8'h3F, 40, "az", 20, 2);
      wait_sent();
      check_counters();
    endtask

    // ----------------------------------------------------------------
    // Both resets
    // ----------------------------------------------------------------
    function automatic string both_text(bit ring_first, int lead, real offset, real gap, real core_width,
                                        real ring_width);
      string order;
      if (ring_first) order = $sformatf("ring_rst_n falling at k + %0.1f ns, core_rst_n %0.1f ns into it", offset,
                                        gap);
      else order = $sformatf("core_rst_n falling at k + %0.1f ns, ring_rst_n %0.1f ns after it", offset, gap);
      return $sformatf("both resets, read at ring edge k-%0d behind passing flits, %s, %s %0.1f ns, %s %0.1f ns", lead,
                       order, "core_rst_n low for", core_width, "ring_rst_n for", ring_width);
    endfunction

    // A read of a COUNTERS copy sits in the flit of edge k - lead, and every flit behind it passes
    // on to another node until the ring reset falls, so neither its answer nor the error 2 of the
    // core reset finds an empty slot before that. In the first order core_rst_n falls a given time
    // after rising edge k and ring_rst_n falls gap ns later. In the second ring_rst_n falls first
    // and core_rst_n falls gap ns into its pulse. The read gets no answer. After both releases a
    // command is refused with error 2 up to the fourth rising edge after core_rst_n rises, the
    // first command that is not refused is served, and the node is never busy for it.
    task automatic both_resets_trial(bit ring_first, int lead, real offset, real gap, real core_width,
                                     real ring_width, output string outcome, output bit core_later);
      ring_command swept;
      ring_command refused [$];
      ring_command served;
      realtime     start;
      real         moments [4];
      bit          done [4];
      int          flit_edge;
      int          last_passing;
      int          core_rise;
      int          first_served;

      ring_settle();
      flit_edge   = ring_edge + 3;
      trial_label = both_text(ring_first, lead, offset, gap, core_width, ring_width);
      swept = direct(flit_edge, KIND_READ, ADDRESS_COUNTERS + 16'(lead % COUNTERS), 0);
      last_passing = flit_edge + lead + 1;
      if (!ring_first) last_passing += int'($floor((offset + gap) / ring_period));
      for (int e = flit_edge + 1; e <= last_passing; e++) direct_passthrough(e);

      // core fall, core rise, ring fall and ring rise, taken in time order
      if (ring_first) moments = '{gap, gap + core_width, 0.0, ring_width};
      else moments = '{0.0, core_width, gap, gap + ring_width};
      done = '{default: 1'b0};
      while (ring_edge < flit_edge + lead - 1) @(negedge ring_clk);
      @(posedge ring_clk);
      #(offset);
      start = $realtime;
      repeat (4) begin
        int next;
        next = -1;
        foreach (moments[i]) if (!done[i] && (next < 0 || moments[i] < moments[next])) next = i;
        if ($realtime < start + moments[next]) #(start + moments[next] - $realtime);
        done[next] = 1'b1;
        case (next)
          0:       core_reset_fall();
          1:       core_reset_rise();
          2:       ring_reset_fall();
          default: ring_reset_rise();
        endcase
      end

      // Flits are placed from the second edge on, because the next one may already be driven
      core_rise    = core_rise_edge[core_rise_edge.size() - 1];
      core_later   = core_rise + 4 > ring_first_take;
      first_served = core_later ? core_rise + 4 : ring_first_take;
      if (ring_first_take - 1 >= ring_edge + 2) direct_passthrough(ring_first_take - 1);
      for (int e = (ring_first_take > ring_edge + 2) ? ring_first_take : ring_edge + 2; e < first_served; e++)
        refused.push_back(direct(e, KIND_READ, ADDRESS_STATUS, 0));
      served = direct(first_served, KIND_READ, ADDRESS_CONTROL, 0);
      foreach (refused[i]) expect_refusal(refused[i], 2);
      expect_response(served, 32'h0, 32'hFFFF_FFFF);

      wait_finished(swept);
      if (swept.refused) outcome = $sformatf("error %0d in its own slot", swept.refusal);
      else if (!swept.answered) outcome = "no answer";
      else if (swept.answer_kind == KIND_RESPONSE) outcome = "response";
      else outcome = $sformatf("error %0d", swept.answer_data);

      // empty slots for a leftover answer
      ring_cycles(ANSWER_LIMIT);
      trial_label = "";
    endtask

    // Each order on its own line. The core reset leaves the engine disabled, so the trials run
    // without payload traffic, and the tables are loaded again after them.
    task automatic both_resets(dfa_reference::nfa_image image);
      bit    orders [$];
      int    leads [$];
      real   offsets [$];
      real   gaps [$];
      real   core_widths [$];
      real   ring_widths [$];
      string summary [2];
      string titles [2];
      int    core_bound [2];
      int    ring_bound [2];
      orders      = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
      leads       = '{1, 2, 3, 4, 5, 2, 1, 3, 2, 4};
      offsets     = '{2.5, 7.5, 0.3, 9.7, 5.1, 4.9, 5.1, 9.7, 0.1, 2.5};
      gaps        = '{25.0, 35.0, 45.0, 45.0, 25.0, 35.0, 10.0, 5.0, 30.0, 12.0};
      core_widths = '{0.4, 60.0, 31.0, 59.0, 45.0, 0.4, 0.4, 58.0, 31.0, 9.0};
      ring_widths = '{0.4, 0.4, 17.2, 17.2, 45.0, 17.2, 45.0, 17.2, 45.0, 17.2};
      foreach (summary[o]) begin
        summary[o]    = "";
        core_bound[o] = 0;
        ring_bound[o] = 0;
      end
      passthrough_percent = 25;
      foreach (orders[n]) begin
        string outcome;
        bit    core_later;
        int    o;
        o = orders[n];
        both_resets_trial(o, leads[n], offsets[n], gaps[n], core_widths[n], ring_widths[n], outcome, core_later);
        if (core_later) core_bound[o]++;
        else ring_bound[o]++;
        if (summary[o] != "") summary[o] = {summary[o], ", "};
        summary[o] = $sformatf("%sk-%0d %0.1f/%0.1f/%0.1f/%0.1f %s", summary[o], leads[n], offsets[n], gaps[n],
                               core_widths[n], ring_widths[n], outcome);
      end
      titles = '{"core_rst_n first and ring_rst_n falling before its error 2 leaves",
                 "ring_rst_n first and core_rst_n falling during it"};
      foreach (summary[o])
        $display("both resets, %s, flit offset/gap/core width/ring width (ns): %s; %s %0d, %s %0d", titles[o],
                 summary[o], "first command served at the fourth edge after core_rst_n rose in", core_bound[o],
                 "at the third after ring_rst_n rose in", ring_bound[o]);
      passthrough_percent = 0;

      // traffic again
      bring_up(image);
      push_traffic(8'h3F, 40, "az", 20, 2);
      wait_sent();
      check_counters();
    endtask

    // ----------------------------------------------------------------
    // Test mode
    // ----------------------------------------------------------------
    // The select changes while both clocks are low, so that the ring clock mux makes no edge
    task automatic set_test_mode(bit value);
      do @(negedge core_clk); while (ring_clk || ring_phase($realtime) > ring_period - 0.5 - ring_high);
      scan_mode = value;
    endtask

    // In test mode core_clk alone clocks the ring side, rising edges for the ring registers and
    // falling edges for their copies. Flits change a quarter period after a rising edge, so a flit
    // driven after edge n is taken at edge n + 1 and leaves after edge n + 2. ring_out is sampled a
    // quarter period after both edges and must never change at a falling edge.
    task automatic test_mode_forwarding(int count);
      flit_t driven [$];
      flit_t flit;
      flit_t observed;
      flit_t expected;
      flit_t after_fall;
      for (int n = 0; n < count + 2; n++) begin
        @(posedge core_clk);
        #(core_period / 4.0);
        observed = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_address, ring_out_data};
        if (n >= 2) begin
          expected = passthrough_result(driven[n - 2]);
          if (observed != expected)
            fail($sformatf("flit %0d passed in test mode as %s, expected %s", n - 2, flit_text(observed),
                           flit_text(expected)));
        end
        if (n < count) begin
          flit.valid   = 1'b1;
          flit.kind    = (n % 3 == 0) ? KIND_RESPONSE : KIND_READ;
          flit.hop     = 4'(1 + n % 15);
          flit.address = 16'($urandom);
          flit.data    = $urandom;
          driven.push_back(flit);
          {ring_in_valid, ring_in_kind, ring_in_hop, ring_in_address, ring_in_data} = flit;
        end else begin
          ring_in_valid = 1'b0;
        end
        @(negedge core_clk);
        #(core_period / 4.0);
        after_fall = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_address, ring_out_data};
        if (after_fall != observed)
          fail($sformatf("ring_out changed at a falling edge of core_clk in test mode, from %s to %s",
                         flit_text(observed), flit_text(after_fall)));
      end
      core_cycles(4);
    endtask

    // A short shift, after which both resets are pulsed. On a netlist the chains really shift, so
    // every scan flop holds chain data and nothing is judged until both resets are asserted. The
    // shift also loads the staging words of the row tables, so words 0 to 6 of FOLLOW and REACH are
    // written once before the next staged load.
    task automatic shift_and_reset(int cycles);
      ring_settle();
      bench_running  = 1'b0;
      outputs_judged = 1'b0;
      set_test_mode(1'b1);
      scan_en = 1'b1;
      repeat (cycles) begin
        scan_in = 8'($urandom);
        @(negedge core_clk);
      end
      scan_en = 1'b0;
      scan_in = '0;
      core_cycles(2);
      set_test_mode(1'b0);

      // both resets, as at power-on
      wait_reset_moment(0.3);
      outputs_judged = 1'b1;
      ring_reset_fall();
      core_reset_fall();
      bench_running = 1'b1;
      #40.0;
      wait_reset_moment(0.3);
      core_reset_rise();
      #2.1;
      ring_reset_rise();
      while (ring_edge < ring_first_take + 1 || ring_edge < core_rise_edge[core_rise_edge.size() - 1] + 5)
        @(negedge ring_clk);
      for (int w = 0; w < 7; w++) begin
        ring_write(ADDRESS_FOLLOW + 16'(w), 32'h0);
        ring_write(ADDRESS_REACH + 16'(w), 32'h0);
      end
    endtask

    task automatic test_mode_write(bit [15:0] address, bit [31:0] data);
      @(negedge core_clk);
      {ring_in_valid, ring_in_kind, ring_in_hop, ring_in_address, ring_in_data} =
        {1'b1, KIND_WRITE, 4'd0, address, data};
      @(negedge core_clk);
      ring_in_valid = 1'b0;
      core_cycles(24);
    endtask

    // ----------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------
    // Each check runs on totals, which add the copies of every clearing snapshot since the core reset
    task automatic check_counters(bit expect_flush = 1'b0, bit clearing = 1'b0, bit [30:0] ignored = '0);
      bit        flush_free;
      bit [31:0] value [COUNTERS];
      bit [31:0] total [COUNTERS];
      make_quiet();
      flush_free = !reference.take_flush_possible() && enable_rises == last_enable_rises;
      ring_write(ADDRESS_SNAPSHOT, {ignored, clearing});
      for (int i = 0; i < COUNTERS; i++) begin
        ring_read(ADDRESS_COUNTERS + 16'(i), value[i]);
        total[i]       = reference.counter_total(i, value[i]);
        last_copies[i] = value[i];
      end
      $display("counters: bytes %0d hits %0d misses %0d flushes %0d matches %0d stalls %0d, %0s snapshot", value[0],
               value[1], value[2], value[3], value[4], value[5], clearing ? "clearing" : "plain");
      if (reference.cleared != '0)
        $display("totals:   bytes %0d hits %0d misses %0d flushes %0d matches %0d stalls %0d", total[0], total[1],
                 total[2], total[3], total[4], total[5]);
      if (total[COUNT_BYTES] != reference.byte_count)
        fail($sformatf("bytes counter total %0d, expected %0d", total[COUNT_BYTES], reference.byte_count));
      if (total[COUNT_HITS] + total[COUNT_MISSES] != total[COUNT_BYTES])
        fail("hits and misses do not add up to the bytes looked up");
      if (total[COUNT_MISSES] < reference.misses_at_least())
        fail($sformatf("misses counter total %0d below the %0d lookups of keys that cannot be cached",
                       total[COUNT_MISSES], reference.misses_at_least()));
      if (total[COUNT_MATCHES] != reference.match_count)
        fail($sformatf("matches counter total %0d, expected %0d", total[COUNT_MATCHES], reference.match_count));
      if (total[COUNT_STALLS] != stall_count)
        fail($sformatf("stalls counter total %0d, expected %0d", total[COUNT_STALLS], stall_count));
      if (flush_free && total[COUNT_FLUSHES] != last_flushes)
        fail($sformatf("flushes counter total moved from %0d to %0d", last_flushes, total[COUNT_FLUSHES]));
      if (expect_flush && total[COUNT_FLUSHES] <= last_flushes)
        fail($sformatf("flushes counter total stayed at %0d after more sets than ids", total[COUNT_FLUSHES]));
      last_flushes      = total[COUNT_FLUSHES];
      last_enable_rises = enable_rises;
      if (clearing) reference.take_clearing(last_copies);
    endtask

    // ----------------------------------------------------------------
    // Snapshots
    // ----------------------------------------------------------------
    task automatic read_copies(output dfa_reference::counter_set_t copies);
      bit [31:0] value;
      for (int i = 0; i < COUNTERS; i++) begin
        ring_read(ADDRESS_COUNTERS + 16'(i), value);
        copies[i] = value;
      end
    endtask

    function automatic string copies_text(dfa_reference::counter_set_t copies);
      return $sformatf("bytes %0d hits %0d misses %0d flushes %0d matches %0d stalls %0d", copies[0], copies[1],
                       copies[2], copies[3], copies[4], copies[5]);
    endfunction

    // Counters count a byte after it is taken, a record after its byte and a stall a cycle late,
    // so copies taken under traffic may trail the bench but never lead it
    task automatic check_not_ahead(dfa_reference::counter_set_t copies, bit clearing, string label);
      bit [31:0] total [COUNTERS];
      for (int i = 0; i < COUNTERS; i++) total[i] = clearing ? reference.cleared[i] : copies[i] + reference.cleared[i];
      if (total[COUNT_BYTES] > reference.byte_count || total[COUNT_MATCHES] > reference.match_count ||
          total[COUNT_STALLS] > stall_count)
        fail($sformatf("%s: copies %s add up to more than the %0d bytes, %0d matches and %0d stalls so far", label,
                       copies_text(copies), reference.byte_count, reference.match_count, stall_count));
    endtask

    // Bits 31:1 of the written data are random, since only bit 0 may count
    task automatic take_snapshot(bit clearing, output dfa_reference::counter_set_t copies);
      ring_write(ADDRESS_SNAPSHOT, {31'($urandom), clearing});
      read_copies(copies);
      if (clearing) reference.take_clearing(copies);
      check_not_ahead(copies, clearing, clearing ? "clearing snapshot" : "plain snapshot");
    endtask

    // Kinds c (clearing) and p (plain), each read at once
    task automatic snapshot_series(string kinds, int spacing_min, int spacing_max);
      dfa_reference::counter_set_t copies;
      dfa_reference::counter_set_t previous;
      bit                          same_interval;
      same_interval = 1'b0;
      for (int n = 0; n < kinds.len(); n++) begin
        bit clearing;
        clearing = kinds[n] == "c";
        ring_cycles($urandom_range(spacing_max, spacing_min));
        take_snapshot(clearing, copies);
        $display("%0s snapshot under traffic: %s", clearing ? "clearing" : "plain", copies_text(copies));
        if (same_interval) begin
          for (int i = 0; i < COUNTERS; i++) begin
            if (copies[i] < previous[i])
              fail($sformatf("counter %0d fell from %0d to %0d with no clearing snapshot between", i, previous[i],
                             copies[i]));
          end
        end
        previous      = copies;
        same_interval = !clearing;
      end
    endtask

    function automatic string random_kinds(int count);
      string kinds;
      kinds = "";
      for (int n = 0; n < count; n++) kinds = {kinds, ($urandom_range(2) != 0) ? "c" : "p"};
      return kinds;
    endfunction

    // exact fit of the totals
    function automatic bit totals_fit(dfa_reference::counter_set_t live, dfa_reference::counter_set_t extra);
      bit [31:0] total [COUNTERS];
      for (int i = 0; i < COUNTERS; i++) total[i] = reference.counter_total(i, live[i]) + extra[i];
      return total[COUNT_BYTES] == reference.byte_count && total[COUNT_MATCHES] == reference.match_count &&
             total[COUNT_STALLS] == stall_count && total[COUNT_HITS] + total[COUNT_MISSES] == total[COUNT_BYTES];
    endfunction

    // ----------------------------------------------------------------
    // Snapshot replays
    // ----------------------------------------------------------------
    // Ring edges that are a whole number of core periods apart meet the core clock at the same
    // phase, and a trial started on one replays the last cycle for cycle. At 10 ns and 1.176 ns
    // that takes 147 ring periods (1,250 core periods). Periods whose ps counts share only a small
    // factor repeat too seldom for a replay.
    function automatic int phase_period();
      int core_ps;
      int a;
      int b;
      core_ps = 2 * int'(core_period * 500.0);
      a = int'(ring_period * 1000.0);
      b = core_ps;
      while (b != 0) begin
        int r;
        r = a % b;
        a = b;
        b = r;
      end
      return core_ps / a;
    endfunction

    task automatic aligned_edge(int earliest, output int aligned);
      int period;
      period = phase_period();
      if (period > PHASE_LIMIT)
        fail($sformatf("ring edges meet core_clk at one phase only every %0d ring periods, more than the %0d that a replay waits (core period %0.3f ns, ring period %0g ns)",
                       period, PHASE_LIMIT, core_period, ring_period));
      if (phase_edge == 0) phase_edge = earliest;
      aligned = phase_edge + period * ((earliest - phase_edge + period - 1) / period);
    endtask

    // Context 0 walks a and b histories that no other context reaches, so nearly every byte it
    // sends misses, while contexts 1 to 3 hit on runs of a. Every a is accepted.
    function automatic void make_sweep_history();
      bit        seen [1024];
      bit [9:0]  window;
      foreach (seen[i]) seen[i] = 1'b0;
      for (int k = 0; k <= 10; k++) seen[(1 << k) - 1] = 1'b1;
      window = '0;
      sweep_history.delete();
      for (int i = 0; i < 8 * SWEEP_WORDS; i++) begin
        bit [9:0] with_a;
        bit [9:0] with_b;
        with_a = {window[8:0], 1'b1};
        with_b = {window[8:0], 1'b0};
        if (!seen[with_a] || seen[with_b]) begin
          window = with_a;
          sweep_history.push_back("a");
        end else begin
          window = with_b;
          sweep_history.push_back("b");
        end
        seen[window] = 1'b1;
      end
    endfunction

    function automatic void push_sweep_words();
      for (int n = 0; n < SWEEP_WORDS; n++) begin
        bit [63:0] data;
        for (int i = 0; i < 8; i++) data[8 * i +: 8] = sweep_history[8 * n + i];
        push_word(0, data, 8, n == 0, n == SWEEP_WORDS - 1);
        for (int c = 1; c < 4; c++) push_word(c, "aaaaaaaa", 8, n == 0, n == SWEEP_WORDS - 1);
      end
    endfunction

    // The primer flow warms the keys of the runs of a and leaves the round-robin pick in one place,
    // so that every trial starts from the same state
    task automatic replay_trial(int lead, int delay, bit clearing, bit flush_traffic,
                                output dfa_reference::counter_set_t copies, output dfa_reference::counter_set_t rest);
      ring_command snapshot;
      int          base;

      // new epoch and primer
      set_enable(1'b0);
      wait_idle();
      set_enable(1'b1);
      push_word(7, "aaaaaaaa", 8, 1'b1, 1'b0);
      push_word(7, "aaaa", 4, 1'b0, 1'b1);
      make_quiet();
      payload_hold = 1'b1;
      if (flush_traffic) push_flush_words();
      else push_sweep_words();
      ring_settle();

      // traffic and snapshot
      aligned_edge(ring_edge + 3, base);
      snapshot = direct(base + lead, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), clearing});
      while (ring_edge < base) @(negedge ring_clk);
      repeat (delay) @(posedge core_clk);
      #0.1;
      payload_hold = 1'b0;
      wait_taken(snapshot);
      if (!snapshot.taken || snapshot.refused)
        fail($sformatf("%s of replay %0d/%0d not taken (refusal %0d)", command_text(snapshot), lead, delay,
                       snapshot.refusal));
      read_copies(copies);
      if (clearing) reference.take_clearing(copies);

      // rest of the trial
      check_counters(reference.flush_sure(), 1'b1);
      rest = last_copies;
    endtask

    // ----------------------------------------------------------------
    // Table images
    // ----------------------------------------------------------------
    function automatic dfa_reference::nfa_image search_image(string patterns [$]);
      dfa_reference::nfa_image image;
      image = new();
      image.build_search(patterns);
      return image;
    endfunction

    // Position 0 stays, 1 takes byte a, 2 to 10 shift the history, and 200 accepts byte z
    function automatic dfa_reference::nfa_image counting_image(dfa_reference::state_set_t accept);
      dfa_reference::nfa_image   image;
      dfa_reference::state_set_t row;
      image = new();
      image.class_map["a"] = 6'd1;
      image.class_map["z"] = 6'd2;
      image.start_set = 256'd1;
      row = '0;
      row[0] = 1'b1;
      row[1] = 1'b1;
      row[200] = 1'b1;
      image.follow[0] = row;
      for (int s = 1; s < 10; s++) image.follow[s] = 256'd1 << (s + 1);
      image.follow[10]  = '0;
      image.follow[200] = '0;
      row = '0;
      for (int s = 0; s <= 10; s++) row[s] = 1'b1;
      image.reach[1] = row;
      row[1] = 1'b0;
      image.reach[0] = row;
      image.reach[2] = 256'd1 << 200;
      image.accept = accept;
      image.accept[200] = 1'b1;
      return image;
    endfunction

    // Tag byte k ("0" to "7") takes the start set to {11 + k}, which stays, and bytes a and b then
    // shift a ten-byte history through positions 1 to 10 as in the counting image, so the sets of
    // two contexts never meet. Byte x keeps {11} as it is and byte z takes it to {31}. Only 11 and
    // 31 accept. With classes a = 1 and x = 62, key {1, x} shares its cache set with {510, a} and
    // {447, b} alone.
    function automatic dfa_reference::nfa_image tagged_image();
      dfa_reference::nfa_image   image;
      dfa_reference::state_set_t tags;
      image = new();
      image.class_map["a"] = 6'd1;
      image.class_map["x"] = 6'd62;
      image.class_map["z"] = 6'd61;
      tags = '0;
      for (int k = 0; k < 8; k++) begin
        image.class_map[8'("0" + k)] = 6'(40 + k);
        image.reach[40 + k] = 256'd1 << (11 + k);
        image.follow[11 + k] = (256'd1 << (11 + k)) | 256'd2;
        tags[11 + k] = 1'b1;
      end
      image.follow[11][31] = 1'b1;
      image.follow[31] = '0;
      image.start_set = 256'd1;
      image.follow[0] = tags;
      for (int s = 1; s < 10; s++) image.follow[s] = 256'd1 << (s + 1);
      image.follow[10] = '0;
      image.reach[1] = tags | (256'h7FF & ~256'd1);
      image.reach[0] = image.reach[1] & ~256'd2;
      image.reach[62] = 256'd1 << 11;
      image.reach[61] = 256'd1 << 31;
      image.accept[11] = 1'b1;
      image.accept[31] = 1'b1;
      return image;
    endfunction

    // Byte p takes the start set to {1}, bytes c step it through {2}, {3} and {4}, and byte q then
    // takes {4} to {5}. Sets {1} and {5} accept.
    function automatic dfa_reference::nfa_image bank_pair_image();
      dfa_reference::nfa_image image;
      image = new();
      image.class_map["p"] = 6'd5;
      image.class_map["c"] = 6'd2;
      image.class_map["q"] = 6'd1;
      image.start_set = 256'd1;
      image.follow[0] = 256'b110;
      image.follow[1] = '0;
      for (int s = 2; s < 5; s++) image.follow[s] = 256'd1 << (s + 1);
      image.follow[5] = '0;
      image.reach[0] = '0;
      image.reach[1] = 256'd1 << 5;
      image.reach[2] = 256'b11100;
      image.reach[5] = 256'd1 << 1;
      image.accept = 256'b100010;
      return image;
    endfunction

    // Byte c walks position 0 along 1 to 25, so a new epoch gives {j} the id j. Keys (1, x), (9, y),
    // (17, w) and (25, v) share cache set 0C2, and (0, p) and (1, q) sit in bank 1 at addresses 45
    // and 05. Bytes k to n lead through positions 32 to 35 to {10} to {13}, which with {8}, {9} fill
    // bucket 0 in id order. Byte g leads to {92, 94, 95} in bucket 34, from which x accepts. Every
    // other byte value reaches nothing.
    function automatic dfa_reference::nfa_image cache_image();
      dfa_reference::nfa_image image;
      dfa_reference::state_set_t row;
      string                     keys;
      string                     detours;
      int                        key_class [6];
      keys      = "xqpywv";
      key_class = '{3, 4, 5, 11, 19, 27};
      detours = "klmn";
      image = new();
      image.class_map["c"] = 6'd2;
      foreach (key_class[i]) image.class_map[keys[i]] = 6'(key_class[i]);
      foreach (detours[i]) image.class_map[detours[i]] = 6'(6 + i);
      image.class_map["g"] = 6'd12;
      image.start_set = 256'd1;
      for (int s = 0; s < 25; s++) image.follow[s] = 256'd1 << (s + 1);
      image.follow[25]  = '0;
      image.follow[92]  = '0;
      image.follow[94]  = '0;
      image.follow[95]  = '0;
      image.follow[235] = '0;
      foreach (image.follow[s]) begin
        if (s == 0 || s == 1 || s == 9 || (s >= 10 && s <= 13) || s == 17 || s == 25 || s == 92)
          image.follow[s][235] = 1'b1;
      end
      image.follow[0][95:92] = 4'b1101;
      image.reach[12]        = 256'hD << 92;
      for (int j = 10; j <= 13; j++) begin
        image.follow[0][22 + j] = 1'b1;
        image.follow[22 + j]    = 256'd1 << j;
        image.reach[j - 4]      = 256'd1 << (22 + j);
      end
      row = '0;
      for (int s = 1; s <= 25; s++) row[s] = 1'b1;
      image.reach[0] = '0;
      image.reach[2] = row;
      foreach (keys[i]) image.reach[image.class_map[keys[i]]] = 256'd1 << 235;
      image.accept[235] = 1'b1;
      return image;
    endfunction

    function automatic void push_chain(int context_index, int length, bit finish);
      byte unsigned values [$];
      repeat (length) values.push_back("c");
      push_flow(context_index, values, 1'b1, finish);
    endfunction

    // Class b[5:1] with bit 0 set so that the class has the parity of the byte. Odd classes
    // reach the accepting position 1 and even ones position 2, and position 0 stays.
    function automatic dfa_reference::nfa_image parity_image();
      dfa_reference::nfa_image image;
      image = new();
      for (int b = 0; b < 256; b++) begin
        bit [7:0] value;
        value = 8'(b);
        image.class_map[b] = {value[5:1], value[7] ^ value[6] ^ value[0]};
      end
      image.start_set = 256'd1;
      image.follow[0] = 256'b111;
      image.follow[1] = '0;
      image.follow[2] = '0;
      for (int c = 0; c < 64; c++) image.reach[c] = ($countones(c) % 2 == 1) ? 256'b011 : 256'b101;
      image.accept[1] = 1'b1;
      return image;
    endfunction

    // Bytes 1 to 3 lead from position 0 to three fans, and every other byte value moves each position
    // s to s + 1, so a flow brings its fan out through the accepting position 255, one position a
    // byte. Classes 0, 4 and 5 reach nothing, and no byte maps to them.
    function automatic dfa_reference::nfa_image chain_image(dfa_reference::state_set_t fans [3]);
      dfa_reference::nfa_image   image;
      dfa_reference::state_set_t row;
      image = new();
      for (int b = 0; b < 256; b++) image.class_map[b] = (b >= 1 && b <= 3) ? 6'(b) : 6'(6 + b % 58);
      image.start_set = 256'd1;
      row = '1;
      row[0] = 1'b0;
      image.follow[0] = row;
      for (int s = 1; s < 255; s++) image.follow[s] = 256'd1 << (s + 1);
      image.follow[255] = '0;
      image.reach[0] = '0;
      foreach (fans[k]) image.reach[k + 1] = fans[k] & row;
      image.reach[4] = '0;
      image.reach[5] = '0;
      for (int c = 6; c < 64; c++) image.reach[c] = row;
      image.accept[255] = 1'b1;
      return image;
    endfunction

    // A fan byte, then every other byte value once in the given order and one more
    function automatic void chain_flow(int context_index, int fan, byte unsigned order [$]);
      byte unsigned values [$];
      values.push_back(8'(fan));
      foreach (order[i]) values.push_back(order[i]);
      values.push_back(order[0]);
      push_flow(context_index, values, 1'b1, 1'b1);
    endfunction

    // ----------------------------------------------------------------
    // Cache bypass
    // ----------------------------------------------------------------
    task automatic write_control(bit [31:0] data);
      ring_command command;
      ring_settle();
      command = post(KIND_WRITE, ADDRESS_CONTROL, data);
      wait_finished(command);
      if (command.refused || command.answered)
        fail($sformatf("%s: CONTROL write %08h refused (%0d) or answered (%0d)", command_text(command), data,
                       command.refusal, command.answer_data));
    endtask

    // The read checks itself against the reference
    task automatic read_control();
      bit [31:0] value;
      ring_read(ADDRESS_CONTROL, value);
    endtask

    // The reference check is masked off here so that the message names the write before the read
    task automatic check_control(bit [31:0] expected, string after);
      ring_command command;
      ring_settle();
      command = post(KIND_READ, ADDRESS_CONTROL, 0);
      command.expect_mask = '0;
      wait_finished(command);
      if (command.refused || command.answer_kind != KIND_RESPONSE)
        fail($sformatf("%s after %s: refusal %0d, answer kind %0d", command_text(command), after, command.refusal,
                       command.answer_kind));
      if (command.answer_data != expected)
        fail($sformatf("CONTROL read %08h after %s, expected %08h", command.answer_data, after, expected));
      if (reference.bypass_settled && (reference.bypass != expected[1] || reference.enable != expected[0]))
        fail($sformatf("CONTROL expected %08h after %s, but the reference holds enable %0d and bypass %0d", expected,
                       after, reference.enable, reference.bypass));
    endtask

    // Error 1 is certain for a command taken in the ring cycle after the node took one
    task automatic refuse_busy_write(bit [31:0] data, bit [31:0] expected);
      ring_command command;
      ring_command second;
      ring_settle();
      command = direct(ring_edge + 3, KIND_READ, ADDRESS_STATUS, 0);
      second  = direct(ring_edge + 4, KIND_WRITE, ADDRESS_CONTROL, data);
      expect_refusal(second, 1);
      wait_finished(command);
      check_control(expected, $sformatf("a CONTROL write of %08h refused with error 1", data));
    endtask

    // Counter events since the last call, each pass starting and ending on an idle engine
    task automatic counter_step(output dfa_reference::counter_set_t delta);
      dfa_reference::counter_set_t copies;
      make_quiet();
      take_snapshot(1'b0, copies);
      for (int i = 0; i < COUNTERS; i++) delta[i] = copies[i] - pass_copies[i];
      pass_copies = copies;
    endtask

    task automatic expect_all_misses(dfa_reference::counter_set_t delta, string label);
      if (delta[COUNT_HITS] != 0 || delta[COUNT_MISSES] != delta[COUNT_BYTES] || delta[COUNT_BYTES] == 0)
        fail($sformatf("%s: %0d hits and %0d misses in %0d lookups, expected every lookup a miss", label,
                       delta[COUNT_HITS], delta[COUNT_MISSES], delta[COUNT_BYTES]));
    endtask

    task automatic expect_all_hits(dfa_reference::counter_set_t delta, string label);
      if (delta[COUNT_MISSES] != 0 || delta[COUNT_HITS] != delta[COUNT_BYTES] || delta[COUNT_BYTES] == 0)
        fail($sformatf("%s: %0d hits and %0d misses in %0d lookups, expected every lookup a hit", label,
                       delta[COUNT_HITS], delta[COUNT_MISSES], delta[COUNT_BYTES]));
    endtask

    // Whole flows over the given bytes, interleaved over the contexts, kept for replay
    function automatic void record_flows(bit [7:0] contexts, int flows, int length, string alphabet,
                                         output word_t words [$]);
      word_t kept [$];
      kept = word_queue;
      word_queue.delete();
      for (int f = 0; f < flows; f++) begin
        for (int c = 0; c < 8; c++) begin
          byte unsigned values [$];
          if (!contexts[c]) continue;
          for (int i = 0; i < length; i++) values.push_back(alphabet[$urandom_range(alphabet.len() - 1)]);
          push_flow(c, values, 1'b1, 1'b1);
        end
      end
      interleave_words();
      words = word_queue;
      word_queue = kept;
    endfunction

    task automatic replay(word_t words [$], output dfa_reference::counter_set_t delta);
      foreach (words[i]) word_queue.push_back(words[i]);
      wait_sent();
      counter_step(delta);
    endtask

    // Every lookup of a replay hits once each key has been filled
    task automatic replay_until_hits(word_t words [$], string label);
      dfa_reference::counter_set_t delta;
      for (int pass = 0; pass < 6; pass++) begin
        replay(words, delta);
        if (delta[COUNT_MISSES] == 0) begin
          expect_all_hits(delta, label);
          $display("%s: every lookup hits from pass %0d", label, pass);
          return;
        end
      end
      fail($sformatf("%s: the replays still miss, %0d misses in %0d lookups in the last", label,
                     delta[COUNT_MISSES], delta[COUNT_BYTES]));
    endtask

    task automatic restart_with(dfa_reference::nfa_image image, bit bypass_value);
      set_enable(1'b0);
      wait_records();
      wait_idle();
      load_tables(image, 1'b0, 1'b1);
      set_control(1'b1, bypass_value);
    endtask

    // A positions that lead to themselves on every byte, so every lookup has the same A. Position
    // 0 accepts, so every byte makes a record.
    function automatic dfa_reference::nfa_image constant_image(int count, bit one_bank);
      dfa_reference::nfa_image   image;
      dfa_reference::state_set_t row;
      image = new();
      row = '0;
      for (int k = 0; k < count; k++) row[one_bank ? 4 * k : k] = 1'b1;
      image.start_set = row;
      for (int k = 0; k < count; k++) image.follow[one_bank ? 4 * k : k] = row;
      image.reach[0]  = row;
      image.accept[0] = 1'b1;
      return image;
    endfunction

    // Byte 80h + k, k from 1 to 62, leads from the start set to the accepting position 200, each
    // through a key of its own
    function automatic dfa_reference::nfa_image fresh_key_image();
      dfa_reference::nfa_image image;
      image = new();
      image.start_set = 256'd1;
      image.follow[0]   = (256'd1 << 200) | 256'd1;
      image.follow[200] = '0;
      image.reach[0]    = 256'd1;
      for (int k = 1; k < 63; k++) begin
        image.class_map[8'h80 + k] = 6'(k);
        image.reach[k] = 256'd1 << 200;
      end
      image.accept[200] = 1'b1;
      return image;
    endfunction

    // CONTROL read-back on an idle engine, before any table is loaded
    task automatic bypass_read_back();
      bit [31:0] value;
      write_control(32'h2);
      check_control(32'h2, "a CONTROL write of 00000002");
      ring_read(ADDRESS_STATUS, value);
      write_control(32'hFFFF_FFFE);
      check_control(32'h2, "a CONTROL write of fffffffe");
      write_control(32'h0);
      check_control(32'h0, "a CONTROL write of 00000000");
    endtask

    // Misses run one at a time, and each ends within 16 + A cycles, so both the byte rate and the
    // spacing of the records of back-to-back misses are bounded by it
    task automatic bypass_throughput(int count, bit one_bank);
      dfa_reference::counter_set_t delta;
      dfa_reference::counter_set_t first;
      dfa_reference::counter_set_t last;
      int                          k1;
      int                          k2;
      int                          words;
      real                         cycles;
      real                         per_byte;
      int                          bound;
      restart_with(constant_image(count, one_bank), 1'b1);
      counter_step(delta);
      words = count > 16 ? 6 : 10;
      for (int n = 0; n < words; n++) begin
        for (int c = 0; c < 4; c++) push_word(c, {$urandom, $urandom}, 8, n == 0, n == words - 1);
      end
      core_cycles(200);
      record_gap_most = 0;
      gap_watch = 1'b1;
      ring_write(ADDRESS_SNAPSHOT, 32'h0);
      k1 = snapshot_edge;
      read_copies(first);
      while (ring_edge < k1 + (count > 16 ? 200 : 150)) @(negedge ring_clk);
      ring_write(ADDRESS_SNAPSHOT, 32'h0);
      k2 = snapshot_edge;
      gap_watch = 1'b0;
      if (word_queue.size() == 0) fail("bypass throughput: the payload ran dry inside the window");
      read_copies(last);
      wait_sent();
      counter_step(delta);
      expect_all_misses(delta, "bypass throughput traffic");

      bound    = MISS_BASE + count;
      cycles   = real'(k2 - k1) * ring_period / core_period;
      per_byte = cycles / real'(last[COUNT_BYTES] - first[COUNT_BYTES]);
      $display("bypass throughput, A %0d in %0s: %0d bytes in %0.0f cycles, %0.2f cycles a byte (bound %0d), %0.0f Mb/s (bound %0.0f Mb/s), records of back-to-back misses at most %0d cycles apart",
               count, one_bank ? "one follow bank" : "all four banks", last[COUNT_BYTES] - first[COUNT_BYTES],
               cycles, per_byte, bound, 8000.0 / (per_byte * core_period), 8000.0 / (bound * core_period),
               record_gap_most);
      if (per_byte > real'(bound))
        fail($sformatf("bypass throughput %0.2f cycles a byte at A %0d, bound %0d", per_byte, count, bound));
      if (record_gap_most > bound)
        fail($sformatf("bypassed misses %0d cycles apart at A %0d, bound %0d", record_gap_most, count, bound));
    endtask

    // Bypass set and cleared with enable 1 while the same flows run. The first set of flows stays
    // on keys that the warm-up filled, the second adds byte c and so keys that it did not.
    task automatic bypass_in_traffic();
      dfa_reference::counter_set_t delta;
      dfa_reference::counter_set_t cold;
      word_t                       warm_words [$];
      word_t                       cold_words [$];
      dfa_reference::nfa_image     image;
      image = search_image('{"ab", "bc", "z"});
      restart_with(image, 1'b0);
      counter_step(delta);
      record_flows(8'h0F, 3, 14, "abz", warm_words);
      record_flows(8'hF0, 3, 14, "abcz", cold_words);
      replay_until_hits(warm_words, "warm flows");

      // set under traffic
      foreach (warm_words[i]) word_queue.push_back(warm_words[i]);
      core_cycles(60);
      write_control(32'h3);
      wait_sent();
      check_counters();
      counter_step(delta);

      // A frozen cache gives the same misses to the same flows
      replay(warm_words, delta);
      expect_all_hits(delta, "warm flows under bypass");
      replay(cold_words, cold);
      replay(cold_words, delta);
      $display("new keys under bypass: %0d and %0d misses in two passes of %0d lookups", cold[COUNT_MISSES],
               delta[COUNT_MISSES], delta[COUNT_BYTES]);
      if (cold[COUNT_MISSES] == 0 || delta[COUNT_MISSES] != cold[COUNT_MISSES])
        fail($sformatf("flows with new keys under bypass missed %0d times, then %0d times", cold[COUNT_MISSES],
                       delta[COUNT_MISSES]));
      check_counters();

      // clear under traffic
      foreach (cold_words[i]) word_queue.push_back(cold_words[i]);
      foreach (cold_words[i]) word_queue.push_back(cold_words[i]);
      core_cycles(80);
      write_control(32'h1);
      wait_sent();
      check_counters();
      counter_step(delta);
      replay_until_hits(cold_words, "flows with new keys after bypass cleared");
      check_counters();
    endtask

    // Bypass set with enable 1 on an idle engine and a warm cache. The stored entries go on hitting
    // and the hits counter counts every one of them.
    task automatic bypass_warm_cache(output word_t warm_words [$]);
      dfa_reference::counter_set_t delta;
      dfa_reference::counter_set_t again;
      int                          warm_bytes;
      restart_with(search_image('{"ab", "bc", "z"}), 1'b0);
      counter_step(delta);
      record_flows(8'h3C, 3, 12, "abz", warm_words);
      warm_bytes = 0;
      foreach (warm_words[i]) warm_bytes += warm_words[i].count;
      replay_until_hits(warm_words, "warm flows before bypass");
      probe_round(6);

      write_control(32'h3);
      check_control(32'h3, "a CONTROL write of 00000003 on a warm cache");
      counter_step(delta);
      replay(warm_words, delta);
      replay(warm_words, again);
      $display("warm flows under bypass: %0d and %0d hits in two passes of %0d lookups", delta[COUNT_HITS],
               again[COUNT_HITS], warm_bytes);
      expect_all_hits(delta, "warm flows after bypass set on an idle engine");
      expect_all_hits(again, "warm flows after bypass set on an idle engine, second pass");
      if (delta[COUNT_HITS] != warm_bytes || again[COUNT_HITS] != warm_bytes)
        fail($sformatf("hits counter moved by %0d and %0d over two passes of %0d warm lookups under bypass",
                       delta[COUNT_HITS], again[COUNT_HITS], warm_bytes));
      probe(7, "z", 1'b1, 1'b1, HIT_LATENCY);
      check_counters();
    endtask

    // Enable set in a second write after bypass. Bit 1 clear in that write clears bypass and
    // fills are stored again, bit 1 set keeps bypass and every lookup misses.
    task automatic bypass_two_writes(word_t words [$]);
      dfa_reference::counter_set_t delta;
      dfa_reference::counter_set_t again;
      set_enable(1'b0);
      wait_records();
      wait_idle();
      write_control(32'h2);
      check_control(32'h2, "a CONTROL write of 00000002 with enable clear");
      write_control(32'h1);
      check_control(32'h1, "CONTROL writes of 00000002 and then 00000001");
      probe_round(0);
      replay_until_hits(words, "flows after enable set with bit 1 clear");
      check_counters();

      set_enable(1'b0);
      wait_records();
      wait_idle();
      write_control(32'h2);
      write_control(32'h3);
      check_control(32'h3, "CONTROL writes of 00000002 and then 00000003");
      counter_step(delta);
      replay(words, delta);
      replay(words, again);
      expect_all_misses(delta, "flows after enable set with bit 1 set again");
      expect_all_misses(again, "flows after enable set with bit 1 set again, second pass");
      probe(0, "z", 1'b1, 1'b1);
      probe(1, "z", 1'b1, 1'b1);
      if (probe_latency == HIT_LATENCY)
        fail("lookup of byte 7a under bypass hit after the same lookup had missed");
      check_counters();
    endtask

    // Refused writes leave both bits as they were. Error 5 comes while the engine drains behind a
    // held match port, error 1 from a write in the ring cycle after a read, and error 3 from
    // writes of the same data to STATUS and to an unmapped address.
    task automatic bypass_refused();
      ring_command command;
      bit [31:0]   value;
      bit [15:0]   unmapped [$];

      // errors 1 and 3 on an idle engine
      write_control(32'h3);
      refuse_busy_write(32'h0, 32'h3);
      write_control(32'h1);
      refuse_busy_write(32'h3, 32'h1);
      unmapped = '{ADDRESS_STATUS, 16'h0004, 16'h0040, 16'h0400, 16'h4000, 16'h8000};
      foreach (unmapped[i]) begin
        command = post(KIND_WRITE, unmapped[i], 32'h2);
        expect_refusal(command, 3);
      end
      check_control(32'h1, "CONTROL data 00000002 written to STATUS and to unmapped addresses");

      // error 5
      match_mode = READY_HELD;
      push_traffic(8'h0F, 120, "abz", 30, 0);
      core_cycles(500);
      set_enable(1'b0);
      engine_busy_known = 1'b1;
      write_control(32'h2);
      check_control(32'h2, "a CONTROL write of 00000002 while the engine drains");
      command = post(KIND_WRITE, ADDRESS_CONTROL, 32'h1);
      expect_late_error(command, 5);
      check_control(32'h2, "a CONTROL write of 00000001 refused with error 5");
      refuse_busy_write(32'h0, 32'h2);
      write_control(32'h0);
      command = post(KIND_WRITE, ADDRESS_CONTROL, 32'h3);
      expect_late_error(command, 5);
      check_control(32'h0, "a CONTROL write of 00000003 refused with error 5");
      ring_read(ADDRESS_STATUS, value);
      if (value[1]) fail("engine idle before the refused enable writes were checked");
      match_mode = READY_ALWAYS;
      wait_records();
      wait_idle();
      engine_busy_known = 1'b0;
    endtask

    // Two one-byte misses of fresh keys, then bypass cleared at a fixed core edge while the traffic
    // is released a given number of core edges later. A lookup of the same key afterwards hits
    // exactly when the fill was written.
    task automatic bypass_fill_trial(int delay, int key_class, output bit written [2], output int spacing);
      ring_command clear;
      int          base;
      int          earlier;
      write_control(32'h3);
      make_quiet();
      payload_hold = 1'b1;
      push_word(0, 64'(8'h80 + key_class), 1, 1'b1, 1'b1);
      push_word(1, 64'(8'h80 + key_class + 1), 1, 1'b1, 1'b1);
      ring_settle();

      aligned_edge(ring_edge + 3, base);
      clear = direct(base + BYPASS_LEAD, KIND_WRITE, ADDRESS_CONTROL, 32'h1);
      while (ring_edge < base) @(negedge ring_clk);
      repeat (delay) @(posedge core_clk);
      #0.1;
      payload_hold = 1'b0;
      wait_finished(clear);
      if (clear.refused || clear.answered) fail({command_text(clear), " refused or answered"});
      wait_records();

      // Misses of two contexts are served in turn, in either order, so written is kept by the
      // order of their records
      earlier = (record_edge[1] < record_edge[0]) ? 1 : 0;
      spacing = record_edge[1 - earlier] - record_edge[earlier];
      for (int k = 0; k < 2; k++) begin
        probe(2 + k, 8'(8'h80 + key_class + (earlier ^ k)), 1'b1, 1'b1);
        written[k] = probe_latency == HIT_LATENCY;
      end
    endtask

    function automatic bit start_key_cached(int key_class);
      int key;
      key = reference.intern(reference.start_set) * dfa_reference::CLASS_COUNT + key_class;
      return reference.epoch_keys.exists(key);
    endfunction

    // The first release comes BYPASS_AHEAD core edges ahead of the clear's ring edge
    task automatic bypass_fill_sweep();
      bit    written [BYPASS_SWEEP][2];
      int    first;
      int    key_class;
      int    spacing;
      int    spacing_most;
      int    changes [2];
      string pattern [2];
      first = int'($floor(BYPASS_LEAD * ring_period / core_period)) - BYPASS_AHEAD;
      restart_with(fresh_key_image(), 1'b0);
      probe(7, 8'h80 + 62, 1'b1, 1'b1);
      changes = '{0, 0};
      pattern = '{"", ""};
      spacing_most = 0;
      key_class = 1;
      for (int d = 0; d < BYPASS_SWEEP; d++) begin
        bit outcome [2];

        // Words still queued from the refused writes run on this image, and a random byte among
        // them can fill a key of the sweep. Such keys would hit whatever bypass did, so they are
        // skipped.
        while (key_class < 61 && (start_key_cached(key_class) || start_key_cached(key_class + 1)))
          key_class++;
        if (key_class >= 61) fail($sformatf("bypass sweep offset %0d: no two fresh keys left", d));
        bypass_fill_trial(first + d, key_class, outcome, spacing);
        key_class += 2;
        written[d] = outcome;
        if (spacing > spacing_most) spacing_most = spacing;
        if (spacing < 1 || spacing > MISS_BASE + 1)
          fail($sformatf("bypass sweep offset %0d: second miss's record %0d cycles after the first, bound %0d", d,
                         spacing, MISS_BASE + 1));
        if (written[d][0] && !written[d][1])
          fail($sformatf("bypass sweep offset %0d: the earlier fill was written and the later one not", d));
        for (int k = 0; k < 2; k++) begin
          pattern[k] = {pattern[k], written[d][k] ? "w" : "-"};
          if (d > 0 && written[d][k] != written[d - 1][k]) changes[k]++;
        end
      end
      $display("bypass cleared across two misses at offsets %0d to %0d, fills written (w): earlier miss %s, later miss %s, records at most %0d cycles apart",
               first, first + BYPASS_SWEEP - 1, pattern[0], pattern[1], spacing_most);
      for (int k = 0; k < 2; k++) begin
        if (changes[k] > 1 || written[0][k])
          fail($sformatf("bypass sweep: fill outcomes of the %s miss (%s) do not change once, from suppressed to written",
                         (k == 0) ? "earlier" : "later", pattern[k]));
      end
      if (changes[0] == 0) fail($sformatf("bypass sweep: the earlier fill was never written (%s), so the sweep missed its write cycle",
                                          pattern[0]));
      check_counters();
    endtask

    // The flush runs under bypass and clears keys that hit before it. Bypass keeps them out of the
    // cache afterwards.
    task automatic bypass_flush();
      dfa_reference::counter_set_t delta;
      word_t                       warm_words [$];
      restart_with(counting_image(256'd1 << 10), 1'b0);
      counter_step(delta);
      record_flows(8'h0E, 3, 12, "az", warm_words);
      replay_until_hits(warm_words, "warm flows before the flush");
      write_control(32'h3);
      replay(warm_words, delta);
      expect_all_hits(delta, "warm flows under bypass");

      make_flush_history();
      push_flush_words();
      wait_sent();
      counter_step(delta);
      if (!reference.flush_sure()) fail($sformatf("only %0d sets in the epoch", reference.epoch_sets.num()));
      $display("flush traffic under bypass: %0d lookups, %0d hits, %0d flushes", delta[COUNT_BYTES],
               delta[COUNT_HITS], delta[COUNT_FLUSHES]);
      if (delta[COUNT_FLUSHES] != 1)
        fail($sformatf("%0d flushes under bypass for %0d new sets, expected 1", delta[COUNT_FLUSHES],
                       reference.epoch_sets.num()));
      check_counters(1'b1);

      reference.forget_cache();
      replay(warm_words, delta);
      expect_all_misses(delta, "warm flows after the flush under bypass");
      check_counters();
    endtask

    // A ring reset keeps bypass, and the first command after it is a read or a write of CONTROL
    task automatic bypass_ring_resets(dfa_reference::nfa_image image);
      dfa_reference::counter_set_t delta;
      ring_command                 first;
      real                         widths [2];
      real                         offsets [2];
      widths  = '{18.0, 0.8};
      offsets = '{2.2, 6.7};
      restart_with(image, 1'b1);
      counter_step(delta);
      foreach (widths[n]) begin
        passthrough_percent = 30;
        push_traffic(8'hFF, 120, "abz", 30, 2);
        core_cycles(200);
        ring_settle();
        @(posedge ring_clk);
        #(offsets[n]);
        ring_reset_fall();
        #(widths[n]);
        if (near_ring_edge($realtime)) #0.7;
        ring_reset_rise();
        direct_passthrough(ring_first_take - 1);
        if (n == 0) begin
          first = direct(ring_first_take, KIND_READ, ADDRESS_CONTROL, 0);
          expect_response(first, 32'h3, 32'hFFFF_FFFF);
          wait_sent();
          counter_step(delta);
          expect_all_misses(delta, "traffic across a ring reset under bypass");
        end else begin
          first = direct(ring_first_take, KIND_WRITE, ADDRESS_CONTROL, 32'h1);
          wait_finished(first);
          if (!first.taken || first.refused || first.answered)
            fail({command_text(first), " in the first slot after a ring reset not carried out"});
          read_control();
          wait_sent();
        end
      end
      passthrough_percent = 0;
      check_counters();
    endtask

    // A core reset clears bypass. The first command that the ring serves after it reads or writes
    // CONTROL, and the next load behaves as without bypass. A CONTROL write refused with error 2
    // just before that slot must not set bypass.
    task automatic bypass_core_resets(dfa_reference::nfa_image image);
      ring_command early;
      ring_command first;
      ring_command caught;
      string       outcome;
      real         widths [2];
      real         phases [2];
      int          rise;
      widths = '{0.5, 21.0};
      phases = '{0.35, 0.7};
      foreach (widths[n]) begin
        write_control(32'h3);
        push_traffic(8'hFF, 150, "abz", 30, 2);
        core_cycles(300);
        ring_settle();
        wait_reset_moment(phases[n]);
        core_reset_fall();
        #(widths[n]);
        core_reset_rise();
        rise  = core_rise_edge[core_rise_edge.size() - 1];
        if (n == 0) begin
          early = direct(rise + 3, KIND_WRITE, ADDRESS_CONTROL, 32'h2);
          first = direct(rise + 4, KIND_READ, ADDRESS_CONTROL, 0);
          expect_refusal(early, 2);
          expect_response(first, 32'h0, 32'hFFFF_FFFF);
        end else begin
          early = direct(rise + 3, KIND_READ, ADDRESS_CONTROL, 0);
          first = direct(rise + 4, KIND_WRITE, ADDRESS_CONTROL, 32'h2);
          expect_refusal(early, 2);
          wait_finished(first);
          if (!first.taken || first.refused || first.answered)
            fail({command_text(first), " in the first slot after a core reset not carried out"});
          read_control();
          write_control(32'h0);
        end
        read_control();

        // flows closed by the reset
        word_queue.delete();
        bring_up(image);
        probe_round(2 + n);
        push_traffic(8'hFF, 60, "abz", 30, 2);
        wait_sent();
        check_counters();
      end

      // bypass write caught in its crossing
      push_traffic(8'hFF, 100, "abz", 30, 2);
      core_cycles(200);
      ring_settle();
      caught = post(KIND_WRITE, ADDRESS_CONTROL, 32'h3);
      wait_taken(caught);
      core_reset_pulse(0.3, 4.0);
      wait_finished(caught);
      outcome = "no answer";
      if (caught.refused || caught.answered) outcome = $sformatf("error %0d", caught.refused ? caught.refusal :
                                                                  caught.answer_data);
      $display("CONTROL write of 00000003 caught by a core reset: %s", outcome);
      if ((caught.refused && caught.refusal != 2) ||
          (caught.answered && !(caught.answer_kind == KIND_ERROR && caught.answer_data == ERROR_CORE_RESET)))
        fail($sformatf("%s caught by a core reset: %s, expected error 2 or no answer", command_text(caught), outcome));
      check_control(32'h0, "a CONTROL write of 00000003 caught by a core reset");
      word_queue.delete();
      bring_up(image);
      probe_round(4);
      check_counters();
    endtask

    task automatic run_bypass();
      dfa_reference::nfa_image     image;
      dfa_reference::counter_set_t delta;
      word_t                       words [$];
      pass_copies = '0;
      bypass_read_back();

      // enable and bypass in one write
      image = search_image('{"ab", "bc", "z"});
      load_tables(image);
      set_control(1'b1, 1'b1);
      read_control();
      push_traffic(8'hFF, 80, "abcz", 30, 3);
      wait_sent();
      check_counters();
      counter_step(delta);
      expect_all_misses(delta, "enable and bypass set in one write");

      bypass_throughput(8, 1'b0);
      bypass_throughput(32, 1'b1);
      bypass_in_traffic();
      bypass_warm_cache(words);
      bypass_two_writes(words);
      bypass_refused();
      bypass_fill_sweep();
      bypass_flush();
      bypass_ring_resets(image);
      bypass_core_resets(image);
    endtask

    // The bypass part starts as after power-on, from a core reset with the ring idle and no tables.
    // Both parts together run longer than the watchdog allows one run.
    task automatic run_snapshot_bypass();
      run_snapshot();
      wait_sent();
      wait_records();
      ring_settle();
      core_reset_pulse(0.3, 4.0);
      watchdog_ns = $realtime + 40000.0 * ring_period;
      run_bypass();
    endtask

    // ----------------------------------------------------------------
    // Runs
    // ----------------------------------------------------------------
    task automatic run_workload();
      dfa_reference::nfa_image image;
      int        target;
      int        k1;
      int        k2;
      bit [31:0] bytes_before;
      bit [31:0] bytes_after;
      bit [31:0] misses_before;
      bit [31:0] misses_after;
      bit [31:0] misses_now;
      int        rounds;
      real       gbps;

      // The order in which states first appear decides their ids and so the cache sets they use.
      // The traffic is therefore the same for every seed, so that a cache conflict cannot come
      // and go with the seed.
      void'($urandom(32'd1));
      image = search_image('{"ab", "ca", "z"});
      bring_up(image);
      probe_round(1);
      target = reference.reachable_keys();
      $display("keys on the warm cache: %0d", target);

      // warm every key of the alphabet
      passthrough_percent = 10;
      for (int round = 0; round < 40 && reference.epoch_keys.num() < target; round++) begin
        push_traffic(8'h0F, 64, "abcxz", 400, 0, 4);
        wait_sent();
      end
      if (reference.epoch_keys.num() < target) fail("warm-up left keys unvisited");
      check_counters();

      // Steady traffic runs in whole words, because a short word can hold up the port while another
      // context runs dry. It starts no flows either, since the first lookup of a flow may use a
      // cache entry of its own that the warm-up left cold.
      for (int c = 0; c < 4; c++) flow_left[c] = 0;
      push_traffic(8'h0F, 4, "abcxz", 1000000, 0, 8, 0);
      topping = 1'b1;
      fork
        while (topping) begin
          if (word_queue.size() < 64) push_traffic(8'h0F, 64, "abcxz", 1000000, 0, 8, 0);
          @(negedge core_clk);
        end
      join_none
      ring_cycles(100);

      // The window opens after a stretch without a miss, because an entry lost during the
      // warm-up comes back with one miss of its own.
      ring_write(ADDRESS_SNAPSHOT, 0);
      ring_read(ADDRESS_COUNTERS + 16'(COUNT_MISSES), misses_before);
      rounds = 0;
      do begin
        ring_cycles(300);
        ring_write(ADDRESS_SNAPSHOT, 0);
        k1 = snapshot_edge;
        ring_read(ADDRESS_COUNTERS + 16'(COUNT_BYTES), bytes_before);
        ring_read(ADDRESS_COUNTERS + 16'(COUNT_MISSES), misses_now);
        rounds++;
        if (misses_now == misses_before) break;
        misses_before = misses_now;
      end while (rounds < 10);
      if (misses_now != misses_before) fail("misses go on after the warm-up");
      $display("window opens after %0d stretches", rounds);

      // steady window between two snapshots
      while (ring_edge < k1 + 1200) @(negedge ring_clk);
      ring_write(ADDRESS_SNAPSHOT, 0);
      k2 = snapshot_edge;
      ring_read(ADDRESS_COUNTERS + 16'(COUNT_BYTES), bytes_after);
      ring_read(ADDRESS_COUNTERS + 16'(COUNT_MISSES), misses_after);
      topping = 1'b0;
      gbps = real'(bytes_after - bytes_before) * 8.0 / (real'(k2 - k1) * ring_period);
      $display("FIGURE hit_gbps %0.3f", gbps);
      $display("window: %0d bytes and %0d misses in %0d ring cycles", bytes_after - bytes_before,
               misses_after - misses_before, k2 - k1);
      if (gbps < 6.8) fail($sformatf("hit throughput %0.3f Gb/s below 6.8", gbps));

      for (int c = 0; c < 4; c++) push_word(c, {$urandom, $urandom}, 3, 1'b0, 1'b1);
      wait_sent();
      check_counters();
      probe_round(5);

      // eight full context buffers drain in turn
      match_mode = READY_HELD;
      for (int n = 0; n < 4; n++) begin
        for (int c = 0; c < 8; c++) push_word(c, "zzzzzzzz", 8, n == 0, n == 3);
      end
      wait_sent();
      core_cycles(20);
      foreach (turn_wait[c]) turn_wait[c] = 0;
      turn_watch = 1'b1;
      match_mode = READY_ALWAYS;
      wait_records();
      turn_watch = 1'b0;
      $display("drain in turn: at most %0d records of other contexts between two of one", turn_most);
      check_counters();
    endtask

    task automatic run_miss();
      dfa_reference::nfa_image   image;
      dfa_reference::state_set_t row;
      int                        sizes [$];
      sizes = '{1, 3, 8, 20, 50, 100, 160, 230, 250};

      // Byte class k (bytes A, B, ...) fans out from position 0 to positions 1 to sizes[k].
      // Byte q then leaves only the accepting position 255, through the follow row of position 1,
      // so the other rows of the fan need no loading.
      image = new();
      row = '0;
      for (int s = 1; s <= 250; s++) row[s] = 1'b1;
      row[254] = 1'b1;
      image.start_set = 256'd1;
      image.follow[0]   = row;
      image.follow[1]   = 256'd1 << 255;
      image.follow[254] = 256'd1 << 254;
      image.follow[255] = '0;
      image.reach[0] = '0;
      foreach (sizes[k]) begin
        image.class_map[8'(8'h41 + k)] = 6'(k + 1);
        row = '0;
        for (int s = 1; s <= sizes[k]; s++) row[s] = 1'b1;
        image.reach[k + 1] = row;
      end
      image.class_map["q"] = 6'd20;
      image.reach[20] = 256'd1 << 255;
      image.class_map["p"] = 6'd21;
      image.reach[21] = 256'd1 << 254;
      image.accept[255] = 1'b1;
      image.accept[254] = 1'b1;
      bring_up(image);

      // miss then hit from the start set (A = 1), then from each fan
      probe(0, "p", 1'b1, 1'b1);
      probe(1, "p", 1'b1, 1'b0, HIT_LATENCY);
      probe(1, "p", 1'b0, 1'b1);
      for (int round = 0; round < 2; round++) begin
        foreach (sizes[k]) begin
          int context_index;
          context_index = (k + round) % 8;
          make_quiet();
          push_word(context_index, 64'(8'h41 + k), 1, 1'b1, 1'b0);
          probe(context_index, "q", 1'b0, 1'b1, round == 0 ? -1 : HIT_LATENCY);
        end
      end
      if (miss_count < sizes.size() + 2) fail($sformatf("only %0d misses measured", miss_count));
      $display("FIGURE miss_slack_cycles %0d", least_slack);
      check_counters();

      // A fill of one cache bank leaves the other alone. A new epoch hands out ids from 1 in the
      // order the sets appear, so key {0, class 5} lands in bank 1 and key {4, class 1} in bank 0
      // at the same address, and the first must still hit after the second is filled.
      set_enable(1'b0);
      wait_records();
      wait_idle();
      load_tables(bank_pair_image());
      set_enable(1'b1);
      probe(0, "p", 1'b1, 1'b1);
      push_word(1, "ccc", 3, 1'b1, 1'b0);
      probe(1, "q", 1'b0, 1'b1);
      probe(2, "p", 1'b1, 1'b1, HIT_LATENCY);
      check_counters();

      // A fill leaves the other sets of its bank alone, and bucket 0 keeps the four sets it took last
      set_enable(1'b0);
      wait_records();
      wait_idle();
      load_tables(cache_image());
      set_enable(1'b1);
      push_chain(0, 13, 1'b1);
      probe(1, "p", 1'b1, 1'b1);
      push_word(2, "c", 1, 1'b1, 1'b0);
      probe(2, "q", 1'b0, 1'b1);
      probe(3, "p", 1'b1, 1'b1, HIT_LATENCY);
      for (int j = 10; j <= 13; j++) begin
        push_chain(j % 8, j, 1'b0);
        push_word(j % 8, "x", 1, 1'b0, 1'b1);
      end
      for (int j = 10; j <= 13; j++) begin
        push_word(j % 8, {"c", 8'("k" + j - 10)}, 2, 1'b1, 1'b0);
        probe(j % 8, "x", 1'b0, 1'b1, HIT_LATENCY);
      end

      // Four keys of one set in a new epoch. Key w misses twice, so its second fill finds it in a way
      // and must leave the victim bit alone. Key v then takes the other way.
      set_enable(1'b0);
      wait_records();
      wait_idle();
      set_enable(1'b1);
      push_chain(0, 25, 1'b1);
      push_word(1, "c", 1, 1'b1, 1'b0);
      probe(1, "x", 1'b0, 1'b1);
      push_chain(2, 9, 1'b0);
      probe(2, "y", 1'b0, 1'b1);
      push_chain(3, 17, 1'b0);
      push_chain(4, 17, 1'b0);
      make_quiet();
      engine_quiet = 1'b0;
      push_word(3, "w", 1, 1'b0, 1'b1);
      push_word(4, "w", 1, 1'b0, 1'b1);
      push_chain(5, 25, 1'b0);
      probe(5, "v", 1'b0, 1'b1);
      push_chain(6, 17, 1'b0);
      probe(6, "w", 1'b0, 1'b1, HIT_LATENCY);
      push_chain(7, 25, 1'b0);
      probe(7, "v", 1'b0, 1'b1, HIT_LATENCY);
      check_counters();

      // Set {92, 94, 95} takes id 6 in one epoch and comes first in the next, where id 6 then goes to
      // {6}. The bucket must have forgotten the old id, or byte x would run from {6}.
      for (int epoch = 0; epoch < 2; epoch++) begin
        set_enable(1'b0);
        wait_records();
        wait_idle();
        set_enable(1'b1);
        if (epoch == 0) begin
          push_chain(0, 5, 1'b1);
          make_quiet();
          push_word(1, "g", 1, 1'b1, 1'b1);
        end else begin
          push_word(2, "g", 1, 1'b1, 1'b0);
          make_quiet();
          push_chain(0, 13, 1'b1);
          probe(2, "x", 1'b0, 1'b1);
        end
      end
      check_counters();
    endtask

    // De Bruijn walk over ten-bit histories, preferring a 1, so that no history repeats
    function automatic void de_bruijn_bits(output bit bits [$]);
      bit seen [1024];
      int window;
      foreach (seen[i]) seen[i] = 1'b0;
      window  = 0;
      seen[0] = 1'b1;
      bits.delete();
      for (int i = 0; i < 1023; i++) begin
        int next;
        next = ((window << 1) | 1) & 32'h3FF;
        if (seen[next]) next = (window << 1) & 32'h3FF;
        if (seen[next]) break;
        seen[next] = 1'b1;
        window = next;
        bits.push_back(next[0]);
      end
    endfunction

    // Context 0 must keep its id across an epoch flush that falls between two bytes of one word.
    // After enable, context 0 takes id 1 and then only hits, while every lookup of the seven filler
    // contexts reaches a new set and takes an id, 506 in all. Behind a held match port the eighth
    // record of context 0 leaves one FIFO entry free, which stops issue before its byte z. Five of
    // the seven filler misses queued by then spend the epoch, so the flush runs while context 0
    // waits, and the other two take the first ids of the new epoch. Byte z then reaches {31} only
    // if id 1 stayed held. Filler 2 waits on its miss with an end byte at the head of its FIFO.
    task automatic flush_window();
      bit        bits [$];
      int        walked [8];
      int        walk_total;
      bit [31:0] opening [4];
      bit [31:0] held [4];

      de_bruijn_bits(bits);

      set_enable(1'b0);
      wait_records();
      wait_idle();
      load_tables(tagged_image(), 1'b0, 1'b1);
      set_enable(1'b1);

      // id 1 goes to {11}, then x hits
      push_word(0, {40'd0, "x", "x", "0"}, 3, 1'b1, 1'b0);
      make_quiet();

      // Each filler takes one id with its tag and one with every byte, which leaves five ids
      walk_total = 511 - 5 - 1 - 7;
      for (int k = 1; k < 8; k++) begin
        byte unsigned values [$];
        walked[k] = walk_total / 7 + ((k <= walk_total % 7) ? 1 : 0);
        values.push_back(8'("0" + k));
        for (int i = 0; i < walked[k]; i++) values.push_back(bits[i] ? "a" : "b");
        push_flow(k, values, 1'b1, 1'b0);
      end
      interleave_words();
      wait_sent();
      make_quiet();
      ring_write(ADDRESS_SNAPSHOT, 32'h0);
      for (int i = 0; i < 4; i++) ring_read(ADDRESS_COUNTERS + 16'(i), opening[i]);

      // Eight records of context 0 leave one FIFO entry free, so byte z waits
      match_mode = READY_HELD;
      push_word(0, {40'd0, "x", "x", "x"}, 3, 1'b0, 1'b0);
      push_word(0, {16'd0, "z", "x", "x", "x", "x", "x"}, 6, 1'b0, 1'b1);
      for (int k = 1; k < 8; k++) begin
        if (k != 2) push_word(k, {56'd0, bits[walked[k]] ? "a" : "b"}, 1, 1'b0, 1'b0);
      end
      push_word(2, {48'd0, bits[walked[2] + 1] ? "a" : "b", bits[walked[2]] ? "a" : "b"}, 2, 1'b0, 1'b1);
      wait_sent();
      core_cycles(300);
      ring_write(ADDRESS_SNAPSHOT, 32'h0);
      for (int i = 0; i < 4; i++) ring_read(ADDRESS_COUNTERS + 16'(i), held[i]);
      $display("flush window: bytes %0d hits %0d misses %0d flushes %0d behind the held port",
               held[COUNT_BYTES] - opening[COUNT_BYTES], held[COUNT_HITS] - opening[COUNT_HITS],
               held[COUNT_MISSES] - opening[COUNT_MISSES], held[COUNT_FLUSHES] - opening[COUNT_FLUSHES]);
      if (held[COUNT_FLUSHES] - opening[COUNT_FLUSHES] != 1 || held[COUNT_BYTES] - opening[COUNT_BYTES] != 15 ||
          held[COUNT_HITS] - opening[COUNT_HITS] != 8)
        fail("flush window: expected one flush, 15 bytes and 8 hits behind the held port");
      match_mode = READY_ALWAYS;
      wait_sent();
      wait_records(2000);
      check_counters(1);
    endtask

    task automatic run_flush();
      dfa_reference::nfa_image image;
      bit                      history [$];

      image = counting_image(256'd1 << 10);
      bring_up(image);
      probe_round(0);
      check_counters();

      // ten bytes of b, then a De Bruijn walk, so nearly every byte reaches a new set
      de_bruijn_bits(history);
      for (int i = 0; i < 10; i++) history.push_front(1'b0);

      // eight contexts in mid-flow while the ids run out
      for (int c = 0; c < 8; c++) begin
        byte unsigned values [$];
        for (int i = 0; i < 110; i++) values.push_back(history[c * 127 + i] ? "a" : "b");
        push_flow(c, values, 1'b1, 1'b0);
      end
      interleave_words();
      wait_sent();
      wait_records();
      if (!reference.flush_sure()) fail($sformatf("only %0d sets in the epoch", reference.epoch_sets.num()));
      for (int c = 0; c < 8; c++) push_word(c, "abbab", 5, 1'b0, 1'b1);
      check_counters(1);

      push_traffic(8'hF0, 300, "abz", 60, 2);
      wait_sent();
      check_counters();

      // Four contexts pause in mid-flow, each after a word of another count, while the other four run
      // the ids out. The paused flows then go on from their own states. Contexts 0 to 3 pause in the
      // first two rounds and 4 to 7 in the third.
      for (int round = 0; round < 3; round++) begin
        int paused;
        int running;
        paused  = (round == 2) ? 4 : 0;
        running = 4 - paused;
        set_enable(1'b0);
        wait_records();
        wait_idle();
        set_enable(1'b1);
        for (int k = 0; k < 4; k++) begin
          bit [63:0] data;
          for (int i = 0; i < 8; i++) data[8 * i +: 8] = $urandom_range(1) ? "a" : "b";
          push_word(paused + k, data, (round == 0) ? k + 1 : k + 5, 1'b1, 1'b0);
        end
        wait_sent();
        wait_records();
        for (int k = 0; k < 4; k++) begin
          byte unsigned values [$];
          for (int i = 0; i < 160; i++) values.push_back(history[k * 160 + i] ? "a" : "b");
          push_flow(running + k, values, 1'b1, 1'b1);
        end
        interleave_words();
        wait_sent();
        wait_records();
        if (!reference.flush_sure()) fail($sformatf("only %0d sets in the epoch", reference.epoch_sets.num()));
        for (int k = 0; k < 4; k++) begin
          byte unsigned values [$];
          for (int i = 0; i < 12; i++) values.push_back($urandom_range(1) ? "a" : "b");
          push_flow(paused + k, values, 1'b0, 1'b1);
        end
        check_counters(1);
      end
      flush_window();
    endtask

    task automatic run_backpressure();
      dfa_reference::nfa_image image;
      bit [31:0]               made;
      bit [31:0]               looked_up;
      int                      low_cycles;

      image = counting_image((256'd1 << 1) | (256'd1 << 6));
      bring_up(image);
      probe_round(2);
      passthrough_percent = 20;

      // accepting misses against a held port
      match_mode = READY_HELD;
      push_traffic(8'h3F, 400, "abx", 80, 3);
      core_cycles(2500);
      low_cycles = 0;
      for (int i = 0; i < 200; i++) begin
        @(negedge core_clk);
        if (!payload_ready) low_cycles++;
      end
      if (low_cycles != 200) fail("payload_ready did not fall behind a held match port");
      ring_write(ADDRESS_SNAPSHOT, 0);
      ring_read(ADDRESS_COUNTERS + 16'(COUNT_MATCHES), made);
      ring_read(ADDRESS_COUNTERS + 16'(COUNT_BYTES), looked_up);
      $display("bytes held behind the held port: %0d", reference.byte_count - looked_up);
      if (reference.byte_count - looked_up > 6 * 32 + 8)
        fail($sformatf("%0d bytes taken but not looked up, more than the buffers hold",
                       reference.byte_count - looked_up));
      $display("records made behind the held port: %0d", made - reference.record_count);
      if (made - reference.record_count > 9 || made == reference.record_count)
        fail($sformatf("%0d records made with %0d taken", made, reference.record_count));

      // 0, 1, 1, 0 on match_ready
      match_pattern       = 4'b0110;
      match_pattern_index = 0;
      match_mode          = READY_PATTERN;
      core_cycles(2000);

      // random on both ports
      match_mode           = READY_RANDOM;
      match_random_percent = 50;
      payload_gap_percent  = 30;
      push_traffic(8'hFF, 300, "abxz", 50, 3);
      wait_sent();
      match_mode          = READY_ALWAYS;
      payload_gap_percent = 0;
      check_counters();
    endtask

    task automatic run_reload();
      dfa_reference::nfa_image first;
      dfa_reference::nfa_image second;
      ring_command             command;
      ring_command             table_write;
      ring_command             enable_write;
      ring_command             status;
      dfa_reference::nfa_image third;
      dfa_reference::state_set_t fans [3];
      byte unsigned            order [$];

      first  = search_image('{"ab", "cdd", "z"});
      second = search_image('{"ba", "ddc", "da", "z"});

      // Start position 33w sits at bit w of start word w, and only digit w leads on from it
      for (int w = 1; w < 8; w++) begin
        int digit;
        digit = second.class_of(8'("0" + w));
        second.start_set[33 * w]      = 1'b1;
        second.follow[33 * w]         = 256'd1 << (33 * w + 1);
        second.follow[33 * w + 1]     = '0;
        second.reach[digit]           = (256'd1 << (33 * w + 1)) | 256'd1;
        second.accept[33 * w + 1]     = 1'b1;
      end
      bring_up(first);
      probe_round(0);

      // a table write against a set enable
      command = post(KIND_WRITE, ADDRESS_ACCEPT, 32'hFFFF_FFFF);
      expect_late_error(command, 4);

      // first phase, then drain behind a held match port
      passthrough_percent = 15;
      push_traffic(8'hFF, 300, "abcdz", 40, 0);
      core_cycles(300);
      match_mode = READY_HELD;
      core_cycles(600);
      set_enable(1'b0);
      engine_busy_known = 1'b1;
      table_write  = post(KIND_WRITE, ADDRESS_FOLLOW, 32'h0);
      expect_late_error(table_write, 4);
      enable_write = post(KIND_WRITE, ADDRESS_CONTROL, 32'h1);
      expect_late_error(enable_write, 5);
      status = post(KIND_READ, ADDRESS_STATUS, 0);
      expect_response(status, 32'h0, 32'hFFFF_FFFF);
      match_mode = READY_ALWAYS;
      wait_records();
      wait_idle();
      engine_busy_known = 1'b0;

      // second tables, with one follow row split around the reach rows
      word_queue.delete();
      load_tables(second, 1'b1);
      set_enable(1'b1);

      // Flows of the first phase are closed, so these words are dropped. The word left waiting at
      // the port may open a flow of its own first.
      for (int c = 0; c < 8; c++) begin
        if (!(bus_loaded && bus_word.start && bus_word.context_index == c))
          push_word(c, "badcabdc", 8, 1'b0, 1'b0);
      end
      push_traffic(8'hFF, 200, "abcdz", 40, 0);
      core_cycles(400);

      // enable written again while set changes nothing
      set_enable(1'b1);
      push_traffic(8'hFF, 200, "abcdz", 40, 2);
      wait_sent();
      for (int w = 1; w < 8; w++) push_word(w, 64'("0" + w), 1, 1'b1, 1'b1);
      wait_sent();
      check_counters();
      probe_round(3);

      // Third tables set every class map entry and a follow row for every position. One fan takes
      // an eighth of all positions, one half of those of follow bank 1, one a run across the upper
      // banks.
      for (int s = 1; s < 256; s++) begin
        fans[0][s] = ($urandom_range(7) == 0);
        fans[1][s] = (s % 4 == 1) && ($urandom_range(1) != 0);
        fans[2][s] = (s >= 150 && s < 215 && $urandom_range(3) != 0);
      end
      for (int b = 4; b < 256; b++) order.push_back(8'(b));
      order.push_back(8'd0);
      order.shuffle();
      third = chain_image(fans);
      set_enable(1'b0);
      wait_records();
      wait_idle();
      load_tables(third, 1'b0, 1'b1);
      set_enable(1'b1);

      // Every byte value comes early in one of the first two flows, whose orders are reversed, so
      // a byte mapped to the wrong class cuts off many records
      chain_flow(0, 1, order);
      order.reverse();
      chain_flow(1, 2, order);
      order.shuffle();
      chain_flow(2, 3, order);
      interleave_words();
      wait_sent();
      check_counters();

      // Rows written in test mode land nothing, because the memories are held off. One row goes to
      // each follow bank, one to the reach rows and an empty one to the start set. Full rows written
      // after them set the staging registers again, and the first fan now runs through the four rows.
      set_enable(1'b0);
      wait_records();
      wait_idle();
      ring_settle();
      bench_running  = 1'b0;
      outputs_judged = 1'b0;
      set_test_mode(1'b1);
      for (int s = 4; s < 8; s++) begin
        for (int w = 0; w < 8; w++) test_mode_write(ADDRESS_FOLLOW + 16'(8 * s + w), 32'hFFFF_FFFF);
      end
      for (int w = 0; w < 8; w++) test_mode_write(ADDRESS_REACH + 16'(8 * 6 + w), 32'h0);
      for (int w = 0; w < 8; w++) test_mode_write(ADDRESS_START_SET + 16'(w), 32'h0);
      test_mode_forwarding(40);
      set_test_mode(1'b0);
      ring_cycles(4);
      outputs_judged = 1'b1;
      bench_running  = 1'b1;
      ring_cycles(2);
      for (int s = 1; s < 8; s++) fans[0][s] = 1'b1;
      write_row(ADDRESS_FOLLOW + 16'(8 * 255), third.follow[255], 7);
      write_row(ADDRESS_REACH + 16'(8 * 1), fans[0], 7);
      set_enable(1'b1);
      chain_flow(3, 1, order);
      wait_sent();
      check_counters();

      // A shift in test mode needs both resets and every table loaded again
      set_enable(1'b0);
      wait_records();
      wait_idle();
      shift_and_reset(16);

      // Every class map entry written, each byte reporting by its own parity
      load_tables(parity_image(), 1'b0, 1'b1);
      set_enable(1'b1);
      order.delete();
      for (int b = 0; b < 256; b++) order.push_back(8'(b));
      order.shuffle();
      push_flow(5, order, 1'b1, 1'b1);
      order.reverse();
      push_flow(6, order, 1'b1, 1'b1);
      wait_sent();
      check_counters();
    endtask

    task automatic run_core_reset();
      dfa_reference::nfa_image image;
      ring_command             caught;
      ring_command             unmapped;
      real                     widths [3];
      real                     phases [3];
      widths = '{31.0, 0.4, 6.0};
      phases = '{0.8, 0.2, 0.6};

      image = search_image('{"ab", "ba", "aab", "z"});
      bring_up(image);
      probe_round(0);

      foreach (widths[n]) begin
        passthrough_percent = 20;
        push_traffic(8'h3F, 200, "abxz", 30, 2);
        core_cycles(400);
        ring_settle();
        passthrough_percent = 0;

        // a read in its crossing when the core reset lands gets exactly one answer
        caught = post(KIND_READ, ADDRESS_STATUS, 0);
        wait_taken(caught);
        core_reset_pulse(phases[n], widths[n]);
        wait_finished(caught);
        if (caught.refused || !caught.answered) fail("read caught by the core reset got no answer");
        unmapped = post(KIND_WRITE, 16'h0003, 0);
        expect_refusal(unmapped, 3);

        // flows closed by the reset, so words without a start are dropped
        word_queue.delete();
        for (int c = 0; c < 6; c++) begin
          if (!(bus_loaded && bus_word.start && bus_word.context_index == c))
            push_word(c, "abababab", 8, 1'b0, 1'b0);
        end
        core_cycles(50);
        bring_up(image);
        wait_sent();
        check_counters();
      end
      probe_round(4);

      // an enable write caught by a short core reset
      core_reset_catch_write();
      core_reset_full_ring();
      bring_up(image);
      push_traffic(8'h3F, 100, "abxz", 30, 2);
      wait_sent();
      check_counters();
      core_reset_sweep(1'b0);

      // a core reset and a ring reset on one command, in both orders
      both_resets(search_image('{"z"}));
    endtask

    task automatic run_core_reset_window();
      // commands in a core reset are refused ahead of the address check
      ring_command in_reset;
      ring_command unmapped;
      int          fall;
      wait_reset_moment(0.45);
      core_reset_fall();
      fall = core_fall_edge[core_fall_edge.size() - 1];
      in_reset   = direct(fall + 2, KIND_READ, ADDRESS_STATUS, 0);
      unmapped = direct(fall + 4, KIND_READ, 16'h0003, 0);
      expect_refusal(in_reset, 2);
      expect_refusal(unmapped, 2);
      ring_cycles(2);
      core_reset_rise();
      ring_cycles(8);
    endtask

    task automatic run_ring_reset();
      dfa_reference::nfa_image image;
      image = search_image('{"ab", "bb", "z"});
      bring_up(image);
      probe_round(1);

      // commands abandoned across the ring period, while payload traffic goes on
      push_traffic(8'hFF, 300, "abx", 40, 2);
      core_cycles(200);
      ring_reset_sweep(1'b0, "abx");
      probe_round(6);

      // a write caught by a ring reset in its crossing
      push_traffic(8'hFF, 200, "abx", 40, 2);
      core_cycles(100);
      ring_reset_catch_write();
      wait_sent();
      check_counters();

      // reads abandoned after the core side has answered them
      push_traffic(8'hFF, 200, "abx", 40, 2);
      core_cycles(100);
      abandoned_reads("abx");
    endtask

    task automatic run_errors();
      dfa_reference::nfa_image image;
      ring_command             command;
      ring_command             second;
      bit [15:0]               unmapped [$];
      bit [15:0]               read_only [$];
      bit [15:0]               write_only [$];
      bit [31:0]               value;
      ring_command             refused [$];
      byte unsigned            every_byte [$];

      image = search_image('{"abc", "cb", "z"});
      bring_up(image);
      probe_round(0);
      passthrough_percent = 30;

      // error 3
      unmapped   = '{16'h0003, 16'h000F, 16'h0016, 16'h00FF, 16'h0210, 16'h0300, 16'h0FFF, 16'h1A00, 16'h2000,
                     16'hFFFF};
      read_only  = '{ADDRESS_STATUS, ADDRESS_COUNTERS, ADDRESS_COUNTERS + 16'd5};
      write_only = '{ADDRESS_SNAPSHOT, ADDRESS_CLASS_MAP, ADDRESS_ACCEPT + 16'd7, ADDRESS_START_SET,
                     ADDRESS_FOLLOW + 16'h7FF, ADDRESS_REACH, ADDRESS_REACH + 16'h1FF};
      foreach (unmapped[i]) begin
        command = post(KIND_READ, unmapped[i], 0);
        expect_refusal(command, 3);
        command = post(KIND_WRITE, unmapped[i], $urandom);
        expect_refusal(command, 3);
      end
      foreach (read_only[i]) begin
        command = post(KIND_WRITE, read_only[i], $urandom);
        expect_refusal(command, 3);
      end
      foreach (write_only[i]) begin
        command = post(KIND_READ, write_only[i], 0);
        expect_refusal(command, 3);
      end

      // error 1, ahead of an unmapped address and of a table write
      ring_settle();
      command = direct(ring_edge + 3, KIND_READ, ADDRESS_CONTROL, 0);
      second  = direct(ring_edge + 4, KIND_READ, 16'h0003, 0);
      expect_response(command, 32'h1, 32'hFFFF_FFFF);
      expect_refusal(second, 1);
      command = direct(ring_edge + 3, KIND_READ, ADDRESS_STATUS, 0);
      second  = direct(ring_edge + 4, KIND_WRITE, ADDRESS_CLASS_MAP, 0);
      expect_response(command, 32'h1, 32'hFFFF_FFFD);
      expect_refusal(second, 1);

      // a command refused as busy is not carried out
      set_enable(1'b0);
      command = direct(ring_edge + 3, KIND_WRITE, ADDRESS_ACCEPT + 16'd7, 32'h0);
      second  = direct(ring_edge + 4, KIND_WRITE, ADDRESS_CONTROL, 32'h1);
      expect_refusal(second, 1);
      ring_settle();
      ring_cycles(20);
      command = post(KIND_READ, ADDRESS_CONTROL, 0);
      expect_response(command, 32'h0, 32'hFFFF_FFFF);
      set_enable(1'b1);

      // error 4 against a set enable, and the old tables still decide
      for (int w = 0; w < 8; w++) begin
        command = post(KIND_WRITE, ADDRESS_START_SET + 16'(w), 32'hFFFF_FFFF);
        expect_late_error(command, 4);
      end
      command = post(KIND_WRITE, ADDRESS_CLASS_MAP + 16'("a"), 32'd9);
      expect_late_error(command, 4);
      push_traffic(8'hFF, 150, "abcz", 30, 5);
      wait_sent();

      // words of count 0 or above 8 change no flow, and words outside a flow are dropped
      push_word(0, "cba", 3, 1'b1, 1'b0);
      push_word(0, "zzzz", 0, 1'b0, 1'b1);
      push_word(0, "bz", 2, 1'b0, 1'b0);
      push_word(0, "zzzzzzzz", 9, 1'b1, 1'b0);
      push_word(0, "cbz", 3, 1'b0, 1'b1);
      push_word(1, "zzzz", 4, 1'b0, 1'b0);
      push_word(2, "z", 0, 1'b1, 1'b0);
      push_word(2, "zz", 2, 1'b0, 1'b1);
      push_word(3, "z", 15, 1'b1, 1'b1);
      push_word(3, "bcz", 3, 1'b0, 1'b1);
      wait_sent();
      wait_records();

      // errors 4 and 5 while the engine drains
      match_mode = READY_HELD;
      push_traffic(8'h0F, 120, "abcz", 30, 0);
      core_cycles(500);
      set_enable(1'b0);
      engine_busy_known = 1'b1;
      command = post(KIND_WRITE, ADDRESS_REACH + 16'd7, 32'h0);
      expect_late_error(command, 4);
      command = post(KIND_WRITE, ADDRESS_CONTROL, 32'h1);
      expect_late_error(command, 5);
      ring_read(ADDRESS_CONTROL, value);
      match_mode = READY_ALWAYS;
      wait_records();
      wait_idle();
      engine_busy_known = 1'b0;
      set_enable(1'b1);

      equal_flows(4, "abcz");

      // error 2, and no register checked before it
      payload_hold = 1'b1;
      wait_sent();
      run_core_reset_window();
      payload_hold = 1'b0;
      bring_up(image);
      check_counters();
      probe_round(7);

      // Refused writes to every class map entry land nothing. Had one landed, its byte would now
      // take the class of z and report at once.
      for (int b = 0; b < 256; b++) begin
        refused.push_back(post(KIND_WRITE, ADDRESS_CLASS_MAP + 16'(b), 32'(reference.class_map["z"])));
        every_byte.push_back(8'(b));
      end
      foreach (refused[i]) expect_late_error(refused[i], 4);
      every_byte.shuffle();
      push_flow(5, every_byte, 1'b1, 1'b1);
      wait_sent();
      check_counters();
    endtask

    task automatic run_random();
      dfa_reference::nfa_image image;
      string                   patterns [$];
      string                   alphabet;
      alphabet = "abcdef";
      for (int i = 0; i < 6; i++) begin
        string text;
        int    length;
        text   = "";
        length = $urandom_range(4, 1);
        for (int j = 0; j < length; j++) text = $sformatf("%s%c", text, alphabet[$urandom_range(5)]);
        patterns.push_back(text);
      end
      patterns.push_back("z");
      image = search_image(patterns);
      bring_up(image);
      probe_round($urandom_range(7));
      equal_flows(2, {alphabet, "z"});

      for (int phase = 0; phase < 8; phase++) begin
        int event_kind;
        match_mode           = ($urandom_range(1) != 0) ? READY_RANDOM : READY_ALWAYS;
        match_random_percent = $urandom_range(90, 20);
        payload_gap_percent  = $urandom_range(40);
        passthrough_percent  = $urandom_range(50);
        push_traffic(8'($urandom_range(255, 1)), 200, {alphabet, "xz"}, $urandom_range(60, 2), 4);
        core_cycles($urandom_range(400));
        if ($urandom_range(1) != 0) snapshot_series(random_kinds($urandom_range(3, 1)), 0, 40);
        event_kind = $urandom_range(4);
        $display("phase %0d: event %0d, match ready %0d%%, gaps %0d%%", phase, event_kind,
                 match_mode == READY_RANDOM ? match_random_percent : 100, payload_gap_percent);

        // enable written again while set
        if (event_kind == 0) set_enable(1'b1);

        // ring reset under traffic
        if (event_kind == 1) begin
          ring_settle();
          ring_reset_pulse(($urandom_range(1) != 0) ? 0.5 + $urandom_range(400) / 100.0 : 5.5 + $urandom_range(400) / 100.0,
                           0.2 + $urandom_range(3000) / 100.0);
        end

        // core reset under traffic, then a new load
        if (event_kind == 2) begin
          ring_settle();
          passthrough_percent = 0;
          core_reset_pulse(0.1 + $urandom_range(80) / 100.0, 0.2 + $urandom_range(4000) / 100.0);
          bring_up(image);
        end

        wait_sent();
        match_mode = READY_ALWAYS;
        if (event_kind == 3) begin
          set_enable(1'b0);
          wait_records();
          wait_idle();
          set_enable(1'b1);
        end
        if (phase % 2 == 1) check_counters(1'b0, 1'($urandom_range(1)), 31'($urandom));
      end
      probe_round($urandom_range(7));

      // both resets next to the ring edges
      if ($test$plusargs("reset_sweep")) begin
        push_traffic(8'hFF, 200, {alphabet, "xz"}, 40, 2);
        core_cycles(100);
        ring_reset_sweep(1'b1, {alphabet, "xz"});
        core_reset_sweep(1'b1);
      end
    endtask

    // ----------------------------------------------------------------
    // Snapshot clear
    // ----------------------------------------------------------------
    task automatic snapshot_idle();
      dfa_reference::counter_set_t copies;
      dfa_reference::counter_set_t again;

      // clearing snapshot in an idle engine
      push_traffic(8'hFF, 120, "abxz", 40, 3);
      wait_sent();
      check_counters(1'b0, 1'b1, 31'($urandom));
      read_copies(again);
      if (again != last_copies)
        fail($sformatf("COUNTERS moved from %s to %s with no SNAPSHOT write", copies_text(last_copies),
                       copies_text(again)));
      ring_write(ADDRESS_SNAPSHOT, {31'($urandom), 1'b0});
      read_copies(copies);
      for (int i = 0; i < COUNTERS; i++) begin
        if (copies[i] != 0)
          fail($sformatf("counter %0d read %0d after a clearing snapshot in an idle engine, expected 0", i, copies[i]));
      end

      // bits 31:1 ignored
      push_traffic(8'hFF, 120, "abxz", 40, 3);
      wait_sent();
      check_counters(1'b0, 1'b0, '1);
      check_counters(1'b0, 1'b0, '0);
      push_traffic(8'hFF, 60, "az", 40, 3);
      wait_sent();
      check_counters(1'b0, 1'b1, 31'h4000_0000);
      check_counters();
    endtask

    // Trial d releases the traffic d core edges later than trial 0, so its copying edge falls one
    // cycle earlier in the traffic than that of trial d - 1, and the difference of their copies
    // gives the events of the copying cycle of trial d
    task automatic snapshot_sweep();
      dfa_reference::counter_set_t copies [SWEEP_TRIALS];
      dfa_reference::counter_set_t rest [SWEEP_TRIALS];
      dfa_reference::counter_set_t events;
      dfa_reference::counter_set_t plain_copies;
      dfa_reference::counter_set_t plain_rest;
      int                          chosen;
      make_sweep_history();
      for (int d = 0; d < SWEEP_TRIALS; d++) replay_trial(ring_lead(SWEEP_CYCLES), d, 1'b1, 1'b0, copies[d], rest[d]);

      // same traffic in every trial
      for (int d = 1; d < SWEEP_TRIALS; d++) begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (copies[d][i] + rest[d][i] != copies[0][i] + rest[0][i])
            fail($sformatf("sweep trial %0d: counter %0d adds up to %0d, trial 0 to %0d", d, i,
                           copies[d][i] + rest[d][i], copies[0][i] + rest[0][i]));
          if (copies[d][i] > copies[d - 1][i])
            fail($sformatf("sweep trial %0d: counter %0d copied %0d, trial %0d one cycle later %0d", d, i,
                           copies[d][i], d - 1, copies[d - 1][i]));
        end
      end

      chosen = -1;
      for (int d = 1; d < SWEEP_TRIALS; d++) begin
        for (int i = 0; i < COUNTERS; i++) events[i] = copies[d - 1][i] - copies[d][i];
        $display("sweep trial %0d: copying cycle counts %s", d, copies_text(events));
        if (chosen < 0 && events[COUNT_BYTES] == 1 && events[COUNT_MATCHES] == 2 && events[COUNT_STALLS] == 1)
          chosen = d;
      end
      if (chosen < 0) fail("no sweep trial copied in a cycle with a lookup, two matches and a stall");
      $display("sweep trial %0d: clearing snapshot copied %s, and the counters went on to %s", chosen,
               copies_text(copies[chosen]), copies_text(rest[chosen]));

      // plain snapshot at the same edge
      replay_trial(ring_lead(SWEEP_CYCLES), chosen, 1'b0, 1'b0, plain_copies, plain_rest);
      if (plain_copies != copies[chosen])
        fail($sformatf("plain snapshot of sweep trial %0d copied %s, the clearing one %s", chosen,
                       copies_text(plain_copies), copies_text(copies[chosen])));
      for (int i = 0; i < COUNTERS; i++) begin
        if (plain_rest[i] != copies[chosen][i] + rest[chosen][i])
          fail($sformatf("after the plain snapshot of sweep trial %0d counter %0d reached %0d, expected %0d", chosen,
                         i, plain_rest[i], copies[chosen][i] + rest[chosen][i]));
      end
    endtask

    // series under sustained traffic
    task automatic snapshot_traffic();
      passthrough_percent  = 20;
      match_mode           = READY_RANDOM;
      match_random_percent = 70;
      push_traffic(8'hFF, 600, "abx", 60, 3);
      snapshot_series("ccpcppccpcpccc", 10, 60);
      wait_sent();
      match_mode          = READY_ALWAYS;
      passthrough_percent = 0;
      check_counters(reference.flush_sure());
    endtask

    // The ring reset lands a given time after the ring edge that takes the clearing snapshot
    task automatic abandon_snapshot(real offset);
      int    lead;
      int    allowed;
      int    first_refusal;
      string outcome;
      push_traffic(8'hFF, 80, "az", 40, 2);
      core_cycles(60);
      lead = int'($floor(offset / ring_period));
      ring_reset_trial(TRIAL_SNAPSHOT, lead, offset - ring_period * lead, 9.0, outcome, allowed, first_refusal);
      $display("clearing snapshot abandoned %0.1f ns after its ring edge: %s, first flit error %0d", offset, outcome,
               first_refusal);
    endtask

    task automatic snapshot_ring_resets();
      dfa_reference::counter_set_t copies;
      ring_command                 dropped;
      ring_command                 first;
      real                         offsets [8];
      offsets = '{3.1, 8.8, 10.4, 11.0, 11.6, 12.2, 13.0, 16.2};

      // first slot after a ring reset
      passthrough_percent = 20;
      push_traffic(8'hFF, 300, "az", 40, 2);
      core_cycles(200);
      for (int n = 0; n < 2; n++) begin
        ring_settle();
        @(posedge ring_clk);
        #(n == 0 ? 2.3 : 7.1);
        ring_reset_fall();
        #(n == 0 ? 14.0 : 0.6);
        if (near_ring_edge($realtime)) #0.7;
        ring_reset_rise();
        dropped = direct(ring_first_take - 1, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
        first   = direct(ring_first_take, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
        wait_taken(first);
        if (!first.taken || first.refused)
          fail($sformatf("%s in the first slot after a ring reset not taken (refusal %0d)", command_text(first),
                         first.refusal));
        if (!dropped.lost) fail({command_text(dropped), " taken ahead of the first slot after a ring reset"});
        read_copies(copies);
        reference.take_clearing(copies);
        check_not_ahead(copies, 1'b1, "clearing snapshot after a ring reset");
        ring_cycles(30);
      end
      wait_sent();
      check_counters();

      // abandoned by a ring reset
      foreach (offsets[n]) abandon_snapshot(offsets[n]);
      passthrough_percent = 0;
    endtask

    // The core reset catches the clearing snapshot in its crossing, then held by the ring side for
    // its acknowledge, then taken in the ring cycle after a short pulse, where error 2 is certain
    task automatic snapshot_core_resets();
      dfa_reference::counter_set_t copies;
      ring_command                 caught;
      ring_command                 early;
      ring_command                 first;
      int                          flit_edge;
      int                          rise;
      string                       outcome;

      for (int n = 0; n < 3; n++) begin
        if (n == 0) begin
          push_traffic(8'hFF, 100, "az", 40, 2);
          wait_sent();
        end else begin
          // the engine is disabled since the last reset, so a waiting word counts stalls
          push_word(1, "zzzzzzzz", 8, 1'b1, 1'b1);
          ring_cycles(10);
        end
        take_snapshot(1'b0, copies);
        if (copies == '0) fail("counters all 0 ahead of the core reset");
        if (n > 0) begin
          payload_hold = 1'b1;
          @(negedge core_clk);
          #0.1;
          word_queue.delete();
          bus_loaded = 1'b0;
        end


        // clearing snapshot and core reset
        ring_settle();
        if (n < 2) begin
          caught = post(KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
          wait_taken(caught);
          ring_cycles(n == 0 ? 0 : 3);
          core_reset_pulse(0.3, 4.0);
        end else begin
          flit_edge = ring_edge + 3;
          caught    = direct(flit_edge, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
          while (ring_edge < flit_edge - 1) @(negedge ring_clk);
          wait_reset_moment(0.3);
          core_reset_fall();
          #0.4;
          core_reset_rise();
          if (core_fall_edge[core_fall_edge.size() - 1] != flit_edge - 1 ||
              core_rise_edge[core_rise_edge.size() - 1] != flit_edge - 1)
            fail("core reset pulse left its ring cycle");
        end

        // answer and counters after the reset
        wait_finished(caught);
        outcome = "no answer";
        if (caught.refused || caught.answered) outcome = $sformatf("error %0d", caught.refused ? caught.refusal :
                                                                    caught.answer_data);
        $display("clearing snapshot caught by a core reset (case %0d): %s", n, outcome);
        if ((caught.refused && caught.refusal != 2) ||
            (caught.answered && !(caught.answer_kind == KIND_ERROR && caught.answer_data == ERROR_CORE_RESET)))
          fail($sformatf("%s caught by a core reset: %s, expected error 2 or no answer", command_text(caught),
                         outcome));
        if (n == 2 && outcome != "error 2")
          fail($sformatf("%s taken as the ring side saw the core reset: %s, expected error 2", command_text(caught),
                         outcome));
        ring_cycles(10);
        read_copies(copies);
        if (copies != '0) fail($sformatf("COUNTERS read %s after the core reset, expected 0", copies_text(copies)));
        payload_hold = 1'b0;
        check_counters();
      end

      // first command after a core reset
      push_word(2, "azazazaz", 8, 1'b1, 1'b0);
      wait_reset_moment(0.6);
      core_reset_fall();
      #3.0;
      core_reset_rise();
      rise  = core_rise_edge[core_rise_edge.size() - 1];
      early = direct(rise + 3, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
      first = direct(rise + 4, KIND_WRITE, ADDRESS_SNAPSHOT, {31'($urandom), 1'b1});
      expect_refusal(early, 2);
      wait_taken(first);
      if (!first.taken || first.refused)
        fail($sformatf("%s in the first slot after a core reset not taken (refusal %0d)", command_text(first),
                       first.refusal));
      read_copies(copies);
      if (copies[COUNT_STALLS] == 0 || copies[COUNT_BYTES] != 0 || copies[COUNT_HITS] != 0 ||
          copies[COUNT_MISSES] != 0 || copies[COUNT_FLUSHES] != 0 || copies[COUNT_MATCHES] != 0)
        fail($sformatf("clearing snapshot in the first slot after a core reset copied %s, expected stalls alone",
                       copies_text(copies)));
      reference.take_clearing(copies);
      check_not_ahead(copies, 1'b1, "clearing snapshot after a core reset");
    endtask

    // ----------------------------------------------------------------
    // Flush in the copying cycle
    // ----------------------------------------------------------------
    // No lookup retires in a cycle that counts a flush, so the flush gets replays of its own.
    // Context 0 walks a De Bruijn order of ten-byte histories, so every byte takes a new id and no
    // set is searched twice, and the epoch runs out of ids well before the port stops stalling.
    function automatic void make_flush_history();
      bit bits [$];
      de_bruijn_bits(bits);
      flush_history.delete();
      for (int i = 0; i < 8 * FLUSH_WORDS; i++) flush_history.push_back(bits[i] ? "a" : "b");
    endfunction

    function automatic void push_flush_words();
      for (int n = 0; n < FLUSH_WORDS; n++) begin
        bit [63:0] data;
        for (int i = 0; i < 8; i++) data[8 * i +: 8] = flush_history[8 * n + i];
        push_word(0, data, 8, n == 0, n == FLUSH_WORDS - 1);
      end
    endfunction

    // Each placement runs once
    task automatic flush_trial(int lead, int delay, output dfa_reference::counter_set_t copies);
      int                          key;
      dfa_reference::counter_set_t rest;
      key = 16 * lead + delay;
      if (flush_copies.exists(key)) begin
        copies = flush_copies[key];
        return;
      end
      replay_trial(lead, delay, 1'b1, 1'b1, copies, rest);
      $display("flush trial %0d/%0d: copies %s", lead, delay, copies_text(copies));

      // same traffic in every trial
      if (flush_copies.num() == 0) begin
        for (int i = 0; i < COUNTERS; i++) flush_totals[i] = copies[i] + rest[i];
      end
      for (int i = 0; i < COUNTERS; i++) begin
        if (copies[i] + rest[i] != flush_totals[i])
          fail($sformatf("flush trial %0d/%0d: counter %0d adds up to %0d, the first trial to %0d", lead, delay, i,
                         copies[i] + rest[i], flush_totals[i]));
      end
      if (flush_totals[COUNT_FLUSHES] == 0) fail("flush trial counted no flush");
      flush_copies[key] = copies;
    endtask

    // The flush is counted after the copying edge at lead low and before it at lead high, with
    // the traffic released at the aligned edge. Released d core edges later, the copying edge
    // falls d cycles earlier in the traffic, and a ring period is covered once d reaches the
    // ring period in core periods, rounded up.
    task automatic snapshot_flush();
      dfa_reference::counter_set_t copies;
      dfa_reference::counter_set_t later;
      dfa_reference::counter_set_t events;
      int                          low;
      int                          high;
      int                          early;
      int                          late;
      make_flush_history();

      // ring edges
      low = ring_lead(FLUSH_CYCLES);
      flush_trial(low, 0, copies);
      while (copies[COUNT_FLUSHES] == flush_totals[COUNT_FLUSHES]) begin
        low -= 16;
        flush_trial(low, 0, copies);
      end
      high = low + 1;
      flush_trial(high, 0, copies);
      while (copies[COUNT_FLUSHES] != flush_totals[COUNT_FLUSHES]) begin
        low  = high;
        high = high + 16;
        flush_trial(high, 0, copies);
      end
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        flush_trial(middle, 0, copies);
        if (copies[COUNT_FLUSHES] == flush_totals[COUNT_FLUSHES]) high = middle;
        else low = middle;
      end

      // core edges
      late  = 0;
      early = int'($ceil(ring_period / core_period));
      while (early - late > 1) begin
        int middle;
        middle = (late + early) / 2;
        flush_trial(high, middle, copies);
        if (copies[COUNT_FLUSHES] == flush_totals[COUNT_FLUSHES]) late = middle;
        else early = middle;
      end

      // trial early copies in the cycle that counts the flush, trial late one cycle later
      flush_trial(high, early, copies);
      flush_trial(high, late, later);
      for (int i = 0; i < COUNTERS; i++) events[i] = later[i] - copies[i];
      $display("flush trial %0d/%0d: copying cycle counts %s", high, early, copies_text(events));
      if (events[COUNT_FLUSHES] != 1 || events[COUNT_STALLS] != 1)
        fail($sformatf("flush trial %0d/%0d: copying cycle counts %s, expected a flush and a stall", high, early,
                       copies_text(events)));
    endtask

    task automatic run_snapshot();
      dfa_reference::nfa_image image;
      bring_up(counting_image(256'd1 << 1));
      snapshot_idle();
      snapshot_sweep();
      snapshot_flush();
      snapshot_traffic();
      snapshot_ring_resets();
      snapshot_core_resets();

      // counting again after the core resets
      image = search_image('{"ab", "z"});
      bring_up(image);
      push_traffic(8'hFF, 100, "abz", 30, 2);
      core_cycles(200);
      snapshot_series("cpc", 5, 20);
      wait_sent();
      check_counters();
    endtask


    // nothing lost, nothing extra
    task automatic run_end();
      match_mode = READY_ALWAYS;
      wait_sent();
      wait_records();
      ring_settle();
      core_cycles(300);
      ring_settle();
      $display("%0d words, %0d records, %0d commands, %0d lookups measured", words_taken,
               reference.record_count, command_total, probe_count);
      $display("BENCH PASS");
      $finish;
    endtask

    // ----------------------------------------------------------------
    // Clock phases
    // ----------------------------------------------------------------
    // time since the last rising ring edge
    function automatic real ring_since_rise(realtime moment);
      return moment - 3.37 - ring_period * $floor((moment - 3.37) / ring_period);
    endfunction

    // time since the last ring edge, rising or falling
    function automatic real ring_phase(realtime moment);
      real since_rise;
      since_rise = ring_since_rise(moment);
      return (since_rise < ring_high) ? since_rise : since_rise - ring_high;
    endfunction

    // within 0.3 ns of a ring edge, rising or falling
    function automatic bit near_ring_edge(realtime moment);
      real since_rise;
      since_rise = ring_since_rise(moment);
      return ring_phase(moment) < 0.3 || (since_rise < ring_high && ring_high - since_rise < 0.3) ||
             ring_period - since_rise < 0.3;
    endfunction

    // A reset edge is kept clear of both ring edges, so that its ring edge count is exact, and of the
    // core falling edge, where the bench samples. A core period of up to 1.176 ns finds such a
    // moment within one ring period.
    task automatic wait_reset_moment(real core_phase);
      if (core_phase > 0.45 && core_phase < 0.55) core_phase = 0.45;
      for (int tries = 0; ; tries++) begin
        if (tries == MOMENT_TRIES)
          fail($sformatf("no rising core_clk edge in %0d met a moment %0.2f core periods later that lies 0.3 to 3.5 ns after a ring edge (core period %0.3f ns, ring period %0g ns)",
                         MOMENT_TRIES, core_phase, core_period, ring_period));
        @(posedge core_clk);
        if (ring_phase($realtime + core_phase * core_period) > 0.3 &&
            ring_phase($realtime + core_phase * core_period) < 3.5) break;
      end
      #(core_phase * core_period);
    endtask

    // time from a coming ring edge to the next rising core edge
    function automatic real core_gap(int edge_number);
      real moment;
      real phase;
      moment = ring_edge_time[ring_edge] + ring_period * (edge_number - ring_edge);
      phase  = moment - core_period / 2.0;
      phase  = phase - core_period * $floor(phase / core_period);
      return core_period - phase;
    endfunction

    // first rising core edge after a moment, among the last 512
    function automatic int core_edge_after(realtime moment);
      int index;
      index = core_edge;
      while (index > 1 && index > core_edge - 511 && core_edge_time[(index - 1) % 512] > moment) index--;
      return (core_edge_time[index % 512] > moment) ? index : index + 1;
    endfunction

    // ring edges nearest to a number of core cycles
    function automatic int ring_lead(int cycles);
      return int'(real'(cycles) * core_period / ring_period);
    endfunction

  endclass

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  test_sequences sequences;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    read_periods();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    // Every variable is set here, because gate-level runs start them random
    reference            = new();
    watchdog_ns          = 40000.0 * ring_period;
    outputs_judged       = 1'b0;
    trial_label          = "";
    bus_word             = '{0, 0, 0, 0, 0};
    bus_loaded           = 1'b0;
    bus_taken            = 1'b0;
    payload_hold         = 1'b0;
    payload_gap_percent  = 0;
    release_count        = 0;
    stall_count          = 0;
    words_taken          = 0;
    core_edge            = 0;
    turn_watch           = 1'b0;
    turn_most            = 0;
    foreach (turn_wait[c]) turn_wait[c] = 0;
    match_mode           = READY_ALWAYS;
    match_random_percent = 100;
    match_pattern_index  = 0;
    match_pattern        = 4'b1111;
    engine_quiet         = 1'b0;
    probe_active         = 1'b0;
    probe_edge           = 0;
    probe_context        = 0;
    probe_active_count   = 0;
    probe_key_new        = 1'b0;
    probe_latency        = 0;
    probe_count          = 0;
    miss_count           = 0;
    least_slack          = NEVER;
    ring_edge            = 0;
    node_held            = 1'b0;
    node_accept_edge     = 0;
    attempt_pending      = 1'b0;
    ring_first_take      = NEVER;
    ring_reset_time      = 0.0;
    core_reset_time      = 0.0;
    ring_fall_edge       = 0;
    ring_taking_from     = NEVER;
    ring_low_pulse       = 1'b0;
    ring_quiet           = 1'b0;
    foreach (core_edge_time[i]) core_edge_time[i] = 0.0;
    passthrough_percent  = 0;
    command_total        = 0;
    enable_set_pending   = 0;
    enable_clear_pending = 0;
    engine_busy_known    = 1'b0;
    snapshot_edge        = 0;
    last_flushes         = 0;
    last_enable_rises    = 0;
    enable_rises         = 0;
    bypass_pending       = 0;
    bypass_pending_value = 1'b0;
    foreach (record_edge[c]) record_edge[c] = 0;
    last_record_edge     = 0;
    gap_watch            = 1'b0;
    record_gap_most      = 0;
    bench_running        = 1'b1;
    $display("test %s, seed %0d, core period %0.3f ns, ring_clk high for %0.1f ns of %0g ns", test_name, seed,
             core_period, ring_high, ring_period);
    if (ring_period < 10.0) fail($sformatf("ring_clk period %0g ns, below the 10 ns of the interface", ring_period));
    if (ring_high < 4.0 || ring_high > ring_period - 4.0) fail("each ring_clk phase must last at least 4 ns");

    sequences = new();
    sequences.power_on_reset();
    case (test_name)
      "snapshot_bypass": sequences.run_snapshot_bypass();
      "bypass":       sequences.run_bypass();
      "workload":     sequences.run_workload();
      "miss":         sequences.run_miss();
      "flush":        sequences.run_flush();
      "backpressure": sequences.run_backpressure();
      "reload":       sequences.run_reload();
      "core_reset":   sequences.run_core_reset();
      "ring_reset":   sequences.run_ring_reset();
      "errors":       sequences.run_errors();
      "random":       sequences.run_random();
      "snapshot":     sequences.run_snapshot();
      default:        fail({"unknown test ", test_name});
    endcase
    sequences.run_end();
  end

endmodule
