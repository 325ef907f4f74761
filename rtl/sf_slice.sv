// ============================================================================
// sf_slice.sv : one directory slice of Pleat-SF
// ============================================================================

module sf_slice
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // ---------------------------------------------------------------- requests
  input  logic                    req_valid,
  input  logic [SREQ_BITS-1:0]    req_data,
  output logic                    req_credit,
  output logic                    req_release_credit,
  output logic                    req_read_credit,

  // ---------------------------------------------------------------- splits and commits
  input  logic                    split_valid,
  input  logic [SPLIT_BITS-1:0]   split_data,
  output logic                    split_credit,
  output logic                    commit_valid,
  output logic [SCOMMIT_BITS-1:0] commit_data,
  input  logic                    commit_taken,

  // ---------------------------------------------------------------- lookup results
  output logic                    result_valid,
  output logic [RESULT_BITS-1:0]  result_data,
  input  logic                    result_credit,

  // ---------------------------------------------------------------- BISnp and BIRsp
  output logic                    bisnp_valid,
  output logic [SBISNP_BITS-1:0]  bisnp_data,
  input  logic                    bisnp_credit,
  input  logic                    birsp_valid,
  input  logic [SBIRSP_BITS-1:0]  birsp_data,
  output logic                    birsp_credit,

  // ---------------------------------------------------------------- test and status
  input  logic                    bist_start,
  input  logic                    inject_single,
  input  logic                    inject_double,
  output logic                    slice_ready,
  output logic                    bist_busy,
  output logic                    bist_done,
  output logic                    bist_refused,
  output logic [WAYS:0]           bist_fail,
  output logic                    event_corrected,
  output logic                    event_uncorrectable,
  output logic                    event_stale
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // control inputs and readiness
  // ==========================================================================

  logic start_input;
  logic single_input;
  logic double_input;
  logic request_seen;
  logic split_seen;
  logic response_seen;
  logic transfer_input;
  logic ready;
  logic run;
  logic initialized;
  logic bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_input    <= 1'b0;
      single_input   <= 1'b0;
      double_input   <= 1'b0;
      request_seen   <= 1'b0;
      split_seen     <= 1'b0;
      response_seen  <= 1'b0;
      ready          <= 1'b0;
    end else begin
      start_input    <= bist_start;
      single_input   <= inject_single;
      double_input   <= inject_double;
      request_seen   <= req_valid;
      split_seen     <= split_valid;
      response_seen  <= birsp_valid;
      ready          <= initialized && !bist_busy;
    end
  end

  // The three valids are registered apart and joined after the registers,
  // because an input keeps only 120 ps of its cycle inside the slice.
  assign transfer_input = request_seen || split_seen || response_seen;

  assign run = ready && !bist_active;

  // ==========================================================================
  // units
  // ==========================================================================

  // ---------------------------------------------------------------- BIST wires
  logic                bist_way_enable;
  logic                bist_ack_enable;
  logic                bist_write;
  logic [SET_BITS-1:0] bist_address;
  logic                bist_value;
  logic                bist_way_check;
  logic                bist_ack_check;
  logic                bist_expect;
  logic [WAYS-1:0]     way_mismatch;
  logic                ack_mismatch;

  // ---------------------------------------------------------------- intake to lookup
  logic                    read;
  logic                    issue;
  logic                    issue_walk;
  logic [3:0]              issue_opcode;
  logic [HOST_BITS-1:0]    issue_host;
  logic [REQ_TAG_BITS-1:0] issue_tag;
  logic [LINE_BITS-1:0]    issue_line;
  logic                    issue_parked;
  logic [HOST_BITS-1:0]    issue_writer;
  logic [3:0]              stage_valid;
  logic [WAYS-1:0][$clog2(WRITE_BUFFER_DEPTH+1)-1:0] buffer_free;
  logic [4:0]              entry_free;
  logic [3:0]              snoop_free;
  logic [3:0]              result_free;

  // ---------------------------------------------------------------- sequencer to intake
  logic [SPLIT_SLOTS-1:0]                 slot_busy;
  logic [SPLIT_SLOTS-1:0]                 slot_committed;
  logic [SPLIT_SLOTS-1:0][FRAME_BITS-1:0] slot_frame;
  logic                                   allocate_valid;
  logic [SLOT_BITS-1:0]                   allocate_slot;
  logic [FRAME_BITS-1:0]                  allocate_frame;
  logic                                   park_valid;
  logic [SLOT_BITS-1:0]                   park_slot;
  logic                                   replay_valid;
  logic [SLOT_BITS-1:0]                   replay_slot;
  logic                                   walk_valid;
  logic [LINE_BITS-1:0]                   walk_line;
  logic [HOST_BITS-1:0]                   walk_writer;
  logic                                   walk_take;
  logic [BITAG_BITS-SLICE_BITS-1:0]       walk_tag;

  // ---------------------------------------------------------------- stage 8
  logic                    lookup_result;
  logic [3:0]              lookup_opcode;
  logic [HOST_BITS-1:0]    lookup_host;
  logic [REQ_TAG_BITS-1:0] lookup_tag;
  logic [1:0]              lookup_meta;
  logic                    lookup_snooped;
  logic                    lookup_poisoned;
  logic [SET_BITS-1:0]     lookup_set;
  logic [WAY_BITS-1:0]     lookup_way;
  logic [HOSTS-1:0]        lookup_sharers;
  logic                    lookup_parked;
  logic                    lookup_hit;
  logic                    lookup_evicted;
  logic [LINE_BITS-1:0]    lookup_line;
  logic                    lookup_hold;
  logic [RESULT_BITS-1:0]  lookup_message;
  logic                    release_valid;
  logic [RESULT_BITS-1:0]  release_message;
  logic                    release_taken;
  logic [SLOT_BITS-1:0]    hold_slot;
  logic                    notice_sent;
  logic [SLOT_BITS-1:0]    notice_slot;
  logic [3:0][LINE_BITS-1:0] stage_lines;
  logic [3:0]              stage_owns;
  logic [LINE_BITS-1:0]    read_line;
  logic [HOST_BITS-1:0]    read_host;
  logic                    read_owed;
  logic [LINE_BITS-1:0]    replay_line;
  logic [HOST_BITS-1:0]    replay_host;
  logic                    replay_owed;
  logic                    snoop_valid;
  logic                    snoop_walk;
  logic                    snoop_opcode;
  logic [LINE_BITS-1:0]    snoop_line;
  logic [HOSTS-1:0]        snoop_hosts;
  logic                    walk_done;
  logic [5:0]              walk_index;
  logic                    walk_poisoned;

  // ---------------------------------------------------------------- BIRsp
  logic                       response_entry;
  logic                       response_split;
  logic [SLOT_BITS-1:0]       response_index;
  logic [GEN_BITS-1:0]        response_generation;
  logic [BIRSP_LINE_BITS-1:0] response_line;
  logic [HOST_BITS-1:0]       response_host;
  logic                       split_response_done;
  logic                       entry_response_stale;
  logic                       split_response_stale;
  logic [FRAME_BITS-1:0]      check_frame;
  logic                       check_busy;

  // ---------------------------------------------------------------- results ahead of a commit
  logic                       lookup_sent;

  // ---------------------------------------------------------------- registered outputs before gating
  logic req_credit_reg;
  logic req_release_credit_reg;
  logic req_read_credit_reg;
  logic split_credit_reg;
  logic commit_valid_reg;
  logic result_valid_reg;
  logic bisnp_valid_reg;
  logic birsp_credit_reg;

  sf_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start_input),
    .transfer     (transfer_input),
    .active       (bist_active),
    .way_enable   (bist_way_enable),
    .ack_enable   (bist_ack_enable),
    .write        (bist_write),
    .address      (bist_address),
    .value        (bist_value),
    .way_check    (bist_way_check),
    .ack_check    (bist_ack_check),
    .expect_value (bist_expect),
    .way_mismatch (way_mismatch),
    .ack_mismatch (ack_mismatch),
    .initialized  (initialized),
    .busy         (bist_busy),
    .done         (bist_done),
    .refused      (bist_refused),
    .fail         (bist_fail)
  );

  sf_intake u_intake (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .run                (run),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_credit         (req_credit_reg),
    .req_release_credit (req_release_credit_reg),
    .req_read_credit    (req_read_credit_reg),
    .slot_busy          (slot_busy),
    .slot_committed     (slot_committed),
    .slot_frame         (slot_frame),
    .allocate_valid     (allocate_valid),
    .allocate_slot      (allocate_slot),
    .allocate_frame     (allocate_frame),
    .park_valid         (park_valid),
    .park_slot          (park_slot),
    .replay_valid       (replay_valid),
    .replay_slot        (replay_slot),
    .walk_valid         (walk_valid),
    .walk_line          (walk_line),
    .walk_writer        (walk_writer),
    .walk_take          (walk_take),
    .stage_valid        (stage_valid),
    .buffer_free        (buffer_free),
    .entry_free         (entry_free),
    .snoop_free         (snoop_free),
    .result_free        (result_free),
    .stage_lines        (stage_lines),
    .stage_owns         (stage_owns),
    .read_line          (read_line),
    .read_host          (read_host),
    .read_owed          (read_owed),
    .replay_line        (replay_line),
    .replay_host        (replay_host),
    .replay_owed        (replay_owed),
    .read               (read),
    .issue              (issue),
    .issue_walk         (issue_walk),
    .issue_opcode       (issue_opcode),
    .issue_host         (issue_host),
    .issue_tag          (issue_tag),
    .issue_line         (issue_line),
    .issue_parked       (issue_parked),
    .issue_writer       (issue_writer)
  );

  sf_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .run                 (run),
    .read                (read),
    .issue               (issue),
    .issue_walk          (issue_walk),
    .issue_opcode        (issue_opcode),
    .issue_host          (issue_host),
    .issue_tag           (issue_tag),
    .issue_line          (issue_line),
    .issue_parked        (issue_parked),
    .issue_writer        (issue_writer),
    .inject_single       (single_input),
    .inject_double       (double_input),
    .bist_active         (bist_active),
    .bist_enable         (bist_way_enable),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_value          (bist_value),
    .bist_check          (bist_way_check),
    .bist_expect         (bist_expect),
    .bist_mismatch       (way_mismatch),
    .stage_valid         (stage_valid),
    .buffer_free         (buffer_free),
    .result_valid        (lookup_result),
    .result_opcode       (lookup_opcode),
    .result_host         (lookup_host),
    .result_tag          (lookup_tag),
    .result_meta         (lookup_meta),
    .result_snooped      (lookup_snooped),
    .result_poisoned     (lookup_poisoned),
    .result_set          (lookup_set),
    .result_way          (lookup_way),
    .result_sharers      (lookup_sharers),
    .result_parked       (lookup_parked),
    .result_hit          (lookup_hit),
    .result_evicted      (lookup_evicted),
    .result_line         (lookup_line),
    .stage_lines         (stage_lines),
    .stage_owns          (stage_owns),
    .snoop_valid         (snoop_valid),
    .snoop_walk          (snoop_walk),
    .snoop_opcode        (snoop_opcode),
    .snoop_line          (snoop_line),
    .snoop_hosts         (snoop_hosts),
    .walk_valid          (walk_done),
    .walk_index          (walk_index),
    .walk_poisoned       (walk_poisoned),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable)
  );

  sf_result_out u_result_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_result),
    .lookup_opcode   (lookup_opcode),
    .lookup_host     (lookup_host),
    .lookup_tag      (lookup_tag),
    .lookup_meta     (lookup_meta),
    .lookup_snooped  (lookup_snooped),
    .lookup_poisoned (lookup_poisoned),
    .lookup_set      (lookup_set),
    .lookup_way      (lookup_way),
    .lookup_sharers  (lookup_sharers),
    .lookup_parked   (lookup_parked),
    .lookup_hit      (lookup_hit),
    .lookup_evicted  (lookup_evicted),
    .lookup_hold     (lookup_hold),
    .lookup_slot     (hold_slot),
    .lookup_message  (lookup_message),
    .release_valid   (release_valid),
    .release_message (release_message),
    .release_taken   (release_taken),
    .notice_sent     (notice_sent),
    .notice_slot     (notice_slot),
    .result_valid    (result_valid_reg),
    .result_data     (result_data),
    .result_credit   (result_credit),
    .result_free     (result_free),
    .lookup_sent     (lookup_sent)
  );

  sf_bi_queue u_bi_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .snoop_valid      (snoop_valid),
    .snoop_walk       (snoop_walk),
    .snoop_opcode     (snoop_opcode),
    .snoop_line       (snoop_line),
    .snoop_hosts      (snoop_hosts),
    .walk_tag         (walk_tag),
    .result_valid     (lookup_result),
    .result_opcode    (lookup_opcode),
    .result_host      (lookup_host),
    .result_line      (lookup_line),
    .result_snooped   (lookup_snooped),
    .result_message   (lookup_message),
    .result_hold      (lookup_hold),
    .hold_slot        (hold_slot),
    .notice_sent      (notice_sent),
    .notice_slot      (notice_slot),
    .release_valid    (release_valid),
    .release_message  (release_message),
    .release_taken    (release_taken),
    .read_line        (read_line),
    .read_host        (read_host),
    .read_owed        (read_owed),
    .replay_line      (replay_line),
    .replay_host      (replay_host),
    .replay_owed      (replay_owed),
    .bisnp_valid      (bisnp_valid_reg),
    .bisnp_data       (bisnp_data),
    .bisnp_credit     (bisnp_credit),
    .birsp_valid      (response_entry),
    .birsp_index      (response_index),
    .birsp_generation (response_generation),
    .birsp_line       (response_line),
    .birsp_host       (response_host),
    .birsp_stale      (entry_response_stale),
    .entry_free       (entry_free),
    .snoop_free       (snoop_free),
    .check_frame      (check_frame),
    .check_busy       (check_busy)
  );

  sf_birsp_queue u_birsp_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .run             (run),
    .birsp_valid     (birsp_valid),
    .birsp_data      (birsp_data),
    .birsp_credit    (birsp_credit_reg),
    .event_stale     (event_stale),
    .entry_valid     (response_entry),
    .split_valid     (response_split),
    .head_index      (response_index),
    .head_generation (response_generation),
    .head_line       (response_line),
    .head_host       (response_host),
    .split_done      (split_response_done),
    .entry_stale     (entry_response_stale),
    .split_stale     (split_response_stale)
  );

  sf_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .split_valid      (split_valid),
    .split_data       (split_data),
    .split_credit     (split_credit_reg),
    .commit_valid     (commit_valid_reg),
    .commit_data      (commit_data),
    .commit_taken     (commit_taken),
    .slot_busy        (slot_busy),
    .slot_committed   (slot_committed),
    .slot_frame       (slot_frame),
    .allocate_valid   (allocate_valid),
    .allocate_slot    (allocate_slot),
    .allocate_frame   (allocate_frame),
    .park_valid       (park_valid),
    .park_slot        (park_slot),
    .replay_valid     (replay_valid),
    .replay_slot      (replay_slot),
    .walk_valid       (walk_valid),
    .walk_line        (walk_line),
    .walk_writer      (walk_writer),
    .walk_take        (walk_take),
    .walk_tag         (walk_tag),
    .walk_done        (walk_done),
    .walk_index       (walk_index),
    .walk_hosts       (snoop_hosts),
    .walk_poisoned    (walk_poisoned),
    .birsp_valid      (response_split),
    .birsp_index      (response_index),
    .birsp_generation (response_generation),
    .birsp_line       (response_line),
    .birsp_host       (response_host),
    .birsp_done       (split_response_done),
    .birsp_stale      (split_response_stale),
    .check_frame      (check_frame),
    .check_busy       (check_busy),
    .result_made      (lookup_result),
    .result_sent      (lookup_sent),
    .bist_active      (bist_active),
    .bist_enable      (bist_ack_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address[5:0]),
    .bist_value       (bist_value),
    .bist_check       (bist_ack_check),
    .bist_expect      (bist_expect),
    .bist_mismatch    (ack_mismatch)
  );

  // ==========================================================================
  // outputs held low in reset and until initialized
  // ==========================================================================

  assign req_credit         = req_credit_reg         && rst_n && ready;
  assign req_release_credit = req_release_credit_reg && rst_n && ready;
  assign req_read_credit    = req_read_credit_reg    && rst_n && ready;
  assign split_credit       = split_credit_reg       && rst_n && ready;
  assign commit_valid       = commit_valid_reg       && rst_n && ready;
  assign result_valid       = result_valid_reg       && rst_n && ready;
  assign bisnp_valid        = bisnp_valid_reg        && rst_n && ready;
  assign birsp_credit       = birsp_credit_reg       && rst_n && ready;
  assign slice_ready        = ready                  && rst_n;

  // The top times no path from the release of rst_n through these outputs,
  // which holds only because ready is still low in the first cycle after it.
  ready_low_after_release: assert property (@(posedge clk) rst_n && !$past(rst_n) |-> !ready);

endmodule
