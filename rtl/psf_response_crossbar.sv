// ============================================================================
// psf_response_crossbar.sv : BIRsp from 16 hosts to six slices
// ============================================================================

module psf_response_crossbar
  import sf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [HOSTS-1:0]                  birsp_valid,
  input  logic [HOSTS-1:0][BIRSP_BITS-1:0]  birsp_data,
  output logic [HOSTS-1:0]                  birsp_pop,
  output logic [HOSTS-1:0]                  birsp_misrouted,

  output logic [SLICES-1:0]                 slice_birsp_valid,
  output logic [SLICES-1:0][SBIRSP_BITS-1:0] slice_birsp_data,
  input  logic [SLICES-1:0]                 slice_birsp_credit
);

  logic [SLICES-1:0][HOSTS-1:0] target;
  logic [SLICES-1:0][HOSTS-1:0] grant;

  // ---------------------------------------------------------------- routing by the slice field of the BI tag
  // A slice field of 6 or 7 names no slice. Such a BIRsp is dropped here
  // and counted with the stale ones.
  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        target[slice][host] = birsp_valid[host]
                           && (birsp_data[host][BITAG_SLICE_LSB +: SLICE_BITS] == SLICE_BITS'(slice));
      end
      birsp_misrouted[host] = birsp_valid[host]
                           && (birsp_data[host][BITAG_SLICE_LSB +: SLICE_BITS] >= SLICE_BITS'(SLICES));
    end
  end

  // ---------------------------------------------------------------- one lane a slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : lanes
    psf_response_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .target       (target[slice]),
      .birsp_data   (birsp_data),
      .grant        (grant[slice]),
      .birsp_valid  (slice_birsp_valid[slice]),
      .birsp_out    (slice_birsp_data[slice]),
      .birsp_credit (slice_birsp_credit[slice])
    );
  end

  // ---------------------------------------------------------------- pops
  always_comb begin
    birsp_pop = birsp_misrouted;
    for (int slice = 0; slice < SLICES; slice++) begin
      birsp_pop = birsp_pop | grant[slice];
    end
  end

endmodule
