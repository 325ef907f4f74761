// ============================================================================
// walk_probe.sv : storm study probe of walks and BISnp buffers
// ============================================================================

module walk_probe (
  input logic       clk,
  input logic       walk_active,
  input logic       walk_end,
  input logic       commit_done,
  input logic [7:0] walk_outstanding
);
  always @(posedge clk)
    if (pleat_sf_tb.first_split_cycle != 0 && pleat_sf_tb.cycle < pleat_sf_tb.first_split_cycle + 1500)
      $display("W %m %0d %0d%0d%0d %0d", pleat_sf_tb.cycle, walk_active, walk_end, commit_done, walk_outstanding);
endmodule

bind sf_slice walk_probe u_walk_probe (
  .clk              (clk),
  .walk_active      (u_sequencer.walk_active),
  .walk_end         (u_sequencer.walk_end),
  .commit_done      (u_sequencer.commit_done),
  .walk_outstanding (8'(u_sequencer.outstanding[u_sequencer.walk_slot]))
);

module buffer_probe
  import sf_pkg::*;
(
  input logic                                clk,
  input logic [BISNP_CREDITS-1:0][HOSTS-1:0] pending,
  input logic                                keep,
  input logic [HOSTS-1:0]                    offer_for_host,
  input logic [HOSTS-1:0]                    take
);
  always @(posedge clk) begin
    int pairs;

    if (pleat_sf_tb.first_split_cycle != 0 && pleat_sf_tb.cycle < pleat_sf_tb.first_split_cycle + 1500) begin
      pairs = 0;
      for (int entry = 0; entry < BISNP_CREDITS; entry++) pairs += $countones(pending[entry]);
      $display("B %m %0d %0d %0d %0d", pleat_sf_tb.cycle, pairs, keep, $countones(take & offer_for_host));
    end
  end
endmodule

bind psf_bisnp_buffer buffer_probe u_buffer_probe (
  .clk            (clk),
  .pending        (pending),
  .keep           (keep),
  .offer_for_host (offer_for_host),
  .take           (take)
);
