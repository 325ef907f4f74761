// ============================================================================
// psf_rr_arbiter.sv : round-robin arbiter with one-hot grant
// ============================================================================

module psf_rr_arbiter #(
  parameter int COUNT = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] priority_mask;
  logic [COUNT-1:0] masked_request;
  logic [COUNT-1:0] masked_first;
  logic [COUNT-1:0] plain_first;
  logic             masked_any;

  function automatic logic [COUNT-1:0] lowest_set(input logic [COUNT-1:0] value);
    logic [COUNT-1:0] below;
    for (int index = 0; index < COUNT; index++) begin
      below = (COUNT'(1) << index) - COUNT'(1);
      lowest_set[index] = value[index] && ((value & below) == '0);
    end
  endfunction

  function automatic logic [COUNT-1:0] above_set(input logic [COUNT-1:0] value);
    logic [COUNT-1:0] below;
    for (int index = 0; index < COUNT; index++) begin
      below = (COUNT'(1) << index) - COUNT'(1);
      above_set[index] = (value & below) != '0;
    end
  endfunction

  // requesters above the last grant first, then the rest
  assign masked_request = request & priority_mask;
  assign masked_any     = |masked_request;
  assign masked_first   = lowest_set(masked_request);
  assign plain_first    = lowest_set(request);
  assign grant          = masked_any ? masked_first : plain_first;

  // priority moves past the granted requester
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && (|request)) begin
      priority_mask <= above_set(grant);
    end
  end

endmodule
