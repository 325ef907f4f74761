// ============================================================================
// bist_slice_tb.sv : march BIST of one slice netlist
// ============================================================================

`timescale 1ns/1ps

module bist_slice_tb;

  localparam int  WAYS   = 12;
  localparam real PERIOD = 0.909;

  logic          clk;
  logic          rst_n;
  logic          bist_start;
  wire           slice_ready;
  wire           bist_busy;
  wire           bist_done;
  wire           bist_refused;
  wire  [WAYS:0] bist_fail;

  // The top's side of every port stays idle, so no transfer comes before
  // the start.
  sf_slice dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (),
    .req_valid           (1'b0),
    .req_data            ('0),
    .req_credit          (),
    .req_release_credit  (),
    .req_read_credit     (),
    .split_valid         (1'b0),
    .split_data          ('0),
    .split_credit        (),
    .commit_valid        (),
    .commit_data         (),
    .commit_taken        (1'b0),
    .result_valid        (),
    .result_data         (),
    .result_credit       (1'b0),
    .bisnp_valid         (),
    .bisnp_data          (),
    .bisnp_credit        (1'b0),
    .birsp_valid         (1'b0),
    .birsp_data          ('0),
    .birsp_credit        (),
    .bist_start          (bist_start),
    .inject_single       (1'b0),
    .inject_double       (1'b0),
    .slice_ready         (slice_ready),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_refused        (bist_refused),
    .bist_fail           (bist_fail),
    .event_corrected     (),
    .event_uncorrectable (),
    .event_stale         ()
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  function automatic logic level(string name);
    case (name)
      "slice_ready": return slice_ready;
      "bist_busy":   return bist_busy;
      default:       return bist_done;
    endcase
  endfunction

  // Waits up to limit edges for an output to be 1 and gives the edges
  // taken, or -1.
  task automatic wait_high(input string name, input int limit, output int edges);
    edges = -1;
    for (int count = 1; count <= limit; count++) begin
      @(posedge clk);
      if (level(name) === 1'b1) begin
        edges = count;
        return;
      end
    end
  endtask

  initial begin
    int    init_edges;
    int    start_edges;
    int    march_edges;
    int    again_edges;
    string fault;

    fault = "";
    bist_start = 1'b0;

    // The slice's rst_n comes from the top's synchronizer, so it is
    // synchronous here.
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    wait_high("slice_ready", 1000, init_edges);
    if (init_edges < 0) fault = "slice_ready never rose after the reset";

    // a start pulse of one cycle, as the top gives it
    if (fault == "") begin
      @(negedge clk) bist_start = 1'b1;
      @(negedge clk) bist_start = 1'b0;
      wait_high("bist_busy", 20, start_edges);
      if (start_edges < 0) fault = $sformatf("BIST not running after the start, refused %b", bist_refused);
    end

    // march of 2,560 cycles, then the initialization pass
    if (fault == "") begin
      wait_high("bist_done", 4000, march_edges);
      if (march_edges < 0) fault = "BIST not done within 4,000 cycles";
    end
    if (fault == "") begin
      wait_high("slice_ready", 1000, again_edges);
      if (again_edges < 0) fault = "slice_ready did not rise again after the march";
    end

    if (fault == "" && (bist_refused !== 1'b0 || bist_fail !== '0)) begin
      fault = $sformatf("refused %b, fail map %h", bist_refused, bist_fail);
    end

    if (fault == "") begin
      $display("BIST PASS sf_slice: initialized in %0d cycles, march done %0d cycles after it ran, fail map %h",
               init_edges, march_edges, bist_fail);
    end else begin
      $display("bist: %s", fault);
      $display("BIST FAIL sf_slice");
      $fatal(1);
    end
    $finish;
  end

endmodule
