// ============================================================================
// TIELOx1_ASAP7_75t_R.sv : tie-low model for the project's simulations
// ============================================================================

module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
