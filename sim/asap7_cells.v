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

module BUFx2_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = A;

endmodule

module AO22x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
