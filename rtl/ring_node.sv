// ==================================================================
// ring_node.sv
// Ring side of the register ring slave
// ==================================================================

module ring_node
  import dfa_pkg::*;
#(
  parameter int NFA_STATES = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        scan_mode,
  input  logic        scan_en,

  // ring in
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_kind,
  input  logic [3:0]  ring_in_hop,
  input  logic [15:0] ring_in_address,
  input  logic [31:0] ring_in_data,

  // ring out
  output logic        ring_out_valid_reg,
  output logic [1:0]  ring_out_kind,
  output logic [3:0]  ring_out_hop,
  output logic [15:0] ring_out_address,
  output logic [31:0] ring_out_data,

  // command crossing
  output logic        request,
  output logic        command_read,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  output logic        core_running,
  input  logic        acknowledge,
  input  logic        answer_valid,
  input  logic        answer_error,
  input  logic [31:0] answer_data
);

  // ----------------------------------------------------------------
  // Core reset and acknowledge synchronizers
  // ----------------------------------------------------------------
  logic core_release;
  logic acknowledge_sync;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (core_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (core_release)
  );

  // Both synchronizers keep tracking through a ring reset, so the
  // first flit after it already sees the true core state and acknowledge.
  sync_bit u_core_running_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_release),
    .q     (core_running)
  );

  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------
  logic        in_valid;
  logic [1:0]  in_kind;
  logic [3:0]  in_hop;
  logic [15:0] in_address;
  logic [31:0] in_data;

  // falling-edge copies and command state
  logic        reset_copy;
  logic        core_running_copy;
  logic        acknowledge_copy;
  logic        in_valid_copy;
  logic [1:0]  in_kind_copy;
  logic [3:0]  in_hop_copy;
  logic [15:0] in_address_copy;
  logic [31:0] in_data_copy;
  logic        held_copy;
  logic        request_copy;
  logic        pending_copy;
  logic [15:0] command_address_copy;
  logic [31:0] command_data_copy;
  logic        answer_is_error_copy;
  logic        held;
  logic        pending;
  logic        answer_is_error;

  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind    <= ring_in_kind;
    in_hop     <= ring_in_hop;
    in_address <= ring_in_address;
    in_data    <= ring_in_data;
  end

  // ----------------------------------------------------------------
  // Falling-edge copies
  // ----------------------------------------------------------------
  // The registers below read each other only through these copies, so
  // every path with logic runs from the falling edge to the rising one
  // and needs no padding for the clock's hold uncertainty. A copy holds
  // the value of the last rising edge, so the function is unchanged.
  always_ff @(negedge clk) begin
    reset_copy           <= rst_n;
    core_running_copy    <= core_running;
    acknowledge_copy     <= acknowledge_sync;
    in_valid_copy        <= in_valid;
    in_kind_copy         <= in_kind;
    in_hop_copy          <= in_hop;
    in_address_copy      <= in_address;
    in_data_copy         <= in_data;
    held_copy            <= held;
    request_copy         <= request;
    pending_copy         <= pending;
    command_address_copy <= command_address;
    command_data_copy    <= command_data;
    answer_is_error_copy <= answer_is_error;
  end

  // ----------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------
  logic follow_row;
  logic write_mapped;
  logic read_mapped;
  logic mapped;

  assign follow_row = {1'b0, in_address_copy[10:3]} < 9'(NFA_STATES);

  assign write_mapped = (in_address_copy == ADDRESS_CONTROL)
                      | (in_address_copy == ADDRESS_SNAPSHOT)
                      | (in_address_copy[15:8] == ADDRESS_CLASS_MAP[15:8])
                      | (in_address_copy[15:4] == ADDRESS_ACCEPT[15:4])
                      | ((in_address_copy[15:11] == ADDRESS_FOLLOW[15:11]) & follow_row)
                      | (in_address_copy[15:9] == ADDRESS_REACH[15:9]);

  assign read_mapped = (in_address_copy == ADDRESS_CONTROL)
                     | (in_address_copy == ADDRESS_STATUS)
                     | ((in_address_copy[15:3] == ADDRESS_COUNTERS[15:3])
                        & (in_address_copy[2:0] < 3'(COUNTERS)));

  assign mapped = (in_kind_copy == KIND_READ) ? read_mapped : write_mapped;

  // ----------------------------------------------------------------
  // Flit decision
  // ----------------------------------------------------------------
  logic        in_command;
  logic        for_node;
  logic        forward;
  logic        busy;
  logic        take;
  logic        reject;
  logic [31:0] reason;
  logic        abort;
  logic        capture;
  logic        send;
  logic        request_next;
  logic        pending_next;

  assign in_command = in_valid_copy & ((in_kind_copy == KIND_WRITE) | (in_kind_copy == KIND_READ));
  assign for_node   = in_command & (in_hop_copy == 4'd0);
  assign forward    = in_valid_copy & ~for_node;

  // Checks in order: core reset, busy, address
  assign busy   = held_copy | acknowledge_copy;
  assign take   = for_node & core_running_copy & ~busy & mapped;
  assign reject = for_node & ~take;

  always_comb begin
    if (!core_running_copy) begin
      reason = ERROR_CORE_RESET;
    end else if (busy) begin
      reason = ERROR_BUSY;
    end else begin
      reason = ERROR_NO_REGISTER;
    end
  end

  // A command caught by a core reset is answered with error 2, which
  // replaces any answer that has not left yet. The node stays busy until
  // that error has left, so it never lands in a later command's slot.
  assign abort   = held_copy & ~core_running_copy & (request_copy | pending_copy);
  assign capture = held_copy & request_copy & core_running_copy & acknowledge_copy;
  assign send    = ~forward & ~reject & (pending_copy | abort);

  assign request_next = take | (request_copy & ~abort & ~capture);
  assign pending_next = (pending_copy | abort | (capture & answer_valid)) & ~send;

  // ----------------------------------------------------------------
  // Command state
  // ----------------------------------------------------------------
  // The synchronized reset clears the command state directly as well,
  // at the first edge after the fall. Through the copy alone a fall in
  // the low phase lets the node take the command of the flit before it.
  always_ff @(posedge clk) begin
    if (!reset_copy || !rst_n) begin
      held    <= 1'b0;
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      held    <= take | (held_copy & (request_next | pending_next | acknowledge_copy));
      request <= request_next;
      pending <= pending_next;
    end
  end

  // ----------------------------------------------------------------
  // Command registers
  // ----------------------------------------------------------------
  logic command_clk;
  logic exchange_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_gated   (command_clk)
  );

  clock_gate u_exchange_gate (
    .clk         (clk),
    .enable      (take | capture | abort),
    .test_enable (scan_en),
    .clk_gated   (exchange_clk)
  );

  always_ff @(posedge command_clk) begin
    command_read    <= (in_kind_copy == KIND_READ);
    command_address <= in_address_copy;
  end

  // The write data register holds the answer once the core has replied
  always_ff @(posedge exchange_clk) begin
    if (take) begin
      command_data    <= in_data_copy;
      answer_is_error <= 1'b0;
    end else if (abort) begin
      command_data    <= ERROR_CORE_RESET;
      answer_is_error <= 1'b1;
    end else begin
      command_data    <= answer_data;
      answer_is_error <= answer_error;
    end
  end

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_copy) begin
      ring_out_valid_reg <= 1'b0;
    end else begin
      ring_out_valid_reg <= forward | reject | send;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      ring_out_kind    <= in_kind_copy;
      ring_out_hop     <= in_command ? in_hop_copy - 4'd1 : in_hop_copy;
      ring_out_address <= in_address_copy;
      ring_out_data    <= in_data_copy;
    end else if (reject) begin
      ring_out_kind    <= KIND_ERROR;
      ring_out_hop     <= 4'd0;
      ring_out_address <= in_address_copy;
      ring_out_data    <= reason;
    end else begin
      ring_out_kind    <= (abort | answer_is_error_copy) ? KIND_ERROR : KIND_RESPONSE;
      ring_out_hop     <= 4'd0;
      ring_out_address <= command_address_copy;
      ring_out_data    <= abort ? ERROR_CORE_RESET : command_data_copy;
    end
  end

endmodule
