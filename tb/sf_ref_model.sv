// ============================================================================
// sf_ref_model.sv : transaction-level reference model of the directory
// ============================================================================

package sf_ref_model_pkg;

  import sf_pkg::*;

  // ---------------------------------------------------------------- types
  typedef struct packed {
    logic        valid;
    logic        exclusive;
    logic        poisoned;
    logic [1:0]  fault;
    logic [37:0] tag;
    logic [15:0] sharers;
  } entry_t;

  typedef struct {
    int          host;
    logic [3:0]  opcode;
    logic [15:0] tag;
    logic [45:0] line;
    longint      sent;
    longint      order;
    bit          looked;
    longint      lookup;
    logic [47:0] result;
    int          older;
  } request_t;

  typedef struct packed {
    logic [3:0]  host;
    logic [45:0] line;
    logic        opcode;
    logic [2:0]  slice;
    logic        kind;
  } snoop_key_t;

  typedef struct {
    snoop_key_t key;
    int         group;
    int         choice;
    longint     deadline;
    bit         matched;
    longint     lookup;
  } expected_t;

  typedef struct {
    snoop_key_t  key;
    logic [16:0] bitag;
    longint      seen;
    longint      answered;
    bit          matched;
    bit          stale;
    longint      lookup;
  } received_t;

  class split_c;
    int          slice;
    logic [39:0] frame;
    int          writer;
    logic [19:0] tag;
    longint      sent;
    logic [63:0] walked;
    bit          committed;
    longint      commit_time;
    bit          uncorr_seen;
    bit          uncorr_walk;
    longint      first_walk;
    bit          have_slot;
    logic [12:0] slot_generation;
  endclass

  // meta of a notice, the first transfer of a result that waits for BIRsp
  localparam logic [1:0] META_NOTICE = 2'd3;

  // the result after a notice repeats only its opcode, host, tag and meta
  localparam logic [47:0] FOLLOW_FIELDS = 48'h0000_03FF_FFFF;

  function automatic bit is_read(logic [3:0] opcode);
    return opcode == OP_RD_SHARED || opcode == OP_RD_OWN;
  endfunction

  function automatic int slice_of(logic [45:0] line);
    return int'(line[45:6] % 40'd6);
  endfunction

  function automatic int popcount16(logic [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

  function automatic string result_text(logic [47:0] r);
    return $sformatf("op=%0d host=%0d tag=%h meta=%0d snooped=%0d uncorr=%0d set=%0d way=%0d count=%0d parked=%0d hit=%0d evicted=%0d",
                     r[3:0], r[7:4], r[23:8], r[25:24], r[26], r[27], r[35:28], r[39:36],
                     r[44:40], r[45], r[46], r[47]);
  endfunction

  function automatic string key_text(snoop_key_t k);
    return $sformatf("host %0d line %h %s slice %0d %s", k.host, k.line,
                     k.opcode ? "BISnpData" : "BISnpInv", k.slice, k.kind ? "split" : "BI entry");
  endfunction

  // ========================================================================
  // model
  // ========================================================================
  class sf_ref_model;

    entry_t      dir [SLICES][SETS][WAYS];
    int          pointer [SLICES][SETS];
    int          armed [SLICES];
    split_c      splits [$];
    request_t    outstanding [int];
    expected_t   expected [$];
    received_t   received [$];
    int          group_choices [int];
    longint      commit_time_of [logic [39:0]];
    logic [15:0] entry_hosts [logic [62:0]];
    int          writer_after [logic [62:0]];
    int          group_count;
    longint      order_count;
    longint      lookup_count;
    longint      now;
    int          errors;

    // expected counter values
    int          corrected;
    int          uncorrectable;
    int          stale;
    int          overruns;
    int          commits;

    // walk lookups for the storm figure
    longint      walk_lines;

    // split slot generations, from the first BISnp of each allocation
    split_c      slot_owner [SLICES][SPLIT_SLOTS];
    logic [8:0]  slot_generation [SLICES][SPLIT_SLOTS];
    int          slot_commits [SLICES][SPLIT_SLOTS];
    int          slice_commits [SLICES];

    // one set under evaluation
    entry_t      work [WAYS];
    int          work_pointer;
    snoop_key_t  work_snoops [$];
    int          work_corrected;
    int          work_uncorrectable;
    bit          work_walk_uncorr;
    int          work_written;
    logic [5:0]  work_set_index;

    // candidates of one lookup
    logic [47:0] cand_result [16];
    entry_t      cand_work [16][WAYS];
    int          cand_pointer [16];
    entry_t      cand_final [16][WAYS];
    int          cand_final_pointer [16];
    snoop_key_t  cand_snoops [16][$];
    snoop_key_t  cand_all_snoops [16][$];
    int          cand_corrected [16];
    int          cand_uncorrectable [16];
    bit          cand_walk_uncorr [16];
    int          cand_written [16];

    function new();
      errors = 0;
      now = 0;
      group_count = 0;
      order_count = 0;
      lookup_count = 0;
      walk_lines = 0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("BENCH FAIL: cycle %0d: %s", now, message);
    endfunction

    // ---------------------------------------------------------------- core reset
    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        armed[s] = 0;
        slice_commits[s] = 0;
        for (int slot = 0; slot < SPLIT_SLOTS; slot++) slot_owner[s][slot] = null;
        for (int set = 0; set < SETS; set++) begin
          pointer[s][set] = set % WAYS;
          for (int w = 0; w < WAYS; w++) dir[s][set][w] = '0;
        end
      end
      splits.delete();
      commit_time_of.delete();
      entry_hosts.delete();
      writer_after.delete();
      outstanding.delete();
      expected.delete();
      group_choices.delete();
      foreach (received[i]) begin
        received[i].stale = 1;
        received[i].matched = 1;
      end
      corrected = 0;
      uncorrectable = 0;
      stale = 0;
      overruns = 0;
      commits = 0;
    endfunction

    // ---------------------------------------------------------------- requests
    function void add_request(int host, logic [3:0] opcode, logic [15:0] tag, logic [45:0] line);
      int key = host * 65536 + int'(tag);
      request_t r;
      if (outstanding.exists(key)) fail($sformatf("host %0d reused tag %h", host, tag));
      r.host = host;
      r.opcode = opcode;
      r.tag = tag;
      r.line = line;
      r.sent = now;
      r.order = order_count++;
      r.looked = 0;
      r.lookup = 0;
      r.older = 0;
      r.result = '0;
      outstanding[key] = r;
    endfunction

    function void drop_request(int host, logic [15:0] tag);
      int key = host * 65536 + int'(tag);
      if (outstanding.exists(key)) outstanding.delete(key);
      overruns++;
    endfunction

    function int outstanding_in_slice(int s, longint cutoff);
      int count = 0;
      foreach (outstanding[k])
        if (slice_of(outstanding[k].line) == s && outstanding[k].sent <= cutoff && !outstanding[k].looked) count++;
      return count;
    endfunction

    // ---------------------------------------------------------------- set evaluation
    function void load(int s, int set);
      for (int w = 0; w < WAYS; w++) work[w] = dir[s][set][w];
      work_pointer = pointer[s][set];
      work_snoops.delete();
      work_corrected = 0;
      work_uncorrectable = 0;
      work_walk_uncorr = 0;
    endfunction

    function void add_work_snoops(logic [15:0] hosts, logic [45:0] line, logic opcode, int s, logic kind);
      snoop_key_t k;
      for (int h = 0; h < HOSTS; h++) begin
        if (hosts[h]) begin
          k.host = 4'(h);
          k.line = line;
          k.opcode = opcode;
          k.slice = 3'(s);
          k.kind = kind;
          work_snoops.push_back(k);
        end
      end
    endfunction

    // ---------------------------------------------------------------- errors and poisoned entries
    // an entry with a double-bit error stays as a poisoned entry of the whole set
    function void check_errors();
      for (int w = 0; w < WAYS; w++) begin
        if (work[w].fault == 2'd1) begin
          work_corrected++;
          work[w].fault = 0;
        end else if (work[w].fault == 2'd2) begin
          work_uncorrectable++;
          work[w] = '0;
          work[w].valid = 1;
          work[w].poisoned = 1;
          work[w].sharers = 16'hFFFF;
        end
      end
    endfunction

    function bit set_poisoned();
      for (int w = 0; w < WAYS; w++) if (work[w].valid && work[w].poisoned) return 1;
      return 0;
    endfunction

    function int find_way(logic [37:0] tag);
      for (int w = 0; w < WAYS; w++) if (work[w].valid && !work[w].poisoned && work[w].tag == tag) return w;
      return -1;
    endfunction

    function void walk_step(split_c sp, int index);
      logic [45:0] line = {sp.frame, 6'(index)};
      logic [15:0] writer_bit = 16'h1 << sp.writer;
      logic [15:0] others;
      int          w;
      check_errors();
      w = find_way(dir_tag_of(line));
      others = set_poisoned() ? ~writer_bit : 16'h0;
      if (set_poisoned()) work_walk_uncorr = 1;
      if (w >= 0) begin
        others |= work[w].sharers & ~writer_bit;
        if ((work[w].sharers & ~writer_bit) != 0) begin
          work[w].sharers = work[w].sharers & writer_bit;
          work[w].exclusive = 0;
          if (work[w].sharers == 0) work[w] = '0;
        end
      end
      add_work_snoops(others, line, BISNP_INV, sp.slice, KIND_SPLIT);
    endfunction

    function int allocate(logic [7:0] set, logic [37:0] tag, int host, bit exclusive,
                          int s, output bit evicted);
      int way = -1;
      int start = int'(set) % WAYS;
      evicted = 0;
      for (int i = 0; i < WAYS; i++) begin
        int w = (start + i) % WAYS;
        if (way < 0 && !work[w].valid) way = w;
      end
      if (way < 0) begin
        way = work_pointer;
        add_work_snoops(work[way].sharers, line_of(work[way].tag, set), BISNP_INV, s, KIND_BI_ENTRY);
        work_pointer = (work_pointer + 1) % WAYS;
        evicted = 1;
      end
      work[way] = '0;
      work[way].valid = 1;
      work[way].exclusive = exclusive;
      work[way].tag = tag;
      work[way].sharers = 16'h1 << host;
      return way;
    endfunction

    function logic [47:0] lookup(request_t r, bit parked, int s);
      logic [7:0]  set = set_of(r.line);
      logic [37:0] tag = dir_tag_of(r.line);
      logic [15:0] host_bit = 16'h1 << r.host;
      int          hit_way = -1;
      int          way = 0;
      int          count = 0;
      bit          hit;
      bit          snooped = 0;
      bit          evicted = 0;
      bit          uncorr;
      logic [1:0]  meta = META_I;
      entry_t      previous;
      logic [47:0] result;

      // a read of a poisoned set snoops every other host and allocates no entry
      check_errors();
      uncorr = set_poisoned();
      hit_way = find_way(tag);
      hit = hit_way >= 0;
      if (hit) previous = work[hit_way];
      else previous = '0;
      if (uncorr && is_read(r.opcode)) begin
        add_work_snoops(~host_bit, r.line, (r.opcode == OP_RD_SHARED) ? BISNP_DATA : BISNP_INV, s, KIND_BI_ENTRY);
        snooped = 1;
      end

      case (r.opcode)
        OP_RD_SHARED: begin
          meta = META_S;
          if (hit) begin
            way = hit_way;
            if (!uncorr && work[way].exclusive && work[way].sharers != host_bit) begin
              add_work_snoops(work[way].sharers & ~host_bit, r.line, BISNP_DATA, s, KIND_BI_ENTRY);
              snooped = 1;
            end
            work[way].sharers |= host_bit;
            work[way].exclusive = 0;
            count = popcount16(work[way].sharers);
          end else if (!uncorr) begin
            way = allocate(set, tag, r.host, 0, s, evicted);
            count = 1;
          end
        end
        OP_RD_OWN: begin
          meta = META_A;
          if (hit) begin
            logic [15:0] others;
            way = hit_way;
            others = work[way].sharers & ~host_bit;
            if (!uncorr && others != 0) begin
              add_work_snoops(others, r.line, BISNP_INV, s, KIND_BI_ENTRY);
              snooped = 1;
            end
            work[way].sharers = host_bit;
            work[way].exclusive = 1;
            count = 1;
          end else if (!uncorr) begin
            way = allocate(set, tag, r.host, 1, s, evicted);
            count = 1;
          end
        end
        OP_WR_BACK, OP_CLEAN_EVICT: begin
          if (hit) begin
            way = hit_way;
            // a release from a host that is no longer a sharer leaves the owner exclusive
            if ((work[way].sharers & host_bit) != 0) begin
              work[way].sharers &= ~host_bit;
              work[way].exclusive = 0;
            end
            count = popcount16(work[way].sharers);
            if (work[way].sharers == 0) work[way] = '0;
          end
        end
        default: begin
          if (hit) begin
            way = hit_way;
            count = popcount16(work[way].sharers);
          end
        end
      endcase

      if (evicted || !hit && is_read(r.opcode) && !uncorr || hit && work[way] != previous) work_written = way;
      else work_written = -1;

      result = '0;
      result[3:0]   = r.opcode;
      result[7:4]   = 4'(r.host);
      result[23:8]  = r.tag;
      result[25:24] = meta;
      result[26]    = snooped;
      result[27]    = uncorr;
      result[35:28] = set;
      result[39:36] = 4'(way);
      result[44:40] = 5'(count);
      result[45]    = parked;
      result[46]    = hit;
      result[47]    = evicted;
      return result;
    endfunction

    // ---------------------------------------------------------------- expectations
    function bit try_match_received(int index);
      foreach (received[j]) begin
        if (!received[j].matched && !received[j].stale && received[j].key == expected[index].key) begin
          received[j].matched = 1;
          received[j].lookup = expected[index].lookup;
          expected[index].matched = 1;
          check_deadline(index, j);
          return 1;
        end
      end
      return 0;
    endfunction

    function void check_deadline(int index, int j);
      if (expected[index].deadline != 0 &&
          (received[j].seen >= expected[index].deadline ||
           received[j].answered == 0 || received[j].answered >= expected[index].deadline))
        fail($sformatf("walk BISnp %s was not answered before its commit at cycle %0d",
                       key_text(received[j].key), expected[index].deadline));
    endfunction

    function void expect_snoops(snoop_key_t list [$], longint deadline);
      expected_t e;
      foreach (list[i]) begin
        e.key = list[i];
        e.group = -1;
        e.choice = 0;
        e.deadline = (list[i].kind == KIND_SPLIT) ? deadline : 0;
        e.matched = 0;
        e.lookup = lookup_count;
        expected.push_back(e);
        void'(try_match_received(expected.size() - 1));
      end
    endfunction

    function void expect_group(int choices [$]);
      expected_t e;
      int group = group_count++;
      group_choices[group] = choices.size();
      foreach (choices[c]) begin
        foreach (cand_all_snoops[choices[c]][i]) begin
          e.key = cand_all_snoops[choices[c]][i];
          e.group = group;
          e.choice = c;
          e.deadline = 0;
          e.matched = 0;
          e.lookup = lookup_count;
          expected.push_back(e);
        end
      end
    endfunction

    function bit same_snoops(int a, int b);
      snoop_key_t left [$];
      snoop_key_t right [$];
      left = cand_all_snoops[a];
      right = cand_all_snoops[b];
      if (left.size() != right.size()) return 0;
      left.sort();
      right.sort();
      foreach (left[i]) if (left[i] != right[i]) return 0;
      return 1;
    endfunction

    function bit walk_snoops_seen(int m, split_c sp);
      logic [45:0] line = {sp.frame, work_set_index};
      snoop_key_t  predicted [$];
      snoop_key_t  seen [$];
      foreach (cand_all_snoops[m][i])
        if (cand_all_snoops[m][i].kind == KIND_SPLIT && cand_all_snoops[m][i].line == line) predicted.push_back(cand_all_snoops[m][i]);
      foreach (received[j]) begin
        if (!received[j].matched && !received[j].stale && received[j].key.kind == KIND_SPLIT &&
            received[j].key.line == line && received[j].seen < sp.commit_time)
          seen.push_back(received[j].key);
      end
      if (predicted.size() != seen.size()) return 0;
      predicted.sort();
      seen.sort();
      foreach (seen[i]) if (seen[i] != predicted[i]) return 0;
      return 1;
    endfunction

    function bit same_final(int a, int b);
      if (cand_final_pointer[a] != cand_final_pointer[b]) return 0;
      for (int w = 0; w < WAYS; w++) if (cand_final[a][w] != cand_final[b][w]) return 0;
      return 1;
    endfunction

    // ---------------------------------------------------------------- splits
    function split_c find_split(logic [39:0] frame);
      foreach (splits[i]) if (splits[i].frame == frame) return splits[i];
      return null;
    endfunction

    function void finalize(split_c sp);
      int s = sp.slice;
      for (int index = 0; index < 64; index++) begin
        if (!sp.walked[index]) begin
          int set = int'({sp.frame[2:1], 6'(index)});
          load(s, set);
          walk_step(sp, index);
          if (work_walk_uncorr) sp.uncorr_walk = 1;
          corrected += work_corrected;
          uncorrectable += work_uncorrectable;
          for (int w = 0; w < WAYS; w++) dir[s][set][w] = work[w];
          expect_snoops(work_snoops, sp.commit_time);
          sp.walked[index] = 1;
        end
      end
      if (sp.uncorr_seen != sp.uncorr_walk)
        fail($sformatf("commit of frame %h has uncorr %0d, expected %0d", sp.frame, sp.uncorr_seen, sp.uncorr_walk));
      foreach (splits[i]) begin
        if (splits[i] == sp) begin
          splits.delete(i);
          break;
        end
      end
    endfunction

    function void on_split(logic [63:0] data);
      split_c sp = new();
      sp.frame = data[39:0];
      sp.writer = int'(data[43:40]);
      sp.tag = data[63:44];
      sp.slice = int'(sp.frame % 40'd6);
      sp.sent = now;
      sp.walked = '0;
      sp.committed = 0;
      sp.commit_time = 0;
      sp.uncorr_seen = 0;
      sp.uncorr_walk = 0;
      sp.first_walk = 0;
      sp.have_slot = 0;
      sp.slot_generation = '0;
      // the walk of an earlier split of the frame ended before its commit
      foreach (splits[i]) begin
        if (splits[i].frame == sp.frame && !splits[i].committed) fail($sformatf("second split of pending frame %h sent", sp.frame));
      end
      for (int i = splits.size() - 1; i >= 0; i--)
        if (splits[i].frame == sp.frame && splits[i].committed) finalize(splits[i]);
      splits.push_back(sp);
    endfunction

    function void on_commit(logic [63:0] data);
      logic [39:0] frame = data[39:0];
      split_c sp = null;
      foreach (splits[i]) if (splits[i].frame == frame && !splits[i].committed) sp = splits[i];
      if (sp == null) begin
        fail($sformatf("commit of frame %h with no split pending", frame));
        return;
      end
      if (data[59:40] != sp.tag) fail($sformatf("commit of frame %h has split tag %h, expected %h", frame, data[59:40], sp.tag));
      if (int'(data[62:60]) != sp.slice) fail($sformatf("commit of frame %h has slice %0d, expected %0d", frame, data[62:60], sp.slice));
      sp.committed = 1;
      sp.commit_time = now;
      sp.uncorr_seen = data[63];
      commit_time_of[frame] = now;
      commits++;
      slice_commits[sp.slice]++;
      walk_lines += 64;

      // Every BIRsp of a line of the frame comes before the commit. A BISnpInv of a BI entry
      // that snoops only the writer may be answered later, as an eviction behind the walk is.
      foreach (received[j]) begin
        if (!received[j].stale && received[j].key.line[45:6] == frame && received[j].key.slice == 3'(sp.slice) &&
            (received[j].answered == 0 || received[j].answered >= now)) begin
          logic [62:0] entry = {received[j].bitag, received[j].key.line};
          if (received[j].key.kind == KIND_BI_ENTRY && received[j].key.opcode == BISNP_INV &&
              entry_hosts[entry] == (16'(1) << sp.writer))
            writer_after[entry] = sp.writer;
          else
            fail($sformatf("commit of frame %h before the BIRsp for %s", frame, key_text(received[j].key)));
        end
      end
      foreach (expected[i]) begin
        if (!expected[i].matched && expected[i].key.kind == KIND_SPLIT && expected[i].key.line[45:6] == frame)
          expected[i].deadline = now;
      end
    endfunction

    // ---------------------------------------------------------------- BISnp and BIRsp
    function void on_bisnp(int host, logic [63:0] data);
      received_t rx;
      rx.key.host = 4'(host);
      rx.key.opcode = data[0];
      rx.key.line = data[46:1];
      rx.key.slice = data[49:47];
      rx.key.kind = data[50];
      rx.bitag = data[63:47];
      rx.seen = now;
      rx.answered = 0;
      rx.matched = 0;
      rx.stale = 0;
      rx.lookup = 0;
      if (int'(rx.key.slice) != slice_of(rx.key.line))
        fail($sformatf("BISnp to host %0d for line %h carries slice %0d", host, rx.key.line, rx.key.slice));
      if (rx.key.kind == KIND_SPLIT) begin
        split_c sp = find_split(rx.key.line[45:6]);
        bit     pending = 0;
        if (sp != null) pending = !sp.committed;
        if (!pending) fail($sformatf("split BISnp %s with no split pending", key_text(rx.key)));
        else begin
          if (rx.key.opcode != BISNP_INV) fail($sformatf("split BISnp %s is not BISnpInv", key_text(rx.key)));
          if (sp.first_walk == 0) sp.first_walk = now;
          if (!sp.have_slot) check_generation(sp, int'(rx.bitag[7:4]), rx.bitag[16:8]);
          if (sp.have_slot && sp.slot_generation != rx.bitag[16:4])
            fail($sformatf("split BISnp %s carries slot %h, earlier ones %h", key_text(rx.key), rx.bitag[16:4], sp.slot_generation));
          sp.have_slot = 1;
          sp.slot_generation = rx.bitag[16:4];
        end
      end
      if (rx.key.kind == KIND_BI_ENTRY) begin
        logic [62:0] entry = {rx.bitag, rx.key.line};
        entry_hosts[entry] = (entry_hosts.exists(entry) ? entry_hosts[entry] : 16'(0)) | (16'(1) << host);
        if (writer_after.exists(entry) && writer_after[entry] != host)
          fail($sformatf("%s belongs to a BI entry that its frame's commit took as snooping only host %0d",
                         key_text(rx.key), writer_after[entry]));
      end
      received.push_back(rx);
      foreach (expected[i]) begin
        if (!expected[i].matched && expected[i].group < 0 && expected[i].key == rx.key) begin
          expected[i].matched = 1;
          received[received.size() - 1].matched = 1;
          received[received.size() - 1].lookup = expected[i].lookup;
          check_deadline(i, received.size() - 1);
          break;
        end
      end
    endfunction

    // A slot advances its generation by one at each allocation and starts at 0 after the core
    // reset. Allocations that send no BISnp are unseen, but every one of them follows a commit
    // of the slice, so the step since the slot was last seen is at most the commits since then.
    function void check_generation(split_c sp, int slot, logic [8:0] generation);
      int s = sp.slice;
      int step;
      int limit;
      if (slot_owner[s][slot] == null) begin
        step = int'(generation);
        limit = slice_commits[s] + 1;
      end else begin
        step = int'(9'(generation - slot_generation[s][slot]));
        limit = slice_commits[s] - slot_commits[s][slot];
      end
      if (step < 1 || step > limit)
        fail($sformatf("split of frame %h in slot %0d of slice %0d has generation %0d, %0d on from the slot's last, at most %0d allowed",
                       sp.frame, slot, s, generation, step, limit));
      slot_owner[s][slot] = sp;
      slot_generation[s][slot] = generation;
      slot_commits[s][slot] = slice_commits[s];
    endfunction

    function void on_birsp(int host, logic [31:0] data);
      foreach (received[j]) begin
        if (!received[j].stale && received[j].answered == 0 && received[j].key.host == 4'(host) &&
            received[j].bitag == data[16:0] && received[j].key.line[14:0] == data[31:17]) begin
          received[j].answered = now;
          return;
        end
      end
      stale++;
    endfunction

    // ---------------------------------------------------------------- lookup results
    // Every lookup transfers on mc_ in lookup order, as its result or as a notice (meta 3) that
    // its result follows. A result leaves after every result of its host and line looked up
    // before it. A read result leaves only once every BI-entry snoop of its line made at or
    // before its lookup has been answered, because a snooped owner writes back before it answers.
    function void on_result(int s, logic [47:0] data);
      int       key = int'(data[7:4]) * 65536 + int'(data[23:8]);
      request_t r;
      if (!outstanding.exists(key)) begin
        fail($sformatf("slice %0d result for no request: %s", s, result_text(data)));
        return;
      end
      r = outstanding[key];
      if (data[25:24] == META_NOTICE) begin
        logic [47:0] looked_up = data;
        if (r.looked) fail($sformatf("slice %0d second notice: %s", s, result_text(data)));
        else if (!is_read(r.opcode) && r.opcode != OP_BICONFLICT) fail($sformatf("slice %0d notice for a release: %s", s, result_text(data)));
        else begin
          looked_up[25:24] = (r.opcode == OP_RD_SHARED) ? META_S : (r.opcode == OP_RD_OWN) ? META_A : META_I;
          on_lookup(s, looked_up);
        end
        return;
      end
      if (!r.looked) begin
        on_lookup(s, data);
        if (!outstanding.exists(key)) return;
        r = outstanding[key];
      end else if (data != (r.result & FOLLOW_FIELDS)) begin
        fail($sformatf("slice %0d result differs from its notice\n      seen     %s\n      notice   %s",
                       s, result_text(data), result_text(r.result)));
      end
      // A BIConflict acknowledgment may pass a held read of its host and line once for each
      // BI-entry snoop of that host and line that was unanswered at the read's lookup.
      foreach (outstanding[k]) begin
        if (outstanding[k].host == r.host && outstanding[k].line == r.line && outstanding[k].looked &&
            outstanding[k].lookup < r.lookup) begin
          if (r.opcode == OP_BICONFLICT && is_read(outstanding[k].opcode) && outstanding[k].older > 0)
            outstanding[k].older--;
          else
            fail($sformatf("result of host %0d tag %h (op %0d) overtook tag %h (op %0d) of the same line, looked up before it",
                           r.host, r.tag, r.opcode, outstanding[k].tag, outstanding[k].opcode));
        end
      end
      // An entry that also snooped the reading host is not waited for, since that host holds no
      // modified copy while its read is outstanding.
      if (is_read(r.opcode)) begin
        bit own_host [longint];
        foreach (expected[i])
          if (expected[i].key.kind == KIND_BI_ENTRY && expected[i].key.line == r.line && expected[i].key.host == 4'(r.host))
            own_host[expected[i].lookup] = 1;
        foreach (received[j])
          if (received[j].matched && received[j].key.kind == KIND_BI_ENTRY && received[j].key.line == r.line &&
              received[j].key.host == 4'(r.host))
            own_host[received[j].lookup] = 1;
        foreach (expected[i]) begin
          if (!expected[i].matched && expected[i].group < 0 && expected[i].key.kind == KIND_BI_ENTRY &&
              expected[i].key.line == r.line && expected[i].lookup <= r.lookup && !own_host.exists(expected[i].lookup))
            fail($sformatf("read of host %0d tag %h line %h left before the BISnp %s was sent",
                           r.host, r.tag, r.line, key_text(expected[i].key)));
        end
        foreach (received[j]) begin
          if (!received[j].stale && received[j].matched && received[j].key.kind == KIND_BI_ENTRY &&
              received[j].key.line == r.line && received[j].lookup <= r.lookup && !own_host.exists(received[j].lookup) &&
              (received[j].answered == 0 || received[j].answered >= now))
            fail($sformatf("read of host %0d tag %h line %h left before the BIRsp for %s",
                           r.host, r.tag, r.line, key_text(received[j].key)));
        end
      end
      outstanding.delete(key);
    endfunction

    function void on_lookup(int s, logic [47:0] data);
      int          key = int'(data[7:4]) * 65536 + int'(data[23:8]);
      request_t    r;
      bit          parked = data[45];
      split_c      own_split;
      bit          own_pending;
      split_c      pending [$];
      int          forced_after = 0;
      int          set;
      int          count;
      int          fits [$];
      int          allowed [$];
      int          chosen;
      entry_t      base [WAYS];
      int          base_pointer;

      if (!outstanding.exists(key)) begin
        fail($sformatf("slice %0d lookup for no request: %s", s, result_text(data)));
        return;
      end
      r = outstanding[key];
      if (r.looked) fail($sformatf("slice %0d looked up host %0d tag %h twice", s, r.host, r.tag));
      if (slice_of(r.line) != s) fail($sformatf("lookup of line %h in slice %0d", r.line, s));

      foreach (outstanding[k]) begin
        if (outstanding[k].host == r.host && outstanding[k].line == r.line && !outstanding[k].looked &&
            is_read(outstanding[k].opcode) == is_read(r.opcode) && outstanding[k].order < r.order)
          fail($sformatf("lookup of host %0d tag %h overtook tag %h of the same line and class",
                         r.host, r.tag, outstanding[k].tag));
      end
      lookup_count++;
      outstanding[key].looked = 1;
      outstanding[key].lookup = lookup_count;
      outstanding[key].result = data;
      outstanding[key].older = 0;
      if (is_read(r.opcode)) begin
        foreach (expected[i])
          if (!expected[i].matched && expected[i].key.kind == KIND_BI_ENTRY && expected[i].key.host == 4'(r.host) &&
              expected[i].key.line == r.line && expected[i].lookup < lookup_count)
            outstanding[key].older++;
        foreach (received[j])
          if (!received[j].stale && received[j].matched && received[j].answered == 0 && received[j].key.kind == KIND_BI_ENTRY &&
              received[j].key.host == 4'(r.host) && received[j].key.line == r.line && received[j].lookup < lookup_count)
            outstanding[key].older++;
      end

      // parking
      own_split = find_split(r.line[45:6]);
      own_pending = 0;
      if (own_split != null) own_pending = !own_split.committed;
      // A parked read leaves after a commit of its frame. It may have been sent after that commit,
      // since reads that reach the slice while the parked ones replay are queued behind them.
      if (parked) begin
        if (!is_read(r.opcode)) fail($sformatf("release parked: %s", result_text(data)));
        if (!commit_time_of.exists(r.line[45:6]))
          fail($sformatf("parked read of frame %h sent at cycle %0d left before any commit of the frame: %s",
                         r.line[45:6], r.sent, result_text(data)));
        if (own_split != null && !own_pending) begin
          finalize(own_split);
          own_split = find_split(r.line[45:6]);
          own_pending = own_split != null;
        end
      end

      // a read sent once the walk has begun waits for that split's commit
      if (is_read(r.opcode) && own_pending) begin
        if (own_split.first_walk != 0 && own_split.first_walk < r.sent)
          fail($sformatf("read of frame %h sent at cycle %0d, after its walk began at %0d, left before the commit: %s",
                         r.line[45:6], r.sent, own_split.first_walk, result_text(data)));
      end

      // splits that committed before this request was sent are complete
      for (int i = splits.size() - 1; i >= 0; i--)
        if (splits[i].slice == s && splits[i].committed && r.sent > splits[i].commit_time) finalize(splits[i]);

      set = int'(set_of(r.line));
      work_set_index = 6'(set % 64);
      foreach (splits[i]) begin
        if (splits[i].slice == s && splits[i].frame[2:1] == 2'(set >> 6) && !splits[i].walked[set % 64]) begin
          if (pending.size() < 4) begin
            if (is_read(r.opcode) && !parked && own_pending && splits[i] == own_split)
              forced_after |= 1 << pending.size();
            pending.push_back(splits[i]);
          end
        end
      end

      for (int w = 0; w < WAYS; w++) base[w] = dir[s][set][w];
      base_pointer = pointer[s][set];
      count = 1 << pending.size();
      for (int m = 0; m < count; m++) begin
        if ((m & forced_after) != 0) continue;
        for (int w = 0; w < WAYS; w++) work[w] = base[w];
        work_pointer = base_pointer;
        work_snoops.delete();
        work_corrected = 0;
        work_uncorrectable = 0;
        work_walk_uncorr = 0;
        foreach (pending[p]) if (m[p]) walk_step(pending[p], set % 64);
        cand_result[m] = lookup(r, parked, s);
        cand_written[m] = work_written;
        for (int w = 0; w < WAYS; w++) cand_work[m][w] = work[w];
        cand_pointer[m] = work_pointer;
        cand_snoops[m] = work_snoops;
        cand_corrected[m] = work_corrected;
        cand_uncorrectable[m] = work_uncorrectable;
        cand_walk_uncorr[m] = work_walk_uncorr;
        // A walk that must come after this read stays to come. Other lookups of the set may
        // still pass it, and the entry that the read makes is in the set until the walk arrives.
        foreach (pending[p]) if (!m[p] && !forced_after[p]) walk_step(pending[p], set % 64);
        for (int w = 0; w < WAYS; w++) cand_final[m][w] = work[w];
        cand_final_pointer[m] = work_pointer;
        cand_all_snoops[m] = work_snoops;
        allowed.push_back(m);
        if (cand_result[m] == data) fits.push_back(m);
      end

      if (fits.size() == 0) begin
        string entries = "";
        for (int w = 0; w < WAYS; w++)
          if (base[w].valid) entries = {entries, $sformatf(" %0d:%h/%b%b/%h", w, line_of(base[w].tag, 8'(set)),
                                                           base[w].exclusive, base[w].poisoned, base[w].sharers)};
        fail($sformatf("slice %0d line %h result differs\n      seen     %s\n      expected %s\n      set held%s",
                       s, r.line, result_text(data), result_text(cand_result[allowed[0]]), entries));
        chosen = allowed[0];
      end else begin
        chosen = fits[0];
      end

      if (fits.size() > 1) begin
        bit all_final = 1;
        bit all_snoops = 1;
        foreach (fits[i]) begin
          if (!same_final(fits[0], fits[i])) all_final = 0;
          if (!same_snoops(fits[0], fits[i])) all_snoops = 0;
        end
        if (!all_final) begin
          // Where the result does not decide the order, a committed split's BISnps do, because
          // every one of them has arrived by then. Other walks are taken as still to come,
          // unless every fitting order has that walk first.
          int decided [$];
          int first = fits[0];
          foreach (fits[i]) first &= fits[i];
          foreach (fits[i]) begin
            bit agrees = 1;
            foreach (pending[p]) begin
              if (pending[p].committed && !walk_snoops_seen(fits[i], pending[p])) agrees = 0;
              if (!pending[p].committed && fits[i][p] && !first[p]) agrees = 0;
            end
            if (agrees) decided.push_back(fits[i]);
          end
          if (decided.size() != 0) chosen = decided[0];
        end else if (!all_snoops) begin
          // The walk and this lookup leave the same set either way, and only the BISnps differ.
          // Only the walk of the lookup's own frame is settled here, unless it must come after
          // this read. Walks of other frames touch other lines of the set and may still come
          // after later lookups, so they stay to come.
          // A walk of the victim's frame is the exception. The victim is gone in either order, so
          // both orders stay allowed, and the walk stays to come and later finds no entry.
          // The own walk is kept open in the same way while a read of the line that has not been
          // looked up may still pass it. Such a read comes ahead of the walk if the split has no
          // slot yet, and the walk then removes the reading host. The orders are kept only where
          // they leave the same set, so the open walk later sends none of the BISnps taken here.
          int          own_only [$];
          int          own_mask = 0;
          int          open_mask = 0;
          bit          read_may_pass = 0;
          logic [45:0] victim;
          bit          settled = 1;
          entry_t      part_final [16][WAYS];
          int          part_pointer [16];
          snoop_key_t  part_snoops [16][$];
          if (own_pending)
            foreach (outstanding[k])
              if (outstanding[k].line == r.line && is_read(outstanding[k].opcode) && !outstanding[k].looked &&
                  (own_split.first_walk == 0 || outstanding[k].sent < own_split.first_walk))
                read_may_pass = 1;
          foreach (pending[p]) begin
            if (pending[p].frame == r.line[45:6] && !forced_after[p]) begin
              if (read_may_pass) open_mask |= 1 << p;
              else own_mask |= 1 << p;
            end
          end
          victim = line_of(base[int'(data[39:36])].tag, 8'(set));
          if (data[47])
            foreach (pending[p]) if (pending[p].frame == victim[45:6]) open_mask |= 1 << p;
          foreach (fits[i]) if ((fits[i] & ~(own_mask | open_mask)) == 0) own_only.push_back(fits[i]);
          foreach (own_only[i]) begin
            int c = own_only[i];
            for (int w = 0; w < WAYS; w++) work[w] = cand_work[c][w];
            work_pointer = cand_pointer[c];
            work_snoops = cand_snoops[c];
            foreach (pending[p]) if (own_mask[p] && !c[p]) walk_step(pending[p], set % 64);
            for (int w = 0; w < WAYS; w++) part_final[c][w] = work[w];
            part_pointer[c] = work_pointer;
            part_snoops[c] = work_snoops;
          end
          foreach (own_only[i]) begin
            if (part_pointer[own_only[i]] != part_pointer[own_only[0]]) settled = 0;
            for (int w = 0; w < WAYS; w++) if (part_final[own_only[i]][w] != part_final[own_only[0]][w]) settled = 0;
          end
          if (own_only.size() == 0 || !settled) begin
            own_only = fits;
            own_mask = ((1 << pending.size()) - 1) & ~forced_after;
          end else begin
            foreach (own_only[i]) begin
              int c = own_only[i];
              for (int w = 0; w < WAYS; w++) cand_final[c][w] = part_final[c][w];
              cand_final_pointer[c] = part_pointer[c];
              cand_all_snoops[c] = part_snoops[c];
            end
          end
          chosen = own_only[0];
          for (int w = 0; w < WAYS; w++) dir[s][set][w] = cand_final[chosen][w];
          pointer[s][set] = cand_final_pointer[chosen];
          foreach (pending[p]) begin
            if (own_mask[p]) begin
              pending[p].walked[set % 64] = 1;
              if (cand_walk_uncorr[chosen]) pending[p].uncorr_walk = 1;
            end
          end
          expect_group(own_only);
          apply_counts(s, chosen, data);
          return;
        end
      end

      for (int w = 0; w < WAYS; w++) dir[s][set][w] = cand_work[chosen][w];
      pointer[s][set] = cand_pointer[chosen];
      foreach (pending[p]) begin
        if (chosen[p]) begin
          pending[p].walked[set % 64] = 1;
          if (cand_walk_uncorr[chosen]) pending[p].uncorr_walk = 1;
        end
      end
      expect_snoops(cand_snoops[chosen], 0);
      apply_counts(s, chosen, data);
    endfunction

    // an armed error lands on the first entry that a lookup writes
    function void apply_counts(int s, int chosen, logic [47:0] data);
      corrected += cand_corrected[chosen];
      uncorrectable += cand_uncorrectable[chosen];
      if (armed[s] != 0 && cand_written[chosen] >= 0) begin
        dir[s][int'(data[35:28])][cand_written[chosen]].fault = 2'(armed[s]);
        armed[s] = 0;
      end
    endfunction

    // ---------------------------------------------------------------- each cycle
    function void tick();
      for (int i = splits.size() - 1; i >= 0; i--) begin
        if (splits[i].committed && outstanding_in_slice(splits[i].slice, splits[i].commit_time) == 0)
          finalize(splits[i]);
      end
      if (now % 256 == 0) prune();
    endfunction

    function void prune();
      for (int j = received.size() - 1; j >= 0; j--)
        if (received[j].matched && (received[j].answered != 0 || received[j].stale)) received.delete(j);
      for (int i = expected.size() - 1; i >= 0; i--)
        if (expected[i].matched) expected.delete(i);
    endfunction

    function bit quiet();
      return outstanding.num() == 0 && splits.size() == 0;
    endfunction

    // ---------------------------------------------------------------- end of run
    function void resolve_groups();
      foreach (group_choices[g]) begin
        int order [$];
        bit done = 0;
        for (int c = 0; c < group_choices[g]; c++) order.push_back(c);
        order.rsort() with (group_size(g, item));
        foreach (order[k]) begin
          if (!done && group_fits(g, order[k])) begin
            foreach (expected[i]) begin
              if (expected[i].group == g) begin
                if (expected[i].choice == order[k]) void'(try_match_received(i));
                else expected[i].matched = 1;
              end
            end
            done = 1;
          end
        end
        if (!done) begin
          fail($sformatf("no allowed set of BISnps arrived for an undecided walk order (group %0d)", g));
          foreach (expected[i]) if (expected[i].group == g) expected[i].matched = 1;
        end
      end
      group_choices.delete();
    endfunction

    function int group_size(int g, int c);
      int size = 0;
      foreach (expected[i]) if (expected[i].group == g && expected[i].choice == c) size++;
      return size;
    endfunction

    function bit group_fits(int g, int c);
      bit used [int];
      foreach (expected[i]) begin
        if (expected[i].group == g && expected[i].choice == c) begin
          bit found = 0;
          foreach (received[j]) begin
            if (!found && !used.exists(j) && !received[j].matched && !received[j].stale && received[j].key == expected[i].key) begin
              used[j] = 1;
              found = 1;
            end
          end
          if (!found) return 0;
        end
      end
      return 1;
    endfunction

    function void final_check();
      int shown = 0;
      foreach (splits[i]) if (splits[i].committed) finalize(splits[i]);
      resolve_groups();
      foreach (expected[i]) begin
        if (!expected[i].matched) begin
          if (shown++ < 8) fail($sformatf("expected %s never arrived", key_text(expected[i].key)));
        end
      end
      foreach (received[j]) begin
        if (!received[j].stale && !received[j].matched) begin
          if (shown++ < 16) fail($sformatf("unexpected %s at cycle %0d", key_text(received[j].key), received[j].seen));
        end
      end
      foreach (outstanding[k]) begin
        if (shown++ < 24) fail($sformatf("request of host %0d tag %h line %h got no result",
                                         outstanding[k].host, outstanding[k].tag, outstanding[k].line));
      end
      foreach (splits[i]) fail($sformatf("split of frame %h never committed", splits[i].frame));
    endfunction

  endclass

endpackage
