// ============================================================================
// psf_result_port.sv : lookup result buffer and mc_ output register
// ============================================================================

module psf_result_port
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   slices_ready,

  input  logic                   result_valid,
  input  logic [RESULT_BITS-1:0] result_data,
  output logic                   result_credit,

  output logic                   mc_valid,
  input  logic                   mc_ready,
  output logic [RESULT_BITS-1:0] mc_data,

  output logic [$clog2(RESULT_CREDITS+2)-1:0] results_held,
  output logic                                result_sent
);

  localparam int HELD_BITS = $clog2(RESULT_CREDITS + 2);

  logic                   port_open;
  logic                   port_enable;
  logic                   out_valid;
  logic                   out_free;
  logic                   buffer_empty;
  logic [$clog2(RESULT_CREDITS+1)-1:0] buffer_count;
  logic [RESULT_BITS-1:0] buffer_head;
  logic                   buffer_push;
  logic                   buffer_pop;
  logic                   out_load;
  logic                   out_clk;

  // ---------------------------------------------------------------- port enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= slices_ready;
    end
  end

  assign port_enable = port_open && rst_n;

  // ---------------------------------------------------------------- buffer
  // A result goes straight to the output register when that is free and
  // nothing waits, so the contention-free latency is one cycle.
  assign mc_valid    = out_valid && port_enable;
  assign out_free    = !out_valid || (port_open && mc_ready);
  assign buffer_pop  = out_free && !buffer_empty;
  assign buffer_push = result_valid && !(out_free && buffer_empty);
  assign out_load    = out_free && (!buffer_empty || result_valid);

  psf_queue #(
    .WIDTH (RESULT_BITS),
    .DEPTH (RESULT_CREDITS)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .push_data (result_data),
    .pop       (buffer_pop),
    .head      (buffer_head),
    .empty     (buffer_empty),
    .full      (),
    .count     (buffer_count)
  );

  // ---------------------------------------------------------------- output register
  // The credit goes back as soon as a result enters the output register,
  // which keeps the credit loop within the four buffer entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= out_load;
      end
      result_credit <= out_load;
    end
  end

  sf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mc_data <= buffer_empty ? result_data : buffer_head;
  end

  // ---------------------------------------------------------------- results held, for the commit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_held <= '0;
      result_sent  <= 1'b0;
    end else begin
      results_held <= HELD_BITS'(buffer_count) + HELD_BITS'(out_valid);
      result_sent  <= out_valid && port_open && mc_ready;
    end
  end

endmodule
