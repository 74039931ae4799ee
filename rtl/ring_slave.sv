// ==================================================================
// ring_slave.sv
// Register ring slave, ring side and core side
// ==================================================================

module ring_slave
  import dfa_pkg::*;
#(
  parameter int NFA_STATES = 256
) (
  // clocks and resets
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_n_raw,
  input  logic        core_clk,
  input  logic        core_rst_n,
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
  // Command crossing
  // ----------------------------------------------------------------
  logic        request;
  logic        command_read;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        core_running;
  logic        acknowledge;
  logic        answer_valid;
  logic        answer_error;
  logic [31:0] answer_data;

  // ----------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------
  ring_node #(
    .NFA_STATES         (NFA_STATES)
  ) u_node (
    .clk                (ring_clk),
    .rst_n              (ring_rst_n),
    .core_rst_n_raw     (core_rst_n_raw),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_kind       (ring_in_kind),
    .ring_in_hop        (ring_in_hop),
    .ring_in_address    (ring_in_address),
    .ring_in_data       (ring_in_data),
    .ring_out_valid_reg (ring_out_valid_reg),
    .ring_out_kind      (ring_out_kind),
    .ring_out_hop       (ring_out_hop),
    .ring_out_address   (ring_out_address),
    .ring_out_data      (ring_out_data),
    .request            (request),
    .command_read       (command_read),
    .command_address    (command_address),
    .command_data       (command_data),
    .core_running       (core_running),
    .acknowledge        (acknowledge),
    .answer_valid       (answer_valid),
    .answer_error       (answer_error),
    .answer_data        (answer_data)
  );

  // ----------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------
  ring_control u_control (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n_raw     (ring_rst_n_raw),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .request            (request),
    .command_read       (command_read),
    .command_address    (command_address),
    .command_data       (command_data),
    .core_running       (core_running),
    .acknowledge        (acknowledge),
    .answer_valid       (answer_valid),
    .answer_error       (answer_error),
    .answer_data        (answer_data),
    .enable             (enable),
    .bypass             (bypass),
    .epoch_restart      (epoch_restart),
    .engine_idle        (engine_idle),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .count_byte         (count_byte),
    .count_hit          (count_hit),
    .count_miss         (count_miss),
    .count_flush        (count_flush),
    .count_match        (count_match),
    .count_stall        (count_stall)
  );

endmodule
