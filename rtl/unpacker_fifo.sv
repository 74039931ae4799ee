// ==================================================================
// unpacker_fifo.sv
// 32-byte context FIFO with per-byte flow flags
// ==================================================================

module unpacker_fifo
  import dfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // write side, lanes already rotated to the write pointer
  input  logic        write,
  input  logic [3:0]  write_count,
  input  logic [31:0] write_window,
  input  logic [79:0] write_lanes,
  output logic [4:0]  write_pointer,
  output logic [5:0]  level,

  // read side
  input  logic        pop,
  output logic        available,
  output logic [9:0]  head
);

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------
  logic [9:0] entry_data [FIFO_BYTES];

  for (genvar i = 0; i < FIFO_BYTES; i++) begin : g_entry
    logic       entry_enable;
    logic       entry_clock;
    logic [9:0] entry;

    assign entry_enable = write & write_window[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_lanes[10*(i%8) +: 10];
    end

    assign entry_data[i] = entry;
  end

  // ----------------------------------------------------------------
  // Pointers and level
  // ----------------------------------------------------------------
  logic [4:0] read_pointer;
  logic [5:0] level_written;
  logic [5:0] level_popped;

  assign level_written = level + (write ? {2'b00, write_count} : 6'd0);
  assign level_popped  = level_written - 6'd1;

  // pop arrives late from the arbiter, so it only selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      available     <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + {1'b0, write_count};
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
        level        <= level_popped;
        available    <= level_popped != 6'd0;
      end else begin
        level        <= level_written;
        available    <= level_written != 6'd0;
      end
    end
  end

  assign head = entry_data[read_pointer];

endmodule
