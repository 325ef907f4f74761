// ============================================================================
// psf_core_resets.sv : core reset synchronizers, one for each group
// ============================================================================

module psf_core_resets
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_core_n,
  output logic              control_rst_n,
  output logic              dedup_rst_n,
  output logic [HOSTS-1:0]  host_rst_n,
  output logic [SLICES-1:0] result_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  // Each group's synchronizer is placed beside the group, so no synchronized
  // reset crosses the band. All of them assert with the pin, and the pin's
  // delay bound of one period lets them release on the same edge.
  sf_reset_sync u_control (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (control_rst_n)
  );

  sf_reset_sync u_dedup (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (dedup_rst_n)
  );

  for (genvar host = 0; host < HOSTS; host++) begin : hosts
    sf_reset_sync u_sync (
      .clk       (clk),
      .rst_in_n  (rst_core_n),
      .rst_out_n (host_rst_n[host])
    );
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    sf_reset_sync u_result (
      .clk       (clk),
      .rst_in_n  (rst_core_n),
      .rst_out_n (result_rst_n[slice])
    );

    sf_reset_sync u_slice (
      .clk       (clk),
      .rst_in_n  (rst_core_n),
      .rst_out_n (slice_rst_n[slice])
    );
  end

endmodule
