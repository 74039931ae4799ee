// ==================================================================
// subset.sv
// Miss queue, follow walk and next set
// ==================================================================

module subset
  import dfa_pkg::*;
#(
  parameter int NFA_STATES = 256
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,

  // table-write bus
  input  logic                    table_write,
  input  logic [15:0]             table_address,
  input  logic [31:0]             table_data,

  // misses from lookup
  input  logic                    miss_valid,
  input  logic [CONTEXT_BITS-1:0] miss_context,
  input  logic [ID_BITS-1:0]      miss_id,
  input  logic [CLASS_BITS-1:0]   miss_class,
  input  logic                    flush_request,

  // set hash and insert
  output logic                    set_read_valid,
  output logic [ID_BITS-1:0]      set_read_id,
  input  logic [SET_BITS-1:0]     set_read_data,
  output logic                    next_valid,
  output logic [SET_BITS-1:0]     next_set,
  output logic [CONTEXT_BITS-1:0] next_context,
  output logic [ID_BITS-1:0]      next_key_id,
  output logic [CLASS_BITS-1:0]   next_key_class,
  input  logic                    insert_done,
  output logic                    idle
);

  localparam int BANKS      = 4;
  localparam int ROWS       = NFA_STATES / BANKS;
  localparam int GROUPS     = ROWS / 8;
  localparam int ENTRY_BITS = CONTEXT_BITS + ID_BITS + CLASS_BITS;

  // ----------------------------------------------------------------
  // Table-write decode
  // ----------------------------------------------------------------
  logic             follow_select;
  logic             reach_select;
  logic             row_end;
  logic             reach_write;
  logic [BANKS-1:0] follow_write;
  logic [223:0]     follow_stage;
  logic [223:0]     reach_stage;

  assign follow_select = table_write & (table_address[15:11] == ADDRESS_FOLLOW[15:11]);
  assign reach_select  = table_write & (table_address[15:9] == ADDRESS_REACH[15:9]);
  assign row_end       = (table_address[2:0] == 3'd7);
  assign reach_write   = reach_select & row_end;

  // row s goes to bank s mod 4
  for (genvar b = 0; b < BANKS; b++) begin : g_follow_write
    assign follow_write[b] = follow_select & row_end & (table_address[4:3] == 2'(b));
  end

  // row staging, words 0 to 6
  for (genvar w = 0; w < 7; w++) begin : g_stage
    logic        follow_load;
    logic        reach_load;
    logic        follow_stage_clk;
    logic        reach_stage_clk;
    logic [31:0] follow_word;
    logic [31:0] reach_word;

    assign follow_load = follow_select & (table_address[2:0] == 3'(w));
    assign reach_load  = reach_select & (table_address[2:0] == 3'(w));

    clock_gate u_follow_gate (
      .clk         (clk),
      .enable      (follow_load),
      .test_enable (scan_en),
      .clk_gated   (follow_stage_clk)
    );

    clock_gate u_reach_gate (
      .clk         (clk),
      .enable      (reach_load),
      .test_enable (scan_en),
      .clk_gated   (reach_stage_clk)
    );

    always_ff @(posedge follow_stage_clk) begin
      follow_word <= table_data;
    end

    always_ff @(posedge reach_stage_clk) begin
      reach_word <= table_data;
    end

    assign follow_stage[32*w +: 32] = follow_word;
    assign reach_stage[32*w +: 32]  = reach_word;
  end

  // ----------------------------------------------------------------
  // Miss queue
  // ----------------------------------------------------------------
  logic [ENTRY_BITS-1:0] queue_entry [CONTEXTS];
  logic [2:0]            head_q;
  logic [2:0]            tail_q;
  logic [3:0]            count_q;
  logic                  busy_q;
  logic                  start;

  for (genvar e = 0; e < CONTEXTS; e++) begin : g_queue
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (miss_valid & (tail_q == 3'(e))),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {miss_context, miss_id, miss_class};
    end

    assign queue_entry[e] = entry;
  end

  // Starting on the cycle of insert_done saves one cycle per miss. The
  // flush request rises on that same edge, so it still blocks the start.
  assign start = (count_q != 4'd0) & (~busy_q | insert_done) & ~flush_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (miss_valid) begin
        tail_q <= tail_q + 3'd1;
      end
      if (start) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + 4'(miss_valid) - 4'(start);
    end
  end

  // ----------------------------------------------------------------
  // Current miss
  // ----------------------------------------------------------------
  logic                    current_clk;
  logic [CONTEXT_BITS-1:0] current_context;
  logic [ID_BITS-1:0]      current_id;
  logic [CLASS_BITS-1:0]   current_class;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_gated   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    {current_context, current_id, current_class} <= queue_entry[head_q];
  end

  // ----------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------
  logic             read_q;
  logic             load_q;
  logic             walk_q;
  logic             next_valid_q;
  logic [BANKS-1:0] bank_read_q;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] found;
  logic             last;

  assign bank_read = {BANKS{walk_q}} & found;
  assign last      = walk_q & ~|found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      read_q       <= 1'b0;
      load_q       <= 1'b0;
      walk_q       <= 1'b0;
      next_valid_q <= 1'b0;
      bank_read_q  <= '0;
    end else begin
      busy_q       <= start | (busy_q & ~insert_done);
      read_q       <= start;
      load_q       <= read_q;
      walk_q       <= load_q | (walk_q & ~last);
      next_valid_q <= last;
      bank_read_q  <= bank_read;
    end
  end

  // ----------------------------------------------------------------
  // Walk
  // ----------------------------------------------------------------
  logic                  walk_clk;
  logic                  reach_row_clk;
  logic [ROWS-1:0]       remaining_q [BANKS];
  logic [ROWS-1:0]       left        [BANKS];
  logic [5:0]            pick_index  [BANKS];
  logic [SET_BITS-1:0]   follow_data [BANKS];
  logic [SET_BITS-1:0]   reach_data;
  logic [NFA_STATES-1:0] reach_q;
  logic [NFA_STATES-1:0] rows;
  logic [NFA_STATES-1:0] accumulator_q;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (load_q | walk_q),
    .test_enable (scan_en),
    .clk_gated   (walk_clk)
  );

  clock_gate u_reach_row_gate (
    .clk         (clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .clk_gated   (reach_row_clk)
  );

  // per-bank pick and clear
  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    subset_pick #(
      .GROUPS    (GROUPS)
    ) u_pick (
      .remaining (remaining_q[b]),
      .found     (found[b]),
      .index     (pick_index[b]),
      .left      (left[b])
    );
  end

  // S from the store, state 4j + b in bank b row j
  always_ff @(posedge walk_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < ROWS; j++) begin
        remaining_q[b][j] <= load_q ? set_read_data[BANKS*j+b] : left[b][j];
      end
    end
  end

  always_ff @(posedge reach_row_clk) begin
    reach_q <= reach_data[NFA_STATES-1:0];
  end

  // rows read last cycle
  always_comb begin
    rows = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_read_q[b]) begin
        rows = rows | follow_data[b][NFA_STATES-1:0];
      end
    end
  end

  // accumulator, holds T after the last cycle
  always_ff @(posedge walk_clk) begin
    if (load_q) begin
      accumulator_q <= '0;
    end else if (last) begin
      accumulator_q <= (accumulator_q | rows) & reach_q;
    end else begin
      accumulator_q <= accumulator_q | rows;
    end
  end

  // ----------------------------------------------------------------
  // Follow banks and reach
  // ----------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_follow
    sram_64x256 u_follow (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (bank_read[b] | follow_write[b]),
      .write      (follow_write[b]),
      .address    (follow_write[b] ? table_address[10:5] : pick_index[b]),
      .write_data ({table_data, follow_stage}),
      .read_data  (follow_data[b])
    );
  end

  sram_64x256 u_reach (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (read_q | reach_write),
    .write      (reach_write),
    .address    (reach_write ? table_address[8:3] : current_class),
    .write_data ({table_data, reach_stage}),
    .read_data  (reach_data)
  );

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------
  always_comb begin
    next_set                 = '0;
    next_set[NFA_STATES-1:0] = accumulator_q;
  end

  assign set_read_valid = read_q;
  assign set_read_id    = current_id;
  assign next_valid     = next_valid_q;
  assign next_context   = current_context;
  assign next_key_id    = current_id;
  assign next_key_class = current_class;
  assign idle           = (count_q == 4'd0) & ~busy_q;

endmodule
