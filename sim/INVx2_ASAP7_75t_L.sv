// ==================================================================
// INVx2_ASAP7_75t_L.sv
// Simulation model of the kit's inverter
// ==================================================================

module INVx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
