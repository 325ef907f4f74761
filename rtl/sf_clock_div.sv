// ============================================================================
// sf_clock_div.sv : AXI clock divider and test clock mux
// ============================================================================

module sf_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_axi
);

  logic divide_q;
  logic divided_clk;
  logic functional_mode;

  // divide by 2, held low in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= ~divide_q;
    end
  end

  // The generated clock is defined on this buffer's output, because the
  // clock tree builder fails on a clock defined on the register itself.
  BUFx2_ASAP7_75t_R u_divide_buf (
    .A (divide_q),
    .Y (divided_clk)
  );

  // test clock mux
  assign functional_mode = ~test_mode;

  AO22x2_ASAP7_75t_R u_clock_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided_clk),
    .B2 (functional_mode),
    .Y  (clk_axi)
  );

endmodule
