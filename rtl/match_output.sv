// ==================================================================
// match_output.sv
// Match record FIFO and output register
// ==================================================================

module match_output
  import dfa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // records from lookup, hit first
  input  logic                   hit_record_valid,
  input  logic [RECORD_BITS-1:0] hit_record,
  input  logic                   miss_record_valid,
  input  logic [RECORD_BITS-1:0] miss_record,
  output logic [3:0]             match_free,

  // match port
  output logic                   match_valid_reg,
  input  logic                   match_ready,
  output logic [RECORD_BITS-1:0] match_record,

  output logic [1:0]             count_match
);

  // ----------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [2:0] miss_slot;
  logic       fifo_empty;
  logic       output_load;
  logic       pop;

  // match_ready only reaches load enables, so the free count comes
  // from the pointers and not from a counter register
  assign match_free  = 4'd8 - (write_pointer - read_pointer);
  assign fifo_empty  = write_pointer == read_pointer;
  assign output_load = ~match_valid_reg | match_ready;
  assign pop         = output_load & ~fifo_empty;
  assign miss_slot   = write_pointer[2:0] + {2'b00, hit_record_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {3'b000, hit_record_valid} + {3'b000, miss_record_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  assign count_match = {1'b0, hit_record_valid} + {1'b0, miss_record_valid};

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------
  logic [RECORD_BITS-1:0] entry_data [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic                   hit_here;
    logic                   miss_here;
    logic                   entry_clock;
    logic [RECORD_BITS-1:0] entry;

    assign hit_here  = hit_record_valid & (write_pointer[2:0] == 3'(i));
    assign miss_here = miss_record_valid & (miss_slot == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_here | miss_here),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= hit_here ? hit_record : miss_record;
    end

    assign entry_data[i] = entry;
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid_reg <= 1'b0;
    end else if (output_load) begin
      match_valid_reg <= ~fifo_empty;
    end
  end

  always_ff @(posedge output_clock) begin
    match_record <= entry_data[read_pointer[2:0]];
  end

endmodule
