// ==================================================================
// clock_mux.sv
// Test clock multiplexer wrapper
// ==================================================================

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Kit cells by name, so that synthesis adds no term that lets the
  // test clock through while the select is held low
  INVx2_ASAP7_75t_L u_select_n (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (select),
    .A2 (clk_test),
    .B1 (select_n),
    .B2 (clk_func),
    .Y  (clk_out)
  );

endmodule
