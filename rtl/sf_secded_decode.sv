// ============================================================================
// sf_secded_decode.sv : SEC-DED syndrome and single-bit correction
// ============================================================================

module sf_secded_decode
  import sf_secded_pkg::*;
(
  input  logic [DATA_BITS+CHECK_BITS-1:0] codeword,
  output logic [DATA_BITS-1:0]            data,
  output logic                            single_error,
  output logic                            double_error
);

  logic [DATA_BITS-1:0]  received;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;

  assign received = codeword[DATA_BITS-1:0];

  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      syndrome[row] = ^(received & ROWS[row]) ^ codeword[DATA_BITS+row];
    end
  end

  // every odd syndrome names one bit, since the code uses all odd columns
  always_comb begin
    for (int index = 0; index < DATA_BITS; index++) begin
      flip[index] = (syndrome == COLUMNS[index]);
    end
  end

  assign data         = received ^ flip;
  assign single_error = ^syndrome;
  assign double_error = (syndrome != '0) && !(^syndrome);

endmodule
