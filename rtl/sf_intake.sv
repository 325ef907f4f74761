// ============================================================================
// sf_intake.sv : slice intake, split-frame CAM, park queue, arbitration
// ============================================================================

module sf_intake
  import sf_pkg::*;
  import sf_bits_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     run,

  // ---------------------------------------------------------------- requests from the top
  input  logic                     req_valid,
  input  logic [SREQ_BITS-1:0]     req_data,
  output logic                     req_credit,
  output logic                     req_release_credit,
  output logic                     req_read_credit,

  // ---------------------------------------------------------------- split slots
  input  logic [SPLIT_SLOTS-1:0]                 slot_busy,
  input  logic [SPLIT_SLOTS-1:0]                 slot_committed,
  input  logic [SPLIT_SLOTS-1:0][FRAME_BITS-1:0] slot_frame,
  input  logic                                   allocate_valid,
  input  logic [SLOT_BITS-1:0]                   allocate_slot,
  input  logic [FRAME_BITS-1:0]                  allocate_frame,
  output logic                                   park_valid,
  output logic [SLOT_BITS-1:0]                   park_slot,
  output logic                                   replay_valid,
  output logic [SLOT_BITS-1:0]                   replay_slot,

  // ---------------------------------------------------------------- walk lookups
  input  logic                     walk_valid,
  input  logic [LINE_BITS-1:0]     walk_line,
  input  logic [HOST_BITS-1:0]     walk_writer,
  output logic                     walk_take,

  // ---------------------------------------------------------------- room downstream
  input  logic [3:0]               stage_valid,
  input  logic [WAYS-1:0][$clog2(WRITE_BUFFER_DEPTH+1)-1:0] buffer_free,
  input  logic [4:0]               entry_free,
  input  logic [3:0]               snoop_free,
  input  logic [3:0]               result_free,

  // ---------------------------------------------------------------- reads owed their own host's answer
  input  logic [3:0][LINE_BITS-1:0] stage_lines,
  input  logic [3:0]               stage_owns,
  output logic [LINE_BITS-1:0]     read_line,
  output logic [HOST_BITS-1:0]     read_host,
  input  logic                     read_owed,
  output logic [LINE_BITS-1:0]     replay_line,
  output logic [HOST_BITS-1:0]     replay_host,
  input  logic                     replay_owed,

  // ---------------------------------------------------------------- stage 4 issue
  output logic                     read,
  output logic                     issue,
  output logic                     issue_walk,
  output logic [3:0]               issue_opcode,
  output logic [HOST_BITS-1:0]     issue_host,
  output logic [REQ_TAG_BITS-1:0]  issue_tag,
  output logic [LINE_BITS-1:0]     issue_line,
  output logic                     issue_parked,
  output logic [HOST_BITS-1:0]     issue_writer
);

  localparam int PARK_BITS = SREQ_BITS + SLOT_BITS;

  // ==========================================================================
  // stage 3: slice input register
  // ==========================================================================

  logic                 input_valid;
  logic [SREQ_BITS-1:0] input_request;
  logic                 input_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_request <= req_data;
  end

  assign input_read = (input_request[REQ_OP_LSB +: 4] == OP_RD_SHARED) || (input_request[REQ_OP_LSB +: 4] == OP_RD_OWN);

  // ==========================================================================
  // stage 4: read and release intake queues, bypassed when empty
  // ==========================================================================

  // Each queue keeps its head in a register, so a candidate comes from one
  // of two registers and the arbitration starts early in the cycle. A read
  // that waits for room never holds a release.
  logic                 read_head_valid;
  logic [SREQ_BITS-1:0] read_head;
  logic                 read_valid;
  logic [SREQ_BITS-1:0] read_request;
  logic                 read_take;
  logic                 release_head_valid;
  logic [SREQ_BITS-1:0] release_head;
  logic                 release_valid;
  logic [SREQ_BITS-1:0] release_request;
  logic                 release_take;

  assign read_valid      = read_head_valid || (input_valid && input_read);
  assign read_request    = read_head_valid ? read_head : input_request;
  assign release_valid   = release_head_valid || (input_valid && !input_read);
  assign release_request = release_head_valid ? release_head : input_request;

  sf_head_fifo #(
    .WIDTH (SREQ_BITS),
    .DEPTH (INTAKE_DEPTH)
  ) u_reads (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (input_valid && input_read && !(read_take && !read_head_valid)),
    .push_data  (input_request),
    .pop        (read_take && read_head_valid),
    .head_valid (read_head_valid),
    .head       (read_head)
  );

  sf_head_fifo #(
    .WIDTH (SREQ_BITS),
    .DEPTH (INTAKE_DEPTH)
  ) u_releases (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (input_valid && !input_read && !(release_take && !release_head_valid)),
    .push_data  (input_request),
    .pop        (release_take && release_head_valid),
    .head_valid (release_head_valid),
    .head       (release_head)
  );

  // ---------------------------------------------------------------- split-frame CAM
  // The check also covers the split that takes a slot in this very cycle.
  logic [FRAME_BITS-1:0]  read_frame;
  logic [SPLIT_SLOTS-1:0] slot_match;
  logic                   allocate_match;
  logic                   frame_pending;
  logic [SLOT_BITS-1:0]   match_slot;

  assign read_frame     = read_request[REQ_LINE_LSB + 6 +: FRAME_BITS];
  assign allocate_match = allocate_valid && (allocate_frame == read_frame);
  assign frame_pending  = allocate_match || (|slot_match);

  always_comb begin
    match_slot = '0;
    for (int slot = 0; slot < SPLIT_SLOTS; slot++) begin
      slot_match[slot] = slot_busy[slot] && (slot_frame[slot] == read_frame);
      if (slot_match[slot]) begin
        match_slot = match_slot | SLOT_BITS'(slot);
      end
    end
  end

  // ---------------------------------------------------------------- park queue
  logic                 park_head_valid;
  logic [PARK_BITS-1:0] park_head;
  logic [SREQ_BITS-1:0] replay_request;
  logic                 replay_ready;
  logic                 replay_take;
  logic                 park;

  assign park           = read_take && frame_pending;
  assign park_valid     = park;
  assign park_slot      = allocate_match ? allocate_slot : match_slot;
  assign replay_request = park_head[SREQ_BITS-1:0];
  assign replay_slot    = park_head[SREQ_BITS +: SLOT_BITS];
  assign replay_ready   = park_head_valid && slot_committed[replay_slot];
  assign replay_valid   = replay_take;

  sf_head_fifo #(
    .WIDTH (PARK_BITS),
    .DEPTH (PARK_DEPTH)
  ) u_park (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (park),
    .push_data  ({park_slot, read_request}),
    .pop        (replay_take),
    .head_valid (park_head_valid),
    .head       (park_head)
  );

  // ==========================================================================
  // stage 4: room and arbitration
  // ==========================================================================

  // A lookup is issued only while every resource it may take has more free
  // entries than the lookups already between here and the stage that takes
  // them. Write-buffer entries are taken in stage 7, BI and queue entries in
  // stage 8.
  logic [2:0] before_update;
  logic [2:0] before_output;
  logic       buffer_short;
  logic       entry_short;
  logic       snoop_short;
  logic       result_short;

  assign before_update = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);
  assign before_output = before_update + 3'(stage_valid[3]);

  always_comb begin
    buffer_short = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (4'(buffer_free[way]) <= 4'(before_update)) begin
        buffer_short = 1'b1;
      end
    end
  end

  assign entry_short  = entry_free  <= 5'(before_output);
  assign snoop_short  = snoop_free  <= 4'(before_output);
  assign result_short = result_free <= 4'(before_output);

  // ---------------------------------------------------------------- reads owed their own host's answer
  // A read waits while a BI entry of its line is owed an answer of its own
  // host, so that a held read result never waits for the host that may send
  // a BIConflict behind it. An RD_OWN of the same line in stages 5 to 8 may
  // be about to make such an entry, so the read waits for it as well. An
  // RD_SHARED snoops only an exclusive owner, which never reads its own line.
  // Only the set is compared, which is enough for the wait and saves the
  // tag comparators. A read then also waits for an entry or RD_OWN of
  // another line of its set, which only delays it.
  logic [3:0] read_line_busy;
  logic [3:0] replay_line_busy;
  logic       read_wait;
  logic       replay_wait;

  assign read_line   = read_request[REQ_LINE_LSB +: LINE_BITS];
  assign read_host   = read_request[SREQ_HOST_LSB +: HOST_BITS];
  assign replay_line = replay_request[REQ_LINE_LSB +: LINE_BITS];
  assign replay_host = replay_request[SREQ_HOST_LSB +: HOST_BITS];

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_line
    assign read_line_busy[stage]   = stage_owns[stage] && (set_of(stage_lines[stage]) == set_of(read_line));
    assign replay_line_busy[stage] = stage_owns[stage] && (set_of(stage_lines[stage]) == set_of(replay_line));
  end

  assign read_wait   = !frame_pending && (read_owed || (|read_line_busy));
  assign replay_wait = replay_owed || (|replay_line_busy);

  // ---------------------------------------------------------------- arbitration
  // Park replays go first, which drains a committed frame quickly. Walk
  // lookups, reads and releases take turns after them.
  logic       replay_room;
  logic [2:0] room;
  logic [2:0] turn;
  logic [5:0] rotated;
  logic [2:0] grant;

  assign replay_room = replay_ready && !replay_wait && !buffer_short && !entry_short && !snoop_short && !result_short;
  assign room[0]     = walk_valid && !buffer_short && !snoop_short;
  assign room[1]     = read_valid && !read_wait && !buffer_short && !entry_short && !snoop_short && !result_short;
  assign room[2]     = release_valid && !buffer_short && !result_short;

  // the first requester at or after the one whose turn it is
  assign rotated = 6'(first_one(16'({room & (turn - 1'b1), room & ~(turn - 1'b1)})));
  assign grant   = (replay_room || !run) ? '0 : (rotated[5:3] | rotated[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 3'b001;
    end else if (|grant) begin
      turn <= {grant[1:0], grant[2]};
    end
  end

  assign replay_take  = run && replay_room;
  assign walk_take    = grant[0];
  assign read_take    = grant[1];
  assign release_take = grant[2];

  // ---------------------------------------------------------------- issue
  logic [SREQ_BITS-1:0] chosen;

  always_comb begin
    chosen = '0;
    if (replay_take) begin
      chosen = chosen | replay_request;
    end
    if (read_take) begin
      chosen = chosen | read_request;
    end
    if (release_take) begin
      chosen = chosen | release_request;
    end
  end

  assign read         = run && (replay_room || (|room));
  assign issue        = replay_take || walk_take || release_take || (read_take && !park);
  assign issue_walk   = walk_take;
  assign issue_opcode = chosen[REQ_OP_LSB +: 4];
  assign issue_host   = chosen[SREQ_HOST_LSB +: HOST_BITS];
  assign issue_tag    = chosen[REQ_TAG_LSB +: REQ_TAG_BITS];
  assign issue_line   = walk_take ? walk_line : chosen[REQ_LINE_LSB +: LINE_BITS];
  assign issue_parked = replay_take;
  assign issue_writer = walk_writer;

  // ---------------------------------------------------------------- credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit         <= 1'b0;
      req_release_credit <= 1'b0;
      req_read_credit    <= 1'b0;
    end else begin
      req_credit         <= read_take;
      req_release_credit <= release_take;
      req_read_credit    <= replay_take || (read_take && !park);
    end
  end

endmodule
