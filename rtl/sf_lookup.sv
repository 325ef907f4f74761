// ============================================================================
// sf_lookup.sv : directory lookup pipeline, stages 4 to 8
// ============================================================================

module sf_lookup
  import sf_pkg::*;
  import sf_bits_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     run,

  // ---------------------------------------------------------------- stage 4 issue
  input  logic                     read,
  input  logic                     issue,
  input  logic                     issue_walk,
  input  logic [3:0]               issue_opcode,
  input  logic [HOST_BITS-1:0]     issue_host,
  input  logic [REQ_TAG_BITS-1:0]  issue_tag,
  input  logic [LINE_BITS-1:0]     issue_line,
  input  logic                     issue_parked,
  input  logic [HOST_BITS-1:0]     issue_writer,

  // ---------------------------------------------------------------- error injection
  input  logic                     inject_single,
  input  logic                     inject_double,

  // ---------------------------------------------------------------- BIST
  input  logic                     bist_active,
  input  logic                     bist_enable,
  input  logic                     bist_write,
  input  logic [SET_BITS-1:0]      bist_address,
  input  logic                     bist_value,
  input  logic                     bist_check,
  input  logic                     bist_expect,
  output logic [WAYS-1:0]          bist_mismatch,

  // ---------------------------------------------------------------- occupancy for the intake
  output logic [3:0]               stage_valid,
  output logic [WAYS-1:0][$clog2(WRITE_BUFFER_DEPTH+1)-1:0] buffer_free,

  // ---------------------------------------------------------------- stage 8 result
  output logic                     result_valid,
  output logic [3:0]               result_opcode,
  output logic [HOST_BITS-1:0]     result_host,
  output logic [REQ_TAG_BITS-1:0]  result_tag,
  output logic [1:0]               result_meta,
  output logic                     result_snooped,
  output logic                     result_poisoned,
  output logic [SET_BITS-1:0]      result_set,
  output logic [WAY_BITS-1:0]      result_way,
  output logic [HOSTS-1:0]         result_sharers,
  output logic                     result_parked,
  output logic                     result_hit,
  output logic                     result_evicted,
  output logic [LINE_BITS-1:0]     result_line,
  output logic [3:0][LINE_BITS-1:0] stage_lines,
  output logic [3:0]               stage_owns,

  // ---------------------------------------------------------------- stage 8 snoop and walk outcome
  output logic                     snoop_valid,
  output logic                     snoop_walk,
  output logic                     snoop_opcode,
  output logic [LINE_BITS-1:0]     snoop_line,
  output logic [HOSTS-1:0]         snoop_hosts,
  output logic                     walk_valid,
  output logic [5:0]               walk_index,
  output logic                     walk_poisoned,
  output logic                     event_corrected,
  output logic                     event_uncorrectable
);

  localparam int VALID_BIT    = ENT_STATE_LSB + ST_VALID;
  localparam int POISONED_BIT = ENT_STATE_LSB + ST_POISONED;

  // ==========================================================================
  // stage 4: SRAM address and drain
  // ==========================================================================

  logic                          drain;
  logic [WAYS-1:0]               drain_valid;
  logic [WAYS-1:0][SET_BITS-1:0] drain_set;
  logic [WAYS-1:0][ENTRY_BITS-1:0] drain_entry;
  logic [WAYS-1:0][CODE_BITS-1:0]  drain_code;
  logic [WAYS-1:0]               drain_write;
  logic [WAYS-1:0]               inject_way;
  logic [WAYS-1:0][CODE_BITS-1:0] read_data;
  logic [SET_BITS-1:0]           issue_set;
  logic                          armed_single;
  logic                          armed_double;
  logic                          injected;

  // a way is written only in a cycle in which no lookup reads it
  assign drain       = run && !read;
  assign drain_write = drain ? drain_valid : '0;
  assign issue_set   = set_of(issue_line);

  // ---------------------------------------------------------------- error injection
  // the flip goes into the lowest way of the next drain that writes any
  assign inject_way = (armed_single || armed_double) ? WAYS'(first_one(16'(drain_write))) : '0;
  assign injected   = |inject_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_single <= 1'b0;
      armed_double <= 1'b0;
    end else if (inject_single || inject_double) begin
      armed_single <= inject_single && !inject_double;
      armed_double <= inject_double;
    end else if (injected) begin
      armed_single <= 1'b0;
      armed_double <= 1'b0;
    end
  end

  for (genvar index = 0; index < WAYS; index++) begin : g_way
    logic [CODE_BITS-1:0] encoded;

    sf_secded_encode u_encode (
      .data     (drain_entry[index]),
      .codeword (encoded)
    );

    assign drain_code[index] = encoded ^ (!inject_way[index] ? '0 : armed_double ? CODE_BITS'(3) : CODE_BITS'(1));

    sf_way_ram u_ram (
      .clk           (clk),
      .enable        (read || drain_write[index]),
      .write         (!read),
      .address       (read ? issue_set : drain_set[index]),
      .write_data    (drain_code[index]),
      .read_data     (read_data[index]),
      .bist_active   (bist_active),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_value    (bist_value),
      .bist_check    (bist_check),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[index])
    );
  end

  // ---------------------------------------------------------------- stage 5 registers
  logic                     s5_valid;
  logic                     s5_walk;
  logic [3:0]               s5_opcode;
  logic [HOST_BITS-1:0]     s5_host;
  logic [REQ_TAG_BITS-1:0]  s5_tag;
  logic [LINE_BITS-1:0]     s5_line;
  logic                     s5_parked;
  logic [HOST_BITS-1:0]     s5_writer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= issue && run;
    end
  end

  always_ff @(posedge clk) begin
    s5_walk   <= issue_walk;
    s5_opcode <= issue_opcode;
    s5_host   <= issue_host;
    s5_tag    <= issue_tag;
    s5_line   <= issue_line;
    s5_parked <= issue_parked;
    s5_writer <= issue_writer;
  end

  // ==========================================================================
  // stage 5: SRAM read and SEC-DED correction
  // ==========================================================================

  logic [WAYS-1:0][ENTRY_BITS-1:0] corrected_entry;
  logic [WAYS-1:0]                 read_single;
  logic [WAYS-1:0]                 read_double;
  logic [ENTRY_BITS-1:0]           poisoned_entry;
  logic [SET_BITS-1:0]             s5_set;
  logic [WAY_BITS-1:0]             start_way;
  logic [WAYS-1:0]                 start_mask;

  // an entry with a double error is replaced by the poisoned entry
  always_comb begin
    poisoned_entry                              = '0;
    poisoned_entry[ENT_STATE_LSB + ST_VALID]    = 1'b1;
    poisoned_entry[ENT_STATE_LSB + ST_POISONED] = 1'b1;
    poisoned_entry[ENT_SHARERS_LSB +: HOSTS]    = '1;
  end

  for (genvar index = 0; index < WAYS; index++) begin : g_decode
    logic [ENTRY_BITS-1:0] decoded;
    logic                  single_error;
    logic                  double_error;

    sf_secded_decode u_decode (
      .codeword     (read_data[index]),
      .data         (decoded),
      .single_error (single_error),
      .double_error (double_error)
    );

    assign corrected_entry[index] = double_error ? poisoned_entry : decoded;
    assign read_single[index]     = s5_valid && single_error;
    assign read_double[index]     = s5_valid && double_error;
  end

  assign s5_set    = set_of(s5_line);
  assign start_way = WAY_BITS'(s5_set % WAYS);

  always_comb begin
    for (int index = 0; index < WAYS; index++) begin
      start_mask[index] = (WAY_BITS'(index) >= start_way);
    end
  end

  // ---------------------------------------------------------------- stage 6 registers
  logic                            s6_valid;
  logic                            s6_walk;
  logic [3:0]                      s6_opcode;
  logic [HOST_BITS-1:0]            s6_host;
  logic [REQ_TAG_BITS-1:0]         s6_tag;
  logic [LINE_BITS-1:0]            s6_line;
  logic                            s6_parked;
  logic [HOST_BITS-1:0]            s6_writer;
  logic [WAYS-1:0][ENTRY_BITS-1:0] s6_entries;
  logic [WAYS-1:0]                 s6_single;
  logic [WAYS-1:0]                 s6_double;
  logic [WAYS-1:0]                 s6_start_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid  <= 1'b0;
      s6_single <= '0;
      s6_double <= '0;
    end else begin
      s6_valid  <= s5_valid;
      s6_single <= read_single;
      s6_double <= read_double;
    end
  end

  always_ff @(posedge clk) begin
    s6_walk       <= s5_walk;
    s6_opcode     <= s5_opcode;
    s6_host       <= s5_host;
    s6_tag        <= s5_tag;
    s6_line       <= s5_line;
    s6_parked     <= s5_parked;
    s6_writer     <= s5_writer;
    s6_entries    <= corrected_entry;
    s6_start_mask <= start_mask;
  end

  // ==========================================================================
  // stage 6: tag compare with the write-buffer bypass
  // ==========================================================================

  logic [SET_BITS-1:0]             s6_set;
  logic [DIR_TAG_BITS-1:0]         s6_dir_tag;
  logic [WAYS-1:0]                 buffer_hit;
  logic [WAYS-1:0][ENTRY_BITS-1:0] buffer_entry;
  logic [WAYS-1:0][ENTRY_BITS-1:0] compare_entry;
  logic [WAYS-1:0]                 compare_hit;
  logic [WAYS-1:0]                 compare_valid;
  logic [WAYS-1:0]                 compare_poisoned;
  logic [WAY_BITS-1:0]             pointer_read;
  logic [SET_BITS-1:0]             s7_set;
  logic [DIR_TAG_BITS-1:0]         s7_dir_tag;
  logic                            s7_valid;

  assign s6_set     = set_of(s6_line);
  assign s6_dir_tag = dir_tag_of(s6_line);

  always_comb begin
    for (int index = 0; index < WAYS; index++) begin
      compare_entry[index] = buffer_hit[index] ? buffer_entry[index] : s6_entries[index];
      compare_valid[index]    = compare_entry[index][VALID_BIT];
      compare_poisoned[index] = compare_entry[index][POISONED_BIT];
      compare_hit[index]      = compare_valid[index] && (compare_entry[index][DIR_TAG_BITS-1:0] == s6_dir_tag);
    end
  end

  // ---------------------------------------------------------------- change of every way
  logic [HOSTS-1:0] s6_host_mask;
  logic [HOSTS-1:0] s6_writer_mask;
  logic [WAYS-1:0]  compare_change;
  logic [WAYS-1:0]  compare_empty;

  assign s6_host_mask   = HOSTS'(1) << s6_host;
  assign s6_writer_mask = HOSTS'(1) << s6_writer;

  for (genvar index = 0; index < WAYS; index++) begin : g_change
    sf_entry_change u_change (
      .entry       (compare_entry[index]),
      .walk        (s6_walk),
      .opcode      (s6_opcode),
      .host_mask   (s6_host_mask),
      .writer_mask (s6_writer_mask),
      .change      (compare_change[index]),
      .empty       (compare_empty[index])
    );
  end

  // ---------------------------------------------------------------- double errors
  // a poisoned way matches no line, and one found here is written back
  logic [WAYS-1:0] double_ways;
  logic [WAYS-1:0] line_hits;

  assign double_ways = s6_double & ~buffer_hit;
  assign line_hits   = compare_hit & ~compare_poisoned;

  // ---------------------------------------------------------------- stage 7 registers
  logic                            s7_walk;
  logic [3:0]                      s7_opcode;
  logic [HOST_BITS-1:0]            s7_host;
  logic [REQ_TAG_BITS-1:0]         s7_tag;
  logic [LINE_BITS-1:0]            s7_line;
  logic                            s7_parked;
  logic [HOSTS-1:0]                s7_host_mask;
  logic [HOSTS-1:0]                s7_writer_mask;
  logic [WAYS-1:0][ENTRY_BITS-1:0] s7_entries;
  logic [WAYS-1:0]                 s7_hits;
  logic [WAYS-1:0]                 s7_changes;
  logic [WAYS-1:0]                 s7_empties;
  logic [WAYS-1:0]                 s7_occupied;
  logic [WAYS-1:0]                 s7_single;
  logic [WAYS-1:0]                 s7_double;
  logic [WAYS-1:0]                 s7_start_mask;
  logic [WAYS-1:0]                 s7_poisoned;
  logic [WAY_BITS-1:0]             s7_pointer;
  logic                            s7_same_set;
  logic                            s7_same_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid     <= 1'b0;
      s7_single    <= '0;
      s7_double    <= '0;
      s7_same_set  <= 1'b0;
      s7_same_line <= 1'b0;
    end else begin
      s7_valid     <= s6_valid;
      s7_single    <= s6_single & ~buffer_hit;
      s7_double    <= double_ways;
      s7_same_set  <= s6_valid && s7_valid && (s6_set == s7_set);
      s7_same_line <= s6_valid && s7_valid && (s6_set == s7_set) && (s6_dir_tag == s7_dir_tag);
    end
  end

  always_ff @(posedge clk) begin
    s7_walk       <= s6_walk;
    s7_opcode     <= s6_opcode;
    s7_host       <= s6_host;
    s7_tag        <= s6_tag;
    s7_line       <= s6_line;
    s7_parked     <= s6_parked;
    s7_host_mask   <= s6_host_mask;
    s7_writer_mask <= s6_writer_mask;
    s7_entries    <= compare_entry;
    s7_hits       <= line_hits;
    s7_changes    <= compare_change;
    s7_empties    <= compare_empty;
    s7_occupied   <= compare_valid;
    s7_poisoned   <= compare_poisoned;
    s7_start_mask <= s6_start_mask;
    s7_pointer    <= pointer_read;
  end

  // ==========================================================================
  // stage 7: set bypass, update, victim and snoop decision
  // ==========================================================================

  logic [WAYS-1:0]         update_ways;
  logic [ENTRY_BITS-1:0]   new_entry;
  logic [WAYS-1:0]         repair_ways;
  logic                    pointer_write;
  logic [WAY_BITS-1:0]     pointer_next;
  logic                    decided_hit;
  logic [WAY_BITS-1:0]     decided_way;
  logic [1:0]              decided_meta;
  logic                    decided_snooped;
  logic                    decided_poisoned;
  logic                    decided_evicted;
  logic [HOSTS-1:0]        decided_sharers;
  logic                    decided_snoop;
  logic                    decided_snoop_opcode;
  logic                    decided_snoop_victim;
  logic [DIR_TAG_BITS-1:0] decided_victim_tag;
  logic [HOSTS-1:0]        decided_snoop_hosts;
  logic                    decided_corrected;
  logic                    decided_uncorrectable;

  logic [WAYS-1:0]         s8_update;
  logic [ENTRY_BITS-1:0]   s8_entry;
  logic [WAYS-1:0]         s8_repairs;
  logic [WAY_BITS-1:0]     s8_pointer;
  logic [LINE_BITS-1:0]    s8_line;
  logic                    s8_valid;

  assign s7_set     = set_of(s7_line);
  assign s7_dir_tag = dir_tag_of(s7_line);

  sf_update u_update (
    .valid            (s7_valid),
    .walk             (s7_walk),
    .opcode           (s7_opcode),
    .host_mask        (s7_host_mask),
    .writer_mask      (s7_writer_mask),
    .tag              (s7_dir_tag),
    .entries          (s7_entries),
    .hits             (s7_hits),
    .changes          (s7_changes),
    .empties          (s7_empties),
    .occupied         (s7_occupied),
    .repairs          (s7_single | s7_double),
    .single_errors    (s7_single),
    .double_errors    (s7_double),
    .poisoned_ways    (s7_poisoned),
    .pointer          (s7_pointer),
    .start_mask       (s7_start_mask),
    .same_set         (s7_same_set),
    .same_line        (s7_same_line),
    .previous_update  (s8_update),
    .previous_entry   (s8_entry),
    .previous_repairs (s8_repairs),
    .previous_pointer (s8_pointer),
    .update_ways      (update_ways),
    .new_entry        (new_entry),
    .repair_ways      (repair_ways),
    .pointer_write    (pointer_write),
    .pointer_next     (pointer_next),
    .hit              (decided_hit),
    .way              (decided_way),
    .meta             (decided_meta),
    .snooped          (decided_snooped),
    .poisoned         (decided_poisoned),
    .evicted          (decided_evicted),
    .sharers          (decided_sharers),
    .snoop_valid      (decided_snoop),
    .snoop_opcode     (decided_snoop_opcode),
    .snoop_victim     (decided_snoop_victim),
    .victim_tag       (decided_victim_tag),
    .snoop_hosts      (decided_snoop_hosts),
    .corrected        (decided_corrected),
    .uncorrectable    (decided_uncorrectable)
  );

  // ---------------------------------------------------------------- write buffers
  for (genvar index = 0; index < WAYS; index++) begin : g_buffer
    sf_write_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .search_set   (s5_set),
      .search_hit   (buffer_hit[index]),
      .search_entry (buffer_entry[index]),
      .write        (update_ways[index] || repair_ways[index]),
      .write_set    (s7_set),
      .write_entry  (update_ways[index] ? new_entry : s7_entries[index]),
      .drain        (drain),
      .drain_valid  (drain_valid[index]),
      .drain_set    (drain_set[index]),
      .drain_entry  (drain_entry[index]),
      .free_count   (buffer_free[index])
    );
  end

  // ---------------------------------------------------------------- replacement pointers
  logic [SETS-1:0][WAY_BITS-1:0] pointers;

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!rst_n) begin
        pointers[set] <= WAY_BITS'(set % WAYS);
      end else if (pointer_write && (s7_set == SET_BITS'(set))) begin
        pointers[set] <= pointer_next;
      end
    end
  end

  assign pointer_read = pointers[s6_set];

  // ---------------------------------------------------------------- stage 8 registers
  logic                    s8_walk;
  logic                    s8_snoop_victim;
  logic [DIR_TAG_BITS-1:0] s8_victim_tag;
  logic [SET_BITS-1:0]     s8_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid            <= 1'b0;
      s8_update           <= '0;
      s8_repairs          <= '0;
      result_valid        <= 1'b0;
      snoop_valid         <= 1'b0;
      walk_valid          <= 1'b0;
      event_corrected     <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      s8_valid            <= s7_valid;
      s8_update           <= update_ways;
      s8_repairs          <= repair_ways;
      result_valid        <= s7_valid && !s7_walk;
      snoop_valid         <= decided_snoop;
      walk_valid          <= s7_valid && s7_walk;
      event_corrected     <= decided_corrected;
      event_uncorrectable <= decided_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    s8_entry        <= new_entry;
    s8_pointer      <= pointer_next;
    s8_line         <= s7_line;
    s8_walk         <= s7_walk;
    s8_snoop_victim <= decided_snoop_victim;
    s8_victim_tag   <= decided_victim_tag;
    result_opcode   <= s7_opcode;
    result_host     <= s7_host;
    result_tag      <= s7_tag;
    result_meta     <= decided_meta;
    result_snooped  <= decided_snooped;
    result_poisoned <= decided_poisoned;
    result_way      <= decided_way;
    result_sharers  <= decided_sharers;
    result_parked   <= s7_parked;
    result_hit      <= decided_hit;
    result_evicted  <= decided_evicted;
    snoop_opcode    <= decided_snoop_opcode;
    snoop_hosts     <= decided_snoop_hosts;
    walk_poisoned   <= decided_poisoned;
  end

  // ==========================================================================
  // stage 8 outputs
  // ==========================================================================

  assign s8_set      = set_of(s8_line);
  assign result_set  = s8_set;
  assign result_line = s8_line;
  assign stage_lines = {s8_line, s7_line, s6_line, s5_line};
  assign stage_owns  = stage_valid & {result_opcode == OP_RD_OWN, s7_opcode == OP_RD_OWN,
                                      s6_opcode == OP_RD_OWN, s5_opcode == OP_RD_OWN};
  assign snoop_walk  = s8_walk;
  assign snoop_line  = s8_snoop_victim ? line_of(s8_victim_tag, s8_set) : s8_line;
  assign walk_index  = s8_line[5:0];
  assign stage_valid = {s8_valid, s7_valid, s6_valid, s5_valid};

endmodule
