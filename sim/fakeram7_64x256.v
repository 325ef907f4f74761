// ============================================================================
// fakeram7_64x256.v : behavioural model of the 64 x 256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // a write replaces the word, and the read port then returns undefined data
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= {256{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
