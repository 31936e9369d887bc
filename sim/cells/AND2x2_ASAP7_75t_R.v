// ============================================================================
// AND2x2_ASAP7_75t_R.v : simulation model of the two-input and cell
// ============================================================================

module AND2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule
