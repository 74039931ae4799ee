// ==================================================================
// ring_control.sv
// Core side of the register ring slave
// ==================================================================

module ring_control
  import dfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n_raw,
  input  logic        scan_mode,
  input  logic        scan_en,

  // command crossing
  input  logic        request,
  input  logic        command_read,
  input  logic [15:0] command_address,
  input  logic [31:0] command_data,
  input  logic        core_running,
  output logic        acknowledge,
  output logic        answer_valid,
  output logic        answer_error,
  output logic [31:0] answer_data,

  // engine control
  output logic        enable,
  output logic        bypass,
  output logic        epoch_restart,
  input  logic        engine_idle,
  output logic        table_write,
  output logic [15:0] table_address,
  output logic [31:0] table_data,

  // counter events
  input  logic        count_byte,
  input  logic        count_hit,
  input  logic        count_miss,
  input  logic        count_flush,
  input  logic [1:0]  count_match,
  input  logic        count_stall
);

  // ----------------------------------------------------------------
  // Ring reset and handshake synchronizers
  // ----------------------------------------------------------------
  logic ring_release;
  logic ring_running;
  logic request_sync;
  logic core_running_echo;

  reset_sync u_ring_reset_sync (
    .clk       (clk),
    .rst_n     (ring_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (ring_release)
  );

  // No reset on these, so a core reset cannot hide a request that is
  // still high on the ring side.
  sync_bit u_ring_running_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_release),
    .q     (ring_running)
  );

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  sync_bit u_core_running_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_running_echo)
  );

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------
  logic reset_echoed;
  logic armed;
  logic execute;

  // After a core reset, commands are taken only once the ring side has
  // seen the reset and its end. The ring side drops any request raised
  // before it saw the reset and answers it with error 2, so that request
  // must never be executed here.
  assign execute = armed & ring_running & request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_echoed <= 1'b0;
      armed        <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      if (!core_running_echo) begin
        reset_echoed <= 1'b1;
      end

      if (!ring_running) begin
        armed <= 1'b0;
      end else if (reset_echoed & core_running_echo & ~request_sync) begin
        armed <= 1'b1;
      end

      acknowledge <= ring_running & (execute | (acknowledge & request_sync));
    end
  end

  // ----------------------------------------------------------------
  // Command decode
  // ----------------------------------------------------------------
  // The ring side admits mapped addresses only, so few bits decide
  logic is_table;
  logic write_control;
  logic write_snapshot;
  logic write_table;
  logic enable_rise;
  logic table_refused;
  logic enable_refused;

  assign is_table       = |command_address[15:8];
  assign write_control  = ~command_read & ~is_table & ~command_address[1];
  assign write_snapshot = ~command_read & ~is_table & command_address[1];
  assign write_table    = ~command_read & is_table;

  assign enable_rise    = write_control & command_data[0] & ~enable;
  assign table_refused  = write_table & (enable | ~engine_idle);
  assign enable_refused = enable_rise & ~engine_idle;

  // ----------------------------------------------------------------
  // Control register and table-write strobe
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      bypass        <= 1'b0;
      epoch_restart <= 1'b0;
      table_write   <= 1'b0;
    end else begin
      if (execute & write_control & ~enable_refused) begin
        enable <= command_data[0];
        bypass <= command_data[1];
      end

      epoch_restart <= execute & enable_rise & engine_idle;
      table_write   <= execute & write_table & ~table_refused;
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------
  logic [1:0]          count_step [COUNTERS];
  logic [COUNTERS-1:0] counter_clk;
  logic [31:0]         counter  [COUNTERS];
  logic [31:0]         snapshot [COUNTERS];
  logic                snapshot_clk;
  logic                clear;

  // Two records can be made in one cycle
  assign count_step[COUNT_BYTES]   = {1'b0, count_byte};
  assign count_step[COUNT_HITS]    = {1'b0, count_hit};
  assign count_step[COUNT_MISSES]  = {1'b0, count_miss};
  assign count_step[COUNT_FLUSHES] = {1'b0, count_flush};
  assign count_step[COUNT_MATCHES] = count_match;
  assign count_step[COUNT_STALLS]  = {1'b0, count_stall};

  // A clearing snapshot restarts each counter with this cycle's events
  assign clear = execute & write_snapshot & command_data[0];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((|count_step[index]) | clear | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (counter_clk[index])
    );

    logic [31:0] value;
    logic [31:0] value_next;

    // The sums depend on the count alone, so the late event bits only
    // select one of them and never enter a carry chain
    always_comb begin
      case (count_step[index])
        2'd0:    value_next = value;
        2'd1:    value_next = value + 32'd1;
        default: value_next = value + 32'd2;
      endcase
    end

    always_ff @(posedge counter_clk[index]) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= 32'(count_step[index]);
      end else begin
        value <= value_next;
      end
    end

    assign counter[index] = value;
  end

  // Snapshot copies
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((execute & write_snapshot) | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (snapshot_clk)
  );

  // A reset pulse that ends just before an edge may reach the counters
  // only at the next edge, which would copy their old values, so the
  // copies are cleared by the reset too.
  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot <= '{default: '0};
    end else begin
      snapshot <= counter;
    end
  end

  // ----------------------------------------------------------------
  // Answer and table word
  // ----------------------------------------------------------------
  logic [31:0] read_data;
  logic [31:0] exchange_data;
  logic        exchange_clk;

  always_comb begin
    read_data = {30'd0, command_address[0] ? engine_idle : bypass, enable};
    if (command_address[4]) begin
      case (command_address[2:0])
        3'd0:    read_data = snapshot[0];
        3'd1:    read_data = snapshot[1];
        3'd2:    read_data = snapshot[2];
        3'd3:    read_data = snapshot[3];
        3'd4:    read_data = snapshot[4];
        default: read_data = snapshot[5];
      endcase
    end
  end

  clock_gate u_exchange_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .clk_gated   (exchange_clk)
  );

  // One register carries the read data, the late error code or the
  // table word, and holds it while acknowledge is high.
  always_ff @(posedge exchange_clk) begin
    table_address <= command_address;
    answer_valid  <= command_read | table_refused | enable_refused;
    answer_error  <= ~command_read;
    if (command_read) begin
      exchange_data <= read_data;
    end else if (table_refused) begin
      exchange_data <= ERROR_TABLE_ACTIVE;
    end else if (enable_refused) begin
      exchange_data <= ERROR_ENABLE_ACTIVE;
    end else begin
      exchange_data <= command_data;
    end
  end

  assign answer_data = exchange_data;
  assign table_data  = exchange_data;

endmodule
