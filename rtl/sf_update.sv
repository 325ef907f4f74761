// ============================================================================
// sf_update.sv : stage 7 hit, victim, update and snoop decision
// ============================================================================

module sf_update
  import sf_pkg::*;
  import sf_bits_pkg::*;
(
  // ---------------------------------------------------------------- lookup in stage 7
  input  logic                            valid,
  input  logic                            walk,
  input  logic [3:0]                      opcode,
  input  logic [HOSTS-1:0]                host_mask,
  input  logic [HOSTS-1:0]                writer_mask,
  input  logic [DIR_TAG_BITS-1:0]         tag,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] entries,
  input  logic [WAYS-1:0]                 hits,
  input  logic [WAYS-1:0]                 changes,
  input  logic [WAYS-1:0]                 empties,
  input  logic [WAYS-1:0]                 occupied,
  input  logic [WAYS-1:0]                 repairs,
  input  logic [WAYS-1:0]                 single_errors,
  input  logic [WAYS-1:0]                 double_errors,
  input  logic [WAYS-1:0]                 poisoned_ways,
  input  logic [WAY_BITS-1:0]             pointer,
  input  logic [WAYS-1:0]                 start_mask,
  input  logic                            same_set,
  input  logic                            same_line,

  // ---------------------------------------------------------------- writes of the previous lookup
  input  logic [WAYS-1:0]                 previous_update,
  input  logic [ENTRY_BITS-1:0]           previous_entry,
  input  logic [WAYS-1:0]                 previous_repairs,
  input  logic [WAY_BITS-1:0]             previous_pointer,

  // ---------------------------------------------------------------- directory writes
  output logic [WAYS-1:0]                 update_ways,
  output logic [ENTRY_BITS-1:0]           new_entry,
  output logic [WAYS-1:0]                 repair_ways,
  output logic                            pointer_write,
  output logic [WAY_BITS-1:0]             pointer_next,

  // ---------------------------------------------------------------- outcome
  output logic                            hit,
  output logic [WAY_BITS-1:0]             way,
  output logic [1:0]                      meta,
  output logic                            snooped,
  output logic                            poisoned,
  output logic                            evicted,
  output logic [HOSTS-1:0]                sharers,
  output logic                            snoop_valid,
  output logic                            snoop_opcode,
  output logic                            snoop_victim,
  output logic [DIR_TAG_BITS-1:0]         victim_tag,
  output logic [HOSTS-1:0]                snoop_hosts,
  output logic                            corrected,
  output logic                            uncorrectable
);

  localparam int VALID_BIT     = ENT_STATE_LSB + ST_VALID;
  localparam int EXCLUSIVE_BIT = ENT_STATE_LSB + ST_EXCLUSIVE;
  localparam int POISONED_BIT  = ENT_STATE_LSB + ST_POISONED;

  // ---------------------------------------------------------------- request class
  logic             read_shared;
  logic             read_own;
  logic             release_line;

  assign read_shared  = !walk && (opcode == OP_RD_SHARED);
  assign read_own     = !walk && (opcode == OP_RD_OWN);
  assign release_line = !walk && ((opcode == OP_WR_BACK) || (opcode == OP_CLEAN_EVICT));

  // ---------------------------------------------------------------- previous-cycle set bypass
  // The previous lookup wrote its own line into its update way, which hits
  // here only on the same line. Its repairs, the poisoned entries included,
  // hold the data read here already.
  logic [WAYS-1:0] own_line;
  logic [WAYS-1:0] touched;
  logic [WAYS-1:0] written_before;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_repair;

  assign own_line       = {WAYS{previous_entry[VALID_BIT]}};
  assign touched        = same_set ? previous_update : '0;
  assign way_valid      = (occupied & ~touched) | (touched & own_line);
  assign written_before = same_set ? (previous_update | previous_repairs) : '0;
  assign way_hit        = (hits & ~touched) | (touched & own_line & {WAYS{same_line}});
  assign way_repair     = repairs & ~written_before;
  assign hit            = |way_hit;

  // ---------------------------------------------------------------- poisoned set
  // A poisoned entry has lost its line, so every host may hold any line of
  // the set. The previous lookup's update of a way stands over it, as over
  // any entry read here. same_set selects late so that allocation is not
  // held behind the bypass.
  logic             set_poisoned;
  logic [HOSTS-1:0] poison_hosts;

  assign set_poisoned = same_set ? |(poisoned_ways & ~previous_update) : |poisoned_ways;
  assign poison_hosts = !set_poisoned ? '0 : walk ? ~writer_mask : (read_shared || read_own) ? ~host_mask : '0;

  // ---------------------------------------------------------------- change of the hit entry
  // Stage 6 judged every way already, so the write enables do not wait for
  // the selected entry. Only the previous lookup's entry is judged here.
  logic previous_change;
  logic previous_empty;
  logic from_previous;
  logic change;
  logic empty;

  sf_entry_change u_previous (
    .entry       (previous_entry),
    .walk        (walk),
    .opcode      (opcode),
    .host_mask   (host_mask),
    .writer_mask (writer_mask),
    .change      (previous_change),
    .empty       (previous_empty)
  );

  assign from_previous = same_set && (|(way_hit & previous_update));
  assign change        = from_previous ? previous_change : |(way_hit & changes);
  assign empty         = from_previous ? previous_empty : |(way_hit & empties);

  // ---------------------------------------------------------------- hit entry
  logic [ENTRY_BITS-1:0] hit_stored;
  logic [ENTRY_BITS-1:0] base;

  always_comb begin
    hit_stored = '0;
    for (int index = 0; index < WAYS; index++) begin
      if (way_hit[index]) begin
        hit_stored = hit_stored | entries[index];
      end
    end
  end

  assign base = from_previous ? previous_entry : hit_stored;

  // ---------------------------------------------------------------- victim
  logic [WAY_BITS-1:0]   pointer_now;
  logic [WAYS-1:0]       victim_onehot;
  logic [ENTRY_BITS-1:0] victim_stored;
  logic [ENTRY_BITS-1:0] victim;

  assign pointer_now   = same_set ? previous_pointer : pointer;
  assign victim_onehot = WAYS'(1) << pointer_now;

  always_comb begin
    victim_stored = '0;
    for (int index = 0; index < WAYS; index++) begin
      if (victim_onehot[index]) begin
        victim_stored = victim_stored | entries[index];
      end
    end
  end

  assign victim     = (same_set && |(victim_onehot & previous_update)) ? previous_entry : victim_stored;
  assign victim_tag = victim[DIR_TAG_BITS-1:0];

  // ---------------------------------------------------------------- first invalid way from set mod WAYS
  logic [WAYS-1:0] invalid;
  logic [WAYS-1:0] invalid_upper;
  logic [WAYS-1:0] first_invalid;
  logic            any_invalid;

  assign invalid       = ~way_valid;
  assign invalid_upper = invalid & start_mask;
  assign any_invalid   = |invalid;
  assign first_invalid = (|invalid_upper) ? WAYS'(first_one(16'(invalid_upper))) : WAYS'(first_one(16'(invalid)));

  // ---------------------------------------------------------------- allocation
  logic            allocate;
  logic [WAYS-1:0] allocate_onehot;

  assign allocate        = (read_shared || read_own) && !hit && !set_poisoned;
  assign allocate_onehot = any_invalid ? first_invalid : victim_onehot;
  assign evicted         = valid && allocate && !any_invalid;

  // ---------------------------------------------------------------- updated entry
  logic [HOSTS-1:0] base_sharers;
  logic             base_exclusive;
  logic [HOSTS-1:0] updated_sharers;
  logic             updated_exclusive;
  logic [HOSTS-1:0] hit_snoop;
  logic             hit_snoop_opcode;

  assign base_sharers   = base[ENT_SHARERS_LSB +: HOSTS];
  assign base_exclusive = base[EXCLUSIVE_BIT];

  always_comb begin
    updated_sharers   = base_sharers;
    updated_exclusive = base_exclusive;
    hit_snoop         = '0;
    hit_snoop_opcode  = BISNP_INV;
    if (walk) begin
      updated_sharers = base_sharers & writer_mask;
      hit_snoop       = base_sharers & ~writer_mask;
    end else if (read_shared) begin
      updated_sharers   = base_sharers | host_mask;
      updated_exclusive = 1'b0;
      hit_snoop         = base_exclusive ? (base_sharers & ~host_mask) : '0;
      hit_snoop_opcode  = BISNP_DATA;
    end else if (read_own) begin
      updated_sharers   = host_mask;
      updated_exclusive = 1'b1;
      hit_snoop         = base_sharers & ~host_mask;
    end else if (release_line) begin
      updated_sharers   = base_sharers & ~host_mask;
      updated_exclusive = 1'b0;
    end
  end

  // an entry left without sharers keeps its tag bits but loses every state bit
  always_comb begin
    if (allocate) begin
      new_entry                           = '0;
      new_entry[DIR_TAG_BITS-1:0]         = tag;
      new_entry[VALID_BIT]                = 1'b1;
      new_entry[EXCLUSIVE_BIT]            = read_own;
      new_entry[ENT_SHARERS_LSB +: HOSTS] = host_mask;
    end else begin
      new_entry                           = base;
      new_entry[VALID_BIT]                = !empty;
      new_entry[EXCLUSIVE_BIT]            = updated_exclusive && !empty;
      new_entry[POISONED_BIT]             = 1'b0;
      new_entry[ENT_SHARERS_LSB +: HOSTS] = updated_sharers;
    end
  end

  // ---------------------------------------------------------------- directory writes
  logic update_write;

  assign update_write = valid && (allocate || (hit && change));
  assign update_ways  = !update_write ? '0 : hit ? way_hit : allocate_onehot;
  assign repair_ways  = valid ? (way_repair & ~update_ways) : '0;

  assign pointer_write = evicted;
  assign pointer_next  = !evicted ? pointer_now : (pointer_now == WAY_BITS'(WAYS - 1)) ? '0 : pointer_now + 1'b1;

  // ---------------------------------------------------------------- outcome
  logic [HOSTS-1:0] lookup_snoop;

  assign lookup_snoop = (hit ? hit_snoop : '0) | poison_hosts;

  assign way          = hit ? index_of(16'(way_hit)) : allocate ? index_of(16'(allocate_onehot)) : '0;
  assign meta         = read_shared ? META_S : read_own ? META_A : META_I;
  assign snooped      = !walk && (|lookup_snoop);
  assign poisoned     = set_poisoned;
  assign sharers      = update_write ? new_entry[ENT_SHARERS_LSB +: HOSTS] : hit ? base_sharers : '0;

  assign snoop_victim = evicted;
  assign snoop_hosts  = evicted ? victim[ENT_SHARERS_LSB +: HOSTS] : lookup_snoop;
  assign snoop_opcode = evicted ? BISNP_INV : hit_snoop_opcode;
  assign snoop_valid  = valid && (|snoop_hosts);

  assign corrected     = valid && (|(way_repair & single_errors));
  assign uncorrectable = valid && (|(way_repair & double_errors));

endmodule
