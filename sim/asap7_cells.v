// ============================================================================
// asap7_cells.v : simulation models of kit cells used in the RTL
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_q;

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
