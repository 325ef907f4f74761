// ============================================================================
// sf_write_buffer.sv : merging write buffer of one way
// ============================================================================

module sf_write_buffer
  import sf_pkg::*;
  import sf_bits_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- search, set in stage 5, entry in stage 6
  input  logic [SET_BITS-1:0]   search_set,
  output logic                  search_hit,
  output logic [ENTRY_BITS-1:0] search_entry,

  // ---------------------------------------------------------------- stage 7 write
  input  logic                  write,
  input  logic [SET_BITS-1:0]   write_set,
  input  logic [ENTRY_BITS-1:0] write_entry,

  // ---------------------------------------------------------------- drain into the SRAM
  input  logic                  drain,
  output logic                  drain_valid,
  output logic [SET_BITS-1:0]   drain_set,
  output logic [ENTRY_BITS-1:0] drain_entry,

  output logic [$clog2(WRITE_BUFFER_DEPTH+1)-1:0] free_count
);

  localparam int DEPTH      = WRITE_BUFFER_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                 occupied;
  logic [DEPTH-1:0]                 recent;
  logic [DEPTH-1:0]                 held;
  logic [DEPTH-1:0]                 free;
  logic [DEPTH-1:0][SET_BITS-1:0]   set_store;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_store;

  logic [DEPTH-1:0] early_match;
  logic [DEPTH-1:0] search_match;
  logic [DEPTH-1:0] write_match;
  logic [DEPTH-1:0] write_free;
  logic [DEPTH-1:0] store_write;
  logic [DEPTH-1:0] drain_pick;
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] recent_next;
  logic [DEPTH-1:0] expiring;
  logic             write_set_searched;
  logic             takes_slot;

  // A drained slot stays searchable for one more cycle, because the lookup
  // that read the SRAM just before the drain compares in the cycle after it.
  assign held = occupied | recent;
  assign free = ~held;

  // ---------------------------------------------------------------- search
  // The set is matched a cycle early and the match is carried over this
  // cycle's write, so the compare stage starts from a register.
  assign write_set_searched = (write_set == search_set);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      early_match[slot] = held[slot] && (set_store[slot] == search_set);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_match <= '0;
    end else begin
      search_match <= (occupied_next | recent_next) & ((early_match & ~store_write) | (store_write & {DEPTH{write_set_searched}}));
    end
  end

  always_comb begin
    search_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (search_match[slot]) begin
        search_entry = search_entry | entry_store[slot];
      end
    end
  end

  assign search_hit = |search_match;

  // ---------------------------------------------------------------- write target
  // the slot that already holds the set, else the lowest free one
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      write_match[slot] = held[slot] && (set_store[slot] == write_set);
    end
  end

  assign write_free  = DEPTH'(first_one(16'(free)));
  assign store_write = !write ? '0 : (|write_match) ? write_match : write_free;

  // ---------------------------------------------------------------- drain
  assign drain_pick  = DEPTH'(first_one(16'(occupied)));
  assign drain_valid = |occupied;

  always_comb begin
    drain_set   = '0;
    drain_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (drain_pick[slot]) begin
        drain_set   = drain_set | set_store[slot];
        drain_entry = drain_entry | entry_store[slot];
      end
    end
  end

  // ---------------------------------------------------------------- slot state
  // a write in the drain cycle keeps the slot occupied with the newer entry
  assign occupied_next = (occupied & ~(drain ? drain_pick : '0)) | store_write;
  assign recent_next   = drain ? drain_pick : '0;

  // The free count moves by the slots whose drained copy expires and by a
  // write that takes a slot, so the late write signal only steps it by one.
  assign expiring   = recent & ~occupied;
  assign takes_slot = write && (!(|write_match) || (|(write_match & expiring)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied   <= '0;
      recent     <= '0;
      free_count <= COUNT_BITS'(DEPTH);
    end else begin
      occupied   <= occupied_next;
      recent     <= recent_next;
      free_count <= free_count + COUNT_BITS'(count_ones(16'(expiring))) - COUNT_BITS'(takes_slot);
    end
  end

  // ---------------------------------------------------------------- storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                  slot_clk;
    logic [SET_BITS-1:0]   slot_set;
    logic [ENTRY_BITS-1:0] slot_entry;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write[slot] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_set   <= write_set;
      slot_entry <= write_entry;
    end

    assign set_store[slot]   = slot_set;
    assign entry_store[slot] = slot_entry;
  end

endmodule
