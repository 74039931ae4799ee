// ==================================================================
// dfa_pkg.sv
// Shared widths, ring address map and error codes
// ==================================================================

package dfa_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int CONTEXTS     = 8;
  localparam int CONTEXT_BITS = 3;
  localparam int ID_BITS      = 9;
  localparam int CLASS_BITS   = 6;
  localparam int CLASSES      = 64;
  localparam int KEY_BITS     = ID_BITS + CLASS_BITS;
  localparam int OFFSET_BITS  = 29;
  localparam int SET_BITS     = 256;
  localparam int RECORD_BITS  = 32;
  localparam int FIFO_BYTES   = 32;

  // ----------------------------------------------------------------
  // Ring flit kinds
  // ----------------------------------------------------------------
  localparam logic [1:0] KIND_WRITE    = 2'd0;
  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;

  // ----------------------------------------------------------------
  // Error reasons, carried in the data field of an error flit
  // ----------------------------------------------------------------
  localparam logic [31:0] ERROR_BUSY          = 32'd1;
  localparam logic [31:0] ERROR_CORE_RESET    = 32'd2;
  localparam logic [31:0] ERROR_NO_REGISTER   = 32'd3;
  localparam logic [31:0] ERROR_TABLE_ACTIVE  = 32'd4;
  localparam logic [31:0] ERROR_ENABLE_ACTIVE = 32'd5;

  // ----------------------------------------------------------------
  // Register and table addresses (32-bit words)
  // ----------------------------------------------------------------
  localparam logic [15:0] ADDRESS_CONTROL   = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS    = 16'h0001;
  localparam logic [15:0] ADDRESS_SNAPSHOT  = 16'h0002;
  localparam logic [15:0] ADDRESS_COUNTERS  = 16'h0010;
  localparam int          COUNTERS          = 6;
  localparam logic [15:0] ADDRESS_CLASS_MAP = 16'h0100;
  localparam logic [15:0] ADDRESS_ACCEPT    = 16'h0200;
  localparam logic [15:0] ADDRESS_START_SET = 16'h0208;
  localparam logic [15:0] ADDRESS_FOLLOW    = 16'h1000;
  localparam logic [15:0] ADDRESS_REACH     = 16'h1800;

  // Counter order from ADDRESS_COUNTERS upwards
  localparam int COUNT_BYTES   = 0;
  localparam int COUNT_HITS    = 1;
  localparam int COUNT_MISSES  = 2;
  localparam int COUNT_FLUSHES = 3;
  localparam int COUNT_MATCHES = 4;
  localparam int COUNT_STALLS  = 5;

endpackage
