// ==================================================================
// sram_256x128.sv
// Wrapper of the fakeram_256x128 memory macro
// ==================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Memory held off in test mode
  logic chip_enable;

  assign chip_enable = enable & ~scan_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
