// ============================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // The latch is closed while CLK is high, so a flop on GCLK is clocked by
  // the enable as it stood before the rising edge.
  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
