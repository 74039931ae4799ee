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
  localparam int HIT_LATENCY  = 6;
  localparam int MISS_BASE    = 16;
  localparam int ANSWER_LIMIT = 11;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_HELD    = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_RANDOM  = 3;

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
  real         watchdog_ns;
  bit          bench_running;
  bit          outputs_judged;
  bit          trace;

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

  // ----------------------------------------------------------------
  // Failure
  // ----------------------------------------------------------------
  task automatic fail(string message);
    $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Ring edges rise 3.37 ns into every 10 ns, so they drift against the core edges
  initial begin
    #3.37;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  always @(posedge core_clk) core_edge++;

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time[ring_edge] = $realtime;
    if (ring_edge_time.exists(ring_edge - 64)) ring_edge_time.delete(ring_edge - 64);
    if (sent_flit.exists(ring_edge - 64)) sent_flit.delete(ring_edge - 64);
    if (sent_command.exists(ring_edge - 64)) sent_command.delete(ring_edge - 64);
  end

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
      if (has_command) lose_command(command);
    end else if (!outputs_judged) begin
      if (has_command) lose_command(command);
    end else begin
      if (has_command && !taken) lose_command(command);
      if (taken && !is_command_for_node(offered)) begin
        if (observed != passthrough_result(offered))
          fail($sformatf("flit taken at ring edge %0d (%s) left as %s, expected %s", slot - 1, flit_text(offered),
                         flit_text(observed), flit_text(passthrough_result(offered))));
        explained = 1'b1;
      end else if (taken && has_command) begin
        bit [3:0] allowed;
        allowed = immediate_allowed(command, slot - 1);
        if (observed.valid && observed.kind == KIND_ERROR && observed.hop == 4'd0 &&
            observed.address == command.address && observed.data >= 1 && observed.data <= 3 &&
            allowed[observed.data[1:0]]) begin
          refuse_command(command, observed.data);
          explained = 1'b1;
        end else if (!allowed[0]) begin
          fail($sformatf("%s answered in its own slot by %s, allowed errors %b", command_text(command),
                         flit_text(observed), allowed));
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
  task automatic lose_command(ring_command command);
    if (enable_set_pending == command.id && !command.taken) enable_set_pending = 0;
    command.lost     = 1'b1;
    command.finished = 1'b1;
  endtask

  task automatic refuse_command(ring_command command, int code);
    if (enable_set_pending == command.id) enable_set_pending = 0;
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
    if (core_reset_view(flit_edge) == 1) catch_in_reset(command);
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

  task automatic apply_enable_set();
    reference.set_enable(1'b1);
    enable_rises++;
    enable_set_pending = 0;
  endtask

  function automatic bit answer_required(ring_command command);
    if (command.kind == KIND_READ) return 1'b1;
    return command.expect_error != 0 && !command.reset_caught;
  endfunction

  task automatic late_answer(flit_t observed, int slot);
    if (observed.hop != 4'd0 || observed.kind == KIND_WRITE || observed.kind == KIND_READ)
      fail($sformatf("flit %s left ring_out at ring edge %0d with nothing to forward", flit_text(observed),
                     slot));
    foreach (outstanding[i]) begin
      ring_command command;
      bit          fits;
      command = outstanding[i];
      if (command.answered || command.address != observed.address) continue;
      fits = 1'b0;
      if (observed.kind == KIND_RESPONSE) begin
        fits = command.kind == KIND_READ && (!command.reset_caught || slot <= command.normal_until);
      end else if (observed.data == ERROR_CORE_RESET && command.reset_caught) begin
        fits = 1'b1;
      end else if (command.expect_error != 0 && observed.data == command.expect_error) begin
        fits = !command.reset_caught || slot <= command.normal_until;
      end
      if (!fits) continue;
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
      outstanding.delete(i);
      return;
    end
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

    function new();
      topping = 1'b0;
      foreach (flow_left[c]) flow_left[c] = 0;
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
    // time since the last ring edge, rising or falling
    function automatic real ring_phase(realtime moment);
      return moment - 3.37 - 5.0 * $floor((moment - 3.37) / 5.0);
    endfunction

    // A reset edge is kept clear of both ring edges, so that its ring edge count is exact, and of the
    // core falling edge, where the bench samples.
    task automatic wait_reset_moment(real core_phase);
      if (core_phase > 0.45 && core_phase < 0.55) core_phase = 0.45;
      forever begin
        @(posedge core_clk);
        if (ring_phase($realtime + core_phase * core_period) > 0.3 &&
            ring_phase($realtime + core_phase * core_period) < 3.5) break;
      end
      #(core_phase * core_period);
    endtask

    task automatic note_core_reset_fall();
      reference.core_reset();
      stall_count   = 0;
      enable_set_pending   = 0;
      enable_clear_pending = 0;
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
      if (ring_phase($realtime) < 0.3 || ring_phase($realtime) > 4.7) #0.7;
      core_rst_n    = 1'b1;
      release_count = 0;
      core_rise_edge[core_rise_edge.size() - 1] = ring_edge;
    endtask

    task automatic ring_reset_fall();
      ring_rst_n      = 1'b0;
      ring_reset_time = $realtime;
      ring_first_take = NEVER;
      foreach (outstanding[i]) lose_command(outstanding[i]);
      outstanding.delete();
      node_held       = 1'b0;
      #0.01;
      if (outputs_judged && ring_out_valid) fail("ring_out_valid still high after ring_rst_n fell");
    endtask

    task automatic ring_reset_rise();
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

    task automatic load_tables(dfa_reference::nfa_image image, bit split_row = 1'b0);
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
      foreach (rows[i]) write_row(ADDRESS_FOLLOW + 16'(8 * rows[i]), image.follow[rows[i]], 7);
      if (deferred >= 0) write_row(ADDRESS_FOLLOW + 16'(8 * deferred), deferred_row, 6);
      foreach (image.reach[c]) begin
        if (reference.reach_known[c] && reference.reach[c] == image.reach[c]) continue;
        write_row(ADDRESS_REACH + 16'(8 * c), image.reach[c], 7);
      end
      if (deferred >= 0) begin
        ring_write(ADDRESS_FOLLOW + 16'(8 * deferred + 7), deferred_row[255:224]);
      end
    endtask

    task automatic set_enable(bit value);
      ring_command command;
      ring_settle();
      command = post(KIND_WRITE, ADDRESS_CONTROL, {31'd0, value});
      wait_finished(command);
      if (command.refused || command.answered)
        fail($sformatf("%s: enable write refused (%0d) or answered (%0d)", command_text(command), command.refusal,
                       command.answer_data));
      if (reference.enable != value) fail("enable bit did not follow its write");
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
    // The ring refuses commands up to the fourth ring edge after the release and serves the next
    task automatic core_reset_pulse(real phase, real width);
      ring_command early;
      ring_command first;
      int          rise;
      wait_reset_moment(phase);
      core_reset_fall();
      #(width);
      core_reset_rise();
      rise  = core_rise_edge[core_rise_edge.size() - 1];
      early = direct(rise + 3, KIND_READ, ADDRESS_STATUS, 0);
      first = direct(rise + 4, KIND_READ, ADDRESS_STATUS, 0);
      expect_refusal(early, 2);
      expect_response(first, 32'h2, 32'hFFFF_FFFF);
    endtask

    // The flit at the second ring edge after the release is dropped and the one at the third is taken
    task automatic ring_reset_pulse(real offset, real width);
      ring_command first;
      @(posedge ring_clk);
      #(offset);
      ring_reset_fall();
      #(width);
      if (ring_phase($realtime) < 0.3 || ring_phase($realtime) > 4.7) #0.7;
      ring_reset_rise();
      direct_passthrough(ring_first_take - 1);
      first = direct(ring_first_take, KIND_READ, ADDRESS_STATUS, 0);
      expect_response(first, {31'd0, reference.enable}, 32'h1);
    endtask

    // ----------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------
    task automatic check_counters(bit expect_flush = 1'b0);
      bit flush_free;
      bit [31:0] value [COUNTERS];
      make_quiet();
      flush_free = !reference.take_flush_possible() && enable_rises == last_enable_rises;
      ring_write(ADDRESS_SNAPSHOT, 0);
      for (int i = 0; i < COUNTERS; i++) ring_read(ADDRESS_COUNTERS + 16'(i), value[i]);
      $display("counters: bytes %0d hits %0d misses %0d flushes %0d matches %0d stalls %0d", value[0], value[1],
               value[2], value[3], value[4], value[5]);
      if (value[COUNT_BYTES] != reference.byte_count)
        fail($sformatf("bytes counter %0d, expected %0d", value[COUNT_BYTES], reference.byte_count));
      if (value[COUNT_HITS] + value[COUNT_MISSES] != value[COUNT_BYTES])
        fail("hits and misses do not add up to the bytes looked up");
      if (value[COUNT_MISSES] < reference.misses_at_least())
        fail($sformatf("misses counter %0d below the %0d first lookups of a key", value[COUNT_MISSES],
                       reference.misses_at_least()));
      if (value[COUNT_MATCHES] != reference.match_count)
        fail($sformatf("matches counter %0d, expected %0d", value[COUNT_MATCHES], reference.match_count));
      if (value[COUNT_STALLS] != stall_count)
        fail($sformatf("stalls counter %0d, expected %0d", value[COUNT_STALLS], stall_count));
      if (flush_free && value[COUNT_FLUSHES] != last_flushes)
        fail($sformatf("flushes counter moved from %0d to %0d", last_flushes, value[COUNT_FLUSHES]));
      if (expect_flush && value[COUNT_FLUSHES] <= last_flushes)
        fail($sformatf("flushes counter stayed at %0d after more sets than ids", value[COUNT_FLUSHES]));
      last_flushes      = value[COUNT_FLUSHES];
      last_enable_rises = enable_rises;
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
      gbps = real'(bytes_after - bytes_before) * 8.0 / (real'(k2 - k1) * 10.0);
      $display("FIGURE hit_gbps %0.3f", gbps);
      $display("window: %0d bytes and %0d misses in %0d ring cycles", bytes_after - bytes_before,
               misses_after - misses_before, k2 - k1);
      if (gbps < 6.8) fail($sformatf("hit throughput %0.3f Gb/s below 6.8", gbps));

      for (int c = 0; c < 4; c++) push_word(c, {$urandom, $urandom}, 3, 1'b0, 1'b1);
      wait_sent();
      check_counters();
      probe_round(5);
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
    endtask

    task automatic run_flush();
      dfa_reference::nfa_image image;
      bit                      history [$];
      bit                      seen [1024];
      int                      window;

      image = counting_image(256'd1 << 10);
      bring_up(image);
      probe_round(0);
      check_counters();

      // De Bruijn order of ten-byte histories (prefer a), so nearly every byte reaches a new set
      foreach (seen[i]) seen[i] = 1'b0;
      for (int i = 0; i < 10; i++) history.push_back(1'b0);
      window = 0;
      seen[0] = 1'b1;
      forever begin
        int next;
        next = ((window << 1) | 1) & 32'h3FF;
        if (seen[next]) next = (window << 1) & 32'h3FF;
        if (seen[next]) break;
        seen[next] = 1'b1;
        window = next;
        history.push_back(next[0]);
      end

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

      first  = search_image('{"ab", "cdd", "z"});
      second = search_image('{"ba", "ddc", "da", "z"});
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
      check_counters();
      probe_round(3);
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
      ring_command             abandoned;
      real                     widths [2];
      real                     offsets [2];
      widths  = '{25.0, 2.5};
      offsets = '{3.1, 6.2};

      image = search_image('{"ab", "bb", "z"});
      bring_up(image);
      probe_round(1);

      foreach (widths[n]) begin
        match_mode           = READY_RANDOM;
        match_random_percent = 80;
        passthrough_percent  = 40;
        push_traffic(8'hFF, 400, "abx", 40, 2);
        core_cycles(300);

        // a read in progress is abandoned without an answer, while payload traffic goes on
        abandoned = post(KIND_READ, ADDRESS_STATUS, 0);
        wait_taken(abandoned);
        ring_reset_pulse(offsets[n], widths[n]);
        if (!abandoned.lost && !abandoned.answered) fail("read in progress at the ring reset not accounted for");
        wait_sent();
        match_mode = READY_ALWAYS;
      end
      check_counters();
      probe_round(6);
    endtask

    task automatic run_errors();
      dfa_reference::nfa_image image;
      ring_command             command;
      ring_command             second;
      bit [15:0]               unmapped [$];
      bit [15:0]               read_only [$];
      bit [15:0]               write_only [$];
      bit [31:0]               value;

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
        if (phase % 2 == 1) check_counters();
      end
      probe_round($urandom_range(7));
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

  endclass

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  test_sequences sequences;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    // Every variable is set here, because gate-level runs start them random
    reference            = new();
    watchdog_ns          = 400000.0;
    outputs_judged       = 1'b0;
    bus_word             = '{0, 0, 0, 0, 0};
    bus_loaded           = 1'b0;
    bus_taken            = 1'b0;
    payload_hold         = 1'b0;
    payload_gap_percent  = 0;
    release_count        = 0;
    stall_count          = 0;
    words_taken          = 0;
    core_edge            = 0;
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
    passthrough_percent  = 0;
    command_total        = 0;
    enable_set_pending   = 0;
    enable_clear_pending = 0;
    engine_busy_known    = 1'b0;
    snapshot_edge        = 0;
    last_flushes         = 0;
    last_enable_rises    = 0;
    enable_rises         = 0;
    bench_running        = 1'b1;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    sequences = new();
    sequences.power_on_reset();
    case (test_name)
      "workload":     sequences.run_workload();
      "miss":         sequences.run_miss();
      "flush":        sequences.run_flush();
      "backpressure": sequences.run_backpressure();
      "reload":       sequences.run_reload();
      "core_reset":   sequences.run_core_reset();
      "ring_reset":   sequences.run_ring_reset();
      "errors":       sequences.run_errors();
      "random":       sequences.run_random();
      default:        fail({"unknown test ", test_name});
    endcase
    sequences.run_end();
  end

endmodule
