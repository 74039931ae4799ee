// ==================================================================
// insert.sv
// Set hash, store, bucket table and id allocator
// ==================================================================

module insert
  import dfa_pkg::*;
#(
  parameter int NFA_STATES = 256
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic                        epoch_restart,

  // table-write bus
  input  logic                        table_write,
  input  logic [15:0]                 table_address,
  input  logic [31:0]                 table_data,

  // subset construction
  input  logic                        set_read_valid,
  input  logic [ID_BITS-1:0]          set_read_id,
  output logic [SET_BITS-1:0]         set_read_data,
  input  logic                        next_valid,
  input  logic [SET_BITS-1:0]         next_set,
  input  logic [CONTEXT_BITS-1:0]     next_context,
  input  logic [ID_BITS-1:0]          next_key_id,
  input  logic [CLASS_BITS-1:0]       next_key_class,
  output logic                        insert_done,

  // result and fill to lookup
  output logic                        result_valid,
  input  logic                        result_ready,
  output logic [CONTEXT_BITS-1:0]     result_context,
  output logic [ID_BITS-1:0]          result_id,
  output logic                        result_accept,
  output logic                        fill_valid,
  output logic [ID_BITS-1:0]          fill_id,
  output logic [CLASS_BITS-1:0]       fill_class,
  output logic [ID_BITS-1:0]          fill_next_id,
  output logic                        fill_accept,
  input  logic                        fill_done,

  // epoch flush
  output logic                        flush_request,
  input  logic                        flush_done,
  input  logic [CONTEXTS-1:0]         held_valid,
  input  logic [CONTEXTS*ID_BITS-1:0] held_id,
  output logic                        count_flush,
  output logic                        idle
);

  localparam int SLOTS          = 4;
  localparam int SLOT_BITS      = 31;
  localparam int SIGNATURE_BITS = 22;
  localparam int BUCKETS        = 256;
  localparam int POINTER_LOW    = 124;

  // ----------------------------------------------------------------
  // Table-write decode
  // ----------------------------------------------------------------
  logic                  accept_select;
  logic                  start_select;
  logic                  start_write;
  logic [NFA_STATES-1:0] accept_mask;
  logic [223:0]          start_stage;

  assign accept_select = table_write & (table_address[15:3] == ADDRESS_ACCEPT[15:3]);
  assign start_select  = table_write & (table_address[15:3] == ADDRESS_START_SET[15:3]);
  assign start_write   = start_select & (table_address[2:0] == 3'd7);

  // accept mask, cleared by reset
  for (genvar w = 0; w < NFA_STATES / 32; w++) begin : g_accept
    logic        accept_load;
    logic        accept_clk;
    logic [31:0] accept_word;

    assign accept_load = accept_select & (table_address[2:0] == 3'(w));

    clock_gate u_accept_gate (
      .clk         (clk),
      .enable      (accept_load | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (accept_clk)
    );

    always_ff @(posedge accept_clk) begin
      if (!rst_n) begin
        accept_word <= '0;
      end else begin
        accept_word <= table_data;
      end
    end

    assign accept_mask[32*w +: 32] = accept_word;
  end

  // start set staging, words 0 to 6
  for (genvar w = 0; w < 7; w++) begin : g_stage
    logic        start_load;
    logic        start_clk;
    logic [31:0] start_word;

    assign start_load = start_select & (table_address[2:0] == 3'(w));

    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_load),
      .test_enable (scan_en),
      .clk_gated   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start_word <= table_data;
    end

    assign start_stage[32*w +: 32] = start_word;
  end

  // ----------------------------------------------------------------
  // Fold
  // ----------------------------------------------------------------
  function automatic logic [31:0] fold(input logic [SET_BITS-1:0] set);
    logic [31:0] hash;
    logic [63:0] doubled;
    hash = '0;
    for (int k = 0; k < 8; k++) begin
      doubled = {set[32*k +: 32], set[32*k +: 32]} << (3 * k);
      hash    = hash ^ doubled[63:32];
    end
    return hash;
  endfunction

  logic [31:0]               hash;
  logic                      fold_clk;
  logic [NFA_STATES-1:0]     set_q;
  logic [7:0]                bucket_q;
  logic [SIGNATURE_BITS-1:0] signature_q;
  logic [CONTEXT_BITS-1:0]   context_q;
  logic [ID_BITS-1:0]        key_id_q;
  logic [CLASS_BITS-1:0]     key_class_q;

  assign hash = fold(next_set);

  clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .clk_gated   (fold_clk)
  );

  // T copy and hash
  always_ff @(posedge fold_clk) begin
    set_q       <= next_set[NFA_STATES-1:0];
    bucket_q    <= hash[7:0];
    signature_q <= hash[29:8];
    context_q   <= next_context;
    key_id_q    <= next_key_id;
    key_class_q <= next_key_class;
  end

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------
  logic             stage_bucket_q;
  logic             stage_compare_q;
  logic             stage_decide_q;
  logic             finish_q;
  logic             result_valid_q;
  logic             fill_valid_q;
  logic             insert_done_q;
  logic             flush_request_q;
  logic             count_flush_q;
  logic             available;
  logic             settled;
  logic             go;
  logic             done;
  logic             flush_finish;
  logic             clear_buckets;
  logic [ID_BITS:0] allocator_q;

  assign go            = stage_decide_q & available;
  assign done          = finish_q & (~result_valid_q | result_ready) & (~fill_valid_q | fill_done) & settled;
  assign flush_finish  = flush_request_q & flush_done;
  assign clear_buckets = epoch_restart | flush_finish;

  // The flush request rises with insert_done, so the subset unit never
  // starts a miss that would need an id of the spent epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_bucket_q  <= 1'b0;
      stage_compare_q <= 1'b0;
      stage_decide_q  <= 1'b0;
      finish_q        <= 1'b0;
      result_valid_q  <= 1'b0;
      fill_valid_q    <= 1'b0;
      insert_done_q   <= 1'b0;
      flush_request_q <= 1'b0;
      count_flush_q   <= 1'b0;
    end else begin
      stage_bucket_q  <= next_valid;
      stage_compare_q <= stage_bucket_q;
      stage_decide_q  <= stage_compare_q | (stage_decide_q & ~available);
      finish_q        <= go | (finish_q & ~done);
      result_valid_q  <= go | (result_valid_q & ~result_ready);
      fill_valid_q    <= go | (fill_valid_q & ~fill_done);
      insert_done_q   <= done;
      flush_request_q <= (done & allocator_q[ID_BITS]) | (flush_request_q & ~flush_done);
      count_flush_q   <= flush_finish;
    end
  end

  // ----------------------------------------------------------------
  // Bucket read and signature compare
  // ----------------------------------------------------------------
  logic [127:0]         bucket_data;
  logic [SLOTS-1:0]     bucket_valid_q [BUCKETS];
  logic [SLOTS-1:0]     slot_valid;
  logic [SLOTS-1:0]     signature_match;
  logic                 candidate;
  logic [ID_BITS-1:0]   candidate_id;
  logic                 bucket_clk;
  logic                 candidate_q;
  logic [ID_BITS-1:0]   candidate_id_q;
  logic [SLOTS-1:0]     slot_valid_q;
  logic [SLOT_BITS-1:0] slot_q [SLOTS];
  logic [1:0]           pointer_q;
  logic                 accept_q;

  assign slot_valid = bucket_valid_q[bucket_q];

  // at most one valid slot holds a signature
  always_comb begin
    candidate_id = '0;
    for (int s = 0; s < SLOTS; s++) begin
      signature_match[s] = slot_valid[s] & (bucket_data[SLOT_BITS*s +: SIGNATURE_BITS] == signature_q);
      if (signature_match[s]) begin
        candidate_id = candidate_id | bucket_data[SLOT_BITS*s+SIGNATURE_BITS +: ID_BITS];
      end
    end
  end

  assign candidate = stage_bucket_q & |signature_match;

  clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (stage_bucket_q),
    .test_enable (scan_en),
    .clk_gated   (bucket_clk)
  );

  // Slots of a bucket fill from slot 0 and are only cleared together, so
  // an empty bucket has never been written this epoch and its pointer
  // bits are stale. Those and the invalid slots are taken as zero.
  always_ff @(posedge bucket_clk) begin
    candidate_q    <= |signature_match;
    candidate_id_q <= candidate_id;
    slot_valid_q   <= slot_valid;
    pointer_q      <= (|slot_valid) ? bucket_data[POINTER_LOW +: 2] : 2'd0;
    accept_q       <= |(set_q & accept_mask);
    for (int s = 0; s < SLOTS; s++) begin
      slot_q[s] <= slot_valid[s] ? bucket_data[SLOT_BITS*s +: SLOT_BITS] : '0;
    end
  end

  // ----------------------------------------------------------------
  // Full compare
  // ----------------------------------------------------------------
  logic equal_q;

  always_ff @(posedge clk) begin
    if (stage_compare_q) begin
      equal_q <= candidate_q & (set_read_data[NFA_STATES-1:0] == set_q);
    end
  end

  // ----------------------------------------------------------------
  // Allocate or hit
  // ----------------------------------------------------------------
  logic               allocate;
  logic               bucket_write;
  logic [ID_BITS-1:0] new_id;
  logic [1:0]         chosen_slot;
  logic [1:0]         next_pointer;
  logic [127:0]       bucket_word;
  logic [ID_BITS-1:0] result_id_q;

  assign allocate     = go & ~equal_q;
  assign bucket_write = allocate & ~candidate_q;
  assign new_id       = equal_q ? candidate_id_q : allocator_q[ID_BITS-1:0];

  // free slot first, else the replacement pointer
  always_comb begin
    chosen_slot = pointer_q;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid_q[s]) begin
        chosen_slot = 2'(s);
      end
    end
    next_pointer = (&slot_valid_q) ? pointer_q + 2'd1 : pointer_q;
  end

  always_comb begin
    bucket_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (chosen_slot == 2'(s)) begin
        bucket_word[SLOT_BITS*s +: SLOT_BITS] = {allocator_q[ID_BITS-1:0], signature_q};
      end else begin
        bucket_word[SLOT_BITS*s +: SLOT_BITS] = slot_q[s];
      end
    end
    bucket_word[POINTER_LOW +: 2] = next_pointer;
  end

  always_ff @(posedge clk) begin
    if (go) begin
      result_id_q <= new_id;
    end
  end

  // ----------------------------------------------------------------
  // Bucket table and valid flops
  // ----------------------------------------------------------------
  logic valid_clk;

  sram_256x128 u_bucket (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (next_valid | bucket_write),
    .write      (bucket_write),
    .address    (next_valid ? hash[7:0] : bucket_q),
    .write_data (bucket_word),
    .read_data  (bucket_data)
  );

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (~rst_n | clear_buckets | bucket_write),
    .test_enable (scan_en),
    .clk_gated   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n || clear_buckets) begin
      for (int i = 0; i < BUCKETS; i++) begin
        bucket_valid_q[i] <= '0;
      end
    end else if (bucket_write) begin
      bucket_valid_q[bucket_q][chosen_slot] <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Store
  // ----------------------------------------------------------------
  logic [7:0]          store_address;
  logic [1:0]          store_enable;
  logic [1:0]          store_write;
  logic [SET_BITS-1:0] store_write_data;
  logic [SET_BITS-1:0] store_data [2];
  logic                store_bank_q;

  // the candidate goes last, nearest the macro pins
  always_comb begin
    if (candidate) begin
      store_address = candidate_id[7:0];
    end else if (allocate) begin
      store_address = allocator_q[7:0];
    end else if (set_read_valid) begin
      store_address = set_read_id[7:0];
    end else begin
      store_address = 8'd0;
    end
  end

  assign store_enable[0] = (set_read_valid & ~set_read_id[8])
                         | (candidate & ~candidate_id[8])
                         | (allocate & ~allocator_q[8])
                         | start_write;
  assign store_enable[1] = (set_read_valid & set_read_id[8])
                         | (candidate & candidate_id[8])
                         | (allocate & allocator_q[8]);
  assign store_write[0]  = (allocate & ~allocator_q[8]) | start_write;
  assign store_write[1]  = allocate & allocator_q[8];

  always_comb begin
    store_write_data                 = '0;
    store_write_data[NFA_STATES-1:0] = set_q;
    if (start_write) begin
      store_write_data = {table_data, start_stage};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_store
    sram_256x256 u_store (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (store_enable[b]),
      .write      (store_write[b]),
      .address    (store_address),
      .write_data (store_write_data),
      .read_data  (store_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (candidate) begin
      store_bank_q <= candidate_id[8];
    end else if (set_read_valid) begin
      store_bank_q <= set_read_id[8];
    end
  end

  assign set_read_data = store_bank_q ? store_data[1] : store_data[0];

  // ----------------------------------------------------------------
  // Allocator and held ids
  // ----------------------------------------------------------------
  logic [CONTEXTS-1:0] held_valid_q;
  logic [ID_BITS-1:0]  held_id_q [CONTEXTS];
  logic                held_clk;
  logic                held_match;

  always_comb begin
    held_match = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      held_match = held_match | (held_valid_q[c] & (held_id_q[c] == allocator_q[ID_BITS-1:0]));
    end
  end

  // top bit set once the epoch has no id left
  assign available = ~allocator_q[ID_BITS] & ~held_match;
  assign settled   = allocator_q[ID_BITS] | ~held_match;

  // skip held ids one per cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear_buckets) begin
      allocator_q <= (ID_BITS + 1)'(1);
    end else if (allocate || (held_match && !allocator_q[ID_BITS])) begin
      allocator_q <= allocator_q + (ID_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || epoch_restart) begin
      held_valid_q <= '0;
    end else if (flush_finish) begin
      held_valid_q <= held_valid;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (flush_finish),
    .test_enable (scan_en),
    .clk_gated   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      held_id_q[c] <= held_id[ID_BITS*c +: ID_BITS];
    end
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------
  assign insert_done    = insert_done_q;
  assign result_valid   = result_valid_q;
  assign result_context = context_q;
  assign result_id      = result_id_q;
  assign result_accept  = accept_q;
  assign fill_valid     = fill_valid_q;
  assign fill_id        = key_id_q;
  assign fill_class     = key_class_q;
  assign fill_next_id   = result_id_q;
  assign fill_accept    = accept_q;
  assign flush_request  = flush_request_q;
  assign count_flush    = count_flush_q;
  assign idle           = ~(stage_bucket_q | stage_compare_q | stage_decide_q | finish_q | flush_request_q);

endmodule
