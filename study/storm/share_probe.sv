// ============================================================================
// share_probe.sv : storm study probe, bound into each slice
// ============================================================================

module share_probe (
  input logic clk,
  input logic split_seen,
  input logic run,
  input logic issue,
  input logic park,
  input logic walk_valid,
  input logic read_valid,
  input logic release_valid,
  input logic replay_ready,
  input logic buffer_short,
  input logic entry_short,
  input logic snoop_short,
  input logic any_committed,
  input logic split_waiting,
  input logic [4:0] entry_free
);
  int left = 0;
  bit started = 0;

  always @(posedge clk) begin
    if (split_seen && !started) begin
      started = 1;
      left = 4000;
    end
    if (left > 0) begin
      left--;
      $display("P %m %0t %0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d", $realtime, run, issue, park,
               walk_valid, read_valid, release_valid, replay_ready, buffer_short, entry_short, snoop_short,
               any_committed, split_waiting);
      $display("E %m %0t %0d", $realtime, entry_free);
    end
  end
endmodule

bind sf_slice share_probe u_share_probe (
  .clk           (clk),
  .split_seen    (pleat_sf_tb.dedup_split_valid && pleat_sf_tb.dedup_split_ready),
  .run           (run),
  .issue         (u_intake.issue),
  .park          (u_intake.park),
  .walk_valid    (u_intake.walk_valid),
  .read_valid    (u_intake.read_valid),
  .release_valid (u_intake.release_valid),
  .replay_ready  (u_intake.replay_ready),
  .buffer_short  (u_intake.buffer_short),
  .entry_short   (u_intake.entry_short),
  .snoop_short   (u_intake.snoop_short),
  .any_committed (u_sequencer.any_committed),
  .split_waiting (!u_sequencer.split_empty),
  .entry_free    (u_bi_queue.entry_free)
);
