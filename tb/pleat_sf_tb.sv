// ============================================================================
// pleat_sf_tb.sv : self-checking testbench of the Pleat-SF top
// ============================================================================

`timescale 1ns/1ps

module pleat_sf_tb;

  import sf_pkg::*;
  import sf_ref_model_pkg::*;

  // ---------------------------------------------------------------- register map
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_BIST_FAIL0    = 8'h0C;
  localparam logic [7:0] ADDR_BIST_FAIL1    = 8'h10;
  localparam logic [7:0] ADDR_BIST_FAIL2    = 8'h14;
  localparam logic [7:0] ADDR_CORRECTED     = 8'h18;
  localparam logic [7:0] ADDR_UNCORRECTABLE = 8'h1C;
  localparam logic [7:0] ADDR_STALE_BIRSPS  = 8'h20;
  localparam logic [7:0] ADDR_READ_OVERRUNS = 8'h24;
  localparam logic [7:0] ADDR_COMMITS       = 8'h28;
  localparam logic [7:0] ADDR_BIST_FAIL3    = 8'h2C;
  localparam logic [31:0] ID_VALUE          = 32'h5053_4601;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int MAX_LATENCY = 11;

  // the initialization pass, and 5 cycles of reset synchronizer and ready registers
  localparam int READY_LIMIT = 256 + 8;

  localparam int BIST_RACE_FIRST = 3;
  localparam int BIST_RACE_LAST  = 4;

  // The next walk starts at most 64 cycles after the last walk lookup of the split before it and
  // the write-back of its 4 open rows. Its first BISnp then reaches the host within the 11 cycles
  // of any lookup, and the last BISnp of the split before it left after that split's last lookup.
  localparam int WALK_GAP_LIMIT = 64 + 4 + MAX_LATENCY + 1;

  // ---------------------------------------------------------------- clock
  real    period_ns;
  logic   clk;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------- ports
  logic                 rst_core_n;
  logic                 rst_axi_n;
  logic                 test_mode;
  logic                 scan_en;
  logic [7:0]           scan_in;
  wire  [7:0]           scan_out;
  logic [15:0]          host_req_valid;
  wire  [15:0]          host_req_ready;
  logic [16*80-1:0]     host_req_data;
  wire  [15:0]          host_bisnp_valid;
  logic [15:0]          host_bisnp_ready;
  wire  [16*64-1:0]     host_bisnp_data;
  logic [15:0]          host_birsp_valid;
  wire  [15:0]          host_birsp_ready;
  logic [16*32-1:0]     host_birsp_data;
  wire  [5:0]           mc_valid;
  logic [5:0]           mc_ready;
  wire  [6*48-1:0]      mc_data;
  logic                 dedup_split_valid;
  wire                  dedup_split_ready;
  logic [63:0]          dedup_split_data;
  wire                  dedup_commit_valid;
  logic                 dedup_commit_ready;
  wire  [63:0]          dedup_commit_data;
  wire                  axi_aclk;
  logic                 axi_awvalid;
  wire                  axi_awready;
  logic [7:0]           axi_awaddr;
  logic                 axi_wvalid;
  wire                  axi_wready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  wire                  axi_bvalid;
  logic                 axi_bready;
  wire  [1:0]           axi_bresp;
  logic                 axi_arvalid;
  wire                  axi_arready;
  logic [7:0]           axi_araddr;
  wire                  axi_rvalid;
  logic                 axi_rready;
  wire  [31:0]          axi_rdata;
  wire  [1:0]           axi_rresp;

  pleat_sf dut (.*);

  // ---------------------------------------------------------------- bench state
  typedef struct {
    logic [3:0]  opcode;
    logic [45:0] line;
    logic [15:0] tag;
  } host_op_t;

  typedef struct {
    logic [63:0] data;
    longint      due;
    int          state;
    logic [15:0] wait_tag;
  } snoop_t;

  localparam int SNOOP_WAIT     = 0;
  localparam int SNOOP_CONFLICT = 1;
  localparam int SNOOP_ACT      = 2;
  localparam int SNOOP_WB       = 3;

  sf_ref_model model;
  longint      cycle;
  bit          live;
  bit          reset_checks;
  longint      core_release;
  string       test_name;

  host_op_t    host_queue [HOSTS][$];
  host_op_t    urgent_queue [HOSTS][$];
  host_op_t    presented [HOSTS];
  bit          presenting [HOSTS];
  logic [15:0] next_tag [HOSTS];
  int          reads_out [HOSTS];
  int          read_limit [HOSTS];
  byte         cache [HOSTS][logic [45:0]];
  int          read_inflight [HOSTS][logic [45:0]];
  int          release_queued [HOSTS][logic [45:0]];
  int          release_inflight [HOSTS][logic [45:0]];
  host_op_t    sent_ops [int];
  snoop_t      snoops [HOSTS][$];
  logic [31:0] birsp_queue [HOSTS][$];
  bit          birsp_presenting [HOSTS];
  bit          birsp_duplicate [HOSTS];
  bit          birsp_wrong_generation [HOSTS];
  int          wrong_generation_bit [HOSTS];
  logic [31:0] last_birsp [HOSTS];
  longint      split_snoop_cycle [HOSTS][logic [45:0]];

  // agent settings
  int          snoop_ready_mode [HOSTS];
  int          snoop_ready_percent;
  int          snoop_delay_min [HOSTS];
  int          snoop_delay_max [HOSTS];
  int          dirty_percent;
  bit          gen_on [HOSTS];
  int          gen_mode;
  int          gen_percent;
  int          gen_own_percent;
  int          gen_release_percent;
  logic [39:0] gen_frames [HOSTS][$];
  int          gen_lines;
  int          mc_mode [SLICES];
  int          mc_percent;
  int          commit_mode;
  int          commit_percent;

  // dedup engine
  logic [63:0] split_queue [$];
  bit          split_presenting;
  bit          frame_pending [logic [39:0]];
  int          split_writer [logic [39:0]];
  longint      commit_cycle [logic [39:0]];
  longint      commits_seen;
  longint      first_split_cycle;
  longint      last_commit_cycle;
  bit          split_random;
  logic [39:0] split_frames [$];
  int          split_percent;
  logic [19:0] split_tag;

  // latency
  bit          probe_on;
  int          probe_key;
  longint      probe_start;
  int          probe_slice;
  bit          probe_result_seen;
  bit          probe_bisnp_seen [HOSTS];
  longint      last_activity;
  int          max_latency;
  int          latency_count;

  // answers and results for the snoop_hold checks
  longint      birsp_cycle [HOSTS];
  longint      result_cycle [int];

  // results on mc_ that a commit must follow
  longint      mc_transfers [SLICES];
  longint      split_taken [logic [39:0]];
  longint      results_ahead [logic [39:0]];
  longint      ahead_cycle [logic [39:0]];
  logic [47:0] ahead_result [logic [39:0]];
  bit          noticed [int];

  // walk BISnps of each frame, and the BISnps taken by one traced host
  longint      walk_first_snoop [logic [39:0]];
  longint      walk_last_snoop [logic [39:0]];
  int          traced_host;
  longint      traced_cycle [$];
  int          traced_slice [$];

  // expected fail map of the march, from SRAM models built to fail
  logic [127:0] march_fails;
  bit           latency_required;

  // progress
  longint      last_progress;
  longint      watchdog_cycles;
  longint      results_total;

  // ================================================================
  // host agents
  // ================================================================
  function automatic bit is_release(logic [3:0] opcode);
    return opcode == OP_WR_BACK || opcode == OP_CLEAN_EVICT;
  endfunction

  function automatic logic [15:0] enqueue(int h, logic [3:0] opcode, logic [45:0] line);
    host_op_t op;
    op.opcode = opcode;
    op.line = line;
    op.tag = next_tag[h];
    next_tag[h] = next_tag[h] + 16'd1;
    host_queue[h].push_back(op);
    if (is_release(opcode)) begin
      if (release_queued[h].exists(line)) release_queued[h][line]++;
      else release_queued[h][line] = 1;
    end
    return op.tag;
  endfunction

  function automatic void enqueue_urgent(int h, logic [3:0] opcode, logic [45:0] line, output logic [15:0] tag);
    host_op_t op;
    op.opcode = opcode;
    op.line = line;
    op.tag = next_tag[h];
    next_tag[h] = next_tag[h] + 16'd1;
    urgent_queue[h].push_back(op);
    if (is_release(opcode)) begin
      if (release_queued[h].exists(line)) release_queued[h][line]++;
      else release_queued[h][line] = 1;
    end
    tag = op.tag;
  endfunction

  function automatic int holding(int h, logic [45:0] line);
    if (cache[h].exists(line)) return cache[h][line];
    return 0;
  endfunction

  function automatic int inflight(int h, logic [45:0] line);
    if (read_inflight[h].exists(line)) return read_inflight[h][line];
    return 0;
  endfunction

  function automatic int queued_release(int h, logic [45:0] line);
    if (release_queued[h].exists(line)) return release_queued[h][line];
    return 0;
  endfunction

  function automatic int inflight_release(int h, logic [45:0] line);
    if (release_inflight[h].exists(line)) return release_inflight[h][line];
    return 0;
  endfunction

  function automatic bit snoop_on_line(int h, logic [45:0] line);
    foreach (snoops[h][i]) if (snoops[h][i].data[46:1] == line) return 1;
    return 0;
  endfunction

  function automatic bit conflict_on_line(int h, logic [45:0] line);
    foreach (snoops[h][i]) if (snoops[h][i].state == SNOOP_CONFLICT && snoops[h][i].data[46:1] == line) return 1;
    return 0;
  endfunction

  function automatic bit queued_read(int h, logic [45:0] line);
    foreach (host_queue[h][i]) if (host_queue[h][i].line == line) return 1;
    if (presenting[h] && presented[h].line == line) return 1;
    return 0;
  endfunction

  function automatic void drop_line(int h, logic [45:0] line);
    if (cache[h].exists(line)) cache[h].delete(line);
  endfunction

  // ---------------------------------------------------------------- random traffic
  function automatic void generate_request(int h);
    logic [39:0] frame;
    logic [45:0] line;
    int          state;
    logic [15:0] tag;
    if (gen_frames[h].size() == 0) return;
    frame = gen_frames[h][$urandom % gen_frames[h].size()];
    line = {frame, 6'($urandom % gen_lines)};
    if (inflight(h, line) > 0 || queued_release(h, line) > 0 || inflight_release(h, line) > 0 ||
        snoop_on_line(h, line) || queued_read(h, line)) return;
    if (model.outstanding.exists(h * 65536 + int'(next_tag[h]))) return;
    state = holding(h, line);
    case (gen_mode)
      1: begin
        // read again a line that is already shared, which writes nothing
        if (state == 1 && reads_out[h] < read_limit[h]) tag = enqueue(h, OP_RD_SHARED, line);
        else if (state == 1) tag = enqueue(h, OP_BICONFLICT, line);
      end
      default: begin
        if (state == 0) begin
          if (reads_out[h] < read_limit[h])
            tag = enqueue(h, ($urandom % 100 < gen_own_percent) ? OP_RD_OWN : OP_RD_SHARED, line);
        end else if ($urandom % 100 < gen_release_percent) begin
          tag = enqueue(h, (state == 3) ? OP_WR_BACK : OP_CLEAN_EVICT, line);
        end else if (state == 1 && reads_out[h] < read_limit[h]) begin
          tag = enqueue(h, OP_RD_OWN, line);
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------- snoop handling
  function automatic void snoop_step(int h);
    int i = 0;
    while (i < snoops[h].size()) begin
      logic [45:0] line = snoops[h][i].data[46:1];
      bit          done = 0;
      case (snoops[h][i].state)
        SNOOP_WAIT: begin
          // one BICONFLICT of a line at a time, a later snoop of the line waits for its acknowledgment
          if (cycle >= snoops[h][i].due && !conflict_on_line(h, line)) begin
            if (inflight(h, line) > 0) begin
              logic [15:0] tag;
              enqueue_urgent(h, OP_BICONFLICT, line, tag);
              snoops[h][i].wait_tag = tag;
              snoops[h][i].state = SNOOP_CONFLICT;
            end else begin
              snoops[h][i].state = SNOOP_ACT;
            end
          end
        end
        SNOOP_ACT: begin
          // a write-back of the line must have its lookup result before the BIRsp goes
          if (queued_release(h, line) == 0 && inflight_release(h, line) == 0) begin
            int state = holding(h, line);
            if (state == 3) begin
              logic [15:0] tag;
              enqueue_urgent(h, OP_WR_BACK, line, tag);
              snoops[h][i].wait_tag = tag;
              snoops[h][i].state = SNOOP_WB;
            end else begin
              if (snoops[h][i].data[0] == BISNP_INV) drop_line(h, line);
              else if (state == 2) cache[h][line] = 1;
              done = 1;
            end
          end
        end
        SNOOP_WB: begin
          if (queued_release(h, line) == 0 && !sent_ops.exists(h * 65536 + int'(snoops[h][i].wait_tag))) done = 1;
        end
        default: ;
      endcase
      if (done) begin
        logic [31:0] response = {line[14:0], snoops[h][i].data[63:47]};
        // a copy with one generation bit wrong goes first, and must be dropped as stale
        if (birsp_wrong_generation[h]) begin
          birsp_queue[h].push_back(response ^ (32'h100 << wrong_generation_bit[h]));
          wrong_generation_bit[h] = (wrong_generation_bit[h] + 1) % 9;
        end
        birsp_queue[h].push_back(response);
        if (birsp_duplicate[h]) begin
          birsp_queue[h].push_back(response);
          birsp_duplicate[h] = 0;
        end
        snoops[h].delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void agent_result(int s, logic [47:0] data);
    int       h = int'(data[7:4]);
    int       key = h * 65536 + int'(data[23:8]);
    host_op_t op;
    if (!sent_ops.exists(key) || data[25:24] == META_NOTICE) return;
    result_cycle[key] = cycle;
    op = sent_ops[key];
    sent_ops.delete(key);
    if (op.opcode == OP_RD_SHARED || op.opcode == OP_RD_OWN) begin
      reads_out[h]--;
      read_inflight[h][op.line]--;
      if (read_inflight[h][op.line] == 0) read_inflight[h].delete(op.line);
      if (data[25:24] == META_A) cache[h][op.line] = ($urandom % 100 < dirty_percent) ? 3 : 2;
      else if (data[25:24] == META_S && holding(h, op.line) < 2) cache[h][op.line] = 1;
    end else if (is_release(op.opcode)) begin
      release_inflight[h][op.line]--;
      if (release_inflight[h][op.line] == 0) release_inflight[h].delete(op.line);
    end else if (op.opcode == OP_BICONFLICT) begin
      foreach (snoops[h][i])
        if (snoops[h][i].state == SNOOP_CONFLICT && snoops[h][i].wait_tag == op.tag) snoops[h][i].state = SNOOP_ACT;
    end
  endfunction

  // no host but the writer may hold a line of a frame once its commit has transferred
  function automatic void check_commit_caches(logic [39:0] frame, int writer);
    for (int h = 0; h < HOSTS; h++) begin
      if (h != writer) begin
        for (int i = 0; i < 64; i++) begin
          if (holding(h, {frame, 6'(i)}) != 0)
            model.fail($sformatf("host %0d still holds line %h at the commit of frame %h", h, {frame, 6'(i)}, frame));
        end
      end
    end
  endfunction

  // ================================================================
  // one clock edge
  // ================================================================
  function automatic bit core_outputs_low();
    return host_req_ready == 0 && host_bisnp_valid == 0 && host_birsp_ready == 0 && mc_valid == 0 &&
           !dedup_split_ready && !dedup_commit_valid;
  endfunction

  function automatic void monitor_edge();
    bit activity = 0;

    // host requests
    for (int h = 0; h < HOSTS; h++) begin
      if (host_req_valid[h] && host_req_ready[h]) begin
        host_op_t op = presented[h];
        int       key = h * 65536 + int'(op.tag);
        activity = 1;
        last_progress = cycle;
        if (probe_on) probe_on = 0;
        if (cycle - last_activity >= 16 && model.outstanding.num() == 0 && model.splits.size() == 0 && agents_quiet()) begin
          probe_on = 1;
          probe_key = key;
          probe_start = cycle;
          probe_slice = slice_of(op.line);
          probe_result_seen = 0;
          for (int g = 0; g < HOSTS; g++) probe_bisnp_seen[g] = 0;
        end
        model.add_request(h, op.opcode, op.tag, op.line);
        sent_ops[key] = op;
        if (op.opcode == OP_RD_SHARED || op.opcode == OP_RD_OWN) begin
          reads_out[h]++;
          if (read_inflight[h].exists(op.line)) read_inflight[h][op.line]++;
          else read_inflight[h][op.line] = 1;
        end else if (is_release(op.opcode)) begin
          drop_line(h, op.line);
          if (release_inflight[h].exists(op.line)) release_inflight[h][op.line]++;
          else release_inflight[h][op.line] = 1;
          release_queued[h][op.line]--;
          if (release_queued[h][op.line] == 0) release_queued[h].delete(op.line);
        end
        presenting[h] = 0;
      end
    end

    // lookup results
    for (int s = 0; s < SLICES; s++) begin
      logic [47:0] data = mc_data[48*s +: 48];
      if (mc_valid[s]) begin
        activity = 1;
        if (probe_on && s == probe_slice && !probe_result_seen &&
            int'(data[7:4]) * 65536 + int'(data[23:8]) == probe_key) begin
          probe_result_seen = 1;
          record_latency(cycle - 1 - probe_start, "lookup result");
        end
        if (probe_on && s == probe_slice && !mc_ready[s]) probe_on = 0;
      end
      // a notice (meta 3) is the first of a held result's two transfers
      if (mc_valid[s] && mc_ready[s]) begin
        int key = int'(data[7:4]) * 65536 + int'(data[23:8]);
        last_progress = cycle;
        if (data[25:24] != META_NOTICE) results_total++;
        mc_transfers[s]++;
        if (data[25:24] == META_NOTICE) noticed[key] = 1;
        else if (noticed.exists(key)) noticed.delete(key);
        model.on_result(s, data);
        agent_result(s, data);
      end
    end

    // BISnp
    for (int h = 0; h < HOSTS; h++) begin
      if (host_bisnp_valid[h]) begin
        activity = 1;
        if (probe_on && !probe_bisnp_seen[h]) begin
          probe_bisnp_seen[h] = 1;
          if (host_bisnp_ready[h]) record_latency(cycle - 1 - probe_start, "BISnp");
          else probe_on = 0;
        end
      end
      if (host_bisnp_valid[h] && host_bisnp_ready[h]) begin
        snoop_t sn;
        logic [63:0] data = host_bisnp_data[64*h +: 64];
        last_progress = cycle;
        model.on_bisnp(h, data);
        if (data[50]) begin
          split_snoop_cycle[h][data[46:1]] = cycle;
          if (!walk_first_snoop.exists(data[46:7])) walk_first_snoop[data[46:7]] = cycle;
          walk_last_snoop[data[46:7]] = cycle;
        end
        if (h == traced_host) begin
          traced_cycle.push_back(cycle);
          traced_slice.push_back(int'(data[49:47]));
        end
        sn.data = data;
        sn.due = cycle + snoop_delay_min[h] + (snoop_delay_max[h] > snoop_delay_min[h] ?
                 $urandom % (snoop_delay_max[h] - snoop_delay_min[h] + 1) : 0);
        sn.state = SNOOP_WAIT;
        sn.wait_tag = '0;
        snoops[h].push_back(sn);
      end
    end

    // BIRsp
    for (int h = 0; h < HOSTS; h++) begin
      if (host_birsp_valid[h]) activity = 1;
      if (host_birsp_valid[h] && host_birsp_ready[h]) begin
        last_progress = cycle;
        model.on_birsp(h, host_birsp_data[32*h +: 32]);
        last_birsp[h] = host_birsp_data[32*h +: 32];
        birsp_cycle[h] = cycle;
        birsp_presenting[h] = 0;
        if (probe_on) probe_on = 0;
      end
    end

    // dedup engine
    if (dedup_split_valid) activity = 1;
    if (dedup_split_valid && dedup_split_ready) begin
      last_progress = cycle;
      split_taken[dedup_split_data[39:0]] = cycle;
      model.on_split(dedup_split_data);
      if (first_split_cycle == 0) first_split_cycle = cycle;
      split_presenting = 0;
      if (probe_on) probe_on = 0;
    end
    results_before_walk();
    if (dedup_commit_valid) activity = 1;
    if (dedup_commit_valid && dedup_commit_ready) begin
      logic [39:0] frame = dedup_commit_data[39:0];
      int          s = slice_of({frame, 6'd0});
      last_progress = cycle;
      if (results_ahead.exists(frame) && mc_transfers[s] < results_ahead[frame])
        model.fail($sformatf("commit of frame %h left before the result on mc_ of slice %0d at cycle %0d, %0d cycles after its split: %s",
                             frame, s, ahead_cycle[frame], ahead_cycle[frame] - split_taken[frame], result_text(ahead_result[frame])));
      split_taken.delete(frame);
      results_ahead.delete(frame);
      model.on_commit(dedup_commit_data);
      if (frame_pending.exists(frame)) begin
        check_commit_caches(frame, split_writer[frame]);
        frame_pending.delete(frame);
      end
      commit_cycle[frame] = cycle;
      commits_seen++;
      last_commit_cycle = cycle;
    end

    if (probe_on && cycle - probe_start > 24) probe_on = 0;
    if (activity) last_activity = cycle;
  endfunction

  // The walk takes 64 lookups after its split has been taken, so a result that waits on mc_ of
  // the slice within 64 cycles of the split was looked up before the walk ended. The commit
  // must follow it, or its notice. A held result whose notice has left is not waited for.
  function automatic void results_before_walk();
    foreach (split_taken[frame]) begin
      int          s = slice_of({frame, 6'd0});
      logic [47:0] data = mc_data[48*s +: 48];
      if (cycle - split_taken[frame] <= 64 && mc_valid[s] && !mc_ready[s] &&
          (data[25:24] == META_NOTICE || !noticed.exists(int'(data[7:4]) * 65536 + int'(data[23:8])))) begin
        results_ahead[frame] = mc_transfers[s] + 1;
        ahead_cycle[frame] = cycle;
        ahead_result[frame] = data;
      end
    end
  endfunction

  function automatic void record_latency(longint latency, string what);
    latency_count++;
    if (int'(latency) > max_latency) max_latency = int'(latency);
    if (latency > MAX_LATENCY)
      model.fail($sformatf("contention-free %s took %0d cycles (request at cycle %0d)", what, latency, probe_start));
  endfunction

  function automatic bit agents_quiet();
    for (int h = 0; h < HOSTS; h++) begin
      if (snoops[h].size() != 0 || birsp_queue[h].size() != 0 || birsp_presenting[h]) return 0;
    end
    return !split_presenting && split_queue.size() == 0;
  endfunction

  function automatic bit bench_idle();
    for (int h = 0; h < HOSTS; h++) begin
      if (host_queue[h].size() != 0 || urgent_queue[h].size() != 0 || presenting[h] || reads_out[h] != 0) return 0;
    end
    return agents_quiet() && model.quiet() && mc_valid == 0 && host_bisnp_valid == 0 && !dedup_commit_valid;
  endfunction

  // ---------------------------------------------------------------- drive
  function automatic void drive_edge();
    for (int h = 0; h < HOSTS; h++) begin
      snoop_step(h);
      if (!presenting[h]) begin
        if (urgent_queue[h].size() != 0) begin
          presented[h] = urgent_queue[h].pop_front();
          presenting[h] = 1;
        end else begin
          if (host_queue[h].size() == 0 && gen_on[h] && $urandom % 100 < gen_percent) generate_request(h);
          if (host_queue[h].size() != 0) begin
            logic [3:0] opcode = host_queue[h][0].opcode;
            if (is_release(opcode) || opcode == OP_BICONFLICT || opcode > OP_BICONFLICT || reads_out[h] < read_limit[h]) begin
              presented[h] = host_queue[h].pop_front();
              presenting[h] = 1;
            end
          end
        end
      end
      if (!birsp_presenting[h] && birsp_queue[h].size() != 0) begin
        host_birsp_data[32*h +: 32] <= birsp_queue[h].pop_front();
        birsp_presenting[h] = 1;
      end
      host_req_valid[h] <= presenting[h];
      host_req_data[80*h +: 80] <= {14'd0, presented[h].line, presented[h].tag, presented[h].opcode};
      host_birsp_valid[h] <= birsp_presenting[h];
      case (snoop_ready_mode[h])
        0: host_bisnp_ready[h] <= 1'b1;
        1: host_bisnp_ready[h] <= ($urandom % 100 < snoop_ready_percent);
        default: host_bisnp_ready[h] <= 1'b0;
      endcase
    end

    for (int s = 0; s < SLICES; s++) begin
      case (mc_mode[s])
        0: mc_ready[s] <= 1'b1;
        1: mc_ready[s] <= ($urandom % 100 < mc_percent);
        default: mc_ready[s] <= 1'b0;
      endcase
    end

    if (!split_presenting && split_queue.size() == 0 && split_random && split_frames.size() != 0 &&
        $urandom % 1000 < split_percent) begin
      logic [39:0] frame = split_frames[$urandom % split_frames.size()];
      if (!frame_pending.exists(frame)) queue_split(frame, int'($urandom % HOSTS));
    end
    if (!split_presenting && split_queue.size() != 0) begin
      dedup_split_data <= split_queue.pop_front();
      split_presenting = 1;
    end
    dedup_split_valid <= split_presenting;
    case (commit_mode)
      0: dedup_commit_ready <= 1'b1;
      1: dedup_commit_ready <= ($urandom % 100 < commit_percent);
      default: dedup_commit_ready <= 1'b0;
    endcase
  endfunction

  function automatic void queue_split(logic [39:0] frame, int writer);
    split_queue.push_back({split_tag, 4'(writer), frame});
    split_tag = split_tag + 20'd1;
    frame_pending[frame] = 1;
    split_writer[frame] = writer;
  endfunction

  // ---------------------------------------------------------------- reset checks
  int core_low_edges;

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.now = cycle;

    if (!rst_core_n) core_low_edges++;
    else core_low_edges = 0;
    if (reset_checks && core_low_edges >= 2) begin
      if (!core_outputs_low()) model.fail("a core ready or valid output is high during the core reset");
      if (axi_aclk !== 1'b0) model.fail("clk_axi runs during the core reset");
    end
    if (reset_checks && rst_core_n && cycle - core_release < 256 && host_req_ready != 0)
      model.fail($sformatf("host_req_ready high %0d cycles after the core reset ended", cycle - core_release));

    if (live && rst_core_n) begin
      monitor_edge();
      model.tick();
      if (bench_idle()) last_progress = cycle;
      if (cycle - last_progress > 6000) begin
        model.fail("no transfer for 6000 cycles with work outstanding");
        finish_run();
      end
    end
    drive_edge();

    if (cycle > watchdog_cycles) begin
      model.fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end
  end

  always @(posedge axi_aclk) begin
    if (reset_checks && !rst_axi_n &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_arready !== 1'b0 || axi_rvalid !== 1'b0))
      model.fail("an AXI ready or valid output is high during the AXI reset");
  end

  // ================================================================
  // sequencing helpers
  // ================================================================
  function automatic void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(host_req_ready == 16'hFFFF && dedup_split_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        model.fail("ports not ready after the core reset");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    while (!bench_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("block not idle after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_result(int h, logic [15:0] tag, int limit);
    int waited = 0;
    while (sent_ops.exists(h * 65536 + int'(tag)) || host_queue[h].size() != 0 || presenting[h]) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("host %0d tag %h got no result in %0d cycles", h, tag, limit));
        return;
      end
    end
  endtask

  function automatic void flush_core();
    for (int h = 0; h < HOSTS; h++) begin
      host_queue[h].delete();
      urgent_queue[h].delete();
      presenting[h] = 0;
      reads_out[h] = 0;
      cache[h].delete();
      read_inflight[h].delete();
      release_queued[h].delete();
      release_inflight[h].delete();
      gen_on[h] = 0;
      snoops[h].delete();
      birsp_queue[h].delete();
      birsp_presenting[h] = 0;
    end
    sent_ops.delete();
    split_queue.delete();
    split_presenting = 0;
    split_random = 0;
    frame_pending.delete();
    probe_on = 0;
    split_taken.delete();
    results_ahead.delete();
    noticed.delete();
    model.reset();
  endfunction

  task automatic core_reset(int length);
    @(negedge clk);
    rst_core_n = 1'b0;
    flush_core();
    wait_cycles(length);
    rst_core_n = 1'b1;
    core_release = cycle;
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    wait_cycles(20);
    rst_core_n = 1'b1;
    core_release = cycle;
    wait_cycles(24);
    rst_axi_n = 1'b1;
    live = 1;
    wait_ready();
  endtask

  function automatic logic [39:0] frame_in(int s, int n);
    return 40'd6 * (40'(n) + 40'h0_1234_5678) + 40'(s);
  endfunction

  // frames at both ends of the frame range, so that every line address bit is seen at 0 and 1
  function automatic logic [39:0] frame_low(int s, int n);
    return 40'd6 * 40'(n) + 40'(s);
  endfunction

  function automatic logic [39:0] frame_high(int s, int n);
    logic [39:0] top = 40'hFF_FFFF_FFFF - 40'hFF_FFFF_FFFF % 40'd6;
    return top - 40'd6 * 40'(n + 1) + 40'(s);
  endfunction

  function automatic logic [45:0] line_in(logic [39:0] frame, int index);
    return {frame, 6'(index)};
  endfunction

  function automatic void set_snoop_delay(int low, int high);
    for (int h = 0; h < HOSTS; h++) begin
      snoop_delay_min[h] = low;
      snoop_delay_max[h] = high;
    end
  endfunction

  // ---------------------------------------------------------------- AXI4-Lite master
  longint axi_aw_cycle;
  longint axi_w_cycle;
  longint axi_ar_cycle;
  int     axi_aw_delay;
  int     axi_w_delay;
  int     axi_ready_delay;

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit done);
    bit         aw_done = 0;
    bit         w_done = 0;
    int         edges = 0;
    int         held = 0;
    logic [1:0] held_resp;
    done = 0;
    resp = 2'bxx;
    @(posedge axi_aclk);
    axi_awvalid <= (axi_aw_delay == 0);
    axi_awaddr <= addr;
    axi_wvalid <= (axi_w_delay == 0);
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_bready <= (axi_ready_delay == 0);
    while (1) begin
      @(posedge axi_aclk);
      edges++;
      if (!rst_axi_n) begin
        axi_abort();
        return;
      end
      if (axi_awvalid && axi_awready) begin
        aw_done = 1;
        axi_awvalid <= 1'b0;
        axi_aw_cycle = cycle;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1;
        axi_wvalid <= 1'b0;
        axi_w_cycle = cycle;
      end
      if (axi_bvalid && axi_bready && aw_done && w_done) begin
        resp = axi_bresp;
        axi_bready <= 1'b0;
        done = 1;
        return;
      end

      // late halves, and a response that must hold while bready is low
      if (!aw_done && edges == axi_aw_delay) axi_awvalid <= 1'b1;
      if (!w_done && edges == axi_w_delay) axi_wvalid <= 1'b1;
      if (axi_bvalid && !axi_bready) begin
        if (held == 0) held_resp = axi_bresp;
        else if (axi_bresp !== held_resp) model.fail($sformatf("bresp of a write to %h changed while held", addr));
        held++;
        if (held >= axi_ready_delay) axi_bready <= 1'b1;
      end else if (held != 0 && !axi_bvalid) begin
        model.fail($sformatf("bvalid of a write to %h fell before bready", addr));
        held = 0;
      end
      if (edges > 400) begin
        model.fail($sformatf("AXI write to %h not answered", addr));
        axi_abort();
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
    bit          ar_done = 0;
    int          edges = 0;
    int          held = 0;
    logic [33:0] held_value;
    done = 0;
    data = 'x;
    resp = 2'bxx;
    @(posedge axi_aclk);
    axi_arvalid <= 1'b1;
    axi_araddr <= addr;
    axi_rready <= (axi_ready_delay == 0);
    while (1) begin
      @(posedge axi_aclk);
      edges++;
      if (!rst_axi_n) begin
        axi_abort();
        return;
      end
      if (axi_arvalid && axi_arready) begin
        ar_done = 1;
        axi_arvalid <= 1'b0;
        axi_ar_cycle = cycle;
      end
      if (axi_rvalid && axi_rready && ar_done) begin
        data = axi_rdata;
        resp = axi_rresp;
        axi_rready <= 1'b0;
        done = 1;
        return;
      end

      // read data that must hold while rready is low
      if (axi_rvalid && !axi_rready) begin
        if (held == 0) held_value = {axi_rresp, axi_rdata};
        else if ({axi_rresp, axi_rdata} !== held_value) model.fail($sformatf("read data of %h changed while held", addr));
        held++;
        if (held >= axi_ready_delay) axi_rready <= 1'b1;
      end else if (held != 0 && !axi_rvalid) begin
        model.fail($sformatf("rvalid of a read of %h fell before rready", addr));
        held = 0;
      end
      if (edges > 400) begin
        model.fail($sformatf("AXI read of %h not answered", addr));
        axi_abort();
        return;
      end
    end
  endtask

  function automatic void axi_abort();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b0;
  endfunction

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done) model.fail($sformatf("read of register %h aborted", addr));
    else if (resp != RESP_OKAY) model.fail($sformatf("read of register %h returned %b", addr, resp));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, 4'hF, resp, done);
    if (!done) model.fail($sformatf("write of register %h aborted", addr));
    else if (resp != RESP_OKAY) model.fail($sformatf("write of register %h returned %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) model.fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_fail_map(logic [127:0] map, string what);
    reg_expect(ADDR_BIST_FAIL0, map[31:0], what);
    reg_expect(ADDR_BIST_FAIL1, map[63:32], what);
    reg_expect(ADDR_BIST_FAIL2, map[95:64], what);
    reg_expect(ADDR_BIST_FAIL3, map[127:96], what);
  endtask

  function automatic logic [31:0] saturated(int count);
    return (count > 65535) ? 32'd65535 : 32'(count);
  endfunction

  task automatic expect_counters(string what);
    reg_expect(ADDR_CORRECTED, saturated(model.corrected), {what, ", CORRECTED"});
    reg_expect(ADDR_UNCORRECTABLE, saturated(model.uncorrectable), {what, ", UNCORRECTABLE"});
    reg_expect(ADDR_STALE_BIRSPS, saturated(model.stale), {what, ", STALE_BIRSPS"});
    reg_expect(ADDR_READ_OVERRUNS, saturated(model.overruns), {what, ", READ_OVERRUNS"});
    reg_expect(ADDR_COMMITS, saturated(model.commits), {what, ", COMMITS"});
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, output logic [31:0] status);
    int tries = 0;
    reg_read(ADDR_STATUS, status);
    while ((status & mask) != value) begin
      wait_cycles(32);
      reg_read(ADDR_STATUS, status);
      tries++;
      if (tries > limit) begin
        model.fail($sformatf("STATUS %h never reached %h under mask %h", status, value, mask));
        return;
      end
    end
  endtask

  // ================================================================
  // traffic phases
  // ================================================================
  function automatic void random_traffic(int first_host, int last_host, int frames_per_slice, int base);
    for (int h = first_host; h <= last_host; h++) begin
      gen_frames[h].delete();
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < frames_per_slice; n++) gen_frames[h].push_back(frame_in(s, base + 4 * n));
      gen_on[h] = 1;
    end
  endfunction

  function automatic void traffic_off();
    for (int h = 0; h < HOSTS; h++) gen_on[h] = 0;
    split_random = 0;
  endfunction

  task automatic release_all();
    logic [15:0] tag;
    wait_quiet(20000);
    for (int h = 0; h < HOSTS; h++)
      foreach (cache[h][line]) tag = enqueue(h, (cache[h][line] == 3) ? OP_WR_BACK : OP_CLEAN_EVICT, line);
    wait_quiet(20000);
  endtask

  // isolated requests for the latency figure
  task automatic latency_probes(int base);
    logic [15:0] tag;
    traffic_off();
    for (int s = 0; s < SLICES; s++) mc_mode[s] = 0;
    for (int h = 0; h < HOSTS; h++) snoop_ready_mode[h] = 0;
    commit_mode = 0;
    wait_quiet(20000);
    for (int s = 0; s < SLICES; s++) begin
      logic [45:0] line = line_in(frame_in(s, base), s);
      wait_cycles(24);
      tag = enqueue(0, OP_RD_SHARED, line);
      wait_result(0, tag, 200);
      wait_cycles(24);
      tag = enqueue(1, OP_RD_OWN, line);
      wait_result(1, tag, 200);
      wait_quiet(2000);
      wait_cycles(24);
      tag = enqueue(1, OP_WR_BACK, line);
      wait_result(1, tag, 200);
    end
    wait_quiet(2000);
  endtask

  // ================================================================
  // tests
  // ================================================================
  task automatic test_smoke();
    logic [15:0] tag;
    logic [39:0] frame = frame_in(0, 1);
    logic [31:0] value;

    reg_expect(ADDR_ID, ID_VALUE, "ID");

    // misses, hits and an ownership snoop
    for (int s = 0; s < SLICES; s++) begin
      tag = enqueue(s, OP_RD_SHARED, line_in(frame_in(s, 0), 3));
      tag = enqueue(s + 6, OP_RD_SHARED, line_in(frame_in(s, 0), 3));
    end
    wait_quiet(2000);
    tag = enqueue(2, OP_RD_OWN, line_in(frame_in(0, 0), 3));
    wait_quiet(2000);
    tag = enqueue(2, OP_WR_BACK, line_in(frame_in(0, 0), 3));
    tag = enqueue(1, OP_CLEAN_EVICT, line_in(frame_in(1, 0), 3));
    wait_quiet(2000);

    // one split with two tracked lines
    tag = enqueue(3, OP_RD_SHARED, line_in(frame, 0));
    tag = enqueue(4, OP_RD_SHARED, line_in(frame, 0));
    tag = enqueue(5, OP_RD_OWN, line_in(frame, 63));
    wait_quiet(2000);
    queue_split(frame, 4);
    wait_quiet(4000);
    tag = enqueue(3, OP_RD_SHARED, line_in(frame, 0));
    wait_quiet(2000);
    reg_expect(ADDR_COMMITS, 32'd1, "COMMITS after one split");

    // every host releases two lines of slice 0 at once and then reads at once, so that a
    // release waits in its queue while the host input register takes the reads
    for (int h = 0; h < HOSTS; h++)
      for (int i = 0; i < 2; i++) tag = enqueue(h, OP_RD_SHARED, line_in(frame_in(0, 2), 2 * h + i));
    wait_quiet(2000);
    for (int h = 0; h < HOSTS; h++) begin
      for (int i = 0; i < 2; i++) tag = enqueue(h, OP_CLEAN_EVICT, line_in(frame_in(0, 2), 2 * h + i));
      for (int i = 0; i < 4; i++) tag = enqueue(h, OP_RD_SHARED, line_in(frame_in(1 + i, 2), h));
    end
    wait_quiet(2000);

    // Host 0 takes no BISnp while other hosts take over three of its lines in every slice, so
    // that every slice has three BISnps waiting for it when it takes them again.
    phase("BISnps of every slice to one host");
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 3; i++) tag = enqueue(0, OP_RD_SHARED, line_in(frame_in(s, 3), 8 + i));
    wait_quiet(2000);
    snoop_ready_mode[0] = 2;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 3; i++) tag = enqueue(1 + (3 * s + i) % 15, OP_RD_OWN, line_in(frame_in(s, 3), 8 + i));
    wait_cycles(100);
    traced_host = 0;
    traced_cycle.delete();
    traced_slice.delete();
    snoop_ready_mode[0] = 0;
    wait_cycles(60);
    traced_host = -1;
    check_bisnp_turns(0, 3 * SLICES);
    wait_quiet(4000);

    // Eight lines in every slice, two more than a slice has BISnp credits, so that each
    // slice's BISnp buffer at the top fills with BISnps for host 0 and the slice holds the
    // rest until host 0 takes them again. Every one of them must reach host 0.
    phase("a full BISnp buffer in every slice for one host");
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < BISNP_CREDITS + 2; i++) tag = enqueue(0, OP_RD_SHARED, line_in(frame_in(s, 4), 16 + i));
    wait_quiet(2000);
    snoop_ready_mode[0] = 2;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < BISNP_CREDITS + 2; i++)
        tag = enqueue(1 + ((BISNP_CREDITS + 2) * s + i) % 15, OP_RD_OWN, line_in(frame_in(s, 4), 16 + i));
    wait_cycles(200);
    traced_host = 0;
    traced_cycle.delete();
    traced_slice.delete();
    snoop_ready_mode[0] = 0;
    wait_cycles(400);
    traced_host = -1;
    if (traced_cycle.size() != (BISNP_CREDITS + 2) * SLICES)
      model.fail($sformatf("host 0 took %0d BISnps after it held its ready low, where %0d were sent to it",
                           traced_cycle.size(), (BISNP_CREDITS + 2) * SLICES));
    wait_quiet(4000);

    // short random run
    random_traffic(0, 15, 2, 100);
    gen_percent = 30;
    wait_cycles(600);
    traffic_off();
    wait_quiet(8000);
    latency_probes(900);
  endtask

  // the traced BISnps came from the slices in turn, one a cycle
  function automatic void check_bisnp_turns(int h, int count);
    bit    in_turn = traced_cycle.size() == count;
    string order = "";
    for (int k = 1; k < traced_cycle.size(); k++)
      if (traced_cycle[k] != traced_cycle[k - 1] + 1 || traced_slice[k] != (traced_slice[k - 1] + 1) % SLICES) in_turn = 0;
    if (!in_turn) begin
      foreach (traced_cycle[k]) order = {order, $sformatf(" %0d@%0d", traced_slice[k], traced_cycle[k] - traced_cycle[0])};
      model.fail($sformatf("%0d BISnps to host %0d did not come from the slices in turn at one a cycle (%0d expected), slice@cycle:%s",
                           traced_cycle.size(), h, count, order));
    end
  endfunction

  // ---------------------------------------------------------------- throughput
  task automatic test_workload();
    logic [15:0] tag;
    longint      start_results;
    longint      start_cycle;
    longint      walk_start;
    real         figure;

    // lines that every host shares in its own slice
    for (int h = 0; h < HOSTS; h++) begin
      gen_frames[h].delete();
      gen_frames[h].push_back(frame_in(h % SLICES, 10 + h));
      for (int i = 0; i < 12; i++) tag = enqueue(h, OP_RD_SHARED, line_in(frame_in(h % SLICES, 10 + h), i));
    end
    wait_quiet(4000);

    // lookups with no directory write
    gen_mode = 1;
    gen_lines = 12;
    gen_percent = 100;
    for (int h = 0; h < HOSTS; h++) gen_on[h] = 1;
    wait_cycles(200);
    start_results = results_total;
    start_cycle = cycle;
    wait_cycles(1500);
    figure = real'(results_total - start_results) / real'(cycle - start_cycle);
    $display("FIGURE lookups_per_cycle %0.3f", figure);
    traffic_off();
    wait_quiet(4000);
    gen_mode = 0;

    // lines of the frames to be split, two sharers each
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 4; n++) begin
        logic [39:0] frame = frame_in(s, 200 + 4 * n);
        for (int i = 0; i < 64; i++) begin
          tag = enqueue((s + n + i) % HOSTS, OP_RD_SHARED, line_in(frame, i));
          tag = enqueue((s + n + i + 7) % HOSTS, OP_RD_SHARED, line_in(frame, i));
        end
      end
    end
    wait_quiet(20000);

    // copy-on-write storm
    set_snoop_delay(1, 3);
    random_traffic(0, 15, 6, 400);
    gen_lines = 64;
    gen_percent = 100;
    gen_own_percent = 40;
    gen_release_percent = 50;
    wait_cycles(300);
    start_results = results_total;
    walk_start = model.walk_lines;
    first_split_cycle = 0;
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < SLICES; s++) queue_split(frame_in(s, 200 + 4 * n), (s + n) % HOSTS);
    start_cycle = cycle;
    while (frame_pending.size() != 0 && cycle - start_cycle < 20000) wait_cycles(1);
    figure = real'(results_total - start_results + model.walk_lines - walk_start) / real'(last_commit_cycle - first_split_cycle + 1);
    $display("FIGURE storm_start_ns %0.1f", real'(first_split_cycle) * period_ns);
    $display("FIGURE storm_end_ns %0.1f", real'(last_commit_cycle) * period_ns);
    $display("FIGURE storm_lookups_per_cycle %0.3f", figure);
    traffic_off();
    wait_quiet(20000);

    // every write of the run lands in one way, with the sets filled in lockstep
    release_all();
    begin
      logic [45:0] lines [SLICES][$];
      int          next [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        int bucket [4][$];
        next[s] = 0;
        for (int n = 2000; n < 2400; n++) begin
          logic [39:0] frame = frame_in(s, n);
          bucket[frame[2:1]].push_back(n);
        end
        for (int round = 0; round < WAYS; round++)
          for (int set = 0; set < SETS; set += WAYS)
            lines[s].push_back(line_in(frame_in(s, bucket[set / 64][round]), set % 64));
      end
      wait_cycles(20);
      start_results = results_total;
      start_cycle = cycle;
      while (cycle - start_cycle < 500) begin
        for (int h = 0; h < HOSTS; h++) begin
          int s = h % SLICES;
          if (host_queue[h].size() < 2 && next[s] < lines[s].size()) begin
            tag = enqueue(h, OP_RD_SHARED, lines[s][next[s]]);
            next[s]++;
          end
        end
        wait_cycles(1);
      end
      figure = real'(results_total - start_results) / real'(cycle - start_cycle);
      $display("FIGURE oneway_lookups_per_cycle %0.3f", figure);
      wait_quiet(20000);
    end
    latency_probes(5000);
  endtask

  // ---------------------------------------------------------------- one set
  task automatic test_same_set();
    logic [15:0] tag;
    logic [39:0] frame = frame_in(2, 30);
    logic [45:0] line = line_in(frame, 9);

    // back-to-back misses and hits to one line
    for (int h = 0; h < 4; h++) tag = enqueue(h, OP_RD_SHARED, line);
    wait_quiet(2000);
    tag = enqueue(4, OP_RD_OWN, line);
    tag = enqueue(5, OP_RD_SHARED, line);
    tag = enqueue(6, OP_RD_OWN, line);
    wait_quiet(2000);

    // fill one set past its ways in back-to-back cycles, twice round the pointer
    for (int k = 1; k <= 30; k++) tag = enqueue(k % HOSTS, OP_RD_SHARED, line_in(frame + 40'(24 * k), 9));
    wait_quiet(4000);
    for (int k = 1; k <= 30; k++) tag = enqueue((k + 3) % HOSTS, (k % 2) ? OP_RD_OWN : OP_RD_SHARED, line_in(frame + 40'(24 * k), 9));
    wait_quiet(4000);

    // a run of updates to one way: every host joins then leaves one line
    for (int h = 0; h < HOSTS; h++) tag = enqueue(h, OP_RD_SHARED, line_in(frame, 20));
    wait_quiet(2000);
    for (int h = 0; h < HOSTS; h++) tag = enqueue(h, OP_CLEAN_EVICT, line_in(frame, 20));
    for (int h = 0; h < HOSTS; h++) tag = enqueue(h, OP_RD_OWN, line_in(frame, 20));
    wait_quiet(4000);

    // the same run in every way of slice 0, each line in a fresh set that starts at its way
    phase("a run of updates to each way of slice 0");
    for (int way = 0; way < WAYS; way++) begin
      logic [39:0] zero = frame_in(0, 30);
      int          index = ((way - int'(zero[2:1]) * 64 % WAYS) % WAYS + WAYS) % WAYS;
      for (int h = 0; h < HOSTS; h++) tag = enqueue(h, OP_RD_SHARED, line_in(zero, index));
      wait_quiet(2000);
      for (int h = 0; h < HOSTS; h++) tag = enqueue(h, OP_CLEAN_EVICT, line_in(zero, index));
      wait_quiet(2000);
      for (int h = 0; h < HOSTS; h++) tag = enqueue(h, OP_RD_OWN, line_in(zero, index));
      wait_quiet(4000);
    end

    // Writes spread over the ways must beat the one-way bound of a lookup every two cycles. A
    // free count of a buffer left short by the merged writes above would hold the slice below it.
    begin
      longint start = cycle;
      for (int i = 0; i < 64; i++) tag = enqueue(i % HOSTS, OP_RD_SHARED, line_in(frame_in(0, 34), i));
      wait_quiet(4000);
      phase($sformatf("64 reads of a fresh frame of slice 0 in %0d cycles", cycle - start));
      if (cycle - start > 2 * 64 + MAX_LATENCY)
        model.fail($sformatf("64 reads of a fresh frame of slice 0 took %0d cycles after the runs of updates (at most %0d)",
                             cycle - start, 2 * 64 + MAX_LATENCY));
    end

    // the lines of a fresh frame spread over the ways
    for (int i = 0; i < 64; i++) tag = enqueue(i % HOSTS, OP_RD_SHARED, line_in(frame_in(2, 40), i));
    wait_quiet(4000);

    // misses to sets that start at one way, back to back
    for (int k = 0; k < 48; k++) begin
      logic [39:0] fresh = frame_in(3, 100 + k);
      int set0 = int'({fresh[2:1], 6'd0});
      int index = (12 - set0 % 12) % 12;
      tag = enqueue(k % HOSTS, OP_RD_SHARED, line_in(fresh, index));
    end
    wait_quiet(4000);

    // every set of slice 1 filled with 14 lines, so that each evicts twice after evictions elsewhere
    phase("every set of slice 1 past its ways");
    for (int n = 0; n < 56; n++)
      for (int i = 0; i < 64; i++) tag = enqueue((n * 64 + i) % HOSTS, OP_RD_SHARED, line_in(frame_in(1, 500 + n), i));
    wait_quiet(20000);

    random_traffic(0, 15, 1, 60);
    gen_lines = 4;
    gen_percent = 60;
    wait_cycles(1500);
    traffic_off();
    wait_quiet(8000);
    latency_probes(900);
  endtask

  // ---------------------------------------------------------------- eviction then split
  task automatic test_evict_split();
    logic [15:0] tag;
    for (int offset = -3; offset <= 3; offset++) begin
      logic [39:0] frame = frame_in(1, 50 + 100 * (offset + 3));
      int          index = 10 + offset + 3;
      logic [45:0] line = line_in(frame, index);
      tag = enqueue(1, OP_RD_SHARED, line);
      tag = enqueue(3, OP_RD_SHARED, line_in(frame, 40));
      for (int k = 1; k <= 11; k++) tag = enqueue(2 + k % 4, OP_RD_SHARED, line_in(frame + 40'(24 * k), index));
      wait_quiet(3000);

      // the eviction's BISnp to host 1 waits while the split is sent
      snoop_ready_mode[1] = 2;
      if (offset < 0) begin
        tag = enqueue(6, OP_RD_SHARED, line_in(frame + 40'(24 * 12), index));
        wait_cycles(-offset);
        queue_split(frame, 3);
      end else begin
        queue_split(frame, 3);
        wait_cycles(offset);
        tag = enqueue(6, OP_RD_SHARED, line_in(frame + 40'(24 * 12), index));
      end
      wait_cycles(300);
      if (commit_cycle.exists(frame)) model.fail($sformatf("frame %h committed while an eviction of its line waited", frame));
      snoop_ready_mode[1] = 0;
      wait_quiet(4000);
    end

    // Ownership snoops of six frames in every slice, at both ends of the frame range. Host 9
    // answers soon and host 1 late, so that the last two frames split while their BI entries,
    // above the lowest, are half answered.
    for (int high = 0; high < 2; high++) begin
      logic [39:0] held [SLICES][6];
      phase(high ? "held ownership snoops, high frames" : "held ownership snoops, low frames");
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 6; k++) begin
          held[s][k] = high ? frame_high(s, 3 * k) : frame_low(s, 5 + 3 * k);
          tag = enqueue(9, OP_RD_SHARED, line_in(held[s][k], 5 + k));
          if (k >= 4) tag = enqueue(1, OP_RD_SHARED, line_in(held[s][k], 5 + k));
        end
      wait_quiet(3000);
      snoop_ready_mode[1] = 1;
      snoop_ready_percent = 30;
      snoop_delay_min[1] = 900;
      snoop_delay_max[1] = 900;
      snoop_delay_min[9] = 60;
      snoop_delay_max[9] = 60;
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 4; k++) tag = enqueue(2 + k, OP_RD_OWN, line_in(held[s][k], 5 + k));
      wait_cycles(30);
      for (int s = 0; s < SLICES; s++)
        for (int k = 4; k < 6; k++) tag = enqueue(2 + k, OP_RD_OWN, line_in(held[s][k], 5 + k));
      wait_cycles(250);
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 6; k++) queue_split(held[s][k], 2 + k);
      wait_cycles(300);
      for (int s = 0; s < SLICES; s++)
        for (int k = 4; k < 6; k++)
          if (commit_cycle.exists(held[s][k]))
            model.fail($sformatf("frame %h committed while an ownership snoop of its line waited", held[s][k]));
      snoop_ready_mode[1] = 0;
      snoop_ready_percent = 50;
      set_snoop_delay(1, 6);
      wait_quiet(6000);
    end

    // A read of another frame evicts a line that the walk has already passed. Hosts 1 and 2
    // answer the walk late, so that the eviction comes before the commit.
    phase("eviction of a line that the walk has passed");
    begin
      logic [39:0] frame = frame_in(2, 2000);
      logic [45:0] line = line_in(frame, 40);
      int          waited = 0;
      tag = enqueue(1, OP_RD_SHARED, line);
      wait_quiet(2000);
      tag = enqueue(2, OP_RD_SHARED, line);
      tag = enqueue(3, OP_RD_SHARED, line);
      for (int k = 1; k <= 11; k++) tag = enqueue(4 + k % 4, OP_RD_SHARED, line_in(frame + 40'(24 * k), 40));
      wait_quiet(3000);
      for (int h = 1; h <= 2; h++) begin
        snoop_delay_min[h] = 400;
        snoop_delay_max[h] = 400;
      end
      queue_split(frame, 3);
      while (!(snoop_on_line(1, line) && snoop_on_line(2, line)) && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= 1000) model.fail($sformatf("the walk of frame %h sent no BISnp of line %h", frame, line));
      tag = enqueue(6, OP_RD_SHARED, line_in(frame + 40'(24 * 12), 40));
      wait_result(6, tag, 200);
      if (commit_cycle.exists(frame)) model.fail($sformatf("frame %h committed before the walk's BIRsps", frame));
      set_snoop_delay(1, 6);
      wait_quiet(6000);
    end

    // A read of another frame evicts a line that only the writer holds, once the walk has
    // passed it. The first round sends the read while the commit is offered, the others
    // around the commit check, timed from the offer delay of the first. Commit ready is held
    // for 12 cycles of each offer, so that the eviction's BISnp reaches the writer first.
    phase("eviction of a walked line around the commit check");
    begin
      int offer_delay = 0;
      int left_behind = 0;
      for (int round = 0; round < 10; round++) begin
        logic [39:0] frame = frame_in(3, 3000 + 100 * round);
        logic [45:0] line = line_in(frame, 20 + round);
        longint      split_sent;
        longint      seen = 0;
        longint      answered = 0;
        tag = enqueue(3, OP_RD_SHARED, line);
        wait_quiet(2000);
        for (int k = 1; k <= 11; k++) tag = enqueue(4 + k % 4, OP_RD_SHARED, line_in(frame + 40'(24 * k), 20 + round));
        wait_quiet(3000);
        snoop_delay_min[3] = 60;
        snoop_delay_max[3] = 60;
        commit_mode = 2;
        queue_split(frame, 3);
        while (split_presenting || split_queue.size() != 0) wait_cycles(1);
        split_sent = cycle;
        if (round == 0) begin
          while (!dedup_commit_valid && cycle - split_sent < 1000) wait_cycles(1);
          offer_delay = int'(cycle - split_sent);
          tag = enqueue(6, OP_RD_SHARED, line_in(frame + 40'(24 * 12), 20 + round));
          while (!snoop_on_line(3, line) && cycle - split_sent < 1200) wait_cycles(1);
          commit_mode = 0;
        end else begin
          wait_cycles(offer_delay - 16 + round);
          tag = enqueue(6, OP_RD_SHARED, line_in(frame + 40'(24 * 12), 20 + round));
          while (!dedup_commit_valid && cycle - split_sent < 1000) wait_cycles(1);
          wait_cycles(12);
          commit_mode = 0;
        end
        while (frame_pending.exists(frame) || (seen != 0 && answered == 0)) begin
          if (seen == 0 && snoop_on_line(3, line)) seen = cycle;
          if (seen != 0 && answered == 0 && !snoop_on_line(3, line)) answered = cycle;
          if (cycle - split_sent > 2000) break;
          wait_cycles(1);
        end
        if (commit_cycle.exists(frame) && seen != 0 && commit_cycle[frame] < answered) left_behind++;
        set_snoop_delay(1, 6);
        wait_quiet(4000);
      end
      if (left_behind < 2)
        model.fail($sformatf("only %0d commits left before the writer answered an eviction of their frame", left_behind));
    end
    latency_probes(900);
  endtask

  // ---------------------------------------------------------------- BIConflict and write-backs in a split
  task automatic test_conflict();
    logic [15:0] tag;
    logic [39:0] frame;
    logic [45:0] line;

    // R5: a read in flight to the snooped line
    frame = frame_in(0, 70);
    line = line_in(frame, 5);
    tag = enqueue(3, OP_RD_SHARED, line);
    tag = enqueue(2, OP_RD_SHARED, line);
    wait_quiet(2000);
    snoop_delay_min[3] = 30;
    snoop_delay_max[3] = 30;
    queue_split(frame, 0);
    wait_cycles(4);
    tag = enqueue(3, OP_RD_OWN, line);
    wait_quiet(4000);
    set_snoop_delay(1, 4);

    // reads of the frame fill the park queue while host 3 waits for its acknowledgment
    frame = frame_in(0, 74);
    line = line_in(frame, 8);
    for (int i = 0; i < 16; i++) tag = enqueue(3, OP_RD_SHARED, line_in(frame, i));
    wait_quiet(2000);
    snoop_ready_mode[3] = 2;
    queue_split(frame, 0);
    wait_cycles(6);
    tag = enqueue(3, OP_RD_OWN, line);
    wait_cycles(4);
    for (int h = 4; h < 8; h++)
      for (int i = 0; i < 6; i++) tag = enqueue(h, OP_RD_SHARED, line_in(frame, 20 + 6 * (h - 4) + i));
    wait_cycles(60);
    snoop_ready_mode[3] = 0;
    wait_quiet(6000);

    // the walk's victim writes back its modified line
    frame = frame_in(0, 78);
    dirty_percent = 100;
    tag = enqueue(2, OP_RD_OWN, line_in(frame, 11));
    tag = enqueue(5, OP_RD_OWN, line_in(frame, 12));
    wait_quiet(2000);
    dirty_percent = 50;
    queue_split(frame, 2);
    wait_quiet(4000);
    if (holding(2, line_in(frame, 11)) != 3) model.fail("the writer lost its own modified line in the split");

    snoop_hold_phases();
    held_conflict_phases();
    freed_entries_phases();

    random_traffic(0, 15, 2, 300);
    split_frames.delete();
    for (int s = 0; s < SLICES; s++) split_frames.push_back(frame_in(s, 300));
    split_random = 1;
    split_percent = 20;
    gen_lines = 16;
    gen_percent = 50;
    wait_cycles(2000);
    traffic_off();
    wait_quiet(10000);
    latency_probes(900);
  endtask

  // ---------------------------------------------------------------- BIRsp
  task automatic test_birsp();
    logic [15:0] tag;
    logic [39:0] frame;
    logic [39:0] other;
    logic [31:0] value;
    longint      split_start;

    // R6: every host answers slice 0 at once, while slice 1 needs its own answers
    frame = frame_in(0, 90);
    other = frame_in(1, 90);
    for (int i = 0; i < 16; i++)
      for (int h = 0; h < HOSTS; h++) tag = enqueue(h, OP_RD_SHARED, line_in(frame, i));
    for (int h = 0; h < HOSTS; h++) tag = enqueue(h, OP_RD_SHARED, line_in(other, h));
    wait_quiet(8000);
    set_snoop_delay(0, 0);
    queue_split(frame, 0);
    queue_split(other, 15);
    split_start = cycle;
    while (frame_pending.size() != 0 && cycle - split_start < 4000) wait_cycles(1);

    // a slice retires at least one BIRsp every two cycles, so 240 take at most 480
    if (!commit_cycle.exists(frame) || commit_cycle[frame] - split_start > 2 * 240 + 200)
      model.fail($sformatf("slice 0 took %0d cycles to commit a walk with 240 BIRsps", cycle - split_start));
    if (!commit_cycle.exists(other) || commit_cycle[other] - split_start > 2 * 240 + 200)
      model.fail($sformatf("slice 1 took %0d cycles to commit beside a slice with 240 BIRsps", cycle - split_start));
    wait_quiet(8000);
    set_snoop_delay(1, 6);

    // R8: a duplicate answer, then the old answer again while the next split waits on the same line bits
    frame = frame_in(2, 92);
    other = frame + 40'd1536;
    tag = enqueue(7, OP_RD_SHARED, line_in(frame, 4));
    for (int row = 1; row < 4; row++) tag = enqueue(7 + row, OP_RD_SHARED, line_in(frame, 16 * row + 8));
    wait_quiet(2000);
    for (int row = 0; row < 4; row++) birsp_duplicate[7 + row] = 1;
    queue_split(frame, 0);
    wait_quiet(4000);
    tag = enqueue(7, OP_RD_SHARED, line_in(other, 4));
    wait_quiet(2000);
    snoop_delay_min[7] = 200;
    snoop_delay_max[7] = 200;
    queue_split(other, 0);
    while (snoops[7].size() == 0) wait_cycles(1);
    birsp_queue[7].push_back(last_birsp[7]);
    wait_quiet(6000);
    set_snoop_delay(1, 6);

    // a forged BIRsp
    birsp_queue[8].push_back({15'h1234, 9'h1A5, 4'h7, 1'b0, 3'd2});
    wait_quiet(2000);
    expect_counters("after a duplicate and a forged BIRsp");
    passed_answer_phase();
    passed_once_phase();

    // core reset in mid-split with BISnps unanswered, then the split sent again
    frame = frame_in(4, 94);
    for (int h = 1; h < 5; h++) tag = enqueue(h, OP_RD_SHARED, line_in(frame, h));
    wait_quiet(2000);
    set_snoop_delay(400, 400);
    queue_split(frame, 0);
    wait_cycles(150);
    core_reset(16);
    wait_ready();
    set_snoop_delay(1, 6);
    expect_counters("after a core reset in mid-split");
    for (int h = 1; h < 5; h++) tag = enqueue(h, OP_RD_SHARED, line_in(frame, h + 8));
    wait_quiet(2000);
    queue_split(frame, 0);
    wait_quiet(4000);
    expect_counters("after the split was sent again");

    // every split slot of every slice taken twice, each walk BISnp answered first with a wrong generation
    for (int round = 0; round < 2; round++) begin
      phase($sformatf("all split slots taken, round %0d", round));
      for (int k = 0; k < SPLIT_SLOTS; k++)
        for (int s = 0; s < SLICES; s++) tag = enqueue(1 + k % 15, OP_RD_SHARED, line_in(frame_in(s, 600 + 20 * round + k), k));
      wait_quiet(4000);
      for (int h = 0; h < HOSTS; h++) birsp_wrong_generation[h] = 1;
      commit_mode = 2;
      for (int k = 0; k < SPLIT_SLOTS; k++)
        for (int s = 0; s < SLICES; s++) queue_split(frame_in(s, 600 + 20 * round + k), 0);
      while (split_presenting || split_queue.size() != 0) wait_cycles(1);
      wait_cycles(1200);
      commit_mode = 0;
      wait_quiet(8000);
      for (int h = 0; h < HOSTS; h++) birsp_wrong_generation[h] = 0;
    end
    expect_counters("after every split slot was taken twice");
    walk_gap_phases();
    late_answer_phase();
    latency_probes(900);
  endtask

  // Hosts 1 to 15 keep slice 0 busy with stale answers, and then host 0 answers slice 0 once
  // and slice 1 twice. Its first answer to slice 1 passes the one to slice 0 and frees a
  // register, so the pins take all three within 8 cycles. Without the pass the two answers to
  // slice 1 wait until slice 0's lane reaches host 0.
  task automatic passed_answer_phase();
    longint start;
    int     took = 0;

    phase("answer to an idle slice behind one to a busy slice");
    for (int k = 0; k < 4; k++)
      for (int h = 1; h < HOSTS; h++) birsp_queue[h].push_back({15'h7F00 + 15'(k), 9'h0F3, 4'(h), 1'b1, 3'd0});
    wait_cycles(4);
    birsp_queue[0].push_back({15'h7FFF, 9'h0F3, 4'h0, 1'b1, 3'd0});
    for (int k = 0; k < 2; k++) birsp_queue[0].push_back({15'h7F00 + 15'(k), 9'h0F3, 4'h0, 1'b1, 3'd1});
    start = cycle;
    while ((birsp_queue[0].size() != 0 || birsp_presenting[0]) && cycle - start < 200) wait_cycles(1);
    took = int'(cycle - start);
    if (took > 8)
      model.fail($sformatf("host 0's pins took %0d cycles for an answer to busy slice 0 and two to idle slice 1", took));

    // the 63 answers reach the slices one a cycle at most
    wait_cycles(200);
    wait_quiet(2000);
    expect_counters("after an answer to an idle slice behind one to a busy slice");
  endtask

  // Each host in turn answers slice 0 twice and then slice 1 twelve times. The seven other hosts
  // of its half and four of the other half keep slice 0's lane full, and the last four keep
  // slice 1's lane full. The two answers to slice 0 stall the host's pins until slice 0 grants
  // it, and its arbiter then grants each of the seven others once before the host again. Each
  // grant shows at the granted host's pins one cycle later. The host's second answer to slice 0
  // waits for that grant and may be passed only once, so its pins take at most two answers
  // until each of the seven others has had one taken.
  task automatic passed_once_phase();
    logic [39:0] held = frame_in(0, 760);
    logic [39:0] next = frame_in(0, 764);
    logic [31:0] slow;
    logic [15:0] tag;
    int          built [HOSTS];
    int          rounds = 0;
    int          worst = 0;
    int          waited = 0;

    phase("answer to a busy slice passed only once");

    // The answers that fill slice 0's lane name a split that host 3 holds open behind a later
    // walk, and a line that owes nothing. Each costs a read-modify-write, so the lane drains
    // at one every 2 cycles and the others of a half take twice as long to be granted.
    tag = enqueue(3, OP_RD_SHARED, line_in(held, 0));
    wait_quiet(2000);
    snoop_delay_min[3] = 1000000;
    snoop_delay_max[3] = 1000000;
    queue_split(held, 0);
    while (snoops[3].size() == 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (snoops[3].size() == 0) begin
      model.fail($sformatf("no BISnp of frame %h reached host 3", held));
      return;
    end
    slow = {snoops[3][0].data[15:7], 6'd63, snoops[3][0].data[63:47]};
    queue_split(next, 0);
    while (frame_pending.exists(next) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (frame_pending.exists(next))
      model.fail($sformatf("split of frame %h not committed while frame %h was held", next, held));

    // three rounds for each host
    for (int host = 0; host < HOSTS; host++) begin
      if (host % 8 == 0) begin
        for (int h = 0; h < HOSTS; h++) birsp_queue[h].delete();
        for (int h = 0; h < HOSTS; h++) while (birsp_presenting[h]) wait_cycles(1);
        wait_cycles(200);
      end
      birsp_queue[host].delete();
      while (birsp_presenting[host]) wait_cycles(1);
      built[host] = 0;
      for (int round = 0; round < 3; round++) passed_once_round(host, round, slow, built[host], worst);
      rounds += built[host];
      if (built[host] == 0) model.fail($sformatf("answers of host %0d to slice 0 never stalled its pins", host));
    end
    phase($sformatf("%0d rounds built, at most %0d BIRsps taken in a round", rounds, worst));

    // release of the held split
    for (int h = 0; h < HOSTS; h++) birsp_queue[h].delete();
    foreach (snoops[3][k]) snoops[3][k].due = cycle + 1;
    set_snoop_delay(1, 6);
    wait_cycles(400);
    wait_quiet(4000);
    expect_counters("after answers to a busy slice passed only once");
  endtask

  task automatic passed_once_round(int host, int round, logic [31:0] slow, inout int built, inout int worst);
    localparam int ANSWERS = 12;
    localparam int BACKLOG = 24;
    logic [31:0] first = {15'h7D10, 9'h0F3, 4'(host), 1'b1, 3'd1};
    logic [15:0] seen = '0;
    longint      start = cycle;
    longint      last_take = 0;
    longint      stall_take = 0;
    int          takes = 1;

    // lanes of slices 0 and 1 kept full
    for (int h = 0; h < HOSTS; h++) begin
      if (h == host || h / 8 != host / 8) seen[h] = 1'b1;
      if (h != host)
        while (birsp_queue[h].size() < BACKLOG)
          birsp_queue[h].push_back(h / 8 == host / 8 || h % 8 < 4 ? slow :
                                   {15'h7E00 + 15'(birsp_queue[h].size()), 9'h0F3, 4'(h), 1'b1, 3'd1});
    end
    wait_cycles(24 + 5 * round);

    for (int k = 0; k < 2; k++) birsp_queue[host].push_back({15'h7D00 + 15'(k), 9'h0F3, 4'(host), 1'b1, 3'd0});
    for (int k = 0; k < ANSWERS; k++) birsp_queue[host].push_back(first + {15'(k), 17'd0});

    // first answer to slice 1, after a stall
    while (stall_take == 0 && cycle - start < 400) begin
      wait_cycles(1);
      if (birsp_cycle[host] == cycle) begin
        if (last_birsp[host] == first) stall_take = cycle;
        else last_take = cycle;
      end
    end

    // takes until each other host of the half has had one
    if (stall_take > last_take + 1) begin
      while (seen != 16'hFFFF && cycle - stall_take < 400) begin
        wait_cycles(1);
        for (int h = 0; h < HOSTS; h++) if (h / 8 == host / 8 && birsp_cycle[h] == cycle) seen[h] = 1'b1;
        if (birsp_cycle[host] == cycle) takes++;
      end
      for (int h = 0; h < HOSTS; h++)
        if (h / 8 == host / 8 && h != host && birsp_queue[h].size() == 0)
          model.fail($sformatf("host %0d ran out of answers to slice 0 in round %0d of host %0d", h, round, host));
      if (takes > 2)
        model.fail($sformatf("host %0d's pins took %0d BIRsps in the %0d cycles before each other host of its half had one taken, after its answer to busy slice 0 was passed (round %0d, at most 2)",
                             host, takes, cycle - stall_take, round));
      if (takes > worst) worst = takes;
      built++;
    end
    while ((birsp_queue[host].size() != 0 || birsp_presenting[host]) && cycle - start < 2000) wait_cycles(1);
  endtask

  // Eight hosts share every line of the first frame and one host a line of the second, both of
  // slice 5. The answers to the first walk are held until it has sent all its BISnps, and then
  // come in one every n cycles.
  task automatic walk_gap_phases();
    logic [15:0] tag;
    for (int n = 1; n <= 2; n++) begin
      logic [39:0] first = frame_in(5, 700 + 8 * n);
      logic [39:0] second = frame_in(5, 704 + 8 * n);
      int          answer = 0;
      int          waited = 0;
      bit          walked = 0;
      longint      gap;

      phase($sformatf("next walk with answers of the last one every %0d cycles", n));
      for (int i = 0; i < 64; i++)
        for (int h = 1; h <= 8; h++) tag = enqueue(h, OP_RD_SHARED, line_in(first, i));
      tag = enqueue(9, OP_RD_SHARED, line_in(second, 0));
      wait_quiet(8000);
      for (int h = 1; h <= 8; h++) begin
        snoop_delay_min[h] = 1000000;
        snoop_delay_max[h] = 1000000;
      end
      queue_split(first, 0);
      queue_split(second, 0);
      while (!walked && waited < 1000) begin
        wait_cycles(1);
        waited++;
        walked = 1;
        for (int h = 1; h <= 8; h++) if (snoops[h].size() < 64) walked = 0;
      end
      if (!walked) model.fail($sformatf("the walk of frame %h sent too few BISnps", first));

      // answers in line order, one every n cycles over all eight hosts
      for (int i = 0; i < 64; i++)
        for (int h = 1; h <= 8; h++)
          foreach (snoops[h][k])
            if (snoops[h][k].data[46:1] == line_in(first, i)) snoops[h][k].due = cycle + 1 + n * answer++;
      while (frame_pending.exists(second) && waited < 4000) begin
        wait_cycles(1);
        waited++;
      end
      if (!walk_last_snoop.exists(first) || !walk_first_snoop.exists(second)) begin
        model.fail($sformatf("no walk BISnp of frame %h or %h", first, second));
      end else begin
        gap = walk_first_snoop[second] - walk_last_snoop[first];
        phase($sformatf("next walk %0d cycles after the last", gap));
        if (gap > WALK_GAP_LIMIT)
          model.fail($sformatf("walk of frame %h began %0d cycles after the last BISnp of frame %h, with answers one every %0d cycles (at most %0d)",
                               second, gap, first, n, WALK_GAP_LIMIT));
      end
      set_snoop_delay(1, 6);
      wait_quiet(8000);
    end
  endtask

  // Eight hosts share every line of a frame of slice 0 and one host a line of a second frame
  // there. The answers to the first walk are held until the second walk has begun, so that each
  // costs a read-modify-write. They then come 32 at once, four lines from all eight hosts, with
  // gaps of 81 to 95 cycles, so that the slice's BIRsp queue fills from different idle times.
  task automatic late_answer_phase();
    logic [15:0] tag;
    logic [39:0] first = frame_in(0, 740);
    logic [39:0] second = frame_in(0, 744);
    longint      start;
    int          waited = 0;

    phase("late answers of a walked split in groups, slice 0");
    for (int i = 0; i < 64; i++)
      for (int h = 1; h <= 8; h++) tag = enqueue(h, OP_RD_SHARED, line_in(first, i));
    tag = enqueue(9, OP_RD_SHARED, line_in(second, 0));
    wait_quiet(8000);
    for (int h = 1; h <= 8; h++) begin
      snoop_delay_min[h] = 1000000;
      snoop_delay_max[h] = 1000000;
    end
    queue_split(first, 0);
    queue_split(second, 0);
    while (!walk_first_snoop.exists(second) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (!walk_first_snoop.exists(second))
      model.fail($sformatf("walk of frame %h did not begin while the answers of frame %h were held", second, first));

    // groups of four lines
    start = cycle;
    for (int h = 1; h <= 8; h++)
      foreach (snoops[h][k]) begin
        int group = int'(snoops[h][k].data[6:1]) / 4;
        snoops[h][k].due = start + 1 + 80 * group + group * (group + 1) / 2;
      end
    waited = 0;
    while (frame_pending.exists(first) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (frame_pending.exists(first))
      model.fail($sformatf("split of frame %h not committed %0d cycles after its 512 answers began", first, waited));
    set_snoop_delay(1, 6);
    wait_quiet(8000);
    expect_counters("after late answers in groups");
  endtask

  // ---------------------------------------------------------------- BIST
  task automatic test_bist();
    logic [31:0] status;
    longint      bist_start;
    logic [15:0] tag;
    logic [39:0] frame = frame_in(3, 110);

    reg_write(ADDR_CONTROL, 32'h1);
    bist_start = cycle;
    wait_status(32'h0000_0FC0, 32'h0000_0FC0, 8, status);

    // the slices march in parallel, 10 port cycles for each of the 256 rows
    while (status[17:12] != 6'h3F && cycle - bist_start < 12000) begin
      if (status[17:12] != 0) model.fail($sformatf("slices ended BIST apart: STATUS %h", status));
      wait_cycles(32);
      reg_read(ADDR_STATUS, status);
    end
    if (cycle - bist_start < 10 * SETS)
      model.fail($sformatf("BIST ended %0d cycles after its start, less than the march of %0d rows", cycle - bist_start, SETS));
    wait_status(32'h0003_FFFF, 32'h0003_F03F, 400, status);
    if (status[23:18] != 0) model.fail($sformatf("BIST start refused after the reset: STATUS %h", status));
    expect_fail_map(march_fails, "fail map after BIST");
    wait_ready();

    // SRAM models that fail the march serve no traffic
    if (march_fails != 0) begin
      latency_required = 0;
      return;
    end

    // traffic with a split pending, then a refused start
    for (int i = 0; i < 8; i++) tag = enqueue(i, OP_RD_SHARED, line_in(frame, i));
    wait_quiet(2000);
    snoop_ready_mode[1] = 2;
    queue_split(frame, 0);
    random_traffic(2, 15, 2, 120);
    gen_percent = 40;
    wait_cycles(50);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_status(32'h00FC_0000, 32'h00FC_0000, 8, status);
    for (int k = 0; k < 6; k++) begin
      reg_read(ADDR_STATUS, status);
      if (status[11:6] != 0 || status[5:0] != 6'h3F) model.fail($sformatf("refused BIST start changed STATUS to %h", status));
      wait_cycles(40);
    end
    snoop_ready_mode[1] = 0;
    wait_cycles(400);
    traffic_off();
    wait_quiet(8000);
    expect_fail_map('0, "fail map after a refused start");
    expect_counters("after a refused start");

    // A first read close to the start, before or after it. Every slice either marches or refuses,
    // and the entry that the read made is still there for the next owner.
    for (int race = 0; race < 2 * (BIST_RACE_LAST - BIST_RACE_FIRST + 1); race++) begin
      bit          split = race % 2;
      int          offset = BIST_RACE_FIRST + race / 2;
      logic [39:0] frame = frame_in(0, 190 + race);
      logic [45:0] line = line_in(frame, 1);
      logic [1:0]  resp;
      bit          done;
      string       what = split ? "split" : "read";
      phase($sformatf("BIST start with a %s %0d cycles after its address", what, offset));
      core_reset(16);
      wait_ready();
      axi_aw_cycle = 0;
      fork
        axi_write(ADDR_CONTROL, 32'h1, 4'hF, resp, done);
        begin
          while (axi_aw_cycle == 0) @(negedge clk);
          while (cycle < axi_aw_cycle + offset) @(negedge clk);
          if (split) queue_split(frame, 0);
          else tag = enqueue(0, OP_RD_SHARED, line);
        end
      join
      if (!done || resp != RESP_OKAY) model.fail($sformatf("CONTROL write with a racing read ended %0d %b", done, resp));
      wait_status(32'h0000_0FFF, 32'h0000_003F, 400, status);
      phase($sformatf("STATUS %h", status));
      if ((status[17:12] ^ status[23:18]) != 6'h3F)
        model.fail($sformatf("a slice neither marched nor refused the start: STATUS %h", status));
      wait_quiet(2000);
      if (!split) begin
        tag = enqueue(1, OP_RD_OWN, line);
        wait_quiet(2000);
      end
    end
    latency_probes(900);
  endtask

  // ---------------------------------------------------------------- resets
  task automatic bist_outcome(string what);
    logic [31:0] status;
    wait_status(32'h0000_0FFF, 32'h0000_003F, 400, status);
    if (status[23:18] != 0) model.fail($sformatf("%s: BIST start refused, STATUS %h", what, status));
    if (status[17:12] != 0 && status[17:12] != 6'h3F) model.fail($sformatf("%s: slices disagree on BIST, STATUS %h", what, status));
    reg_expect(ADDR_BIST_FAIL0, 32'h0, what);
    reg_expect(ADDR_BIST_FAIL2, 32'h0, what);
  endtask

  // A CONTROL write made before the core reset asserts leaves nothing behind it. The ports are
  // ready at the end of the initialization pass, and fresh lines of the injection slice read clean.
  task automatic control_write_lost(string what, int s);
    logic [15:0] tag;
    wait_ready();
    if (cycle - core_release > READY_LIMIT)
      model.fail($sformatf("%s: ports ready %0d cycles after the core reset ended", what, cycle - core_release));
    reg_expect(ADDR_STATUS, 32'h0000_003F, what);
    if (s >= 0) begin
      for (int i = 0; i < 2; i++) begin
        logic [45:0] line = line_in(frame_in(s, 260 + 4 * i), 4 + i);
        tag = enqueue(2, OP_RD_SHARED, line);
        wait_quiet(1000);
        tag = enqueue(3, OP_RD_SHARED, line);
        wait_quiet(1000);
      end
      expect_counters(what);
    end
  endtask

  task automatic core_reset_at(longint start, int offset);
    while (cycle < start + offset) @(negedge clk);
    core_reset(16);
  endtask

  task automatic axi_reset_at(longint start, int offset);
    while (cycle < start + offset) @(negedge clk);
    rst_axi_n = 1'b0;
    wait_cycles(16);
    rst_axi_n = 1'b1;
  endtask

  task automatic test_resets();
    logic [15:0] tag;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          done;

    // core reset alone in mid-traffic, with a request waiting at its end
    phase("core reset in mid-traffic");
    random_traffic(0, 15, 2, 130);
    gen_percent = 40;
    wait_cycles(340);

    // BISnps wait in every slice when the reset falls
    for (int h = 0; h < 8; h++) snoop_ready_mode[h] = 2;
    wait_cycles(60);
    core_reset(16);
    for (int h = 0; h < 8; h++) snoop_ready_mode[h] = 0;
    tag = enqueue(0, OP_RD_SHARED, line_in(frame_in(0, 131), 1));
    tag = enqueue(1, OP_RD_OWN, line_in(frame_in(0, 131), 1));
    wait_ready();
    wait_quiet(2000);
    expect_counters("after a core reset");
    random_traffic(0, 15, 2, 140);
    split_frames.delete();
    for (int s = 0; s < SLICES; s++) split_frames.push_back(frame_in(s, 140));
    split_random = 1;
    split_percent = 30;
    wait_cycles(300);

    // AXI reset alone in mid-traffic, then a read in its first cycle
    phase("AXI reset in mid-traffic");
    rst_axi_n = 1'b0;
    wait_cycles(16);
    rst_axi_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "first read after an AXI reset");
    wait_cycles(300);
    traffic_off();
    wait_quiet(8000);
    expect_counters("after an AXI reset");

    // both resets together at their minimum length
    phase("both resets");
    @(negedge clk);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    flush_core();
    wait_cycles(16);
    rst_core_n = 1'b1;
    core_release = cycle;
    wait_cycles(16);
    rst_axi_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "first read after both resets");
    wait_ready();

    // A core reset half a cycle after the W handshake of a BIST start or an error injection, or
    // 1 to 3 cycles later, and a core reset in each cycle of a register read
    for (int offset = 0; offset < 4; offset++) begin
      for (int inject = 0; inject < 2; inject++) begin
        int          s = 1 + offset;
        logic [31:0] control = inject ? 32'h2000 | 32'(s) << 8 : 32'h1;
        string       what = $sformatf("core reset %0d cycles after the data of CONTROL %h", offset, control);
        phase(what);
        axi_w_cycle = 0;
        fork
          axi_write(ADDR_CONTROL, control, 4'hF, resp, done);
          begin
            while (axi_w_cycle == 0) @(negedge clk);
            while (cycle < axi_w_cycle + offset) @(negedge clk);
            rst_core_n = 1'b0;
            flush_core();
            wait_cycles(16);
            rst_core_n = 1'b1;
            core_release = cycle;
          end
        join
        if (!done || resp != RESP_OKAY) model.fail($sformatf("%s: the write ended %0d %b", what, done, resp));
        control_write_lost(what, inject ? s : -1);
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      phase($sformatf("core reset %0d cycles into a register read", offset));
      axi_ar_cycle = 0;
      fork
        axi_read(ADDR_ID, value, resp, done);
        begin
          while (axi_ar_cycle == 0) @(negedge clk);
          core_reset_at(axi_ar_cycle, offset);
        end
      join
      if (!done || resp != RESP_OKAY || value != ID_VALUE)
        model.fail($sformatf("ID read across a core reset at offset %0d gave %h %b", offset, value, resp));
      wait_ready();
    end

    // an AXI reset in each cycle of the same transfers
    for (int offset = 0; offset < 4; offset++) begin
      phase($sformatf("AXI reset %0d cycles into a CONTROL write", offset));
      core_reset(16);
      wait_ready();
      wait_cycles(24);
      axi_aw_cycle = 0;
      fork
        axi_write(ADDR_CONTROL, 32'h1, 4'hF, resp, done);
        begin
          while (axi_aw_cycle == 0) @(negedge clk);
          axi_reset_at(axi_aw_cycle, offset);
        end
      join
      reg_expect(ADDR_ID, ID_VALUE, "first read after an AXI reset in a write");
      bist_outcome($sformatf("AXI reset %0d cycles into a CONTROL write", offset));
    end
    for (int offset = 0; offset < 4; offset++) begin
      phase($sformatf("AXI reset %0d cycles into a register read", offset));
      axi_ar_cycle = 0;
      fork
        axi_read(ADDR_STATUS, value, resp, done);
        begin
          while (axi_ar_cycle == 0) @(negedge clk);
          axi_reset_at(axi_ar_cycle, offset);
        end
      join
      reg_expect(ADDR_ID, ID_VALUE, "first read after an AXI reset in a read");
    end
    wait_ready();
    latency_probes(900);
  endtask

  // ---------------------------------------------------------------- registers
  task automatic test_regs();
    logic [15:0] tag;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          done;
    logic [39:0] frame;
    logic [45:0] line;
    logic [7:0]  unmapped [5] = '{8'h30, 8'h34, 8'h80, 8'hFC, 8'h02};

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0000_003F, "STATUS after the reset");
    reg_expect(ADDR_BIST_FAIL0, 32'h0, "BIST_FAIL0 after the reset");
    reg_expect(ADDR_BIST_FAIL1, 32'h0, "BIST_FAIL1 after the reset");
    reg_expect(ADDR_BIST_FAIL2, 32'h0, "BIST_FAIL2 after the reset");
    reg_expect(ADDR_BIST_FAIL3, 32'h0, "BIST_FAIL3 after the reset");
    expect_counters("after the reset");

    // writes that change nothing
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_BIST_FAIL3, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_FAIL3, 32'h0, "BIST_FAIL3 after a write");

    // single-bit error in slice 2
    reg_write(ADDR_CONTROL, 32'h0000_1200);
    wait_cycles(20);
    model.armed[2] = 1;
    line = line_in(frame_in(2, 150), 7);
    tag = enqueue(0, OP_RD_SHARED, line);
    wait_quiet(1000);
    wait_cycles(100);
    tag = enqueue(1, OP_RD_SHARED, line);
    wait_quiet(1000);
    wait_cycles(100);
    tag = enqueue(2, OP_RD_SHARED, line);
    wait_quiet(1000);
    expect_counters("after a single-bit error");
    axi_write(ADDR_CORRECTED, 32'h0, 4'h7, resp, done);
    if (resp != RESP_OKAY) model.fail("write with three strobes not answered OKAY");
    expect_counters("after a write with three strobes");
    reg_write(ADDR_CORRECTED, 32'h0);
    model.corrected = 0;
    expect_counters("after CORRECTED was cleared");

    // double-bit error in slice 3
    reg_write(ADDR_CONTROL, 32'h0000_2300);
    wait_cycles(20);
    model.armed[3] = 2;
    line = line_in(frame_in(3, 150), 9);
    tag = enqueue(0, OP_RD_SHARED, line);
    wait_quiet(1000);
    wait_cycles(100);
    tag = enqueue(4, OP_RD_SHARED, line);
    wait_quiet(1000);
    tag = enqueue(5, OP_RD_OWN, line);
    wait_quiet(3000);

    // the walk meets the poisoned entry, so the commit carries uncorr
    queue_split(frame_in(3, 150), 0);
    wait_quiet(4000);
    tag = enqueue(5, OP_CLEAN_EVICT, line);
    wait_quiet(1000);
    expect_counters("after a double-bit error");

    // double-bit error in the victim way, met by two lookups of its set in back-to-back cycles
    begin
      logic [45:0] fill [13];
      for (int k = 0; k < 13; k++) fill[k] = line_in(frame_in(1, 400 + 4 * k), 9);
      tag = enqueue(0, OP_RD_SHARED, fill[0]);
      wait_quiet(1000);
      for (int k = 1; k < 12; k++) tag = enqueue(k, OP_RD_SHARED, fill[k]);
      wait_quiet(2000);
      reg_write(ADDR_CONTROL, 32'h0000_2100);
      wait_cycles(20);
      model.armed[1] = 2;
      tag = enqueue(12, OP_RD_SHARED, fill[0]);
      wait_quiet(1000);
      wait_cycles(100);
      tag = enqueue(13, OP_RD_SHARED, fill[0]);
      tag = enqueue(14, OP_RD_SHARED, fill[12]);
      wait_quiet(4000);
      expect_counters("after a double-bit error in the victim way");
    end
    reg_write(ADDR_UNCORRECTABLE, 32'h0);
    model.uncorrectable = 0;

    // stale and duplicate BIRsps
    line = line_in(frame_in(1, 150), 3);
    tag = enqueue(6, OP_RD_SHARED, line);
    wait_quiet(1000);
    birsp_duplicate[6] = 1;
    tag = enqueue(7, OP_RD_OWN, line);
    wait_quiet(1000);
    birsp_queue[9].push_back({15'h0, 17'h1_FFF1});
    wait_quiet(1000);
    expect_counters("after stale BIRsps");

    // STALE_BIRSPS saturates, here on BIRsps that name slice 6 or 7
    for (int h = 0; h < HOSTS; h++)
      for (int n = 0; n < 4100; n++) birsp_queue[h].push_back({15'(n), 9'h0, 4'h0, 1'b0, 3'(6 + n % 2)});
    wait_quiet(12000);
    expect_counters("after STALE_BIRSPS saturated");
    reg_write(ADDR_STALE_BIRSPS, 32'h0);
    model.stale = 0;

    // a read beyond the read queue while the slice is full of parked reads
    frame = frame_in(4, 150);
    commit_mode = 2;
    queue_split(frame, 0);
    wait_cycles(80);
    for (int h = 0; h < 3; h++)
      for (int i = 0; i < 6; i++) tag = enqueue(h, OP_RD_SHARED, line_in(frame, 6 * h + i));
    wait_cycles(60);
    read_limit[3] = 7;
    for (int i = 0; i < 7; i++) tag = enqueue(3, OP_RD_SHARED, line_in(frame, 30 + i));
    wait_cycles(60);
    read_limit[3] = 6;
    commit_mode = 0;
    wait_cycles(400);
    begin
      int key = 3 * 65536 + int'(tag);
      if (!sent_ops.exists(key)) model.fail("the seventh read of host 3 was not the one discarded");
      else begin
        model.drop_request(3, tag);
        sent_ops.delete(key);
        reads_out[3]--;
        read_inflight[3].delete(line_in(frame, 36));
      end
    end
    wait_quiet(2000);
    expect_counters("after a read overrun");
    reg_write(ADDR_READ_OVERRUNS, 32'h0);
    model.overruns = 0;
    reg_write(ADDR_COMMITS, 32'h0);
    model.commits = 0;
    expect_counters("after every counter was cleared");

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, resp, done);
      if (resp != RESP_SLVERR || value != 0) model.fail($sformatf("read of unmapped %h gave %h %b", unmapped[i], value, resp));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp, done);
      if (resp != RESP_SLVERR) model.fail($sformatf("write of unmapped %h gave %b", unmapped[i], resp));
    end
    expect_counters("after unmapped accesses");

    // responses held by the master, and write data before or after its address
    axi_ready_delay = 3;
    reg_expect(ADDR_ID, ID_VALUE, "ID read with rready held");
    axi_read(8'h30, value, resp, done);
    if (resp != RESP_SLVERR || value != 0) model.fail($sformatf("held read of unmapped 30 gave %h %b", value, resp));
    axi_w_delay = 2;
    axi_write(ADDR_CONTROL, 32'h0000_0400, 4'hF, resp, done);
    if (!done || resp != RESP_OKAY) model.fail($sformatf("CONTROL write with late data ended %0d %b", done, resp));
    axi_w_delay = 0;
    axi_aw_delay = 2;
    axi_write(8'h80, 32'h0, 4'hF, resp, done);
    if (!done || resp != RESP_SLVERR) model.fail($sformatf("write of unmapped 80 with a late address ended %0d %b", done, resp));
    axi_aw_delay = 0;
    axi_ready_delay = 0;
    reg_expect(ADDR_STATUS, 32'h0000_003F, "STATUS after held accesses");
    expect_counters("after held accesses");
    double_error_cases();
    latency_probes(900);
  endtask

  // ---------------------------------------------------------------- double-bit errors
  // also the last phases of test_regs, since the bench takes at most 12 runs
  task automatic double_error_cases();
    logic [15:0] tag;
    logic [39:0] frame = frame_in(2, 210);
    logic [45:0] line_a = line_in(frame, 17);
    logic [45:0] line_b = line_in(frame + 40'(24), 17);
    logic [45:0] fill [13];

    // host 3 holds line A in a way with a double-bit error, and a read of line B meets it
    phase("double-bit error in the way of a held line, then a split of its frame");
    reg_write(ADDR_CONTROL, 32'h0000_2200);
    wait_cycles(20);
    model.armed[2] = 2;
    tag = enqueue(3, OP_RD_SHARED, line_a);
    wait_quiet(1000);
    wait_cycles(100);
    tag = enqueue(7, OP_RD_SHARED, line_b);
    wait_quiet(2000);
    queue_split(frame, 0);
    wait_quiet(4000);
    if (!commit_cycle.exists(frame)) model.fail($sformatf("frame %h never committed", frame));
    else if (!split_snoop_cycle[3].exists(line_a) || split_snoop_cycle[3][line_a] >= commit_cycle[frame])
      model.fail($sformatf("host 3 got no split BISnp for line %h before the commit of frame %h", line_a, frame));
    expect_counters("after a double-bit error in a held line's way");

    // a release, an ownership read and a read of the line that lost its entry, in the poisoned set
    tag = enqueue(7, OP_RD_SHARED, line_in(frame + 40'(48), 17));
    tag = enqueue(5, OP_RD_SHARED, line_a);
    wait_quiet(2000);
    tag = enqueue(9, OP_RD_OWN, line_a);
    wait_quiet(2000);
    tag = enqueue(9, OP_WR_BACK, line_a);
    tag = enqueue(4, OP_BICONFLICT, line_b);
    wait_quiet(2000);

    // every way of a set poisoned, one error at a time on a write of a held line
    phase("every way of a set poisoned");
    for (int k = 0; k < 13; k++) fill[k] = line_in(frame_in(4, 300 + 4 * k), 33);
    for (int k = 0; k < 12; k++) tag = enqueue(k, OP_RD_SHARED, fill[k]);
    wait_quiet(3000);
    for (int k = 0; k < 12; k++) begin
      reg_write(ADDR_CONTROL, 32'h0000_2400);
      wait_cycles(20);
      model.armed[4] = 2;
      tag = enqueue((k + 1) % HOSTS, OP_RD_SHARED, fill[k]);
      wait_quiet(2000);
      wait_cycles(40);
      tag = enqueue(15, OP_CLEAN_EVICT, fill[12]);
      wait_quiet(2000);
    end
    expect_counters("after every way of a set was poisoned");
    tag = enqueue(14, OP_RD_OWN, fill[12]);
    wait_quiet(2000);
    queue_split(frame_in(4, 300), 1);
    wait_quiet(4000);
    expect_counters("after a split of a fully poisoned set");
  endtask

  task automatic test_double_error();
    double_error_cases();
    latency_probes(900);
  endtask

  // ---------------------------------------------------------------- commits held
  task automatic test_snoop_hold();
    snoop_hold_phases();
    latency_probes(900);
  endtask

  // B6: read results that wait for the BIRsp of an earlier snoop of their line
  task automatic snoop_hold_phases();
    logic [15:0] tag;
    logic [15:0] own_tag;
    logic [39:0] frame;
    logic [45:0] line;
    longint      start;

    // B6: host 1 owns the line modified and answers the BISnpData of host 2's read late
    frame = frame_in(4, 80);
    line = line_in(frame, 3);
    dirty_percent = 100;
    tag = enqueue(1, OP_RD_OWN, line);
    wait_quiet(2000);
    snoop_delay_min[1] = 300;
    snoop_delay_max[1] = 300;
    start = cycle;
    tag = enqueue(2, OP_RD_SHARED, line);
    wait_result(2, tag, 2000);
    answered_first(1, start, 2, tag, "a snooped read of a modified line");
    wait_quiet(4000);

    // the owner's line is evicted, and a read of it misses while the eviction waits for its answer
    frame = frame_in(4, 84);
    line = line_in(frame, 7);
    set_snoop_delay(1, 3);
    tag = enqueue(1, OP_RD_OWN, line);
    wait_quiet(2000);
    for (int k = 1; k < WAYS; k++) tag = enqueue(3 + k % 4, OP_RD_SHARED, line_in(frame + 40'(24 * k), 7));
    wait_quiet(2000);
    snoop_delay_min[1] = 300;
    snoop_delay_max[1] = 300;
    start = cycle;
    tag = enqueue(8, OP_RD_SHARED, line_in(frame + 40'(24 * WAYS), 7));
    wait_result(8, tag, 2000);
    tag = enqueue(2, OP_RD_SHARED, line);
    wait_result(2, tag, 2000);
    answered_first(1, start, 2, tag, "a read of an evicted modified line");
    wait_quiet(4000);

    // the new owner's read is held while a third host's read snoops it, so its BICONFLICT
    // acknowledgment waits behind that read
    frame = frame_in(4, 88);
    line = line_in(frame, 11);
    set_snoop_delay(1, 3);
    tag = enqueue(1, OP_RD_OWN, line);
    wait_quiet(2000);
    snoop_delay_min[1] = 300;
    snoop_delay_max[1] = 300;
    start = cycle;
    own_tag = enqueue(2, OP_RD_OWN, line);
    wait_cycles(30);
    tag = enqueue(3, OP_RD_SHARED, line);
    wait_result(3, tag, 3000);
    answered_first(1, start, 2, own_tag, "an ownership read of a modified line");
    answered_first(2, start, 3, tag, "a read that snoops a host with its read held");
    wait_quiet(4000);

    // a sharer sends its own ownership read while the snoop of another host's ownership read
    // still waits for its answer, so that read waits in the slice until the answer is counted
    frame = frame_in(4, 92);
    line = line_in(frame, 13);
    set_snoop_delay(1, 3);
    tag = enqueue(1, OP_RD_SHARED, line);
    wait_quiet(2000);
    snoop_delay_min[1] = 200;
    snoop_delay_max[1] = 200;
    start = cycle;
    own_tag = enqueue(0, OP_RD_OWN, line);
    wait_cycles(20);
    tag = enqueue(1, OP_RD_OWN, line);
    wait_result(1, tag, 3000);
    answered_first(1, start, 0, own_tag, "an ownership read of a shared line");
    answered_first(0, start, 1, tag, "an ownership read sent while its own host's answer was owed");
    wait_quiet(4000);

    set_snoop_delay(1, 4);
    dirty_percent = 50;
  endtask

  // C1, C2: two held reads of one line, each snooping the other's host
  task automatic held_conflict_phases();
    logic [15:0] tag;
    logic [39:0] frame;
    logic [45:0] line;

    // a poisoned set snoops every other host on each read
    for (int own = 0; own < 2; own++) begin
      phase(own ? "two reads of a poisoned set, the second an ownership read" : "two shared reads of a poisoned set");
      frame = frame_in(3, 240 + 100 * own);
      reg_write(ADDR_CONTROL, 32'h0000_2300);
      wait_cycles(20);
      model.armed[3] = 2;
      tag = enqueue(3, OP_RD_SHARED, line_in(frame, 21 + 4 * own));
      wait_quiet(1000);
      wait_cycles(100);
      tag = enqueue(7, OP_RD_SHARED, line_in(frame + 40'(24), 21 + 4 * own));
      wait_quiet(2000);
      line = line_in(frame + 40'(48), 21 + 4 * own);
      tag = enqueue(1, OP_RD_SHARED, line);
      wait_cycles(1);
      tag = enqueue(2, own ? OP_RD_OWN : OP_RD_SHARED, line);
      wait_quiet(4000);
      expect_counters("after two reads of a poisoned set");
    end

    // a full set evicts a line shared by hosts 6 and 7 while host 8 reads it and host 6 asks to own it
    phase("eviction of a shared line between a read and an ownership read of it");
    frame = frame_in(5, 240);
    line = line_in(frame, 9);
    tag = enqueue(6, OP_RD_SHARED, line);
    wait_quiet(1000);
    tag = enqueue(7, OP_RD_SHARED, line);
    wait_quiet(1000);
    for (int k = 1; k < WAYS; k++) begin
      tag = enqueue(9, OP_RD_SHARED, line_in(frame + 40'(24 * k), 9));
      wait_quiet(1000);
    end
    tag = enqueue(10, OP_RD_SHARED, line_in(frame + 40'(24 * WAYS), 9));
    wait_cycles(1);
    tag = enqueue(8, OP_RD_SHARED, line);
    wait_cycles(1);
    tag = enqueue(6, OP_RD_OWN, line);
    wait_quiet(4000);

    later_conflict_phase();
  endtask

  task automatic count_snoops(int h, logic [45:0] line, int cycles, inout int count);
    repeat (cycles) begin
      if (host_bisnp_valid[h] && host_bisnp_ready[h] && host_bisnp_data[64 * h + 1 +: 46] == line) count++;
      @(negedge clk);
    end
  endtask

  // an eviction's acknowledgment passes a held ownership read, and a later downgrade's must wait
  task automatic later_conflict_phase();
    logic [15:0] tag;
    logic [15:0] own_tag;
    logic [15:0] shared_tag;
    logic [39:0] frame;
    logic [45:0] line;
    longint      start;
    int          waited;
    int          snooped;

    phase("second acknowledgment of a held ownership read, after one that passed it");
    frame = frame_in(0, 250);
    line = line_in(frame, 50);
    set_snoop_delay(1, 3);
    tag = enqueue(6, OP_RD_SHARED, line);
    wait_quiet(1000);
    tag = enqueue(7, OP_RD_SHARED, line);
    wait_quiet(1000);
    for (int k = 1; k < WAYS; k++) begin
      tag = enqueue(9, OP_RD_SHARED, line_in(frame + 40'(24 * k), 50));
      wait_quiet(1000);
    end

    // Host 7 answers the eviction late, which holds host 8's read and, through its snoop,
    // host 6's ownership read.
    snoop_delay_min[7] = 300;
    snoop_delay_max[7] = 300;
    start = cycle;
    tag = enqueue(10, OP_RD_SHARED, line_in(frame + 40'(24 * WAYS), 50));
    snooped = 0;
    count_snoops(6, line, 1, snooped);
    shared_tag = enqueue(8, OP_RD_SHARED, line);
    count_snoops(6, line, 1, snooped);
    own_tag = enqueue(6, OP_RD_OWN, line);
    count_snoops(6, line, 20, snooped);
    tag = enqueue(11, OP_RD_SHARED, line);

    // BISnps of the line that reach host 6 before its read result
    waited = 0;
    while (sent_ops.exists(6 * 65536 + int'(own_tag)) || host_queue[6].size() != 0 || presenting[6]) begin
      count_snoops(6, line, 1, snooped);
      waited++;
      if (waited > 3000) begin
        model.fail($sformatf("host 6 tag %h got no result in 3000 cycles", own_tag));
        break;
      end
    end
    if (snooped < 2)
      model.fail($sformatf("only %0d BISnps of line %h reached host 6 while its ownership read waited", snooped, line));
    answered_first(7, start, 8, shared_tag, "a read behind an eviction");
    answered_first(8, start, 6, own_tag, "an ownership read that snoops a held read");
    wait_quiet(4000);
    set_snoop_delay(1, 4);
  endtask

  // the owner's BIRsp was taken after the read was sent and before the read's result
  function automatic void answered_first(int owner, longint start, int h, logic [15:0] tag, string what);
    int key = h * 65536 + int'(tag);
    if (!result_cycle.exists(key)) model.fail($sformatf("%s of host %0d got no result", what, h));
    else if (birsp_cycle[owner] <= start || birsp_cycle[owner] >= result_cycle[key])
      model.fail($sformatf("%s of host %0d left on mc_ at cycle %0d, before the BIRsp of host %0d (last at cycle %0d)",
                           what, h, result_cycle[key], owner, birsp_cycle[owner]));
  endfunction

  task automatic test_commit_hold();
    logic [15:0] tag;
    logic [39:0] frame = frame_in(0, 160);
    logic [15:0] parked_tag [6];

    for (int i = 0; i < 8; i++) tag = enqueue(8 + i, OP_RD_SHARED, line_in(frame, i));
    for (int s = 1; s < SLICES; s++) tag = enqueue(s, OP_RD_SHARED, line_in(frame_in(s, 160), 2));
    wait_quiet(2000);

    // held commit ready, then the five other slices first
    commit_mode = 2;
    snoop_delay_min[8] = 60;
    snoop_delay_max[8] = 60;
    queue_split(frame, 0);
    for (int s = 1; s < SLICES; s++) queue_split(frame_in(s, 160), 0);
    wait_cycles(12);
    for (int i = 0; i < 6; i++) parked_tag[i] = enqueue(4, OP_RD_SHARED, line_in(frame, i));
    while (!dedup_commit_valid) wait_cycles(1);
    wait_cycles(25);
    commit_mode = 0;
    while (frame_pending.exists(frame)) begin
      if (!sent_ops.exists(4 * 65536 + int'(parked_tag[0])) && host_queue[4].size() == 0 && !presenting[4])
        model.fail("host 4's parked read left before the commit of its frame");
      wait_cycles(1);
    end
    wait_quiet(4000);
    set_snoop_delay(1, 6);

    // reads parked on one split stay parked through another split's commit in the same slice
    begin
      logic [39:0] first = frame_in(0, 164);
      logic [39:0] second = frame_in(0, 165);
      // the frame is split again at once after a commit that replayed a read of it
      commit_mode = 2;
      queue_split(second, 0);
      wait_cycles(12);
      tag = enqueue(9, OP_RD_SHARED, line_in(second, 3));
      wait_cycles(120);
      snoop_delay_min[9] = 150;
      snoop_delay_max[9] = 150;
      commit_mode = 0;
      while (frame_pending.exists(second)) wait_cycles(1);
      wait_result(9, tag, 400);
      queue_split(second, 0);
      queue_split(first, 0);
      wait_cycles(12);
      for (int i = 0; i < 6; i++) parked_tag[i] = enqueue(4, OP_RD_SHARED, line_in(second, 10 + i));
      while (frame_pending.exists(second)) begin
        if (!sent_ops.exists(4 * 65536 + int'(parked_tag[0])) && host_queue[4].size() == 0 && !presenting[4])
          model.fail("a read parked on one split left at the commit of another split of its slice");
        wait_cycles(1);
      end
      wait_quiet(4000);
      set_snoop_delay(1, 6);
    end

    // a frame split again just after its commit, while its parked reads wait behind another split's
    begin
      logic [39:0] slow = frame_in(0, 172);
      logic [39:0] again = frame_in(0, 176);
      logic [15:0] early_tag [3];
      logic [15:0] late_tag;
      longint      resplit_sent;

      phase("split again after a commit, parked behind another split");
      tag = enqueue(10, OP_RD_SHARED, line_in(slow, 5));
      tag = enqueue(11, OP_RD_SHARED, line_in(slow, 5));
      wait_quiet(2000);
      snoop_delay_min[10] = 300;
      snoop_delay_max[10] = 300;
      queue_split(slow, 11);
      wait_cycles(12);
      tag = enqueue(4, OP_RD_SHARED, line_in(slow, 20));
      queue_split(again, 0);
      for (int n = 0; n < 3; n++) queue_split(frame_in(0, 177 + n), 0);
      wait_cycles(12);
      early_tag[0] = enqueue(5, OP_RD_SHARED, line_in(again, 5));

      // the first commit of the frame leaves its parked read behind the slow split's
      while (frame_pending.exists(again)) wait_cycles(1);
      if (commit_cycle.exists(slow)) model.fail("the slow split committed before the split behind it");
      queue_split(again, 0);
      resplit_sent = cycle;
      while (split_presenting || split_queue.size() != 0) wait_cycles(1);
      if (cycle - resplit_sent > 18) model.fail($sformatf("second split of frame %h took %0d cycles to send", again, cycle - resplit_sent));
      for (int n = 0; n < 2; n++) queue_split(frame_in(0, 181 + n), 0);
      wait_cycles(4);
      early_tag[1] = enqueue(6, OP_RD_SHARED, line_in(again, 5));
      early_tag[2] = enqueue(7, OP_RD_OWN, line_in(again, 6));
      wait_cycles(20);
      tag = enqueue(10, OP_CLEAN_EVICT, line_in(slow, 5));

      // The reads reached the slice before the second split could take a slot, so they may
      // leave at the slow split's commit. A read sent once they have left waits for it.
      while (frame_pending.exists(slow)) wait_cycles(1);
      commit_mode = 2;
      for (int i = 0; i < 3; i++) wait_result(5 + i, early_tag[i], 600);
      wait_cycles(24);
      late_tag = enqueue(8, OP_RD_SHARED, line_in(again, 7));
      while (!dedup_commit_valid) wait_cycles(1);
      wait_cycles(25);
      commit_mode = 0;
      while (frame_pending.exists(again)) begin
        if (!sent_ops.exists(8 * 65536 + int'(late_tag)) && host_queue[8].size() == 0 && !presenting[8])
          model.fail("a read sent after the second split was allocated left before its commit");
        wait_cycles(1);
      end
      wait_quiet(4000);
      set_snoop_delay(1, 6);
    end

    // replays that each send a BISnp wait while the owner takes none
    begin
      logic [39:0] owned = frame_in(0, 168);

      phase("replays held by BISnp room");
      for (int i = 0; i < 16; i++) tag = enqueue(12, OP_RD_SHARED, line_in(owned, i));
      wait_quiet(2000);
      commit_mode = 2;
      queue_split(owned, 12);
      wait_cycles(12);
      for (int h = 0; h < HOSTS; h++) if (h != 12) tag = enqueue(h, OP_RD_OWN, line_in(owned, h));
      while (!dedup_commit_valid) wait_cycles(1);
      snoop_ready_mode[12] = 2;
      commit_mode = 0;
      wait_cycles(150);
      snoop_ready_mode[12] = 0;
      wait_quiet(4000);
    end

    // A read sent before one split's commit is looked up after it, behind the walk of a second
    // split that frees a way of the full set. The read waits at the intake behind a read of the
    // same host and set, which waits while that host owes an answer to an ownership snoop in the
    // set. The result shows the second walk first, and the BISnps of the committed split show
    // that its walk came first too.
    begin
      logic [39:0] second = frame_in(4, 3000);
      logic [39:0] first = second + 40'(24 * 20);
      logic [45:0] freed = line_in(second, 17);
      logic [45:0] owned = line_in(second + 40'(24), 17);
      logic [15:0] read_tag;
      int          waited = 0;

      phase("read after a commit, behind a walk that frees a way");
      tag = enqueue(2, OP_RD_SHARED, freed);
      wait_quiet(2000);
      for (int k = 1; k <= 11; k++) tag = enqueue(4 + k % 4, OP_RD_SHARED, line_in(second + 40'(24 * k), 17));
      tag = enqueue(11, OP_RD_SHARED, owned);
      wait_quiet(3000);
      snoop_delay_min[2] = 400;
      snoop_delay_max[2] = 400;
      snoop_delay_min[11] = 250;
      snoop_delay_max[11] = 250;
      tag = enqueue(10, OP_RD_OWN, owned);
      wait_cycles(20);
      tag = enqueue(11, OP_RD_SHARED, line_in(second + 40'(48), 17));
      queue_split(first, 0);
      queue_split(second, 5);
      wait_cycles(4);
      read_tag = enqueue(11, OP_RD_SHARED, line_in(first, 17));
      while (!(commit_cycle.exists(first) && snoop_on_line(2, freed)) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= 2000) model.fail($sformatf("no commit of frame %h, or no walk BISnp of line %h", first, freed));
      if (!model.outstanding.exists(11 * 65536 + int'(read_tag)) ||
          model.outstanding[11 * 65536 + int'(read_tag)].sent >= commit_cycle[first])
        model.fail($sformatf("the read of frame %h was not outstanding across its commit", first));
      wait_result(11, read_tag, 600);
      set_snoop_delay(1, 6);
      wait_quiet(6000);
    end

    // A read of a frame whose split waits for a slot is looked up ahead of that walk and evicts
    // a line that another walk has passed. The walk of the waiting split must stay to come, so
    // that a replay in the set still finds the full set and evicts.
    begin
      logic [39:0] walked = frame_in(3, 3200);
      logic [39:0] waiting = frame_in(3, 3248);
      logic [45:0] victim = line_in(walked, 17);
      logic [15:0] replay_tag;
      int          waited = 0;

      phase("read of a frame waiting for a slot, ahead of its walk");
      tag = enqueue(2, OP_RD_SHARED, victim);
      wait_quiet(2000);
      tag = enqueue(12, OP_RD_SHARED, victim);
      for (int k = 1; k <= 11; k++) tag = enqueue(4 + k % 4, OP_RD_SHARED, line_in(walked + 40'(24 * k), 17));
      wait_quiet(3000);
      snoop_delay_min[12] = 150;
      snoop_delay_max[12] = 150;

      // every slot of slice 3 taken, the walked frame's first
      commit_mode = 2;
      queue_split(walked, 2);
      wait_cycles(12);
      replay_tag = enqueue(14, OP_RD_OWN, victim);
      for (int n = 0; n < SPLIT_SLOTS - 1; n++) queue_split(frame_in(3, 3201 + 4 * n), 0);
      queue_split(waiting, 15);
      while (split_presenting || split_queue.size() != 0) wait_cycles(1);
      while (!snoop_on_line(12, victim) && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (waited >= 400) model.fail($sformatf("no walk BISnp of line %h", victim));
      tag = enqueue(14, OP_RD_SHARED, line_in(waiting, 17));
      wait_result(14, tag, 400);
      commit_mode = 0;
      wait_result(14, replay_tag, 2000);
      set_snoop_delay(1, 6);
      wait_quiet(8000);
    end

    // A write-back of a line of the frame is looked up before the split and its result waits on
    // mc_, first from a host other than the writer and then from the writer. The walk finds no
    // entry, so only the result can hold the commit back.
    for (int own = 0; own < 2; own++) begin
      logic [39:0] frame = frame_in(2, 3300 + 4 * own);
      logic [45:0] line = line_in(frame, 9);
      int          writer = 6;
      int          host = own ? writer : 3;
      int          key;
      longint      offered = 0;
      longint      released;

      phase(own ? "writer's write-back held on mc_ across its split" : "write-back held on mc_ across a split");
      dirty_percent = 100;
      tag = enqueue(host, OP_RD_OWN, line);
      wait_quiet(2000);
      dirty_percent = 50;
      mc_mode[2] = 2;
      wait_cycles(2);
      tag = enqueue(host, OP_WR_BACK, line);
      key = host * 65536 + int'(tag);
      wait_cycles(38);
      queue_split(frame, writer);
      for (int k = 0; k < 400; k++) begin
        if (dedup_commit_valid && offered == 0) offered = cycle;
        wait_cycles(1);
      end
      if (offered != 0)
        model.fail($sformatf("commit of frame %h offered at cycle %0d while the WR_BACK of host %0d waited on mc_ of slice 2",
                             frame, offered, host));
      mc_mode[2] = 0;
      released = cycle;
      while (frame_pending.exists(frame) && cycle - released < 1000) wait_cycles(1);
      if (!result_cycle.exists(key) || !commit_cycle.exists(frame) || commit_cycle[frame] <= result_cycle[key])
        model.fail($sformatf("commit of frame %h did not follow the WR_BACK result of host %0d on mc_", frame, host));
      wait_quiet(4000);
    end

    // A write-back of the frame's last line is sent once the split has transferred, so that it is
    // looked up after the allocation and long before the walk reaches its line. Six results of
    // another frame wait on mc_ ahead of it and fill the top's result port, so that its result
    // is still in the slice when the walk ends. Two more would leave the write-back at the
    // intake until the walk had passed its line, because the intake keeps a result queue entry
    // for every walk lookup in flight. mc_ready then lets one result through every 16 cycles,
    // which gives an early commit time to show while the write-back waits.
    for (int own = 0; own < 2; own++) begin
      logic [39:0] frame = frame_in(2, 3320 + 4 * own);
      logic [39:0] other = frame_in(2, 3340 + 4 * own);
      logic [45:0] line = line_in(frame, 63);
      int          writer = 6;
      int          host = own ? writer : 3;
      int          key;
      longint      first_transfer;
      longint      offered = 0;
      longint      passed = 0;
      longint      released;
      int          steps = 0;

      phase(own ? "writer's write-back after its split, held on mc_" : "write-back after a split, held on mc_");
      dirty_percent = 100;
      tag = enqueue(host, OP_RD_OWN, line);
      wait_quiet(2000);
      dirty_percent = 50;

      // results ahead, then the split and the write-back
      mc_mode[2] = 2;
      wait_cycles(2);
      for (int i = 0; i < 6; i++) tag = enqueue(8 + i, OP_RD_SHARED, line_in(other, i));
      wait_cycles(40);
      queue_split(frame, writer);
      while (split_presenting || split_queue.size() != 0) wait_cycles(1);
      wait_cycles(8);
      tag = enqueue(host, OP_WR_BACK, line);
      key = host * 65536 + int'(tag);
      first_transfer = mc_transfers[2];

      // the walk ends with every result held
      for (int k = 0; k < 300; k++) begin
        if (dedup_commit_valid && offered == 0) offered = cycle;
        wait_cycles(1);
      end

      // one transfer at a time until the write-back's result has left
      while (!result_cycle.exists(key) && steps < 24) begin
        mc_mode[2] = 0;
        wait_cycles(1);
        mc_mode[2] = 2;
        for (int k = 0; k < 16; k++) begin
          if (dedup_commit_valid && !result_cycle.exists(key) && offered == 0) begin
            offered = cycle;
            passed = mc_transfers[2] - first_transfer;
          end
          wait_cycles(1);
        end
        steps++;
      end
      if (offered != 0)
        model.fail($sformatf("commit of frame %h offered at cycle %0d while the WR_BACK of host %0d, sent after its split, waited in the block (%0d results ahead of it had left mc_ of slice 2)",
                             frame, offered, host, passed));
      if (!result_cycle.exists(key))
        model.fail($sformatf("WR_BACK of host %0d got no result in %0d single cycles of mc_ready on slice 2", host, steps));
      if (!own && split_snoop_cycle[host].exists(line))
        model.fail($sformatf("the walk of frame %h snooped host %0d for line %h, so its WR_BACK came after the walk", frame, host, line));

      mc_mode[2] = 0;
      released = cycle;
      while (frame_pending.exists(frame) && cycle - released < 1000) wait_cycles(1);
      if (!result_cycle.exists(key) || !commit_cycle.exists(frame) || commit_cycle[frame] <= result_cycle[key])
        model.fail($sformatf("commit of frame %h did not follow the WR_BACK result of host %0d on mc_", frame, host));
      wait_quiet(4000);
    end

    // commit ready toggling with traffic
    random_traffic(0, 15, 2, 170);
    split_frames.delete();
    for (int s = 0; s < SLICES; s++) split_frames.push_back(frame_in(s, 170));
    split_random = 1;
    split_percent = 30;
    commit_mode = 1;
    commit_percent = 10;
    gen_percent = 40;
    gen_lines = 8;
    wait_cycles(2500);
    traffic_off();
    commit_mode = 0;
    wait_quiet(10000);
    latency_probes(900);
  endtask

  // ---------------------------------------------------------------- a full set of BI entries
  // Host 14 shares every line and holds its answers, so that 16 ownership reads of slice 0 take
  // every BI entry. Each round answers the BISnps of two entries next to each other, as their BI
  // tags name them, and sends two ownership reads 1 to 4 cycles apart, which must take those two
  // entries. A read that finds no entry free has none to hold its result, so the result leaves
  // before host 14's answer, and the answer is counted as stale.
  function automatic logic [45:0] held_line(int n);
    return line_in(frame_in(0, 260 + n / 64), n % 64);
  endfunction

  function automatic int entry_snoop(int h, int entry);
    foreach (snoops[h][i])
      if (snoops[h][i].data[50] == KIND_BI_ENTRY && snoops[h][i].data[49:47] == 3'd0 && int'(snoops[h][i].data[54:51]) == entry)
        return i;
    return -1;
  endfunction

  task automatic wait_snoop(int h, logic [45:0] line, int limit, output longint seen);
    int waited = 0;
    while (!snoop_on_line(h, line)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("no BISnp of line %h reached host %0d in %0d cycles", line, h, limit));
        break;
      end
    end
    seen = cycle;
  endtask

  task automatic freed_entries_phases();
    logic [15:0] tag;
    int          reader_of [logic [45:0]];
    logic [15:0] tag_of [logic [45:0]];
    logic [45:0] answered [2];
    logic [45:0] line;
    int          holder;
    int          lines;
    int          reader;
    int          index;
    longint      first_seen;
    longint      second_seen;

    holder = 14;
    lines = BI_ENTRIES + 2 * 4 * (BI_ENTRIES - 1);
    set_snoop_delay(1, 4);
    for (int n = 0; n < lines; n++) tag = enqueue(holder, OP_RD_SHARED, held_line(n));
    wait_quiet(4000);
    snoop_delay_min[holder] = 1000000;
    snoop_delay_max[holder] = 1000000;

    // fill
    reader = 0;
    for (int n = 0; n < BI_ENTRIES; n++) begin
      line = held_line(n);
      reader_of[line] = reader;
      tag_of[line] = enqueue(reader, OP_RD_OWN, line);
      reader = (reader + 1) % holder;
      wait_snoop(holder, line, 200, first_seen);
    end

    for (int upper = 1; upper < BI_ENTRIES; upper++) begin
      phase($sformatf("BI entries %0d and %0d of a full slice 0 freed, ownership reads 1 to 4 cycles apart",
                      upper - 1, upper));
      for (int gap = 1; gap <= 4; gap++) begin
        int next = BI_ENTRIES + 2 * (4 * (upper - 1) + gap - 1);

        // answers
        for (int k = 0; k < 2; k++) begin
          index = entry_snoop(holder, upper - 1 + k);
          if (index < 0) begin
            model.fail($sformatf("host %0d holds no BISnp of BI entry %0d of slice 0", holder, upper - 1 + k));
            answered[k] = '0;
          end else begin
            answered[k] = snoops[holder][index].data[46:1];
            snoops[holder][index].due = cycle;
          end
        end
        for (int k = 0; k < 2; k++)
          if (reader_of.exists(answered[k])) wait_result(reader_of[answered[k]], tag_of[answered[k]], 400);
        wait_cycles(4);

        // two ownership reads
        for (int k = 0; k < 2; k++) begin
          line = held_line(next + k);
          reader_of[line] = reader;
          tag_of[line] = enqueue(reader, OP_RD_OWN, line);
          reader = (reader + 1) % holder;
          if (k == 0) wait_cycles(gap);
        end
        wait_snoop(holder, held_line(next), 200, first_seen);
        wait_snoop(holder, held_line(next + 1), 200, second_seen);

        // The round builds its case only if the slice meets the reads as far apart as they were sent.
        if (second_seen - first_seen != gap)
          model.fail($sformatf("BISnps of ownership reads sent %0d cycles apart reached host %0d %0d cycles apart",
                               gap, holder, second_seen - first_seen));
      end
    end

    foreach (snoops[holder][i]) snoops[holder][i].due = cycle;
    set_snoop_delay(1, 4);
    wait_quiet(4000);
    expect_counters("after the freed BI entries of a full slice");
  endtask

  // ---------------------------------------------------------------- random
  // With +seeds=N the run goes on with the next N-1 seeds. Each starts from both resets with
  // its own seed, and nothing draws a random number between the seed and the first traffic,
  // so each seed sends what a run of its own sends.
  task automatic test_random();
    int first = 1;
    int count = 1;
    void'($value$plusargs("seed=%d", first));
    void'($value$plusargs("seeds=%d", count));
    for (int k = 0; k < count; k++) begin
      if (k != 0) begin
        model.final_check();
        void'($urandom(first + k));
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        flush_core();
        wait_cycles(2);
        start_up();
        last_progress = cycle;
        watchdog_cycles = cycle + 60000;
      end
      phase($sformatf("random seed %0d", first + k));
      random_seed();
      traffic_off();
      wait_quiet(20000);
      phase($sformatf("random seed %0d done", first + k));
    end
  endtask

  task automatic random_seed();
    random_traffic(0, 15, 14, 180);
    split_frames.delete();
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < 3; n++) split_frames.push_back(frame_in(s, 180 + 4 * n));
    split_random = 1;
    split_percent = 15;
    gen_lines = 12;
    gen_percent = 50;
    gen_own_percent = 40;
    gen_release_percent = 40;
    dirty_percent = 50;
    set_snoop_delay(0, 40);
    snoop_ready_percent = 70;
    mc_percent = 70;
    commit_percent = 50;
    for (int h = 0; h < HOSTS; h++) snoop_ready_mode[h] = ($urandom % 3 == 0) ? 1 : 0;
    for (int s = 0; s < SLICES; s++) mc_mode[s] = ($urandom % 2) ? 1 : 0;
    commit_mode = 1;
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(1500);
      for (int h = 0; h < HOSTS; h++) snoop_ready_mode[h] = ($urandom % 3 == 0) ? 1 : 0;
      for (int s = 0; s < SLICES; s++) mc_mode[s] = ($urandom % 2) ? 1 : 0;
      gen_lines = 4 + $urandom % 40;
    end
    traffic_off();
    wait_quiet(20000);
    expect_counters("after random traffic");
    latency_probes(900);
  endtask

  // ================================================================
  // run
  // ================================================================
  function automatic void finish_run();
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    $finish;
  endfunction

  initial begin
    int seed;
    model = new();
    cycle = 0;
    live = 0;
    reset_checks = 0;
    core_release = 0;
    core_low_edges = 0;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_req_valid = '0;
    host_req_data = '0;
    host_bisnp_ready = '0;
    host_birsp_valid = '0;
    host_birsp_data = '0;
    mc_ready = '0;
    dedup_split_valid = 1'b0;
    dedup_split_data = '0;
    dedup_commit_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    for (int h = 0; h < HOSTS; h++) begin
      presenting[h] = 0;
      presented[h] = '{opcode: 4'd0, line: 46'd0, tag: 16'd0};
      next_tag[h] = 16'(h * 4096);
      reads_out[h] = 0;
      read_limit[h] = HOST_READ_DEPTH;
      birsp_presenting[h] = 0;
      birsp_duplicate[h] = 0;
      birsp_wrong_generation[h] = 0;
      wrong_generation_bit[h] = h % 9;
      last_birsp[h] = '0;
      birsp_cycle[h] = 0;
      snoop_ready_mode[h] = 0;
      snoop_delay_min[h] = 1;
      snoop_delay_max[h] = 6;
      gen_on[h] = 0;
    end
    for (int s = 0; s < SLICES; s++) mc_mode[s] = 0;
    snoop_ready_percent = 50;
    dirty_percent = 50;
    gen_mode = 0;
    gen_percent = 50;
    gen_own_percent = 30;
    gen_release_percent = 40;
    gen_lines = 16;
    mc_percent = 70;
    commit_mode = 0;
    commit_percent = 50;
    split_presenting = 0;
    commits_seen = 0;
    first_split_cycle = 0;
    last_commit_cycle = 0;
    split_random = 0;
    split_percent = 10;
    split_tag = 20'h1_0000;
    probe_on = 0;
    traced_host = -1;
    for (int s = 0; s < SLICES; s++) mc_transfers[s] = 0;
    probe_key = 0;
    probe_start = 0;
    probe_slice = 0;
    probe_result_seen = 0;
    last_activity = 0;
    max_latency = 0;
    latency_count = 0;
    last_progress = 0;
    results_total = 0;
    axi_aw_cycle = 0;
    axi_w_cycle = 0;
    axi_ar_cycle = 0;
    axi_aw_delay = 0;
    axi_w_delay = 0;
    axi_ready_delay = 0;
    watchdog_cycles = 60000;

    march_fails = '0;
    void'($value$plusargs("march_fails=%h", march_fails));
    latency_required = 1;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (test_name == "workload" || test_name == "resets" || test_name == "bist") watchdog_cycles = 120000;

    // both resets fall after time zero, so that they act on a random start state as an edge
    #0.1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    wait_cycles(2);
    reset_checks = 1;
    if (test_name == "bist") begin
      // the BIST start must come before any transfer on a core port
      rst_core_n = 1'b0;
      rst_axi_n = 1'b0;
      wait_cycles(20);
      rst_core_n = 1'b1;
      core_release = cycle;
      wait_cycles(24);
      rst_axi_n = 1'b1;
      live = 1;
    end else begin
      start_up();
    end
    last_progress = cycle;

    case (test_name)
      "smoke":       test_smoke();
      "workload":    test_workload();
      "same_set":    test_same_set();
      "evict_split": test_evict_split();
      "conflict":    test_conflict();
      "birsp":       test_birsp();
      "bist":        test_bist();
      "resets":      test_resets();
      "regs":        test_regs();
      "commit_hold": test_commit_hold();
      "double_error": test_double_error();
      "snoop_hold":  test_snoop_hold();
      "random":      test_random();
      default:       model.fail($sformatf("unknown test %s", test_name));
    endcase

    traffic_off();
    wait_quiet(20000);
    model.final_check();
    if (latency_required && latency_count == 0) model.fail("no contention-free request was measured");
    finish_run();
  end

endmodule
