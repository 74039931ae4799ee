// ==================================================================
// lookup.sv
// Transition cache lookup pipeline and context state
// ==================================================================

module lookup
  import dfa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic                        epoch_restart,
  input  logic                        bypass,

  // unpacker
  input  logic [CONTEXTS-1:0]         byte_available,
  output logic                        pop_valid,
  output logic [CONTEXT_BITS-1:0]     pop_context,
  input  logic [7:0]                  head_byte,
  input  logic                        head_start,
  input  logic                        head_end,
  output logic [7:0]                  map_byte,
  input  logic [CLASS_BITS-1:0]       map_class,

  // miss request
  output logic                        miss_valid,
  output logic [CONTEXT_BITS-1:0]     miss_context,
  output logic [ID_BITS-1:0]          miss_id,
  output logic [CLASS_BITS-1:0]       miss_class,

  // miss result
  input  logic                        result_valid,
  output logic                        result_ready,
  input  logic [CONTEXT_BITS-1:0]     result_context,
  input  logic [ID_BITS-1:0]          result_id,
  input  logic                        result_accept,

  // cache fill
  input  logic                        fill_valid,
  input  logic [ID_BITS-1:0]          fill_id,
  input  logic [CLASS_BITS-1:0]       fill_class,
  input  logic [ID_BITS-1:0]          fill_next_id,
  input  logic                        fill_accept,
  output logic                        fill_done,

  // epoch flush
  input  logic                        flush_request,
  output logic                        flush_done,
  output logic [CONTEXTS-1:0]         held_valid,
  output logic [CONTEXTS*ID_BITS-1:0] held_id,

  // match records
  output logic                        hit_record_valid,
  output logic [RECORD_BITS-1:0]      hit_record,
  output logic                        miss_record_valid,
  output logic [RECORD_BITS-1:0]      miss_record,
  input  logic [3:0]                  match_free,

  // counter events
  output logic                        count_byte,
  output logic                        count_hit,
  output logic                        count_miss,

  output logic                        idle
);

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------
  logic [CONTEXTS-1:0]      context_active;
  logic [CONTEXTS-1:0]      context_parked;
  logic [CONTEXTS-1:0]      context_parked_end;
  logic [ID_BITS-1:0]       context_id [CONTEXTS];
  logic [OFFSET_BITS-1:0]   context_offset [CONTEXTS];

  logic                     l1_valid;
  logic [CONTEXTS-1:0]      l1_pick;
  logic [CONTEXT_BITS-1:0]  l1_context;
  logic [7:0]               l1_byte;
  logic                     l1_start;
  logic                     l1_end;

  logic                     l2_valid;
  logic [CONTEXTS-1:0]      l2_pick;
  logic [CONTEXT_BITS-1:0]  l2_context;
  logic [KEY_BITS-1:0]      l2_key;
  logic [8:0]               l2_set;
  logic [OFFSET_BITS-1:0]   l2_last_offset;
  logic                     l2_start;
  logic                     l2_end;

  logic                     l3_valid;
  logic [CONTEXTS-1:0]      l3_pick;
  logic [CONTEXT_BITS-1:0]  l3_context;
  logic [KEY_BITS-1:0]      l3_key;
  logic [OFFSET_BITS-1:0]   l3_offset;
  logic                     l3_end;
  logic                     l3_hit;
  logic [ID_BITS-1:0]       l3_next_id;
  logic                     l3_accept;

  logic                     fill_read;
  logic                     fill_modify;
  logic                     fill_write;
  logic                     fill_store;
  logic                     fill_busy;
  logic                     fill_start;
  logic [KEY_BITS-1:0]      fill_key;
  logic [8:0]               fill_set;
  logic                     fill_way;
  logic                     fill_way_next;
  logic [63:0]              fill_word;

  logic [1023:0]            cache_valid;
  logic                     flush_answered;
  logic [2:0]               in_flight;
  logic                     pipeline_empty;
  logic                     result_take;

  assign in_flight      = {2'b00, l1_valid} + {2'b00, l2_valid} + {2'b00, l3_valid};
  assign pipeline_empty = ~l1_valid & ~l2_valid & ~l3_valid;

  // ----------------------------------------------------------------
  // L0 arbiter
  // ----------------------------------------------------------------
  logic                issue_allowed;
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] above_last;
  logic [CONTEXTS-1:0] upper;
  logic [CONTEXTS-1:0] candidates;
  logic [CONTEXTS-1:0] grant;
  logic [CONTEXTS-1:0] grant_upper;

  // One FIFO entry per lookup in L1 to L3, one for this lookup and
  // one kept for a miss result
  assign issue_allowed = ~flush_request
                       & ~fill_start
                       & ~fill_modify
                       & (match_free >= {1'b0, in_flight} + 4'd2);

  assign eligible   = byte_available & ~context_parked & ~(l1_pick | l2_pick | l3_pick) & {CONTEXTS{issue_allowed}};
  assign upper      = eligible & above_last;
  assign candidates = (|upper) ? upper : eligible;
  assign grant      = candidates & (~candidates + CONTEXTS'(1));

  always_comb begin
    pop_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (grant[c]) begin
        pop_context = pop_context | CONTEXT_BITS'(c);
      end
    end
  end

  assign grant_upper[0] = 1'b0;

  for (genvar c = 1; c < CONTEXTS; c++) begin : g_upper
    assign grant_upper[c] = |grant[c-1:0];
  end

  assign pop_valid = |eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (pop_valid) begin
      above_last <= grant_upper;
    end
  end

  // ----------------------------------------------------------------
  // L1 register
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_pick  <= '0;
    end else begin
      l1_valid <= pop_valid;
      l1_pick  <= grant;
    end
  end

  always_ff @(posedge clk) begin
    l1_context <= pop_context;
    l1_byte    <= head_byte;
    l1_start   <= head_start;
    l1_end     <= head_end;
  end

  // ----------------------------------------------------------------
  // L1 class, key and set
  // ----------------------------------------------------------------
  logic [ID_BITS-1:0]     key_id;
  logic [8:0]             l1_set;

  assign map_byte   = l1_byte;
  assign key_id     = l1_start ? '0 : context_id[l1_context];
  assign l1_set     = key_id ^ {map_class[2:0], map_class};

  // ----------------------------------------------------------------
  // Cache banks
  // ----------------------------------------------------------------
  logic        fill_slot;
  logic [7:0]  bank_address;
  logic        bank_select;
  logic        bank_access;
  logic [63:0] bank_read [2];

  // The fill reads and writes in L1 slots that the arbiter left free.
  // Under bypass its write cycle still takes the slot but stores nothing.
  assign fill_slot    = fill_read | fill_write;
  assign fill_store   = fill_write & ~bypass;
  assign bank_address = fill_slot ? fill_set[7:0] : l1_set[7:0];
  assign bank_select  = fill_slot ? fill_set[8] : l1_set[8];
  assign bank_access  = fill_slot | l1_valid;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (bank_access & (bank_select == 1'(b))),
      .write      (fill_store),
      .address    (bank_address),
      .write_data (fill_word),
      .read_data  (bank_read[b])
    );
  end

  // ----------------------------------------------------------------
  // L2 register
  // ----------------------------------------------------------------
  logic l2_clock;

  clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .clk_gated   (l2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_pick  <= '0;
    end else begin
      l2_valid <= l1_valid;
      l2_pick  <= l1_pick;
    end
  end

  always_ff @(posedge l2_clock) begin
    l2_context     <= l1_context;
    l2_key         <= {key_id, map_class};
    l2_set         <= l1_set;
    l2_last_offset <= context_offset[l1_context];
    l2_start       <= l1_start;
    l2_end         <= l1_end;
  end

  // ----------------------------------------------------------------
  // L2 compare and byte offset
  // ----------------------------------------------------------------
  logic [8:0]             read_set;
  logic [63:0]            read_word;
  logic [KEY_BITS-1:0]    compare_key;
  logic [1:0]             way_valid;
  logic [1:0]             way_match;
  logic                   lookup_hit;
  logic [ID_BITS-1:0]     lookup_next_id;
  logic                   lookup_accept;
  logic [OFFSET_BITS-1:0] byte_offset;

  // The valid flops are read here rather than in L1, to keep them off
  // the class map path. No fill or flush changes them in between.
  assign read_set    = fill_modify ? fill_set : l2_set;
  assign read_word   = read_set[8] ? bank_read[1] : bank_read[0];
  assign compare_key = fill_modify ? fill_key : l2_key;
  assign way_valid   = {cache_valid[{read_set, 1'b1}], cache_valid[{read_set, 1'b0}]};

  assign way_match[0] = way_valid[0] & (read_word[14:0] == compare_key);
  assign way_match[1] = way_valid[1] & (read_word[39:25] == compare_key);

  assign lookup_hit     = |way_match;
  assign lookup_next_id = way_match[0] ? read_word[23:15] : read_word[48:40];
  assign lookup_accept  = way_match[0] ? read_word[24] : read_word[49];

  assign byte_offset = l2_start ? '0 : l2_last_offset + 1'b1;

  // ----------------------------------------------------------------
  // L3 register
  // ----------------------------------------------------------------
  logic l3_clock;

  clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .clk_gated   (l3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
      l3_pick  <= '0;
    end else begin
      l3_valid <= l2_valid;
      l3_pick  <= l2_pick;
    end
  end

  always_ff @(posedge l3_clock) begin
    l3_context <= l2_context;
    l3_key     <= l2_key;
    l3_offset  <= byte_offset;
    l3_end     <= l2_end;
    l3_hit     <= lookup_hit;
    l3_next_id <= lookup_next_id;
    l3_accept  <= lookup_accept;
  end

  // ----------------------------------------------------------------
  // L3 retire
  // ----------------------------------------------------------------
  assign hit_record_valid = l3_valid & l3_hit & l3_accept;
  assign hit_record       = {l3_context, l3_offset};

  assign miss_valid   = l3_valid & ~l3_hit;
  assign miss_context = l3_context;
  assign miss_id      = l3_key[KEY_BITS-1:CLASS_BITS];
  assign miss_class   = l3_key[CLASS_BITS-1:0];

  assign count_byte = l3_valid;
  assign count_hit  = l3_valid & l3_hit;
  assign count_miss = l3_valid & ~l3_hit;

  // ----------------------------------------------------------------
  // Miss result
  // ----------------------------------------------------------------
  logic [OFFSET_BITS-1:0] result_offset;

  // An accepting result also leaves one entry for every lookup in
  // flight, so that it can never take an entry an L3 record needs.
  assign result_ready       = ~result_accept | (match_free > {1'b0, in_flight});
  assign result_take        = result_valid & result_ready;
  assign result_offset      = context_offset[result_context];

  assign miss_record_valid = result_take & result_accept;
  assign miss_record       = {result_context, result_offset};

  // ----------------------------------------------------------------
  // Context state
  // ----------------------------------------------------------------
  // The offset register holds the offset of the context's last byte,
  // so a miss result writes no offset and L2 adds one
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic                   retire_here;
    logic                   result_here;
    logic                   id_clock;
    logic                   offset_clock;
    logic [ID_BITS-1:0]     state_id;
    logic [OFFSET_BITS-1:0] state_offset;

    // A parked context has no lookup in flight, so the two never meet
    assign retire_here = l3_valid & (l3_context == c);
    assign result_here = result_take & (result_context == c);

    clock_gate u_id_gate (
      .clk         (clk),
      .enable      (retire_here | result_here),
      .test_enable (scan_en),
      .clk_gated   (id_clock)
    );

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (retire_here),
      .test_enable (scan_en),
      .clk_gated   (offset_clock)
    );

    always_ff @(posedge id_clock) begin
      if (result_here) begin
        state_id <= result_id;
      end else if (l3_hit) begin
        state_id <= l3_next_id;
      end else begin
        state_id <= l3_key[KEY_BITS-1:CLASS_BITS];
      end
    end

    always_ff @(posedge offset_clock) begin
      state_offset <= l3_offset;
    end

    assign context_id[c]     = state_id;
    assign context_offset[c] = state_offset;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_active[c] <= 1'b0;
        context_parked[c] <= 1'b0;
      end else if (epoch_restart) begin
        context_active[c] <= 1'b0;
      end else if (result_here) begin
        context_active[c] <= ~context_parked_end[c];
        context_parked[c] <= 1'b0;
      end else if (retire_here) begin
        context_active[c] <= ~(l3_hit & l3_end);
        context_parked[c] <= ~l3_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (retire_here & ~l3_hit) begin
        context_parked_end[c] <= l3_end;
      end
    end

    assign held_id[c*ID_BITS +: ID_BITS] = context_id[c];
  end

  assign held_valid = context_active;

  // ----------------------------------------------------------------
  // Fill read-modify-write
  // ----------------------------------------------------------------
  logic [24:0] fill_entry;
  logic        replace;
  logic [24:0] field_0;
  logic [24:0] field_1;
  logic        victim_next;
  logic        fill_clock;

  assign fill_busy  = fill_read | fill_modify | fill_write;
  assign fill_start = fill_valid & ~fill_busy;
  assign fill_done  = fill_write;
  assign fill_key   = {fill_id, fill_class};
  assign fill_entry = {fill_accept, fill_next_id, fill_key};

  // The fill inputs are held until fill_done, so the set is kept
  // only to take the hash off the valid flop read
  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_set <= fill_id ^ {fill_class[2:0], fill_class};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read   <= 1'b0;
      fill_modify <= 1'b0;
      fill_write  <= 1'b0;
    end else begin
      fill_read   <= fill_start;
      fill_modify <= fill_read;
      fill_write  <= fill_modify;
    end
  end

  // Way holding the key, else an invalid way, else the victim
  always_comb begin
    if (way_match[0]) begin
      fill_way_next = 1'b0;
    end else if (way_match[1]) begin
      fill_way_next = 1'b1;
    end else if (!way_valid[0]) begin
      fill_way_next = 1'b0;
    end else if (!way_valid[1]) begin
      fill_way_next = 1'b1;
    end else begin
      fill_way_next = read_word[50];
    end
  end

  // Fields of invalid ways are zeroed to keep unwritten words defined.
  // Way 1 is filled only while way 0 is valid, so field 0 keeps its word.
  assign replace     = (&way_valid) & ~(|way_match);
  assign field_0     = (fill_way_next == 1'b0) ? fill_entry : read_word[24:0];
  assign field_1     = (fill_way_next == 1'b1) ? fill_entry : (way_valid[1] ? read_word[49:25] : '0);
  assign victim_next = replace ? ~read_word[50] : ((|way_valid) & read_word[50]);

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_modify),
    .test_enable (scan_en),
    .clk_gated   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_word <= {13'd0, victim_next, field_1, field_0};
    fill_way  <= fill_way_next;
  end

  // ----------------------------------------------------------------
  // Cache valid flops
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
    end else if (flush_done | epoch_restart) begin
      cache_valid <= '0;
    end else if (fill_store) begin
      cache_valid[{fill_set, fill_way}] <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Epoch flush
  // ----------------------------------------------------------------
  assign flush_done = flush_request & ~flush_answered & pipeline_empty & ~fill_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_answered <= 1'b0;
    end else if (!flush_request) begin
      flush_answered <= 1'b0;
    end else if (flush_done) begin
      flush_answered <= 1'b1;
    end
  end

  assign idle = pipeline_empty & ~(|context_parked);

endmodule
