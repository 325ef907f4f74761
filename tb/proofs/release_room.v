// ============================================================================
// release_room.v : host port ready against the releases it holds
// ============================================================================

module release_room (
  input         clk,
  input         rst_n,
  input         slices_ready,
  input         host_req_valid,
  input  [65:0] host_req_data,
  input  [5:0]  slice_read_ready,
  input         read_pop,
  input         release_pop,
  input         bisnp_take,
  input  [63:0] bisnp_take_data,
  input         host_bisnp_ready,
  input         host_birsp_valid,
  input  [31:0] host_birsp_data,
  input         birsp_pop
);

  wire host_req_ready;
  wire read_valid;
  wire release_valid;
  wire bisnp_room;
  wire birsp_valid;

  psf_host_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .slices_ready     (slices_ready),
    .transfer_seen    (),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_data    (host_req_data),
    .slice_read_ready (slice_read_ready),
    .read_valid       (read_valid),
    .read_slice       (),
    .read_data        (),
    .read_pop         (read_pop),
    .release_valid    (release_valid),
    .release_slice    (),
    .release_data     (),
    .release_pop      (release_pop),
    .read_overrun     (),
    .bisnp_take       (bisnp_take),
    .bisnp_take_data  (bisnp_take_data),
    .bisnp_room       (bisnp_room),
    .host_bisnp_valid (),
    .host_bisnp_ready (host_bisnp_ready),
    .host_bisnp_data  (),
    .host_birsp_valid (host_birsp_valid),
    .host_birsp_ready (),
    .host_birsp_data  (host_birsp_data),
    .birsp_valid      (birsp_valid),
    .birsp_data       (),
    .birsp_pop        (birsp_pop)
  );

  // ---------------------------------------------------------------- releases held
  wire       is_read    = (host_req_data[3:0] == 4'd0) || (host_req_data[3:0] == 4'd1);
  wire       release_in = host_req_valid && host_req_ready && !is_read;
  reg  [2:0] held;

  always @(posedge clk) begin
    if (!rst_n) held <= 0;
    else        held <= held + release_in - release_pop;
  end

  // ---------------------------------------------------------------- clock and input steps
  // Every step is half a clock period, and the inputs move only with the
  // rising edge. The reset may fall or rise in any step.
  reg [3:0]    steps = 0;
  reg          last_clk;
  reg [200:0]  last_inputs;
  wire [200:0] inputs = {slices_ready, host_req_valid, host_req_data, slice_read_ready, read_pop, release_pop, bisnp_take,
                         bisnp_take_data, host_bisnp_ready, host_birsp_valid, host_birsp_data, birsp_pop};

  always @($global_clock) begin
    last_clk    <= clk;
    last_inputs <= inputs;
    if (steps != 4'hf) steps <= steps + 1;
  end

  always @* begin
    if (steps != 0) begin
      assume (clk == !last_clk);
      if (!(clk && !last_clk)) assume (inputs == last_inputs);
    end
    if (steps < 4) assume (!rst_n);

    // crossbar pops only what is offered
    assume (!read_pop || read_valid);
    assume (!release_pop || release_valid);
    assume (!birsp_pop || birsp_valid);
    assume (!bisnp_take || bisnp_room);

    // two releases fill the queue, the one in the input register included
    if (steps >= 4) begin
      assert (held <= 2);
      if (held == 2) assert (!host_req_ready);
    end
  end

endmodule
