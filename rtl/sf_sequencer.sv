// ============================================================================
// sf_sequencer.sv : split slots, frame walk, acknowledgments and commit
// ============================================================================

module sf_sequencer
  import sf_pkg::*;
  import sf_bits_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     run,

  // ---------------------------------------------------------------- split requests and commits
  input  logic                     split_valid,
  input  logic [SPLIT_BITS-1:0]    split_data,
  output logic                     split_credit,
  output logic                     commit_valid,
  output logic [SCOMMIT_BITS-1:0]  commit_data,
  input  logic                     commit_taken,

  // ---------------------------------------------------------------- slots seen by the intake
  output logic [SPLIT_SLOTS-1:0]                 slot_busy,
  output logic [SPLIT_SLOTS-1:0]                 slot_committed,
  output logic [SPLIT_SLOTS-1:0][FRAME_BITS-1:0] slot_frame,
  output logic                                   allocate_valid,
  output logic [SLOT_BITS-1:0]                   allocate_slot,
  output logic [FRAME_BITS-1:0]                  allocate_frame,
  input  logic                                   park_valid,
  input  logic [SLOT_BITS-1:0]                   park_slot,
  input  logic                                   replay_valid,
  input  logic [SLOT_BITS-1:0]                   replay_slot,

  // ---------------------------------------------------------------- walk
  output logic                     walk_valid,
  output logic [LINE_BITS-1:0]     walk_line,
  output logic [HOST_BITS-1:0]     walk_writer,
  input  logic                     walk_take,
  output logic [BITAG_BITS-SLICE_BITS-1:0] walk_tag,
  input  logic                     walk_done,
  input  logic [5:0]               walk_index,
  input  logic [HOSTS-1:0]         walk_hosts,
  input  logic                     walk_poisoned,

  // ---------------------------------------------------------------- BIRsp for split slots
  input  logic                     birsp_valid,
  input  logic [SLOT_BITS-1:0]     birsp_index,
  input  logic [GEN_BITS-1:0]      birsp_generation,
  input  logic [BIRSP_LINE_BITS-1:0] birsp_line,
  input  logic [HOST_BITS-1:0]     birsp_host,
  output logic                     birsp_done,
  output logic                     birsp_stale,

  // ---------------------------------------------------------------- BI entries of the commit frame
  output logic [FRAME_BITS-1:0]    check_frame,
  input  logic                     check_busy,

  // ---------------------------------------------------------------- lookup results ahead of the commit
  input  logic                     result_made,
  input  logic                     result_sent,

  // ---------------------------------------------------------------- BIST
  input  logic                     bist_active,
  input  logic                     bist_enable,
  input  logic                     bist_write,
  input  logic [5:0]               bist_address,
  input  logic                     bist_value,
  input  logic                     bist_check,
  input  logic                     bist_expect,
  output logic                     bist_mismatch
);

  localparam int COUNT_BITS  = 10;
  localparam int PARKED_BITS = $clog2(PARK_DEPTH + 1);
  localparam int ROWS        = 4;
  localparam int ROW_BITS    = 16 * HOSTS;

  localparam logic [1:0] SLOT_FREE      = 2'd0;
  localparam logic [1:0] SLOT_PENDING   = 2'd1;
  localparam logic [1:0] SLOT_COMMITTED = 2'd2;

  localparam logic [1:0] COMMIT_IDLE    = 2'd0;
  localparam logic [1:0] COMMIT_CHECK   = 2'd1;
  localparam logic [1:0] COMMIT_OFFER   = 2'd2;

  // ==========================================================================
  // input registers and split queue
  // ==========================================================================

  logic                  split_input_valid;
  logic [SPLIT_BITS-1:0] split_input;
  logic                  taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_input_valid <= 1'b0;
      taken             <= 1'b0;
    end else begin
      split_input_valid <= split_valid;
      taken             <= commit_taken;
    end
  end

  always_ff @(posedge clk) begin
    split_input <= split_data;
  end

  logic                  split_empty;
  logic                  split_full;
  logic [SPLIT_BITS-1:0] split_head;
  logic [$clog2(SPLIT_QUEUE_DEPTH+1)-1:0] split_count;

  sf_fifo #(
    .WIDTH (SPLIT_BITS),
    .DEPTH (SPLIT_QUEUE_DEPTH)
  ) u_split_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (split_input_valid),
    .push_data (split_input),
    .pop       (allocate_valid),
    .head      (split_head),
    .empty     (split_empty),
    .full      (split_full),
    .count     (split_count)
  );

  // ==========================================================================
  // slots
  // ==========================================================================

  logic [SPLIT_SLOTS-1:0][1:0]                      state;
  logic [SPLIT_SLOTS-1:0][HOST_BITS-1:0]            writer;
  logic [SPLIT_SLOTS-1:0][SPLIT_TAG_BITS-1:0]       split_tag;
  logic [SPLIT_SLOTS-1:0][GEN_BITS-1:0]             generation;
  logic [SPLIT_SLOTS-1:0][COUNT_BITS-1:0]           outstanding;
  logic [SPLIT_SLOTS-1:0][PARKED_BITS-1:0]          parked;
  logic [SPLIT_SLOTS-1:0]                           walked;
  logic [SPLIT_SLOTS-1:0]                           uncorrectable;
  logic [SPLIT_SLOTS-1:0]                           free_slots;
  logic                                             any_committed;

  always_comb begin
    for (int slot = 0; slot < SPLIT_SLOTS; slot++) begin
      free_slots[slot]     = (state[slot] == SLOT_FREE);
      slot_busy[slot]      = (state[slot] != SLOT_FREE);
      slot_committed[slot] = (state[slot] == SLOT_COMMITTED);
    end
  end

  assign any_committed = |slot_committed;

  // ---------------------------------------------------------------- allocation
  // A new split waits while a committed slot still has parked reads, so a
  // frame is never pending in one slot while replaying from another.
  assign allocate_valid = run && !split_empty && (|free_slots) && !any_committed;
  assign allocate_slot  = index_of(16'(first_one(16'(free_slots))));
  assign allocate_frame = split_head[SPLIT_FRAME_LSB +: FRAME_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_credit <= 1'b0;
    end else begin
      split_credit <= allocate_valid;
    end
  end

  for (genvar slot = 0; slot < SPLIT_SLOTS; slot++) begin : g_slot
    logic                      slot_clk;
    logic [FRAME_BITS-1:0]     frame_value;
    logic [HOST_BITS-1:0]      writer_value;
    logic [SPLIT_TAG_BITS-1:0] tag_value;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((allocate_valid && allocate_slot == SLOT_BITS'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      frame_value  <= split_head[SPLIT_FRAME_LSB +: FRAME_BITS];
      writer_value <= split_head[SPLIT_WRITER_LSB +: HOST_BITS];
      tag_value    <= split_head[SPLIT_TAG_LSB +: SPLIT_TAG_BITS];
    end

    assign slot_frame[slot] = frame_value;
    assign writer[slot]     = writer_value;
    assign split_tag[slot]  = tag_value;
  end

  // ==========================================================================
  // walk
  // ==========================================================================

  logic                    walk_active;
  logic [SLOT_BITS-1:0]    walk_slot;
  logic [6:0]              walk_next;
  logic [6:0]              walk_finished;
  logic                    rows_valid;
  logic                    writeback_active;
  logic [1:0]              writeback_row;
  logic                    rmw_read;
  logic                    rmw_busy;
  logic                    walk_start;
  logic                    writeback_start;
  logic                    writeback_due;
  logic                    start_possible;
  logic                    order_empty;
  logic                    order_full;
  logic [SLOT_BITS-1:0]    order_head;
  logic [$clog2(SPLIT_SLOTS+1)-1:0] order_count;
  logic                    walk_end;
  logic [4:0]              walk_count;
  logic [5:0]              hold_count;
  logic                    walk_held;

  sf_fifo #(
    .WIDTH (SLOT_BITS),
    .DEPTH (SPLIT_SLOTS)
  ) u_walk_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (allocate_valid),
    .push_data (allocate_slot),
    .pop       (walk_start),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full),
    .count     (order_count)
  );

  // The open rows of the previous walk go back to the SRAM only if they
  // still hold outstanding bits. Rows of a free slot are zero in the SRAM.
  assign start_possible  = run && !walk_active && !writeback_active && !order_empty && !walk_held;
  assign writeback_due   = rows_valid && (outstanding[walk_slot] != '0);

  // The write-back may start in the write cycle of a read-modify-write and
  // holds off the next read, so a steady stream of BIRsps for other splits
  // cannot keep it out. The walk start uses no SRAM cycle and does not wait.
  assign writeback_start = start_possible && writeback_due && !rmw_read;
  assign walk_start      = start_possible && !writeback_due;

  assign walk_valid  = walk_active && !walk_next[6];
  assign walk_line   = {slot_frame[walk_slot], walk_next[5:0]};
  assign walk_writer = writer[walk_slot];
  assign walk_tag    = {generation[walk_slot], walk_slot, KIND_SPLIT};
  assign walk_end    = walk_done && (walk_finished == 7'd63);
  assign walk_count  = count_ones(walk_hosts);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active      <= 1'b0;
      walk_slot        <= '0;
      walk_next        <= '0;
      walk_finished    <= '0;
      writeback_active <= 1'b0;
      writeback_row    <= '0;
    end else begin
      if (walk_start) begin
        walk_active   <= 1'b1;
        walk_slot     <= order_head;
        walk_next     <= '0;
        walk_finished <= '0;
      end else begin
        if (walk_take) begin
          walk_next <= walk_next + 1'b1;
        end
        if (walk_done) begin
          walk_finished <= walk_finished + 1'b1;
        end
        if (walk_end) begin
          walk_active <= 1'b0;
        end
      end
      if (writeback_start) begin
        writeback_active <= 1'b1;
        writeback_row    <= '0;
      end else if (writeback_active) begin
        writeback_row <= writeback_row + 1'b1;
        if (writeback_row == 2'd3) begin
          writeback_active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- hold between walks
  // The next walk waits until the split just walked has at most 8 answers
  // outstanding, so that few of its late BIRsps cost a read-modify-write of
  // two cycles. A slow host holds the next walk for at most 63 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      walk_held  <= 1'b0;
    end else begin
      if (walk_active) begin
        hold_count <= '0;
      end else if (walk_held && !(&hold_count)) begin
        hold_count <= hold_count + 1'b1;
      end
      walk_held <= rows_valid && (outstanding[walk_slot] > COUNT_BITS'(8)) && !(&hold_count);
    end
  end

  // ==========================================================================
  // BIRsp
  // ==========================================================================

  // A response for the walked split clears its bit in the open rows in one
  // cycle. A response for any other split reads its SRAM row in one cycle
  // and writes it back in the next, so it takes two.
  logic                    response_known;
  logic [1:0]              response_row;
  logic [7:0]              response_position;
  logic                    response_open;
  logic                    response_bit;
  logic                    response_counted;
  logic [ROW_BITS-1:0]     response_clear;
  logic [ROW_BITS-1:0]     ack_read;
  logic [ROW_BITS-1:0]     open_row;

  assign response_known    = (state[birsp_index] == SLOT_PENDING) &&
                             (generation[birsp_index] == birsp_generation) &&
                             (birsp_line[14:6] == slot_frame[birsp_index][8:0]);
  assign response_row      = birsp_line[5:4];
  assign response_position = {birsp_line[3:0], birsp_host};
  assign response_open     = rows_valid && (walk_slot == birsp_index);
  assign response_clear    = ROW_BITS'(1) << response_position;

  always_comb begin
    rmw_read         = 1'b0;
    birsp_done       = 1'b0;
    response_bit     = 1'b0;
    if (rmw_busy) begin
      response_bit = |(ack_read & response_clear);
      birsp_done   = 1'b1;
    end else if (birsp_valid && !writeback_active) begin
      if (!response_known) begin
        birsp_done = 1'b1;
      end else if (response_open) begin
        response_bit = |(open_row & response_clear);
        birsp_done   = 1'b1;
      end else begin
        rmw_read = 1'b1;
      end
    end
  end

  assign response_counted = birsp_done && response_known && response_bit;
  assign birsp_stale      = birsp_done && !response_counted;

  // the count drops a cycle after its bit is cleared, which only delays a commit
  logic                 counted;
  logic [SLOT_BITS-1:0] counted_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_busy <= 1'b0;
      counted  <= 1'b0;
    end else begin
      rmw_busy <= rmw_read;
      counted  <= response_counted;
    end
  end

  always_ff @(posedge clk) begin
    counted_slot <= birsp_index;
  end

  // ---------------------------------------------------------------- open rows
  logic [ROWS-1:0][ROW_BITS-1:0] rows;
  logic [ROW_BITS-1:0]           walk_set;

  assign open_row = rows[response_row];

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      walk_set[line*HOSTS +: HOSTS] = (walk_index[3:0] == 4'(line)) ? walk_hosts : '0;
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                row_clk;
    logic                row_set;
    logic                row_clear;
    logic [ROW_BITS-1:0] row_next;
    logic [ROW_BITS-1:0] row_value;

    assign row_set   = walk_done && (walk_index[5:4] == 2'(row));
    assign row_clear = !rmw_busy && birsp_done && response_known && response_open && (response_row == 2'(row));

    always_comb begin
      row_next = rows[row];
      if (row_set) begin
        row_next = row_next | walk_set;
      end
      if (row_clear) begin
        row_next = row_next & ~response_clear;
      end
      if (walk_start) begin
        row_next = '0;
      end
    end

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_set || row_clear || walk_start || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= row_next;
    end

    assign rows[row] = row_value;
  end

  // ---------------------------------------------------------------- acknowledgment SRAM
  logic                ack_enable;
  logic                ack_write;
  logic [5:0]          ack_address;
  logic [ROW_BITS-1:0] ack_write_data;

  assign ack_enable     = writeback_active || rmw_read || rmw_busy;
  assign ack_write      = writeback_active || rmw_busy;
  assign ack_address    = writeback_active ? {walk_slot, writeback_row} : {birsp_index, response_row};
  assign ack_write_data = writeback_active ? rows[writeback_row] : (ack_read & ~response_clear);

  sf_ack_ram u_ack_ram (
    .clk           (clk),
    .enable        (ack_enable),
    .write         (ack_write),
    .address       (ack_address),
    .write_data    (ack_write_data),
    .read_data     (ack_read),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_value    (bist_value),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // ==========================================================================
  // commit
  // ==========================================================================

  logic [1:0]           commit_state;
  logic [SLOT_BITS-1:0]   commit_slot;
  logic [SLOT_BITS-1:0]   ready_slot;
  logic [SPLIT_SLOTS-1:0] ready_slots;
  logic                   commit_done;

  always_comb begin
    for (int slot = 0; slot < SPLIT_SLOTS; slot++) begin
      ready_slots[slot] = (state[slot] == SLOT_PENDING) && walked[slot] && (outstanding[slot] == '0);
    end
  end

  // ---------------------------------------------------------------- results ahead of the commit
  // A lookup result is counted from stage 8 until it or its notice leaves
  // the slice. The commit waits for the results counted when its slot was
  // chosen, which leave first. Lookups then in stages 5 to 7 came after the
  // walk and are not waited for. A write-back looked up before the walk
  // reached its line owes no BIRsp, so nothing else holds the commit.
  localparam int RESULT_COUNT_BITS = 4;

  logic [RESULT_COUNT_BITS-1:0] results_inside;
  logic [RESULT_COUNT_BITS-1:0] inside_next;
  logic [RESULT_COUNT_BITS-1:0] results_ahead;

  assign inside_next = results_inside + RESULT_COUNT_BITS'(result_made) - RESULT_COUNT_BITS'(result_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_inside <= '0;
      results_ahead  <= '0;
    end else begin
      results_inside <= inside_next;
      if (commit_state == COMMIT_IDLE) begin
        results_ahead <= inside_next;
      end else if (results_ahead != '0) begin
        results_ahead <= results_ahead - RESULT_COUNT_BITS'(result_sent);
      end
    end
  end

  // the commit data is taken when the slot is chosen and holds still after it
  assign ready_slot  = index_of(first_one(ready_slots));
  assign check_frame = commit_data[39:0];
  assign commit_done = (commit_state == COMMIT_OFFER) && taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_slot  <= '0;
      commit_valid <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (run && (|ready_slots)) begin
            commit_slot  <= ready_slot;
            commit_state <= COMMIT_CHECK;
          end
        end
        COMMIT_CHECK: begin
          if (check_busy || !ready_slots[commit_slot]) begin
            commit_state <= COMMIT_IDLE;
          end else if (results_ahead == '0) begin
            commit_valid <= 1'b1;
            commit_state <= COMMIT_OFFER;
          end
        end
        default: begin
          if (taken) begin
            commit_valid <= 1'b0;
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (commit_state == COMMIT_IDLE) begin
      commit_data <= {uncorrectable[ready_slot], split_tag[ready_slot], slot_frame[ready_slot]};
    end
  end

  // ==========================================================================
  // slot state
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SPLIT_SLOTS; slot++) begin
      if (!rst_n) begin
        state[slot]         <= SLOT_FREE;
        generation[slot]    <= '0;
        outstanding[slot]   <= '0;
        parked[slot]        <= '0;
        walked[slot]        <= 1'b0;
        uncorrectable[slot] <= 1'b0;
      end else begin
        // parked reads
        parked[slot] <= parked[slot]
                        + PARKED_BITS'(park_valid && park_slot == SLOT_BITS'(slot))
                        - PARKED_BITS'(replay_valid && replay_slot == SLOT_BITS'(slot));

        // outstanding acknowledgments
        outstanding[slot] <= outstanding[slot]
                             + ((walk_done && walk_slot == SLOT_BITS'(slot)) ? COUNT_BITS'(walk_count) : '0)
                             - COUNT_BITS'(counted && counted_slot == SLOT_BITS'(slot));

        if (walk_done && walk_slot == SLOT_BITS'(slot) && walk_poisoned) begin
          uncorrectable[slot] <= 1'b1;
        end
        if (walk_end && walk_slot == SLOT_BITS'(slot)) begin
          walked[slot] <= 1'b1;
        end

        // lifetime
        if (allocate_valid && allocate_slot == SLOT_BITS'(slot)) begin
          state[slot]         <= SLOT_PENDING;
          generation[slot]    <= generation[slot] + 1'b1;
          outstanding[slot]   <= '0;
          walked[slot]        <= 1'b0;
          uncorrectable[slot] <= 1'b0;
        end else if (commit_done && commit_slot == SLOT_BITS'(slot)) begin
          state[slot] <= SLOT_COMMITTED;
        end else if (state[slot] == SLOT_COMMITTED && parked[slot] == '0 && !(park_valid && park_slot == SLOT_BITS'(slot))) begin
          state[slot] <= SLOT_FREE;
        end
      end
    end
  end

  // rows of a committed walk are all zero and need no write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else if (walk_start) begin
      rows_valid <= 1'b1;
    end else if ((writeback_active && writeback_row == 2'd3) || (commit_done && commit_slot == walk_slot)) begin
      rows_valid <= 1'b0;
    end
  end

endmodule
