// ============================================================================
// bist_top_tb.sv : march BIST of all slices over AXI4-Lite
// ============================================================================

`timescale 1ns/1ps

module bist_top_tb;

  localparam real PERIOD = 0.909;

  localparam logic [7:0] CONTROL    = 8'h04;
  localparam logic [7:0] STATUS     = 8'h08;
  localparam logic [7:0] BIST_FAIL0 = 8'h0c;
  localparam logic [7:0] BIST_FAIL1 = 8'h10;
  localparam logic [7:0] BIST_FAIL2 = 8'h14;
  localparam logic [7:0] BIST_FAIL3 = 8'h2c;

  logic        clk;
  logic        rst_core_n;
  logic        rst_axi_n;
  wire         axi_aclk;
  logic        axi_awvalid;
  wire         axi_awready;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [7:0]  axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  // Host, BIRsp and dedup valids stay low, so no core port transfers
  // before the start.
  pleat_sf dut (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .rst_axi_n          (rst_axi_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .host_req_valid     ('0),
    .host_req_ready     (),
    .host_req_data      ('0),
    .host_bisnp_valid   (),
    .host_bisnp_ready   ('0),
    .host_bisnp_data    (),
    .host_birsp_valid   ('0),
    .host_birsp_ready   (),
    .host_birsp_data    ('0),
    .mc_valid           (),
    .mc_ready           ('0),
    .mc_data            (),
    .dedup_split_valid  (1'b0),
    .dedup_split_ready  (),
    .dedup_split_data   ('0),
    .dedup_commit_valid (),
    .dedup_commit_ready (1'b0),
    .dedup_commit_data  (),
    .axi_aclk           (axi_aclk),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ---------------------------------------------------------------- AXI4-Lite
  // The master works on the forwarded axi_aclk and drives between its edges.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    response = 'x;
    @(negedge axi_aclk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    for (int edges = 0; edges < 200; edges++) begin
      @(posedge axi_aclk);
      if (axi_awready === 1'b1 && axi_awvalid) address_done = 1;
      if (axi_wready === 1'b1 && axi_wvalid) data_done = 1;
      if (axi_bvalid === 1'b1 && address_done && data_done) begin
        response = axi_bresp;
        break;
      end
      @(negedge axi_aclk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    @(negedge axi_aclk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done = 0;
    data = 'x;
    response = 'x;
    @(negedge axi_aclk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    for (int edges = 0; edges < 200; edges++) begin
      @(posedge axi_aclk);
      if (axi_arready === 1'b1 && axi_arvalid) address_done = 1;
      if (axi_rvalid === 1'b1 && address_done) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      @(negedge axi_aclk);
      if (address_done) axi_arvalid = 1'b0;
    end
    @(negedge axi_aclk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // Reads STATUS until every bit of mask is set, up to limit reads.
  task automatic poll_status(input logic [31:0] mask, input int limit, output logic [31:0] status, output bit seen);
    logic [1:0] response;
    seen = 0;
    for (int reads = 0; reads < limit && !seen; reads++) begin
      axi_read(STATUS, status, response);
      seen = response === 2'b00 && (status & mask) === mask;
      if (!seen) repeat (32) @(posedge axi_aclk);
    end
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] fail2;
    logic [31:0] fail3;
    logic [1:0]  response;
    logic [77:0] fail_map;
    bit          seen;
    string       fault;

    fault = "";
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    // Both resets fall after time zero. The AXI reset ends 24 edges after
    // the core reset, because its synchronizer needs clk_axi edges.
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    #0.1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk) rst_core_n = 1'b1;
    repeat (24) @(posedge clk);
    @(negedge clk) rst_axi_n = 1'b1;

    // every slice initialized
    poll_status(32'h0000_003f, 40, status, seen);
    if (!seen) fault = $sformatf("slices not initialized, STATUS %h", status);

    // start in every slice
    if (fault == "") begin
      axi_write(CONTROL, 32'h0000_0001, response);
      if (response !== 2'b00) fault = $sformatf("CONTROL write answered %b", response);
    end

    // BIST done in every slice, then initialized again
    if (fault == "") begin
      poll_status(32'h0003_f03f, 200, status, seen);
      if (!seen) fault = $sformatf("BIST not done in every slice, STATUS %h", status);
      else if (status[23:18] !== 6'd0) fault = $sformatf("BIST start refused, STATUS %h", status);
      else if (status[11:6] !== 6'd0) fault = $sformatf("BIST still running, STATUS %h", status);
    end

    // fail map
    if (fault == "") begin
      axi_read(BIST_FAIL0, fail0, response);
      if (response === 2'b00) axi_read(BIST_FAIL1, fail1, response);
      if (response === 2'b00) axi_read(BIST_FAIL2, fail2, response);
      if (response === 2'b00) axi_read(BIST_FAIL3, fail3, response);
      fail_map = {fail2[13:0], fail1, fail0};
      if (response !== 2'b00) fault = "a fail map read was not answered OKAY";
      else if (fail_map !== '0 || fail2[31:14] !== '0 || fail3 !== '0) fault = $sformatf("fail map %h %h", fail3, fail_map);
    end

    if (fault == "") begin
      $display("BIST PASS pleat_sf: 6 slices done, none refused, STATUS %h, fail map %h", status, fail_map);
    end else begin
      $display("bist: %s", fault);
      $display("BIST FAIL pleat_sf");
      $fatal(1);
    end
    $finish;
  end

endmodule
