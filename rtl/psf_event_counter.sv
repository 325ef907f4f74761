// ============================================================================
// psf_event_counter.sv : saturating 16-bit counter of event pulses
// ============================================================================

module psf_event_counter #(
  parameter int EVENTS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] events,
  input  logic              clear,
  output logic [15:0]       value
);

  localparam int SUM_BITS = $clog2(EVENTS + 1);

  logic [EVENTS-1:0]   events_q;
  logic [SUM_BITS-1:0] sum;
  logic [SUM_BITS-1:0] sum_q;
  logic [16:0]         total;

  // event register and population count
  always_comb begin
    sum = '0;
    for (int index = 0; index < EVENTS; index++) begin
      sum = sum + SUM_BITS'(events_q[index]);
    end
  end

  assign total = {1'b0, value} + 17'(sum_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      sum_q    <= '0;
      value    <= '0;
    end else begin
      events_q <= events;
      sum_q    <= sum;
      if (clear) begin
        value <= '0;
      end else if (total[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= total[15:0];
      end
    end
  end

endmodule
