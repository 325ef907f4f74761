// ============================================================================
// answer_probe.sv : storm study probe of BISnp and BIRsp paths
// ============================================================================

module answer_probe (
  input logic clk
);
  always @(posedge clk) begin
    string ports;

    if (pleat_sf_tb.first_split_cycle != 0 && pleat_sf_tb.cycle < pleat_sf_tb.first_split_cycle + 1500) begin
      // transfers at the host pins and into the slices
      for (int h = 0; h < 16; h++) begin
        if (pleat_sf_tb.host_bisnp_valid[h] && pleat_sf_tb.host_bisnp_ready[h])
          $display("S %0d %0d %h", h, pleat_sf_tb.cycle, pleat_sf_tb.host_bisnp_data[64*h +: 64]);
        if (pleat_sf_tb.host_birsp_valid[h] && pleat_sf_tb.host_birsp_ready[h])
          $display("R %0d %0d %h", h, pleat_sf_tb.cycle, pleat_sf_tb.host_birsp_data[32*h +: 32]);
      end
      for (int s = 0; s < 6; s++)
        if (pleat_sf_tb.dut.slice_birsp_valid[s])
          $display("I %0d %0d %h", s, pleat_sf_tb.cycle, pleat_sf_tb.dut.slice_birsp_data[s]);

      // BIRsp valid, ready and the host's waiting answers, for each host
      ports = "";
      for (int h = 0; h < 16; h++)
        ports = {ports, $sformatf(" %0d%0d%0d", pleat_sf_tb.host_birsp_valid[h], pleat_sf_tb.host_birsp_ready[h],
                                  pleat_sf_tb.birsp_queue[h].size())};
      $display("Q %0d%s", pleat_sf_tb.cycle, ports);
    end
  end
endmodule

bind pleat_sf answer_probe u_answer_probe (.clk (clk));

module lane_probe (
  input logic        clk,
  input logic        queue_full,
  input logic        queue_empty,
  input logic [15:0] target
);
  always @(posedge clk)
    if (pleat_sf_tb.first_split_cycle != 0 && pleat_sf_tb.cycle < pleat_sf_tb.first_split_cycle + 1500)
      $display("L %0d %0d%0d %0d", pleat_sf_tb.cycle, queue_full, queue_empty, $countones(target));
endmodule

bind psf_response_lane lane_probe u_lane_probe (
  .clk         (clk),
  .queue_full  (queue_full),
  .queue_empty (queue_empty),
  .target      (target)
);
