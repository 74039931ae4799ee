// ==================================================================
// check_cells_off_list.v
// Netlist with one cell off the approved list
// ==================================================================

// INVxp33 has a fractional drive, so it is not on the approved list
module off_list (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire q
);

  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVxp33_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();

endmodule
