// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int  HOSTS  = 16;
  localparam int  SLICES = 6;
  localparam real PERIOD = 0.909;

  logic                 clk;
  logic                 rst_core_n;
  logic                 rst_axi_n;
  logic                 test_mode;
  logic                 scan_en;
  logic [7:0]           scan_in;
  logic [7:0]           scan_out;
  logic [HOSTS-1:0]     host_req_valid;
  logic [HOSTS-1:0]     host_req_ready;
  logic [HOSTS*80-1:0]  host_req_data;
  logic [HOSTS-1:0]     host_bisnp_valid;
  logic [HOSTS-1:0]     host_bisnp_ready;
  logic [HOSTS*64-1:0]  host_bisnp_data;
  logic [HOSTS-1:0]     host_birsp_valid;
  logic [HOSTS-1:0]     host_birsp_ready;
  logic [HOSTS*32-1:0]  host_birsp_data;
  logic [SLICES-1:0]    mc_valid;
  logic [SLICES-1:0]    mc_ready;
  logic [SLICES*48-1:0] mc_data;
  logic                 dedup_split_valid;
  logic                 dedup_split_ready;
  logic [63:0]          dedup_split_data;
  logic                 dedup_commit_valid;
  logic                 dedup_commit_ready;
  logic [63:0]          dedup_commit_data;
  logic                 axi_aclk;
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [7:0]           axi_awaddr;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [7:0]           axi_araddr;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;

  pleat_sf dut (.*);

  // ---------------------------------------------------------------- watched outputs
  // Every valid and ready output of every port. scan_out is left out, since
  // it shows a chain and no chain is reset.
  logic [HOSTS*3+SLICES+7-1:0] control;

  assign control = {host_req_ready, host_bisnp_valid, host_birsp_ready, mc_valid,
                    dedup_split_ready, dedup_commit_valid,
                    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  function automatic string control_name(int index);
    if (index >= SLICES + 7 + 2 * HOSTS) return $sformatf("host_req_ready[%0d]", index - SLICES - 7 - 2 * HOSTS);
    if (index >= SLICES + 7 + HOSTS) return $sformatf("host_bisnp_valid[%0d]", index - SLICES - 7 - HOSTS);
    if (index >= SLICES + 7) return $sformatf("host_birsp_ready[%0d]", index - SLICES - 7);
    if (index >= 7) return $sformatf("mc_valid[%0d]", index - 7);
    case (index)
      6: return "dedup_split_ready";
      5: return "dedup_commit_valid";
      4: return "axi_awready";
      3: return "axi_wready";
      2: return "axi_bvalid";
      1: return "axi_arready";
      default: return "axi_rvalid";
    endcase
  endfunction

  int    cycle;
  bit    watching;
  int    unknown_count;
  string first_unknown;
  int    results;
  bit    result_unknown;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Sampled between edges, so that no update of the edge itself is seen.
  always @(negedge clk) begin
    cycle++;
    if (watching) begin
      for (int index = 0; index < $bits(control); index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count == 0) first_unknown = $sformatf("%s at cycle %0d", control_name(index), cycle);
          unknown_count++;
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (mc_valid[slice] === 1'b1 && mc_ready[slice]) begin
          results++;
          if ($isunknown(mc_data[slice*48 +: 48])) result_unknown = 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- AXI read
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_aclk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    for (int edges = 0; edges < 64; edges++) begin
      @(posedge axi_aclk);
      if (axi_arready === 1'b1) begin
        @(negedge axi_aclk);
        axi_arvalid = 1'b0;
        break;
      end
    end
    data = 'x;
    response = 'x;
    for (int edges = 0; edges < 64; edges++) begin
      @(posedge axi_aclk);
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
    end
    @(negedge axi_aclk);
    axi_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    logic [31:0] status;
    logic [1:0]  response;
    bit          ready_seen;
    string       fault;

    cycle = 0;
    watching = 0;
    unknown_count = 0;
    results = 0;
    result_unknown = 0;
    fault = "";
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_req_valid = '0;
    host_req_data = '0;
    host_bisnp_ready = '1;
    host_birsp_valid = '0;
    host_birsp_data = '0;
    mc_ready = '1;
    dedup_split_valid = 1'b0;
    dedup_split_data = '0;
    dedup_commit_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    // Both resets fall just after time zero on the unknown start state.
    // Each synchronizer asserts at once and its outputs must be known two
    // edges later. The AXI reset ends 24 edges after the core reset, more
    // than the 8 clk_axi cycles that it needs.
    #0.1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (2) @(posedge clk);
    watching = 1;
    repeat (18) @(posedge clk);
    @(negedge clk) rst_core_n = 1'b1;
    repeat (24) @(posedge clk);
    @(negedge clk) rst_axi_n = 1'b1;

    // initialization pass
    ready_seen = 0;
    for (int edges = 0; edges < 1000 && !ready_seen; edges++) begin
      @(posedge clk);
      ready_seen = host_req_ready === '1;
    end
    if (!ready_seen) fault = "host_req_ready never rose on every host";

    // One read to each slice from its own host, on a frame that the slice
    // owns (frame modulo 6), to see a lookup on the initialized directory.
    if (fault == "") begin
      @(negedge clk);
      for (int slice = 0; slice < SLICES; slice++) begin
        automatic logic [39:0] frame = 40'(600 + slice);
        host_req_data[slice*80 +: 80] = {14'd0, frame, 6'(slice), 16'(slice), 4'd0};
        host_req_valid[slice] = 1'b1;
      end
      @(negedge clk);
      host_req_valid = '0;
      for (int edges = 0; edges < 200 && results < SLICES; edges++) @(posedge clk);
      if (results != SLICES) fault = $sformatf("%0d of %0d lookup results arrived", results, SLICES);
      else if (result_unknown) fault = "a lookup result carried unknown bits";
    end

    // register read on the AXI port
    if (fault == "") begin
      axi_read(8'h08, status, response);
      if ($isunknown(status) || response !== 2'b00) fault = $sformatf("STATUS read gave %h, response %b", status, response);
      else if (status[5:0] !== 6'h3f) fault = $sformatf("STATUS %h shows a slice not initialized", status);
    end
    repeat (50) @(posedge clk);

    if (unknown_count == 0 && fault == "") begin
      $display("RESET PASS pleat_sf: %0d control outputs known from cycle 3 to %0d, %0d lookups, STATUS %h",
               $bits(control), cycle, results, status);
    end else begin
      if (unknown_count > 0) $display("reset: %0d unknown samples, first %s", unknown_count, first_unknown);
      if (fault != "") $display("reset: %s", fault);
      $display("RESET FAIL pleat_sf");
      $fatal(1);
    end
    $finish;
  end

endmodule
