// ==================================================================
// reset_tb.sv
// Control outputs known after reset from an unknown start
// ==================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;

  // Ring flit kinds and registers
  localparam logic [1:0]  KIND_WRITE = 2'd0;
  localparam logic [1:0]  KIND_READ  = 2'd1;
  localparam logic [15:0] CONTROL    = 16'h0000;
  localparam logic [15:0] STATUS     = 16'h0001;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [1:0]  ring_in_kind;
  logic [3:0]  ring_in_hop;
  logic [15:0] ring_in_address;
  logic [31:0] ring_in_data;
  wire         payload_ready;
  wire         match_valid;
  wire  [31:0] match_record;
  wire         ring_out_valid;
  wire  [1:0]  ring_out_kind;
  wire  [3:0]  ring_out_hop;
  wire  [15:0] ring_out_address;
  wire  [31:0] ring_out_data;
  wire  [7:0]  scan_out;

  dfa_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .payload_valid    (1'b0),
    .payload_ready    (payload_ready),
    .payload_data     (64'd0),
    .payload_context  (3'd0),
    .payload_count    (4'd0),
    .payload_start    (1'b0),
    .payload_end      (1'b0),
    .match_valid      (match_valid),
    .match_ready      (1'b1),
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
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // ----------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------
  // Both resets are asserted at time 0, so every output is judged from
  // the first falling edge of its clock on
  int  unknown_core;
  int  unknown_ring;
  int  ready_cycles;
  int  flits_out;
  bit  checking;

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({payload_ready, match_valid})) begin
        unknown_core++;
        if (unknown_core <= 5) begin
          $display("%0.3f ns: payload_ready %b, match_valid %b", $realtime, payload_ready, match_valid);
        end
      end
      if (payload_ready === 1'b1) begin
        ready_cycles++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)
          || (ring_out_valid === 1'b1 && $isunknown({ring_out_kind, ring_out_hop}))) begin
        unknown_ring++;
        if (unknown_ring <= 5) begin
          $display("%0.3f ns: ring_out_valid %b, kind %b, hop %b",
                   $realtime, ring_out_valid, ring_out_kind, ring_out_hop);
        end
      end
      if (ring_out_valid === 1'b1) begin
        flits_out++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------
  task automatic send(input logic [1:0] kind, input logic [3:0] hop,
                      input logic [15:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid   = 1'b1;
    ring_in_kind    = kind;
    ring_in_hop     = hop;
    ring_in_address = address;
    ring_in_data    = data;
    @(negedge ring_clk);
    ring_in_valid   = 1'b0;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  initial begin
    core_rst_n      = 1'b0;
    ring_rst_n      = 1'b0;
    ring_in_valid   = 1'b0;
    ring_in_kind    = '0;
    ring_in_hop     = '0;
    ring_in_address = '0;
    ring_in_data    = '0;
    checking        = 1'b1;

    // Both resets, released apart from any clock edge
    ring_cycles(5);
    #3.3 core_rst_n = 1'b1;
    #2.1 ring_rst_n = 1'b1;
    ring_cycles(10);

    // Enable, read STATUS for a late response, and forward a write
    send(KIND_WRITE, 4'd0, CONTROL, 32'd1);
    ring_cycles(10);
    send(KIND_READ, 4'd0, STATUS, 32'd0);
    ring_cycles(15);
    send(KIND_WRITE, 4'd3, CONTROL, 32'd0);
    ring_cycles(10);
    checking = 1'b0;

    $display("core: %0d unknown samples, payload_ready high for %0d cycles", unknown_core, ready_cycles);
    $display("ring: %0d unknown samples, %0d flits out", unknown_ring, flits_out);

    // The enable must have opened the port and both flits must have
    // left, or the outputs were never seen working
    if (unknown_core > 0 || unknown_ring > 0) begin
      $error("RESET FAIL: control outputs unknown after reset");
    end else if (ready_cycles == 0 || flits_out < 2) begin
      $error("RESET FAIL: the engine did not answer after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
