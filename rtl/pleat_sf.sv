// ============================================================================
// pleat_sf.sv : Pleat-SF top, crossbars, ports and control
// ============================================================================

module pleat_sf
  import sf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_core_n,
  input  logic                           rst_axi_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,

  input  logic [HOSTS-1:0]               host_req_valid,
  output logic [HOSTS-1:0]               host_req_ready,
  input  logic [HOSTS*REQ_BITS-1:0]      host_req_data,
  output logic [HOSTS-1:0]               host_bisnp_valid,
  input  logic [HOSTS-1:0]               host_bisnp_ready,
  output logic [HOSTS*BISNP_BITS-1:0]    host_bisnp_data,
  input  logic [HOSTS-1:0]               host_birsp_valid,
  output logic [HOSTS-1:0]               host_birsp_ready,
  input  logic [HOSTS*BIRSP_BITS-1:0]    host_birsp_data,

  output logic [SLICES-1:0]              mc_valid,
  input  logic [SLICES-1:0]              mc_ready,
  output logic [SLICES*RESULT_BITS-1:0]  mc_data,

  input  logic                           dedup_split_valid,
  output logic                           dedup_split_ready,
  input  logic [SPLIT_BITS-1:0]          dedup_split_data,
  output logic                           dedup_commit_valid,
  input  logic                           dedup_commit_ready,
  output logic [COMMIT_BITS-1:0]         dedup_commit_data,

  output logic                           axi_aclk,
  input  logic                           axi_awvalid,
  output logic                           axi_awready,
  input  logic [7:0]                     axi_awaddr,
  input  logic                           axi_wvalid,
  output logic                           axi_wready,
  input  logic [31:0]                    axi_wdata,
  input  logic [3:0]                     axi_wstrb,
  output logic                           axi_bvalid,
  input  logic                           axi_bready,
  output logic [1:0]                     axi_bresp,
  input  logic                           axi_arvalid,
  output logic                           axi_arready,
  input  logic [7:0]                     axi_araddr,
  output logic                           axi_rvalid,
  input  logic                           axi_rready,
  output logic [31:0]                    axi_rdata,
  output logic [1:0]                     axi_rresp
);

  // ---------------------------------------------------------------- clocks and resets
  logic              rst_core_sync_n;
  logic              dedup_rst_n;
  logic [HOSTS-1:0]  host_rst_n;
  logic [SLICES-1:0] result_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              rst_axi_sync_n;
  logic              clk_axi;
  logic              slices_ready_q;

  psf_core_resets u_core_reset_sync (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .control_rst_n (rst_core_sync_n),
    .dedup_rst_n   (dedup_rst_n),
    .host_rst_n    (host_rst_n),
    .result_rst_n  (result_rst_n),
    .slice_rst_n   (slice_rst_n)
  );

  sf_clock_div u_clock_div (
    .clk       (clk),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .clk_axi   (clk_axi)
  );

  sf_reset_sync u_axi_reset_sync (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .rst_out_n (rst_axi_sync_n)
  );

  assign axi_aclk = clk_axi;

  // ---------------------------------------------------------------- slice wires
  logic [SLICES-1:0]                   slice_req_valid;
  logic [SLICES-1:0][SREQ_BITS-1:0]    slice_req_data;
  logic [SLICES-1:0]                   slice_req_credit;
  logic [SLICES-1:0]                   slice_req_release_credit;
  logic [SLICES-1:0]                   slice_req_read_credit;
  logic [SLICES-1:0]                   slice_split_valid;
  logic [SPLIT_BITS-1:0]               slice_split_data;
  logic [SLICES-1:0]                   slice_split_credit;
  logic [SLICES-1:0]                   slice_commit_valid;
  logic [SLICES-1:0][SCOMMIT_BITS-1:0] slice_commit_data;
  logic [SLICES-1:0]                   slice_commit_taken;
  logic [SLICES-1:0]                   slice_result_valid;
  logic [SLICES-1:0][RESULT_BITS-1:0]  slice_result_data;
  logic [SLICES-1:0]                   slice_result_credit;
  logic [SLICES-1:0]                   slice_bisnp_valid;
  logic [SLICES-1:0][SBISNP_BITS-1:0]  slice_bisnp_data;
  logic [SLICES-1:0]                   slice_bisnp_credit;
  logic [SLICES-1:0]                   slice_birsp_valid;
  logic [SLICES-1:0][SBIRSP_BITS-1:0]  slice_birsp_data;
  logic [SLICES-1:0]                   slice_birsp_credit;
  logic                                bist_start;
  logic                                slice_bist_start;
  logic [SLICES-1:0]                   inject_single;
  logic [SLICES-1:0]                   inject_double;
  logic [SLICES-1:0]                   slice_ready;
  logic [SLICES-1:0]                   bist_busy;
  logic [SLICES-1:0]                   bist_done;
  logic [SLICES-1:0]                   bist_refused;
  logic [SLICES-1:0][WAYS:0]           bist_fail;
  logic [SLICES-1:0]                   event_corrected;
  logic [SLICES-1:0]                   event_uncorrectable;
  logic [SLICES-1:0]                   event_stale;

  // The ports stay closed until the slices are initialized, and each port
  // group registers slices_ready_q again before its pins.
  always_ff @(posedge clk) begin
    if (!rst_core_sync_n) begin
      slices_ready_q <= 1'b0;
    end else begin
      slices_ready_q <= &slice_ready;
    end
  end

  // ---------------------------------------------------------------- host ports
  logic [SLICES-1:0]                   slice_read_ready;
  logic [HOSTS-1:0]                    read_valid;
  logic [HOSTS-1:0][SLICES-1:0]        read_slice;
  logic [HOSTS-1:0][REQ_USED_BITS-1:0] read_data;
  logic [HOSTS-1:0]                    read_pop;
  logic [HOSTS-1:0]                    release_valid;
  logic [HOSTS-1:0][SLICES-1:0]        release_slice;
  logic [HOSTS-1:0][REQ_USED_BITS-1:0] release_data;
  logic [HOSTS-1:0]                    release_pop;
  logic [HOSTS-1:0]                    read_overrun;
  logic [HOSTS-1:0]                    bisnp_take;
  logic [HOSTS-1:0][BISNP_BITS-1:0]    bisnp_take_data;
  logic [HOSTS-1:0]                    bisnp_room;
  logic [HOSTS-1:0]                    birsp_valid;
  logic [HOSTS-1:0][BIRSP_BITS-1:0]    birsp_data;
  logic [HOSTS-1:0]                    birsp_pop;
  logic [HOSTS-1:0]                    birsp_misrouted;
  logic [HOSTS-1:0]                    host_transfer_seen;

  // request bits 79:66 are reserved and not read
  for (genvar host = 0; host < HOSTS; host++) begin : host_ports
    psf_host_port u_port (
      .clk              (clk),
      .rst_n            (host_rst_n[host]),
      .scan_en          (scan_en),
      .slices_ready     (slices_ready_q),
      .transfer_seen    (host_transfer_seen[host]),
      .host_req_valid   (host_req_valid[host]),
      .host_req_ready   (host_req_ready[host]),
      .host_req_data    (host_req_data[REQ_BITS*host +: REQ_USED_BITS]),
      .slice_read_ready (slice_read_ready),
      .read_valid       (read_valid[host]),
      .read_slice       (read_slice[host]),
      .read_data        (read_data[host]),
      .read_pop         (read_pop[host]),
      .release_valid    (release_valid[host]),
      .release_slice    (release_slice[host]),
      .release_data     (release_data[host]),
      .release_pop      (release_pop[host]),
      .read_overrun     (read_overrun[host]),
      .bisnp_take       (bisnp_take[host]),
      .bisnp_take_data  (bisnp_take_data[host]),
      .bisnp_room       (bisnp_room[host]),
      .host_bisnp_valid (host_bisnp_valid[host]),
      .host_bisnp_ready (host_bisnp_ready[host]),
      .host_bisnp_data  (host_bisnp_data[BISNP_BITS*host +: BISNP_BITS]),
      .host_birsp_valid (host_birsp_valid[host]),
      .host_birsp_ready (host_birsp_ready[host]),
      .host_birsp_data  (host_birsp_data[BIRSP_BITS*host +: BIRSP_BITS]),
      .birsp_valid      (birsp_valid[host]),
      .birsp_data       (birsp_data[host]),
      .birsp_pop        (birsp_pop[host])
    );
  end

  // ---------------------------------------------------------------- crossbars
  psf_request_crossbar u_request_crossbar (
    .clk                      (clk),
    .rst_n                    (rst_core_sync_n),
    .scan_en                  (scan_en),
    .read_valid               (read_valid),
    .read_slice               (read_slice),
    .read_data                (read_data),
    .read_pop                 (read_pop),
    .release_valid            (release_valid),
    .release_slice            (release_slice),
    .release_data             (release_data),
    .release_pop              (release_pop),
    .slice_req_valid          (slice_req_valid),
    .slice_req_data           (slice_req_data),
    .slice_req_credit         (slice_req_credit),
    .slice_req_release_credit (slice_req_release_credit),
    .slice_req_read_credit    (slice_req_read_credit),
    .slice_read_ready         (slice_read_ready)
  );

  psf_bi_crossbar u_bi_crossbar (
    .clk                (clk),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .slice_bisnp_valid  (slice_bisnp_valid),
    .slice_bisnp_data   (slice_bisnp_data),
    .slice_bisnp_credit (slice_bisnp_credit),
    .bisnp_room         (bisnp_room),
    .bisnp_take         (bisnp_take),
    .bisnp_take_data    (bisnp_take_data)
  );

  psf_response_crossbar u_response_crossbar (
    .clk                (clk),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .birsp_valid        (birsp_valid),
    .birsp_data         (birsp_data),
    .birsp_pop          (birsp_pop),
    .birsp_misrouted    (birsp_misrouted),
    .slice_birsp_valid  (slice_birsp_valid),
    .slice_birsp_data   (slice_birsp_data),
    .slice_birsp_credit (slice_birsp_credit)
  );

  // ---------------------------------------------------------------- dedup and memory channel ports
  logic commit_event;
  logic dedup_transfer_seen;
  logic [SLICES-1:0][$clog2(RESULT_CREDITS+2)-1:0] results_held;
  logic [SLICES-1:0]                               results_sent;

  psf_dedup_port u_dedup_port (
    .clk                (clk),
    .rst_n              (dedup_rst_n),
    .scan_en            (scan_en),
    .slices_ready       (slices_ready_q),
    .transfer_seen      (dedup_transfer_seen),
    .dedup_split_valid  (dedup_split_valid),
    .dedup_split_ready  (dedup_split_ready),
    .dedup_split_data   (dedup_split_data),
    .slice_split_valid  (slice_split_valid),
    .slice_split_data   (slice_split_data),
    .slice_split_credit (slice_split_credit),
    .slice_commit_valid (slice_commit_valid),
    .slice_commit_data  (slice_commit_data),
    .slice_commit_taken (slice_commit_taken),
    .dedup_commit_valid (dedup_commit_valid),
    .dedup_commit_ready (dedup_commit_ready),
    .dedup_commit_data  (dedup_commit_data),
    .commit_event       (commit_event),
    .results_held       (results_held),
    .results_sent       (results_sent)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : result_ports
    psf_result_port u_port (
      .clk           (clk),
      .rst_n         (result_rst_n[slice]),
      .scan_en       (scan_en),
      .slices_ready  (slices_ready_q),
      .result_valid  (slice_result_valid[slice]),
      .result_data   (slice_result_data[slice]),
      .result_credit (slice_result_credit[slice]),
      .mc_valid      (mc_valid[slice]),
      .mc_ready      (mc_ready[slice]),
      .mc_data       (mc_data[RESULT_BITS*slice +: RESULT_BITS]),
      .results_held  (results_held[slice]),
      .result_sent   (results_sent[slice])
    );
  end

  // ---------------------------------------------------------------- BIST start and status
  // A slice sees only its own ports, so the top keeps the rule that a start
  // after the first transfer on a host, BIRsp or dedup port is refused. The
  // start waits two cycles, the time the port flags take to reach
  // transfer_seen_q, so that a transfer in the cycle of the start counts.
  logic [1:0]                bist_delay;
  logic                      transfer_seen_q;
  logic                      top_refused;
  logic [23:0]               status_q;
  logic [SLICES-1:0][WAYS:0] bist_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_core_sync_n) begin
      bist_delay       <= '0;
      transfer_seen_q  <= 1'b0;
      top_refused      <= 1'b0;
      slice_bist_start <= 1'b0;
    end else begin
      bist_delay       <= {bist_delay[0], bist_start};
      transfer_seen_q  <= (|host_transfer_seen) || dedup_transfer_seen;
      slice_bist_start <= bist_delay[1] && !transfer_seen_q;
      if (bist_delay[1]) begin
        top_refused <= transfer_seen_q;
      end
    end
  end

  // The status levels are registered in clk_core without a reset, which
  // keeps the slices' reset gating out of the AXI read path.
  always_ff @(posedge clk) begin
    status_q    <= {bist_refused | {SLICES{top_refused}}, bist_done, bist_busy, slice_ready};
    bist_fail_q <= bist_fail;
  end

  // ---------------------------------------------------------------- control
  logic [4:0][15:0]      counters;
  logic                  bist_level;
  logic                  single_level;
  logic                  double_level;
  logic [SLICE_BITS-1:0] inject_slice;
  logic [4:0]            clear_level;

  psf_axi_regs u_axi_regs (
    .clk          (clk_axi),
    .rst_n        (rst_axi_sync_n),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .counters     (counters),
    .status       (status_q),
    .bist_fail    (bist_fail_q),
    .bist_level   (bist_level),
    .single_level (single_level),
    .double_level (double_level),
    .inject_slice (inject_slice),
    .clear_level  (clear_level)
  );

  psf_core_regs u_core_regs (
    .clk                  (clk),
    .rst_n                (rst_core_sync_n),
    .bist_level           (bist_level),
    .single_level         (single_level),
    .double_level         (double_level),
    .inject_slice         (inject_slice),
    .clear_level          (clear_level),
    .corrected_events     (event_corrected),
    .uncorrectable_events (event_uncorrectable),
    .stale_events         (event_stale),
    .misrouted_events     (birsp_misrouted),
    .overrun_events       (read_overrun),
    .commit_event         (commit_event),
    .bist_start           (bist_start),
    .inject_single        (inject_single),
    .inject_double        (inject_double),
    .counters             (counters)
  );

  // ---------------------------------------------------------------- scan
  // Chains are inserted and stitched in the layout flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------- slices
  sf_slice u_slice_0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .req_valid           (slice_req_valid[0]),
    .req_data            (slice_req_data[0]),
    .req_credit          (slice_req_credit[0]),
    .req_release_credit  (slice_req_release_credit[0]),
    .req_read_credit     (slice_req_read_credit[0]),
    .split_valid         (slice_split_valid[0]),
    .split_data          (slice_split_data),
    .split_credit        (slice_split_credit[0]),
    .commit_valid        (slice_commit_valid[0]),
    .commit_data         (slice_commit_data[0]),
    .commit_taken        (slice_commit_taken[0]),
    .result_valid        (slice_result_valid[0]),
    .result_data         (slice_result_data[0]),
    .result_credit       (slice_result_credit[0]),
    .bisnp_valid         (slice_bisnp_valid[0]),
    .bisnp_data          (slice_bisnp_data[0]),
    .bisnp_credit        (slice_bisnp_credit[0]),
    .birsp_valid         (slice_birsp_valid[0]),
    .birsp_data          (slice_birsp_data[0]),
    .birsp_credit        (slice_birsp_credit[0]),
    .bist_start          (slice_bist_start),
    .inject_single       (inject_single[0]),
    .inject_double       (inject_double[0]),
    .slice_ready         (slice_ready[0]),
    .bist_busy           (bist_busy[0]),
    .bist_done           (bist_done[0]),
    .bist_refused        (bist_refused[0]),
    .bist_fail           (bist_fail[0]),
    .event_corrected     (event_corrected[0]),
    .event_uncorrectable (event_uncorrectable[0]),
    .event_stale         (event_stale[0])
  );

  sf_slice u_slice_1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .req_valid           (slice_req_valid[1]),
    .req_data            (slice_req_data[1]),
    .req_credit          (slice_req_credit[1]),
    .req_release_credit  (slice_req_release_credit[1]),
    .req_read_credit     (slice_req_read_credit[1]),
    .split_valid         (slice_split_valid[1]),
    .split_data          (slice_split_data),
    .split_credit        (slice_split_credit[1]),
    .commit_valid        (slice_commit_valid[1]),
    .commit_data         (slice_commit_data[1]),
    .commit_taken        (slice_commit_taken[1]),
    .result_valid        (slice_result_valid[1]),
    .result_data         (slice_result_data[1]),
    .result_credit       (slice_result_credit[1]),
    .bisnp_valid         (slice_bisnp_valid[1]),
    .bisnp_data          (slice_bisnp_data[1]),
    .bisnp_credit        (slice_bisnp_credit[1]),
    .birsp_valid         (slice_birsp_valid[1]),
    .birsp_data          (slice_birsp_data[1]),
    .birsp_credit        (slice_birsp_credit[1]),
    .bist_start          (slice_bist_start),
    .inject_single       (inject_single[1]),
    .inject_double       (inject_double[1]),
    .slice_ready         (slice_ready[1]),
    .bist_busy           (bist_busy[1]),
    .bist_done           (bist_done[1]),
    .bist_refused        (bist_refused[1]),
    .bist_fail           (bist_fail[1]),
    .event_corrected     (event_corrected[1]),
    .event_uncorrectable (event_uncorrectable[1]),
    .event_stale         (event_stale[1])
  );

  sf_slice u_slice_2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .req_valid           (slice_req_valid[2]),
    .req_data            (slice_req_data[2]),
    .req_credit          (slice_req_credit[2]),
    .req_release_credit  (slice_req_release_credit[2]),
    .req_read_credit     (slice_req_read_credit[2]),
    .split_valid         (slice_split_valid[2]),
    .split_data          (slice_split_data),
    .split_credit        (slice_split_credit[2]),
    .commit_valid        (slice_commit_valid[2]),
    .commit_data         (slice_commit_data[2]),
    .commit_taken        (slice_commit_taken[2]),
    .result_valid        (slice_result_valid[2]),
    .result_data         (slice_result_data[2]),
    .result_credit       (slice_result_credit[2]),
    .bisnp_valid         (slice_bisnp_valid[2]),
    .bisnp_data          (slice_bisnp_data[2]),
    .bisnp_credit        (slice_bisnp_credit[2]),
    .birsp_valid         (slice_birsp_valid[2]),
    .birsp_data          (slice_birsp_data[2]),
    .birsp_credit        (slice_birsp_credit[2]),
    .bist_start          (slice_bist_start),
    .inject_single       (inject_single[2]),
    .inject_double       (inject_double[2]),
    .slice_ready         (slice_ready[2]),
    .bist_busy           (bist_busy[2]),
    .bist_done           (bist_done[2]),
    .bist_refused        (bist_refused[2]),
    .bist_fail           (bist_fail[2]),
    .event_corrected     (event_corrected[2]),
    .event_uncorrectable (event_uncorrectable[2]),
    .event_stale         (event_stale[2])
  );

  sf_slice u_slice_3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .req_valid           (slice_req_valid[3]),
    .req_data            (slice_req_data[3]),
    .req_credit          (slice_req_credit[3]),
    .req_release_credit  (slice_req_release_credit[3]),
    .req_read_credit     (slice_req_read_credit[3]),
    .split_valid         (slice_split_valid[3]),
    .split_data          (slice_split_data),
    .split_credit        (slice_split_credit[3]),
    .commit_valid        (slice_commit_valid[3]),
    .commit_data         (slice_commit_data[3]),
    .commit_taken        (slice_commit_taken[3]),
    .result_valid        (slice_result_valid[3]),
    .result_data         (slice_result_data[3]),
    .result_credit       (slice_result_credit[3]),
    .bisnp_valid         (slice_bisnp_valid[3]),
    .bisnp_data          (slice_bisnp_data[3]),
    .bisnp_credit        (slice_bisnp_credit[3]),
    .birsp_valid         (slice_birsp_valid[3]),
    .birsp_data          (slice_birsp_data[3]),
    .birsp_credit        (slice_birsp_credit[3]),
    .bist_start          (slice_bist_start),
    .inject_single       (inject_single[3]),
    .inject_double       (inject_double[3]),
    .slice_ready         (slice_ready[3]),
    .bist_busy           (bist_busy[3]),
    .bist_done           (bist_done[3]),
    .bist_refused        (bist_refused[3]),
    .bist_fail           (bist_fail[3]),
    .event_corrected     (event_corrected[3]),
    .event_uncorrectable (event_uncorrectable[3]),
    .event_stale         (event_stale[3])
  );

  sf_slice u_slice_4 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[4]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .req_valid           (slice_req_valid[4]),
    .req_data            (slice_req_data[4]),
    .req_credit          (slice_req_credit[4]),
    .req_release_credit  (slice_req_release_credit[4]),
    .req_read_credit     (slice_req_read_credit[4]),
    .split_valid         (slice_split_valid[4]),
    .split_data          (slice_split_data),
    .split_credit        (slice_split_credit[4]),
    .commit_valid        (slice_commit_valid[4]),
    .commit_data         (slice_commit_data[4]),
    .commit_taken        (slice_commit_taken[4]),
    .result_valid        (slice_result_valid[4]),
    .result_data         (slice_result_data[4]),
    .result_credit       (slice_result_credit[4]),
    .bisnp_valid         (slice_bisnp_valid[4]),
    .bisnp_data          (slice_bisnp_data[4]),
    .bisnp_credit        (slice_bisnp_credit[4]),
    .birsp_valid         (slice_birsp_valid[4]),
    .birsp_data          (slice_birsp_data[4]),
    .birsp_credit        (slice_birsp_credit[4]),
    .bist_start          (slice_bist_start),
    .inject_single       (inject_single[4]),
    .inject_double       (inject_double[4]),
    .slice_ready         (slice_ready[4]),
    .bist_busy           (bist_busy[4]),
    .bist_done           (bist_done[4]),
    .bist_refused        (bist_refused[4]),
    .bist_fail           (bist_fail[4]),
    .event_corrected     (event_corrected[4]),
    .event_uncorrectable (event_uncorrectable[4]),
    .event_stale         (event_stale[4])
  );

  sf_slice u_slice_5 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[5]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (),
    .req_valid           (slice_req_valid[5]),
    .req_data            (slice_req_data[5]),
    .req_credit          (slice_req_credit[5]),
    .req_release_credit  (slice_req_release_credit[5]),
    .req_read_credit     (slice_req_read_credit[5]),
    .split_valid         (slice_split_valid[5]),
    .split_data          (slice_split_data),
    .split_credit        (slice_split_credit[5]),
    .commit_valid        (slice_commit_valid[5]),
    .commit_data         (slice_commit_data[5]),
    .commit_taken        (slice_commit_taken[5]),
    .result_valid        (slice_result_valid[5]),
    .result_data         (slice_result_data[5]),
    .result_credit       (slice_result_credit[5]),
    .bisnp_valid         (slice_bisnp_valid[5]),
    .bisnp_data          (slice_bisnp_data[5]),
    .bisnp_credit        (slice_bisnp_credit[5]),
    .birsp_valid         (slice_birsp_valid[5]),
    .birsp_data          (slice_birsp_data[5]),
    .birsp_credit        (slice_birsp_credit[5]),
    .bist_start          (slice_bist_start),
    .inject_single       (inject_single[5]),
    .inject_double       (inject_double[5]),
    .slice_ready         (slice_ready[5]),
    .bist_busy           (bist_busy[5]),
    .bist_done           (bist_done[5]),
    .bist_refused        (bist_refused[5]),
    .bist_fail           (bist_fail[5]),
    .event_corrected     (event_corrected[5]),
    .event_uncorrectable (event_uncorrectable[5]),
    .event_stale         (event_stale[5])
  );

endmodule
