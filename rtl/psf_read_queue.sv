// ============================================================================
// psf_read_queue.sv : host read queue with one offer register
// ============================================================================

module psf_read_queue
  import sf_pkg::*;
#(
  parameter int WIDTH = REQ_USED_BITS,
  parameter int DEPTH = HOST_READ_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [SLICES-1:0]    push_slice,
  input  logic [WIDTH-1:0]     push_data,
  input  logic [SLICES-1:0]    slice_ready,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [SLICES-1:0]    head_slice,
  output logic [WIDTH-1:0]     head_data,
  output logic                 full
);

  logic [DEPTH-1:0]               valid;
  logic [DEPTH-1:0]               valid_next;
  logic [DEPTH-1:0][SLICES-1:0]   entry_slice;
  logic [DEPTH-1:0][SLICES-1:0]   slice_next;
  logic [DEPTH-1:0][DEPTH-1:0]    older;
  logic [DEPTH-1:0][DEPTH-1:0]    older_next;
  logic [DEPTH-1:0][WIDTH-1:0]    entry_data;
  logic [DEPTH-1:0]               allocate;
  logic [DEPTH-1:0]               removed;
  logic [DEPTH-1:0]               kept;
  logic                           kept_any;
  logic [DEPTH-1:0]               offer_entry;
  logic [DEPTH-1:0]               offered_entry;
  logic [DEPTH-1:0]               offer_next;

  // oldest entry of a set, by the age matrix
  function automatic logic [DEPTH-1:0] oldest_of(input logic [DEPTH-1:0] members,
                                                 input logic [DEPTH-1:0][DEPTH-1:0] age);
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest_of[entry] = members[entry];
      for (int other = 0; other < DEPTH; other++) begin
        if (other != entry) begin
          oldest_of[entry] = oldest_of[entry] && !(members[other] && age[other][entry]);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------- allocation and removal
  // The pop comes from a register in the crossbar and removes the entry
  // that was offered in the cycle before, which the offer may since have
  // left. A push takes the lowest entry that was free at the start of the
  // cycle.
  assign full     = &valid;
  assign removed  = {DEPTH{pop}} & offered_entry;
  assign kept     = valid & ~removed;
  assign kept_any = |kept;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      allocate[entry] = push && !valid[entry];
      for (int lower = 0; lower < entry; lower++) begin
        allocate[entry] = allocate[entry] && valid[lower];
      end
    end
    valid_next = kept | allocate;
  end

  // ---------------------------------------------------------------- slice and age of each entry
  // older[i][j] is set when entry i was written before entry j
  always_comb begin
    slice_next = entry_slice;
    older_next = older;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (allocate[entry]) begin
        slice_next[entry] = push_slice;
        for (int other = 0; other < DEPTH; other++) begin
          older_next[entry][other] = 1'b0;
          older_next[other][entry] = (other != entry);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= '0;
      entry_slice <= '0;
      older       <= '0;
    end else begin
      valid       <= valid_next;
      entry_slice <= slice_next;
      older       <= older_next;
    end
  end

  // ---------------------------------------------------------------- entry data
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry_data[entry] = word;
  end

  // ---------------------------------------------------------------- choice of the next offer
  // Only the oldest read of each slice may be offered, which keeps the
  // order of one slice's reads. Among those, a read whose slice showed
  // room in the lanes' registered view goes first, and one other than the
  // read offered now, because that one may have been granted in this cycle.
  // A pushed read is offered at once only when no other read is kept, so
  // the frame's slice selection stays one mux ahead of the register.
  logic [DEPTH-1:0] front;
  logic [DEPTH-1:0] ready_front;
  logic [DEPTH-1:0] fresh_front;
  logic [DEPTH-1:0] candidates;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      front[entry] = kept[entry];
      for (int other = 0; other < DEPTH; other++) begin
        if (other != entry) begin
          front[entry] = front[entry]
                      && !(kept[other] && older[other][entry]
                           && ((entry_slice[other] & entry_slice[entry]) != '0));
        end
      end
      ready_front[entry] = front[entry] && ((entry_slice[entry] & slice_ready) != '0);
    end
    fresh_front = ready_front & ~offer_entry;
    if (fresh_front != '0) begin
      candidates = fresh_front;
    end else if (ready_front != '0) begin
      candidates = ready_front;
    end else begin
      candidates = front;
    end
    offer_next = kept_any ? oldest_of(candidates, older) : allocate;
  end

  // ---------------------------------------------------------------- offer register
  logic              offer_clk;
  logic [SLICES-1:0] chosen_slice;
  logic [WIDTH-1:0]  chosen_data;

  always_comb begin
    chosen_slice = '0;
    chosen_data  = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      chosen_slice = chosen_slice | ({SLICES{offer_next[entry]}} & entry_slice[entry]);
      chosen_data  = chosen_data | ({WIDTH{offer_next[entry]}} & entry_data[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      offer_entry   <= '0;
      offered_entry <= '0;
    end else begin
      head_valid    <= kept_any || push;
      offer_entry   <= offer_next;
      offered_entry <= offer_entry;
    end
  end

  sf_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (kept_any || push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    head_slice <= kept_any ? chosen_slice : push_slice;
    head_data  <= kept_any ? chosen_data : push_data;
  end

endmodule
