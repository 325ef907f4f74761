// ============================================================================
// psf_response_lane.sv : BIRsp arbiter, queue and credits for one slice
// ============================================================================

module psf_response_lane
  import sf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [HOSTS-1:0]                 target,
  input  logic [HOSTS-1:0][BIRSP_BITS-1:0] birsp_data,
  output logic [HOSTS-1:0]                 grant,

  output logic                             birsp_valid,
  output logic [SBIRSP_BITS-1:0]           birsp_out,
  input  logic                             birsp_credit
);

  localparam int CREDIT_BITS = $clog2(BIRSP_QUEUE_DEPTH + 1);
  localparam int CARRY_BITS  = BIRSP_BITS - SLICE_BITS;

  logic [HOSTS-1:0]       request;
  logic                   push;
  logic [CARRY_BITS-1:0]  selected;
  logic [HOST_BITS-1:0]   selected_host;
  logic                   queue_full;
  logic                   queue_empty;
  logic [SBIRSP_BITS-1:0] queue_head;
  logic                   send;
  logic                   out_clk;

  // ---------------------------------------------------------------- arbitration
  assign request = target & {HOSTS{!queue_full}};
  assign push    = |request;

  psf_rr_arbiter #(
    .COUNT (HOSTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  // drop the slice field, add the host
  always_comb begin
    selected      = '0;
    selected_host = '0;
    for (int host = 0; host < HOSTS; host++) begin
      selected      = selected | ({CARRY_BITS{grant[host]}} & birsp_data[host][BIRSP_BITS-1:SLICE_BITS]);
      selected_host = selected_host | ({HOST_BITS{grant[host]}} & HOST_BITS'(host));
    end
  end

  // ---------------------------------------------------------------- queue
  psf_queue #(
    .WIDTH (SBIRSP_BITS),
    .DEPTH (BIRSP_QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({selected_host, selected}),
    .pop       (send),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     ()
  );

  // ---------------------------------------------------------------- credits and output register
  logic                   credit_q;
  logic                   credit_ok;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  assign send         = !queue_empty && credit_ok;
  assign credits_next = credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q    <= 1'b0;
      credits     <= CREDIT_BITS'(BIRSP_QUEUE_DEPTH);
      credit_ok   <= 1'b1;
      birsp_valid <= 1'b0;
    end else begin
      credit_q    <= birsp_credit;
      credits     <= credits_next;
      credit_ok   <= credits_next != '0;
      birsp_valid <= send;
    end
  end

  sf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    birsp_out <= queue_head;
  end

endmodule
