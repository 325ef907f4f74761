// ============================================================================
// psf_request_crossbar.sv : host request heads to six slices
// ============================================================================

module psf_request_crossbar
  import sf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [HOSTS-1:0]                    read_valid,
  input  logic [HOSTS-1:0][SLICES-1:0]        read_slice,
  input  logic [HOSTS-1:0][REQ_USED_BITS-1:0] read_data,
  output logic [HOSTS-1:0]                    read_pop,
  input  logic [HOSTS-1:0]                    release_valid,
  input  logic [HOSTS-1:0][SLICES-1:0]        release_slice,
  input  logic [HOSTS-1:0][REQ_USED_BITS-1:0] release_data,
  output logic [HOSTS-1:0]                    release_pop,

  output logic [SLICES-1:0]                   slice_req_valid,
  output logic [SLICES-1:0][SREQ_BITS-1:0]    slice_req_data,
  input  logic [SLICES-1:0]                   slice_req_credit,
  input  logic [SLICES-1:0]                   slice_req_release_credit,
  input  logic [SLICES-1:0]                   slice_req_read_credit,
  output logic [SLICES-1:0]                   slice_read_ready
);

  logic [HOSTS-1:0][SLICES-1:0] read_masked;
  logic [HOSTS-1:0]             release_masked;
  logic [SLICES-1:0][HOSTS-1:0] read_request;
  logic [SLICES-1:0][HOSTS-1:0] release_request;
  logic [SLICES-1:0][HOSTS-1:0] read_grant;
  logic [SLICES-1:0][HOSTS-1:0] release_grant;
  logic [HOSTS-1:0]             last_release;

  // ---------------------------------------------------------------- requests by slice
  // The pops are registered, so a head that was granted is still shown for
  // one cycle while its queue pops. That head is kept out of arbitration,
  // which takes the host queues out of the arbiter's cycle. A host's read
  // offer may move to a read for another slice in the cycle after a grant,
  // so only the slice that granted is masked. The masks are copies of the
  // grant registers that stay beside the lanes, while the pops run out to
  // the host ports.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int host = 0; host < HOSTS; host++) begin
        read_request[slice][host]    = read_valid[host] && !read_masked[host][slice] && read_slice[host][slice];
        release_request[slice][host] = release_valid[host] && !release_masked[host] && release_slice[host][slice];
      end
    end
  end

  // ---------------------------------------------------------------- one lane a slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : lanes
    psf_request_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .read_request       (read_request[slice]),
      .release_request    (release_request[slice]),
      .release_turn       (~last_release),
      .read_data          (read_data),
      .release_data       (release_data),
      .read_grant         (read_grant[slice]),
      .release_grant      (release_grant[slice]),
      .req_valid          (slice_req_valid[slice]),
      .req_data           (slice_req_data[slice]),
      .req_credit         (slice_req_credit[slice]),
      .req_release_credit (slice_req_release_credit[slice]),
      .req_read_credit    (slice_req_read_credit[slice]),
      .read_ready         (slice_read_ready[slice])
    );
  end

  // ---------------------------------------------------------------- pops
  logic [HOSTS-1:0][SLICES-1:0] read_granted;
  logic [HOSTS-1:0]             read_granted_any;
  logic [HOSTS-1:0]             read_granted_turn;
  logic [HOSTS-1:0]             release_granted;

  always_comb begin
    release_granted = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      release_granted = release_granted | release_grant[slice];
      for (int host = 0; host < HOSTS; host++) begin
        read_granted[host][slice] = read_grant[slice][host];
      end
    end
    for (int host = 0; host < HOSTS; host++) begin
      read_granted_any[host]  = |read_granted[host];
      read_granted_turn[host] = |(read_granted[host] & release_slice[host]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pop       <= '0;
      release_pop    <= '0;
      read_masked    <= '0;
      release_masked <= '0;
    end else begin
      read_pop       <= read_granted_any;
      release_pop    <= release_granted;
      read_masked    <= read_granted;
      release_masked <= release_granted;
    end
  end

  // Reads and releases of one host take turns when both wait for one slice,
  // so that neither class can hold the other for more than one grant. Only
  // a read for the slice of the release head counts, because reads for
  // other slices never meet that release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_release <= '0;
    end else begin
      for (int host = 0; host < HOSTS; host++) begin
        if (read_granted_turn[host]) begin
          last_release[host] <= 1'b0;
        end else if (release_granted[host]) begin
          last_release[host] <= 1'b1;
        end
      end
    end
  end

endmodule
