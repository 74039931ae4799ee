// ==================================================================
// check_cells_slvt_heavy.v
// Netlist of approved cells, mostly SLVT
// ==================================================================

// Three of four logic cells are SLVT. The filler does not count.
module slvt_heavy (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire q
);

  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(q));
  FILLER_ASAP7_75t_R u_fill ();

endmodule
