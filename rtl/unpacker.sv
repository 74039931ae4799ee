// ==================================================================
// unpacker.sv
// Payload skid buffer, context FIFOs and class map
// ==================================================================

module unpacker
  import dfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // payload port
  input  logic                    payload_valid,
  output logic                    payload_ready_reg,
  input  logic [63:0]             payload_data,
  input  logic [2:0]              payload_context,
  input  logic [3:0]              payload_count,
  input  logic                    payload_start,
  input  logic                    payload_end,

  // control and table writes
  input  logic                    enable,
  input  logic                    epoch_restart,
  input  logic                    table_write,
  input  logic [15:0]             table_address,
  input  logic [31:0]             table_data,

  // lookup side
  output logic [CONTEXTS-1:0]     byte_available,
  input  logic                    pop_valid,
  input  logic [CONTEXT_BITS-1:0] pop_context,
  output logic [7:0]              head_byte,
  output logic                    head_start,
  output logic                    head_end,
  input  logic [7:0]              map_byte,
  output logic [CLASS_BITS-1:0]   map_class,

  output logic                    idle
);

  // ----------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------
  logic                    payload_take;
  logic                    buffer_clock;
  logic                    buffer_valid;
  logic [63:0]             buffer_data;
  logic [CONTEXT_BITS-1:0] buffer_context;
  logic [3:0]              buffer_count;
  logic                    buffer_start;
  logic                    buffer_end;

  assign payload_take = payload_valid & payload_ready_reg;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (payload_take),
    .test_enable (scan_en),
    .clk_gated   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data    <= payload_data;
    buffer_context <= payload_context;
    buffer_count   <= payload_count;
    buffer_start   <= payload_start;
    buffer_end     <= payload_end;
  end

  // ----------------------------------------------------------------
  // Drain decision
  // ----------------------------------------------------------------
  logic [CONTEXTS-1:0]     flow_open;
  logic [5:0]              fifo_level [CONTEXTS];
  logic [4:0]              fifo_write_pointer [CONTEXTS];
  logic [CONTEXTS-1:0]     level_spare;
  logic                    count_legal;
  logic                    in_flow;
  logic                    keep;
  logic [6:0]              room_sum;
  logic                    fits;
  logic                    fits_after_pop;
  logic                    fits_spare;
  logic                    drain;
  logic                    fifo_write;

  assign count_legal = (buffer_count != 4'd0) & (buffer_count <= 4'd8);
  assign in_flow     = buffer_start | flow_open[buffer_context];
  assign keep        = count_legal & in_flow;

  assign room_sum       = {1'b0, fifo_level[buffer_context]} + {3'b000, buffer_count};
  assign fits           = room_sum <= 7'd32;
  assign fits_after_pop = room_sum <= 7'd33;
  assign fits_spare     = room_sum <= 7'd24;

  // Discarded words drain without room
  assign drain      = buffer_valid & (~keep | fits);
  assign fifo_write = buffer_valid & keep & fits;

  // ----------------------------------------------------------------
  // Buffer state and payload_ready
  // ----------------------------------------------------------------
  logic pop_frees_buffer;
  logic spare_everywhere;
  logic ready_next;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_spare
    assign level_spare[c] = fifo_level[c] <= 6'd24;
  end

  // A word taken now has an unknown context, so the next cycle is
  // ready only if every FIFO is then sure to have room for 8 bytes.
  assign spare_everywhere = (&level_spare) & (~fifo_write | fits_spare);
  assign pop_frees_buffer = buffer_valid & fits_after_pop & pop_valid & (pop_context == buffer_context);
  assign ready_next       = enable & (payload_take ? spare_everywhere : (~buffer_valid | drain | pop_frees_buffer));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid      <= 1'b0;
      payload_ready_reg <= 1'b0;
    end else begin
      payload_ready_reg <= ready_next;
      if (payload_take) begin
        buffer_valid <= 1'b1;
      end else if (drain) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Write-side flow flags
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_open <= '0;
    end else if (epoch_restart) begin
      flow_open <= '0;
    end else if (drain & count_legal) begin
      flow_open[buffer_context] <= in_flow & ~buffer_end;
    end
  end

  // ----------------------------------------------------------------
  // Lanes rotated to the write pointer
  // ----------------------------------------------------------------
  logic [4:0]  write_offset;
  logic [79:0] lanes;
  logic [79:0] lanes_1;
  logic [79:0] lanes_2;
  logic [79:0] lanes_rotated;
  logic [31:0] thermometer;
  logic [31:0] window_1;
  logic [31:0] window_2;
  logic [31:0] window_4;
  logic [31:0] window_8;
  logic [31:0] window;

  assign write_offset = fifo_write_pointer[buffer_context];

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign lanes[10*k +: 8] = buffer_data[8*k +: 8];
    assign lanes[10*k + 8]  = buffer_start & (k == 0);
    assign lanes[10*k + 9]  = buffer_end & (buffer_count == 4'(k + 1));
    assign thermometer[k]   = buffer_count > 4'(k);
  end

  assign thermometer[31:8] = '0;

  assign lanes_1       = write_offset[0] ? {lanes[69:0], lanes[79:70]} : lanes;
  assign lanes_2       = write_offset[1] ? {lanes_1[59:0], lanes_1[79:60]} : lanes_1;
  assign lanes_rotated = write_offset[2] ? {lanes_2[39:0], lanes_2[79:40]} : lanes_2;

  assign window_1 = write_offset[0] ? {thermometer[30:0], thermometer[31]} : thermometer;
  assign window_2 = write_offset[1] ? {window_1[29:0], window_1[31:30]} : window_1;
  assign window_4 = write_offset[2] ? {window_2[27:0], window_2[31:28]} : window_2;
  assign window_8 = write_offset[3] ? {window_4[23:0], window_4[31:24]} : window_4;
  assign window   = write_offset[4] ? {window_8[15:0], window_8[31:16]} : window_8;

  // ----------------------------------------------------------------
  // Context FIFOs
  // ----------------------------------------------------------------
  logic [9:0] fifo_head [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    unpacker_fifo u_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write         (fifo_write & (buffer_context == c)),
      .write_count   (buffer_count),
      .write_window  (window),
      .write_lanes   (lanes_rotated),
      .write_pointer (fifo_write_pointer[c]),
      .level         (fifo_level[c]),
      .pop           (pop_valid & (pop_context == c)),
      .available     (byte_available[c]),
      .head          (fifo_head[c])
    );
  end

  assign head_byte  = fifo_head[pop_context][7:0];
  assign head_start = fifo_head[pop_context][8];
  assign head_end   = fifo_head[pop_context][9];

  assign idle = ~buffer_valid & ~(|byte_available);

  // ----------------------------------------------------------------
  // Class map
  // ----------------------------------------------------------------
  logic                  class_write;
  logic [CLASS_BITS-1:0] class_table [256];

  assign class_write = table_write & (table_address[15:8] == ADDRESS_CLASS_MAP[15:8]);

  // Reset opens every gate so that the map clears
  for (genvar i = 0; i < 256; i++) begin : g_class
    logic                  class_enable;
    logic                  class_clock;
    logic [CLASS_BITS-1:0] class_entry;

    assign class_enable = ~rst_n | (class_write & (table_address[7:0] == 8'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (class_enable),
      .test_enable (scan_en),
      .clk_gated   (class_clock)
    );

    always_ff @(posedge class_clock) begin
      if (!rst_n) begin
        class_entry <= '0;
      end else begin
        class_entry <= table_data[CLASS_BITS-1:0];
      end
    end

    assign class_table[i] = class_entry;
  end

  assign map_class = class_table[map_byte];

endmodule
