// ============================================================================
// sf_reset_sync.sv : reset synchronizer wrapper
// ============================================================================

module sf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_out_n = second_stage;

endmodule
