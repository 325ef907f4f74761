// ============================================================================
// psf_bi_crossbar.sv : BISnp from six slices to 16 hosts
// ============================================================================

module psf_bi_crossbar
  import sf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [SLICES-1:0]                   slice_bisnp_valid,
  input  logic [SLICES-1:0][SBISNP_BITS-1:0]  slice_bisnp_data,
  output logic [SLICES-1:0]                   slice_bisnp_credit,

  input  logic [HOSTS-1:0]                    bisnp_room,
  output logic [HOSTS-1:0]                    bisnp_take,
  output logic [HOSTS-1:0][BISNP_BITS-1:0]    bisnp_take_data
);

  localparam int PAYLOAD_BITS = SBISNP_HOSTS_LSB;

  logic [SLICES-1:0][HOSTS-1:0]    offer_for_host;
  logic [SLICES-1:0][HOSTS-1:0]    take;
  logic [HOSTS-1:0][SLICES-1:0]    take_by_host;
  logic [SLICES-1:0][PAYLOAD_BITS-1:0] offer_data;

  // ---------------------------------------------------------------- slice buffers
  for (genvar slice = 0; slice < SLICES; slice++) begin : buffers
    psf_bisnp_buffer u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (slice_bisnp_valid[slice]),
      .in_data        (slice_bisnp_data[slice]),
      .credit         (slice_bisnp_credit[slice]),
      .host_room      (bisnp_room),
      .take           (take[slice]),
      .offer_for_host (offer_for_host[slice]),
      .offer_data     (offer_data[slice])
    );
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int host = 0; host < HOSTS; host++) begin
        take[slice][host] = take_by_host[host][slice];
      end
    end
  end

  // ---------------------------------------------------------------- per-host arbitration and mux
  for (genvar host = 0; host < HOSTS; host++) begin : hosts
    logic [SLICES-1:0]       slice_request;
    logic [SLICES-1:0]       slice_grant;
    logic [PAYLOAD_BITS-1:0] payload;
    logic [SLICE_BITS-1:0]   slice_number;

    always_comb begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_request[slice] = offer_for_host[slice][host];
      end
    end

    psf_rr_arbiter #(
      .COUNT (SLICES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (slice_request),
      .advance (bisnp_room[host]),
      .grant   (slice_grant)
    );

    always_comb begin
      payload      = '0;
      slice_number = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        payload      = payload | ({PAYLOAD_BITS{slice_grant[slice]}} & offer_data[slice]);
        slice_number = slice_number | ({SLICE_BITS{slice_grant[slice]}} & SLICE_BITS'(slice));
      end
    end

    assign take_by_host[host] = slice_grant & {SLICES{bisnp_room[host]}};
    assign bisnp_take[host]   = bisnp_room[host] && (|slice_request);

    // the slice index goes into the low bits of the BI tag
    assign bisnp_take_data[host] = {payload[SBISNP_BITAG_LSB +: BITAG_BITS-SLICE_BITS],
                                    slice_number,
                                    payload[SBISNP_BITAG_LSB-1:0]};
  end

endmodule
