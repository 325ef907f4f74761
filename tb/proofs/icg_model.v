// ============================================================================
// icg_model.v : latch and AND model of the clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg state;

  always @* if (!CLK) state = ENA | SE;

  assign GCLK = CLK & state;

endmodule
