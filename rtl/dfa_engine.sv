// ==================================================================
// dfa_engine.sv
// DFA state cache engine, top level
// ==================================================================

module dfa_engine
  import dfa_pkg::*;
#(
  parameter int NFA_STATES = 256
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // payload
  input  logic        payload_valid,
  output logic        payload_ready,
  input  logic [63:0] payload_data,
  input  logic [2:0]  payload_context,
  input  logic [3:0]  payload_count,
  input  logic        payload_start,
  input  logic        payload_end,

  // match records
  output logic        match_valid,
  input  logic        match_ready,
  output logic [31:0] match_record,

  // ring in
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_kind,
  input  logic [3:0]  ring_in_hop,
  input  logic [15:0] ring_in_address,
  input  logic [31:0] ring_in_data,

  // ring out
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_kind,
  output logic [3:0]  ring_out_hop,
  output logic [15:0] ring_out_address,
  output logic [31:0] ring_out_data,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------
  logic ring_domain_clk;
  logic core_reset_n;
  logic ring_reset_n;
  logic core_port_reset_n;
  logic ring_port_reset_n;

  // In scan_mode the ring-domain flops shift on core_clk
  clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_test  (core_clk),
    .select    (scan_mode),
    .clk_out   (ring_domain_clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_domain_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Copies for the port gating, which must not wait for the reset tree
  reset_sync u_core_port_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_port_reset_n)
  );

  reset_sync u_ring_port_reset_sync (
    .clk       (ring_domain_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_port_reset_n)
  );

  // ----------------------------------------------------------------
  // Shared buses
  // ----------------------------------------------------------------
  logic                   enable;
  logic                   bypass;
  logic                   epoch_restart;
  logic                   table_write;
  logic [15:0]            table_address;
  logic [31:0]            table_data;

  logic                   unpacker_idle;
  logic                   lookup_idle;
  logic                   miss_idle;

  logic                   payload_ready_reg;
  logic                   match_valid_reg;
  logic                   ring_out_valid_reg;

  // unpacker to lookup
  logic [CONTEXTS-1:0]    byte_available;
  logic                   pop_valid;
  logic [CONTEXT_BITS-1:0] pop_context;
  logic [7:0]             head_byte;
  logic                   head_start;
  logic                   head_end;
  logic [7:0]             map_byte;
  logic [CLASS_BITS-1:0]  map_class;

  // lookup to miss engine
  logic                   miss_valid;
  logic [CONTEXT_BITS-1:0] miss_context;
  logic [ID_BITS-1:0]     miss_id;
  logic [CLASS_BITS-1:0]  miss_class;

  // miss engine to lookup
  logic                   result_valid;
  logic                   result_ready;
  logic [CONTEXT_BITS-1:0] result_context;
  logic [ID_BITS-1:0]     result_id;
  logic                   result_accept;

  logic                   fill_valid;
  logic [ID_BITS-1:0]     fill_id;
  logic [CLASS_BITS-1:0]  fill_class;
  logic [ID_BITS-1:0]     fill_next_id;
  logic                   fill_accept;
  logic                   fill_done;

  logic                   flush_request;
  logic                   flush_done;
  logic [CONTEXTS-1:0]    held_valid;
  logic [CONTEXTS*ID_BITS-1:0] held_id;

  // subset construction to set hash and insert
  logic                   set_read_valid;
  logic [ID_BITS-1:0]     set_read_id;
  logic [SET_BITS-1:0]    set_read_data;
  logic                   next_valid;
  logic [SET_BITS-1:0]    next_set;
  logic [CONTEXT_BITS-1:0] next_context;
  logic [ID_BITS-1:0]     next_key_id;
  logic [CLASS_BITS-1:0]  next_key_class;
  logic                   insert_done;
  logic                   subset_idle;
  logic                   insert_idle;

  // lookup to match output
  logic                   hit_record_valid;
  logic [RECORD_BITS-1:0] hit_record;
  logic                   miss_record_valid;
  logic [RECORD_BITS-1:0] miss_record;
  logic [3:0]             match_free;

  // counter events
  logic                   count_byte;
  logic                   count_hit;
  logic                   count_miss;
  logic                   count_flush;
  logic [1:0]             count_match;
  logic                   count_stall;

  // ----------------------------------------------------------------
  // Port gating by reset
  // ----------------------------------------------------------------
  assign payload_ready  = payload_ready_reg  & core_port_reset_n;
  assign match_valid    = match_valid_reg    & core_port_reset_n;
  assign ring_out_valid = ring_out_valid_reg & ring_port_reset_n;

  // ----------------------------------------------------------------
  // Stall count
  // ----------------------------------------------------------------
  // The input is registered first and the stall counted a cycle late
  logic payload_valid_seen;
  logic payload_ready_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      payload_valid_seen <= 1'b0;
      payload_ready_seen <= 1'b0;
    end else begin
      payload_valid_seen <= payload_valid;
      payload_ready_seen <= payload_ready;
    end
  end

  assign count_stall = payload_valid_seen & ~payload_ready_seen;
  assign miss_idle   = subset_idle & insert_idle;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Input unpacker
  // ----------------------------------------------------------------
  unpacker u_unpacker (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .payload_valid     (payload_valid),
    .payload_ready_reg (payload_ready_reg),
    .payload_data      (payload_data),
    .payload_context   (payload_context),
    .payload_count     (payload_count),
    .payload_start     (payload_start),
    .payload_end       (payload_end),
    .enable            (enable),
    .epoch_restart     (epoch_restart),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .byte_available    (byte_available),
    .pop_valid         (pop_valid),
    .pop_context       (pop_context),
    .head_byte         (head_byte),
    .head_start        (head_start),
    .head_end          (head_end),
    .map_byte          (map_byte),
    .map_class         (map_class),
    .idle              (unpacker_idle)
  );

  // ----------------------------------------------------------------
  // Transition lookup
  // ----------------------------------------------------------------
  lookup u_lookup (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .epoch_restart     (epoch_restart),
    .bypass            (bypass),
    .byte_available    (byte_available),
    .pop_valid         (pop_valid),
    .pop_context       (pop_context),
    .head_byte         (head_byte),
    .head_start        (head_start),
    .head_end          (head_end),
    .map_byte          (map_byte),
    .map_class         (map_class),
    .miss_valid        (miss_valid),
    .miss_context      (miss_context),
    .miss_id           (miss_id),
    .miss_class        (miss_class),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_context    (result_context),
    .result_id         (result_id),
    .result_accept     (result_accept),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_class        (fill_class),
    .fill_next_id      (fill_next_id),
    .fill_accept       (fill_accept),
    .fill_done         (fill_done),
    .flush_request     (flush_request),
    .flush_done        (flush_done),
    .held_valid        (held_valid),
    .held_id           (held_id),
    .hit_record_valid  (hit_record_valid),
    .hit_record        (hit_record),
    .miss_record_valid (miss_record_valid),
    .miss_record       (miss_record),
    .match_free        (match_free),
    .count_byte        (count_byte),
    .count_hit         (count_hit),
    .count_miss        (count_miss),
    .idle              (lookup_idle)
  );

  // ----------------------------------------------------------------
  // Subset construction
  // ----------------------------------------------------------------
  subset #(
    .NFA_STATES        (NFA_STATES)
  ) u_subset (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .miss_valid        (miss_valid),
    .miss_context      (miss_context),
    .miss_id           (miss_id),
    .miss_class        (miss_class),
    .flush_request     (flush_request),
    .set_read_valid    (set_read_valid),
    .set_read_id       (set_read_id),
    .set_read_data     (set_read_data),
    .next_valid        (next_valid),
    .next_set          (next_set),
    .next_context      (next_context),
    .next_key_id       (next_key_id),
    .next_key_class    (next_key_class),
    .insert_done       (insert_done),
    .idle              (subset_idle)
  );

  // ----------------------------------------------------------------
  // Set hash and insert
  // ----------------------------------------------------------------
  insert #(
    .NFA_STATES        (NFA_STATES)
  ) u_insert (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .epoch_restart     (epoch_restart),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .set_read_valid    (set_read_valid),
    .set_read_id       (set_read_id),
    .set_read_data     (set_read_data),
    .next_valid        (next_valid),
    .next_set          (next_set),
    .next_context      (next_context),
    .next_key_id       (next_key_id),
    .next_key_class    (next_key_class),
    .insert_done       (insert_done),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_context    (result_context),
    .result_id         (result_id),
    .result_accept     (result_accept),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_class        (fill_class),
    .fill_next_id      (fill_next_id),
    .fill_accept       (fill_accept),
    .fill_done         (fill_done),
    .flush_request     (flush_request),
    .flush_done        (flush_done),
    .held_valid        (held_valid),
    .held_id           (held_id),
    .count_flush       (count_flush),
    .idle              (insert_idle)
  );

  // ----------------------------------------------------------------
  // Match output
  // ----------------------------------------------------------------
  match_output u_match (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .hit_record_valid  (hit_record_valid),
    .hit_record        (hit_record),
    .miss_record_valid (miss_record_valid),
    .miss_record       (miss_record),
    .match_free        (match_free),
    .match_valid_reg   (match_valid_reg),
    .match_ready       (match_ready),
    .match_record      (match_record),
    .count_match       (count_match)
  );

  // ----------------------------------------------------------------
  // Ring slave
  // ----------------------------------------------------------------
  ring_slave #(
    .NFA_STATES        (NFA_STATES)
  ) u_ring (
    .ring_clk          (ring_domain_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_rst_n_raw    (ring_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_rst_n_raw    (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_kind      (ring_in_kind),
    .ring_in_hop       (ring_in_hop),
    .ring_in_address   (ring_in_address),
    .ring_in_data      (ring_in_data),
    .ring_out_valid_reg(ring_out_valid_reg),
    .ring_out_kind     (ring_out_kind),
    .ring_out_hop      (ring_out_hop),
    .ring_out_address  (ring_out_address),
    .ring_out_data     (ring_out_data),
    .enable            (enable),
    .bypass            (bypass),
    .epoch_restart     (epoch_restart),
    .engine_idle       (unpacker_idle & lookup_idle & miss_idle),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .count_byte        (count_byte),
    .count_hit         (count_hit),
    .count_miss        (count_miss),
    .count_flush       (count_flush),
    .count_match       (count_match),
    .count_stall       (count_stall)
  );

endmodule
