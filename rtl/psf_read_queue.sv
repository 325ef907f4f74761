// ============================================================================
// psf_read_queue.sv : host read queue with an oldest read per slice
// ============================================================================

module psf_read_queue
  import sf_pkg::*;
#(
  parameter int WIDTH = REQ_USED_BITS,
  parameter int DEPTH = HOST_READ_DEPTH
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           push,
  input  logic [SLICES-1:0]              push_slice,
  input  logic [WIDTH-1:0]               push_data,
  input  logic [SLICES-1:0]              pop,
  output logic [SLICES-1:0]              head_valid,
  output logic [SLICES-1:0][WIDTH-1:0]   head_data,
  output logic                           full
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
  logic [SLICES-1:0][DEPTH-1:0]   offer;
  logic [SLICES-1:0][DEPTH-1:0]   offer_next;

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
  // The pops come from registers in the crossbar and remove the entries
  // offered in the cycle before. A push takes the lowest entry that was
  // free at the start of the cycle.
  assign full = &valid;

  always_comb begin
    removed = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      removed = removed | ({DEPTH{pop[slice]}} & offer[slice]);
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      allocate[entry] = push && !valid[entry];
      for (int lower = 0; lower < entry; lower++) begin
        allocate[entry] = allocate[entry] && valid[lower];
      end
    end
    valid_next = (valid & ~removed) | allocate;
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

  // ---------------------------------------------------------------- oldest read of each slice
  // The choice is made for the next cycle and registered, so the slice
  // muxes below wait only for the offer registers. A pushed read is the
  // youngest, so it is offered only to a slice with no other read left.
  // That keeps the frame's slice selection to one gate before the register.
  logic [SLICES-1:0][DEPTH-1:0] kept_oldest;
  logic [SLICES-1:0]            kept_any;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [DEPTH-1:0] kept;
      for (int entry = 0; entry < DEPTH; entry++) begin
        kept[entry] = valid[entry] && !removed[entry] && entry_slice[entry][slice];
      end
      kept_oldest[slice] = oldest_of(kept, older);
      kept_any[slice]    = |kept;
      offer_next[slice]  = kept_any[slice] ? kept_oldest[slice] : (allocate & {DEPTH{push_slice[slice]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer      <= '0;
      head_valid <= '0;
    end else begin
      offer <= offer_next;
      for (int slice = 0; slice < SLICES; slice++) begin
        head_valid[slice] <= kept_any[slice] || (push && push_slice[slice]);
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      head_data[slice] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_data[slice] = head_data[slice] | ({WIDTH{offer[slice][entry]}} & entry_data[entry]);
      end
    end
  end

endmodule
