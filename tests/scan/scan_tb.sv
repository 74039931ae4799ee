// ==================================================================
// scan_tb.sv
// Shift test through every scan chain
// ==================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD_NS = 10.0;

  // Bits compared at scan_out beyond each chain's length, so that a
  // chain one flop too long or too short fails on the pattern.
  localparam int EXTRA = 200;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         payload_ready;
  wire         match_valid;
  wire  [31:0] match_record;
  wire         ring_out_valid;
  wire  [1:0]  ring_out_kind;
  wire  [3:0]  ring_out_hop;
  wire  [15:0] ring_out_address;
  wire  [31:0] ring_out_data;

  dfa_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .ring_clk         (1'b0),
    .ring_rst_n       (1'b1),
    .payload_valid    (1'b0),
    .payload_ready    (payload_ready),
    .payload_data     (64'd0),
    .payload_context  (3'd0),
    .payload_count    (4'd0),
    .payload_start    (1'b0),
    .payload_end      (1'b0),
    .match_valid      (match_valid),
    .match_ready      (1'b0),
    .match_record     (match_record),
    .ring_in_valid    (1'b0),
    .ring_in_kind     (2'd0),
    .ring_in_hop      (4'd0),
    .ring_in_address  (16'd0),
    .ring_in_data     (32'd0),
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

  `include "chains.svh"

  localparam int CYCLES = LONGEST + EXTRA;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------
  // A shadow of each chain follows the bits driven at scan_in. After
  // every edge each flop must hold its shadow bit and scan_out the last
  // one, so a flop out of place fails as soon as its bits differ.
  logic [LONGEST-1:0] shadow          [CHAINS];
  logic [LONGEST-1:0] filled          [CHAINS];
  logic [LONGEST-1:0] length          [CHAINS];
  bit   [31:0]        random          [CHAINS];
  int                 compared        [CHAINS];
  int                 mismatched      [CHAINS];
  int                 first_bad       [CHAINS];
  int                 misplaced       [CHAINS];
  int                 first_misplaced [CHAINS];

  function automatic int lowest_set(logic [LONGEST-1:0] bits);
    for (int position = 0; position < LONGEST; position++) begin
      if (bits[position] !== 1'b0) begin
        return position;
      end
    end
    return -1;
  endfunction

  initial begin
    automatic int failures = 0;

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shadow[chain]          = '0;
      filled[chain]          = '0;
      length[chain]          = '0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        length[chain][position] = 1'b1;
      end
      random[chain]          = 32'h9e37_79b9 * (chain + 1);
      first_bad[chain]       = -1;
      first_misplaced[chain] = -1;
    end

    #1;
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        random[chain] ^= random[chain] << 13;
        random[chain] ^= random[chain] >> 17;
        random[chain] ^= random[chain] << 5;
        scan_in[chain] = random[chain][0];
      end
      @(posedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shadow[chain] = {shadow[chain][LONGEST-2:0], scan_in[chain]};
        filled[chain] = {filled[chain][LONGEST-2:0], 1'b1} & length[chain];
      end
      // Flops on the falling edge lead each chain, so the state is read,
      // and scan_in driven, a quarter period into the low phase
      @(negedge core_clk);
      #(PERIOD_NS / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int last = CHAIN_LENGTH[chain] - 1;
        automatic logic [LONGEST-1:0] seen = chain_state(chain) ^ state_inverts(chain);
        automatic logic [LONGEST-1:0] wrong = (seen ^ shadow[chain]) & filled[chain];

        if (wrong !== '0) begin
          misplaced[chain]++;
          if (first_misplaced[chain] < 0) begin
            first_misplaced[chain] = lowest_set(wrong);
            $display("chain %0d: flop at position %0d wrong after edge %0d",
                     chain, first_misplaced[chain], t);
          end
        end

        if (filled[chain][last]) begin
          compared[chain]++;
          if (scan_out[chain] !== (shadow[chain][last] ^ CHAIN_INVERTS[chain])) begin
            mismatched[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = t;
              $display("chain %0d: scan_out wrong after edge %0d", chain, t);
            end
          end
        end
      end
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s at scan_out, %0d of %0d bits out right, %0d edges with flops wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true",
               compared[chain] - mismatched[chain], compared[chain], misplaced[chain]);
      if (mismatched[chain] > 0 || misplaced[chain] > 0 || compared[chain] < EXTRA) begin
        failures++;
      end
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains shifted at %0.1f ns", CHAINS, PERIOD_NS);
    end
    $finish;
  end

endmodule
