// ============================================================================
// sf_secded_encode.sv : SEC-DED check bit generator
// ============================================================================

module sf_secded_encode
  import sf_secded_pkg::*;
(
  input  logic [DATA_BITS-1:0]            data,
  output logic [DATA_BITS+CHECK_BITS-1:0] codeword
);

  logic [CHECK_BITS-1:0] check;

  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = ^(data & ROWS[row]);
    end
  end

  assign codeword = {check, data};

endmodule
