// ============================================================================
// sf_bi_queue.sv : BI entries, BISnp issue queue and BISnp output
// ============================================================================

module sf_bi_queue
  import sf_pkg::*;
  import sf_bits_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ---------------------------------------------------------------- stage 8 snoop
  input  logic                     snoop_valid,
  input  logic                     snoop_walk,
  input  logic                     snoop_opcode,
  input  logic [LINE_BITS-1:0]     snoop_line,
  input  logic [HOSTS-1:0]         snoop_hosts,
  input  logic [BITAG_BITS-SLICE_BITS-1:0] walk_tag,

  // ---------------------------------------------------------------- stage 8 result and held results
  input  logic                     result_valid,
  input  logic [3:0]               result_opcode,
  input  logic [HOST_BITS-1:0]     result_host,
  input  logic [LINE_BITS-1:0]     result_line,
  input  logic                     result_snooped,
  input  logic [RESULT_BITS-1:0]   result_message,
  output logic                     result_hold,
  output logic [SLOT_BITS-1:0]     hold_slot,
  input  logic                     notice_sent,
  input  logic [SLOT_BITS-1:0]     notice_slot,
  output logic                     release_valid,
  output logic [RESULT_BITS-1:0]   release_message,
  input  logic                     release_taken,

  // ---------------------------------------------------------------- reads owed their own host's answer
  input  logic [LINE_BITS-1:0]     read_line,
  input  logic [HOST_BITS-1:0]     read_host,
  output logic                     read_owed,
  input  logic [LINE_BITS-1:0]     replay_line,
  input  logic [HOST_BITS-1:0]     replay_host,
  output logic                     replay_owed,

  // ---------------------------------------------------------------- BISnp to the top
  output logic                     bisnp_valid,
  output logic [SBISNP_BITS-1:0]   bisnp_data,
  input  logic                     bisnp_credit,

  // ---------------------------------------------------------------- BIRsp for BI entries
  input  logic                     birsp_valid,
  input  logic [SLOT_BITS-1:0]     birsp_index,
  input  logic [GEN_BITS-1:0]      birsp_generation,
  input  logic [BIRSP_LINE_BITS-1:0] birsp_line,
  input  logic [HOST_BITS-1:0]     birsp_host,
  output logic                     birsp_stale,

  // ---------------------------------------------------------------- room and commit check
  output logic [4:0]               entry_free,
  output logic [3:0]               snoop_free,
  input  logic [FRAME_BITS-1:0]    check_frame,
  output logic                     check_busy
);

  localparam int QUEUE_DEPTH = 6;
  localparam int CREDIT_BITS = $clog2(BISNP_CREDITS + 1);

  // ==========================================================================
  // BI entries
  // ==========================================================================

  logic [BI_ENTRIES-1:0]                 entry_valid;
  logic [BI_ENTRIES-1:0][GEN_BITS-1:0]   entry_generation;
  logic [BI_ENTRIES-1:0][LINE_BITS-1:0]  entry_line;
  logic [BI_ENTRIES-1:0][HOSTS-1:0]      entry_hosts;
  logic [BI_ENTRIES-1:0]                 entry_free_vector;
  logic [BI_ENTRIES-1:0]                 allocate_onehot;
  logic [SLOT_BITS-1:0]                  allocate_index;
  logic                                  allocate;
  logic [HOSTS-1:0]                      response_mask;
  logic                                  response_counted;
  logic [BI_ENTRIES-1:0]                 valid_next;
  logic                                  snoop_take;
  logic [BI_ENTRIES-1:0]                 entry_owing;
  logic [BI_ENTRIES-1:0]                 owing_kept;
  logic [BI_ENTRIES-1:0]                 line_owing;
  logic [BI_ENTRIES-1:0]                 host_owing;
  logic [BI_ENTRIES-1:0]                 read_owing;
  logic [BI_ENTRIES-1:0]                 replay_owing;
  logic [BI_ENTRIES-1:0]                 result_after;
  logic                                  result_read;
  logic                                  hold_read;
  logic [BI_ENTRIES-1:0]                 entry_held;
  logic [BI_ENTRIES-1:0]                 entry_acked;
  logic [BI_ENTRIES-1:0][BI_ENTRIES-1:0] entry_after;
  logic [BI_ENTRIES-1:0][3:0]            snoops_ahead;
  logic [3:0]                            result_ahead;
  logic                                  conflict;
  logic [BI_ENTRIES-1:0]                 held_own;
  logic [BI_ENTRIES-1:0][HOST_BITS-1:0]  held_host;
  logic [BI_ENTRIES-1:0][REQ_TAG_BITS-1:0] held_tag;
  logic [BI_ENTRIES-1:0][REQ_TAG_BITS-1:0] ack_tag;
  logic                                  release_ack;
  logic                                  release_own;
  logic [HOST_BITS-1:0]                  release_host;
  logic [REQ_TAG_BITS-1:0]               release_tag;
  logic [BI_ENTRIES-1:0]                 conflict_hit;
  logic [BI_ENTRIES-1:0]                 conflict_match;
  logic                                  defer;
  logic [BI_ENTRIES-1:0]                 release_ready;
  logic [BI_ENTRIES-1:0]                 release_onehot;

  // A read that needs no snoop still takes its reserved entry when its
  // result must be held.
  assign snoop_take        = snoop_valid && !snoop_walk;
  assign allocate          = snoop_take || hold_read;
  assign entry_free_vector = ~entry_valid;
  assign allocate_onehot   = BI_ENTRIES'(first_one(16'(entry_free_vector)));
  assign allocate_index    = index_of(16'(allocate_onehot));

  // ---------------------------------------------------------------- BIRsp
  assign response_mask    = HOSTS'(1) << birsp_host;
  assign response_counted = birsp_valid &&
                            entry_valid[birsp_index] &&
                            (entry_generation[birsp_index] == birsp_generation) &&
                            (entry_line[birsp_index][BIRSP_LINE_BITS-1:0] == birsp_line) &&
                            (|(entry_hosts[birsp_index] & response_mask));
  assign birsp_stale      = birsp_valid && !response_counted;

  // ---------------------------------------------------------------- held results
  // A read result waits for every entry of its line that is owed answers at
  // its lookup, its own snoop included, because a snooped owner writes back
  // before it answers. An entry also owed the reading host is not waited
  // for, because a host with a read outstanding holds no modified copy of
  // the line. A BIConflict acknowledgment waits behind a held read of its
  // host and line, except for the first ones of that host: one for each
  // entry of the line that was owed its answer at the read's lookup. Such a
  // snoop is older than the read, which is ordered after it, so its
  // acknowledgment leaves at once. The intake keeps a read back while an
  // entry of its set is owed its host's answer, or an RD_OWN of its set is
  // ahead in the pipeline, so these entries are rare (evictions made while
  // the read was in the pipeline, poisoned sets). The host meets their
  // BISnps first and with its read outstanding. Without the exception two
  // held reads can each hold the other's acknowledgment.
  assign result_read  = result_valid && (result_opcode == OP_RD_SHARED || result_opcode == OP_RD_OWN);
  assign result_after = (line_owing & owing_kept & ~host_owing) | (result_snooped ? allocate_onehot : '0);
  assign result_ahead = 4'(count_ones(16'(line_owing & owing_kept & host_owing)));
  assign hold_read    = result_read && (|result_after);
  assign conflict     = result_valid && (result_opcode == OP_BICONFLICT);
  assign defer        = conflict && (|conflict_match);
  assign result_hold  = hold_read || defer;
  assign hold_slot    = defer ? index_of(16'(conflict_match)) : allocate_index;

  assign read_owed      = |read_owing;
  assign replay_owed    = |replay_owing;
  assign release_onehot = BI_ENTRIES'(first_one(16'(release_ready)));
  assign release_valid  = |release_ready;

  // ---------------------------------------------------------------- released result
  // The notice carried every field of the lookup, so the result that follows
  // it keeps only the opcode, host, tag and meta, the meta given by the
  // opcode. An acknowledgment has the host of the read it waited behind.
  always_comb begin
    release_ack  = 1'b0;
    release_own  = 1'b0;
    release_host = '0;
    release_tag  = '0;
    for (int entry = 0; entry < BI_ENTRIES; entry++) begin
      if (release_onehot[entry]) begin
        release_ack  = release_ack | !entry_held[entry];
        release_own  = release_own | held_own[entry];
        release_host = release_host | held_host[entry];
        release_tag  = release_tag | (entry_held[entry] ? held_tag[entry] : ack_tag[entry]);
      end
    end
  end

  always_comb begin
    release_message                              = '0;
    release_message[RES_OP_LSB +: 4]             = release_ack ? OP_BICONFLICT : release_own ? OP_RD_OWN : OP_RD_SHARED;
    release_message[RES_HOST_LSB +: HOST_BITS]   = release_host;
    release_message[RES_TAG_LSB +: REQ_TAG_BITS] = release_tag;
    release_message[RES_META_LSB +: 2]           = release_ack ? META_I : release_own ? META_A : META_S;
  end

  for (genvar entry = 0; entry < BI_ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic                   ack_clk;
    logic [HOSTS-1:0]       hosts_value;
    logic [LINE_BITS-1:0]   line_value;
    logic                    own_value;
    logic [HOST_BITS-1:0]    host_value;
    logic [REQ_TAG_BITS-1:0] tag_value;
    logic [REQ_TAG_BITS-1:0] ack_value;
    logic                   take;
    logic                   answer;
    logic                   store_ack;
    logic                   sent;
    logic                   held_next;
    logic                   acked_next;
    logic                   notice_here;
    logic [1:0]             notices;
    logic [HOSTS-1:0]       hosts_answered;
    logic [HOSTS-1:0]       hosts_next;

    assign take           = allocate && allocate_onehot[entry];
    assign answer         = response_counted && (birsp_index == SLOT_BITS'(entry));
    assign store_ack      = defer && conflict_match[entry];
    assign sent           = release_taken && release_onehot[entry];
    assign hosts_answered = entry_hosts[entry] & ~response_mask;
    assign hosts_next     = take ? (snoop_take ? snoop_hosts : '0) : hosts_answered;

    assign entry_owing[entry]  = entry_valid[entry] && (entry_hosts[entry] != '0);
    assign owing_kept[entry]   = !(answer && hosts_answered == '0);
    assign line_owing[entry]   = entry_owing[entry] && (entry_line[entry] == result_line);
    assign host_owing[entry]   = entry_owing[entry] && entry_hosts[entry][result_host];
    assign read_owing[entry]   = entry_owing[entry] && entry_hosts[entry][read_host] && (set_of(entry_line[entry]) == set_of(read_line));
    assign replay_owing[entry] = entry_owing[entry] && entry_hosts[entry][replay_host] && (set_of(entry_line[entry]) == set_of(replay_line));

    assign conflict_hit[entry]   = entry_held[entry] &&
                                   (host_value == result_host) &&
                                   (|(entry_after[entry] & line_owing));
    assign conflict_match[entry] = conflict_hit[entry] && (snoops_ahead[entry] == '0);

    // A waiting result leaves only after its notice, which may still be in
    // the result queue when the snoops it waits for are answered. The read's
    // notice always leaves before the acknowledgment's, so one notice left
    // with an acknowledgment waiting is the acknowledgment's.
    assign notice_here          = notice_sent && (notice_slot == SLOT_BITS'(entry));
    assign release_ready[entry] = entry_held[entry] ? (entry_after[entry] == '0 && notices <= 2'(entry_acked[entry]))
                                                    : (entry_acked[entry] && notices == '0);

    // the entry retires with its last outstanding host and its last held result
    assign held_next         = take ? hold_read : (entry_held[entry] && !sent);
    assign acked_next        = store_ack || (entry_acked[entry] && !(sent && !entry_held[entry]));
    assign valid_next[entry] = take || (entry_valid[entry] && (owing_kept[entry] && entry_owing[entry] || held_next || acked_next));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (take || answer || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hosts_value <= hosts_next;
      if (take) begin
        line_value <= snoop_take ? snoop_line : result_line;
        own_value  <= (result_opcode == OP_RD_OWN);
        host_value <= result_host;
        tag_value  <= result_message[RES_TAG_LSB +: REQ_TAG_BITS];
      end
    end

    sf_clock_gate u_ack_gate (
      .clk         (clk),
      .enable      (store_ack),
      .test_enable (scan_en),
      .gated_clk   (ack_clk)
    );

    always_ff @(posedge ack_clk) begin
      ack_value <= result_message[RES_TAG_LSB +: REQ_TAG_BITS];
    end

    assign entry_hosts[entry]  = hosts_value;
    assign entry_line[entry]   = line_value;
    assign held_own[entry]     = own_value;
    assign held_host[entry]    = host_value;
    assign held_tag[entry]     = tag_value;
    assign ack_tag[entry]      = ack_value;

    always_ff @(posedge clk) begin
      entry_after[entry] <= take ? result_after : (entry_after[entry] & owing_kept);
    end

    always_ff @(posedge clk) begin
      if (take) begin
        snoops_ahead[entry] <= result_ahead;
      end else if (conflict && conflict_hit[entry] && snoops_ahead[entry] != '0) begin
        snoops_ahead[entry] <= snoops_ahead[entry] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        notices <= '0;
      end else begin
        notices <= (take ? 2'(hold_read) : notices) + 2'(store_ack) - 2'(notice_here);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry]      <= 1'b0;
        entry_held[entry]       <= 1'b0;
        entry_acked[entry]      <= 1'b0;
        entry_generation[entry] <= '0;
      end else begin
        entry_valid[entry] <= valid_next[entry];
        entry_held[entry]  <= held_next;
        entry_acked[entry] <= acked_next;
        if (take) begin
          entry_generation[entry] <= entry_generation[entry] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= 5'(BI_ENTRIES);
    end else begin
      entry_free <= count_ones(16'(~valid_next));
    end
  end

  // ---------------------------------------------------------------- commit check
  always_comb begin
    check_busy = 1'b0;
    for (int entry = 0; entry < BI_ENTRIES; entry++) begin
      if (entry_valid[entry] && (entry_line[entry][LINE_BITS-1:6] == check_frame)) begin
        check_busy = 1'b1;
      end
    end
  end

  // ==========================================================================
  // BISnp queue and output register
  // ==========================================================================

  logic [SBISNP_BITS-1:0]       snoop_message;
  logic [BITAG_BITS-SLICE_BITS-1:0] entry_tag;
  logic [SBISNP_BITS-1:0]       queue_head;
  logic                         queue_empty;
  logic                         queue_full;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic                         credit_input;
  logic [CREDIT_BITS-1:0]       credits;
  logic                         send;
  logic                         bypass;

  assign entry_tag     = {entry_generation[allocate_index] + 1'b1, allocate_index, KIND_BI_ENTRY};
  assign snoop_message = {snoop_hosts, snoop_walk ? walk_tag : entry_tag, snoop_line, snoop_opcode};

  // A credit pulse may be spent in the cycle after it arrives, before it
  // reaches the count. That takes the credit loop to 6 cycles, which the 6
  // credits cover at one BISnp a cycle.
  assign send   = ((credits != '0) || credit_input) && (!queue_empty || snoop_valid);
  assign bypass = send && queue_empty;

  sf_gated_fifo #(
    .WIDTH (SBISNP_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (snoop_valid && !bypass),
    .push_data (snoop_message),
    .pop       (send && !queue_empty),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_input <= 1'b0;
      credits      <= CREDIT_BITS'(BISNP_CREDITS);
      bisnp_valid  <= 1'b0;
      snoop_free   <= 4'(QUEUE_DEPTH);
    end else begin
      credit_input <= bisnp_credit;
      credits      <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_input);
      bisnp_valid  <= send;
      snoop_free   <= 4'(QUEUE_DEPTH) - 4'(queue_count) - 4'(snoop_valid && !bypass) + 4'(send && !queue_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bisnp_data <= queue_empty ? snoop_message : queue_head;
    end
  end

endmodule
