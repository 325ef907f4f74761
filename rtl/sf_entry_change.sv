// ============================================================================
// sf_entry_change.sv : whether a lookup changes or empties an entry
// ============================================================================

module sf_entry_change
  import sf_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic                  walk,
  input  logic [3:0]            opcode,
  input  logic [HOSTS-1:0]      host_mask,
  input  logic [HOSTS-1:0]      writer_mask,
  output logic                  change,
  output logic                  empty
);

  logic [HOSTS-1:0] sharers;
  logic             exclusive;

  assign sharers   = entry[ENT_SHARERS_LSB +: HOSTS];
  assign exclusive = entry[ENT_STATE_LSB + ST_EXCLUSIVE];

  always_comb begin
    change = 1'b0;
    empty  = 1'b0;
    if (walk) begin
      change = |(sharers & ~writer_mask);
      empty  = !(|(sharers & writer_mask));
    end else if (opcode == OP_RD_SHARED) begin
      change = exclusive || !(|(sharers & host_mask));
    end else if (opcode == OP_RD_OWN) begin
      change = !exclusive || (sharers != host_mask);
    end else if ((opcode == OP_WR_BACK) || (opcode == OP_CLEAN_EVICT)) begin
      change = |(sharers & host_mask);
      empty  = !(|(sharers & ~host_mask));
    end
  end

endmodule
