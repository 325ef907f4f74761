// ============================================================================
// psf_bisnp_buffer.sv : one slice's BISnp entries and their offer
// ============================================================================

module psf_bisnp_buffer
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  input  logic [SBISNP_BITS-1:0]        in_data,
  output logic                          credit,

  input  logic [HOSTS-1:0]              host_room,
  input  logic [HOSTS-1:0]              take,
  output logic [HOSTS-1:0]              offer_for_host,
  output logic [SBISNP_HOSTS_LSB-1:0]   offer_data
);

  localparam int ENTRIES      = BISNP_CREDITS;
  localparam int PAYLOAD_BITS = SBISNP_HOSTS_LSB;
  localparam int OWED_BITS    = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][HOSTS-1:0]        pending;
  logic [ENTRIES-1:0][HOSTS-1:0]        pending_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]      older;
  logic [ENTRIES-1:0][PAYLOAD_BITS-1:0] entry_data;
  logic [ENTRIES-1:0]                   busy;
  logic [ENTRIES-1:0]                   allocate;
  logic                                 retired;
  logic [ENTRIES-1:0]                   entry_clk;
  logic [HOSTS-1:0]                     in_hosts;
  logic                                 in_empty;
  logic [ENTRIES-1:0]                   offer;

  // oldest entry of a set, by the age matrix
  function automatic logic [ENTRIES-1:0] oldest_of(input logic [ENTRIES-1:0] members,
                                                   input logic [ENTRIES-1:0][ENTRIES-1:0] age);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_of[entry] = members[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          oldest_of[entry] = oldest_of[entry] && !(members[other] && age[other][entry]);
        end
      end
    end
  endfunction

  assign in_hosts = in_data[SBISNP_HOSTS_LSB +: HOSTS];
  assign in_empty = in_valid && (in_hosts == '0);

  // ---------------------------------------------------------------- allocation
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      busy[entry] = |pending[entry];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      allocate[entry] = in_valid && !in_empty && !busy[entry];
      for (int lower = 0; lower < entry; lower++) begin
        allocate[entry] = allocate[entry] && busy[lower];
      end
    end
  end

  // ---------------------------------------------------------------- pending hosts
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int host = 0; host < HOSTS; host++) begin
        pending_next[entry][host] = allocate[entry] ? in_hosts[host]
                                                    : pending[entry][host] && !(offer[entry] && take[host]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // ---------------------------------------------------------------- age order
  // older[i][j] is set when entry i was written before entry j
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate[entry]) begin
          for (int other = 0; other < ENTRIES; other++) begin
            older[entry][other] <= 1'b0;
            older[other][entry] <= (other != entry);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- entry data
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    logic [PAYLOAD_BITS-1:0] word;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= in_data[PAYLOAD_BITS-1:0];
    end

    assign entry_data[entry] = word;
  end

  // ---------------------------------------------------------------- next offer
  // An entry is offered to every pending host for which it is the oldest
  // pending entry, with room or without, so that a host's arbiter sees the
  // slice in the cycle its room returns. The entry stays on offer while a
  // host that had room did not take it, which keeps the slice in that
  // host's arbitration until the host rotates to it.
  logic [HOSTS-1:0] offered_with_room;
  logic [HOSTS-1:0] lost;
  logic             keep;

  // keep reduces the late take over the hosts within the cycle, so it
  // drives only the offer register selects and the data gate.
  assign offered_with_room = offer_for_host & host_room;
  assign lost              = offered_with_room & ~take;
  assign keep              = lost != '0;

  // kept entry
  logic [ENTRIES-1:0] ahead_of_offer;
  logic [HOSTS-1:0]   offer_pending;
  logic [HOSTS-1:0]   waiting_ahead;
  logic [HOSTS-1:0]   keep_hosts;

  always_comb begin
    offer_pending = '0;
    waiting_ahead = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ahead_of_offer[entry] = (older[entry] & offer) != '0;
      offer_pending         = offer_pending | ({HOSTS{offer[entry]}} & pending[entry]);
      waiting_ahead         = waiting_ahead | ({HOSTS{ahead_of_offer[entry]}} & pending[entry]);
    end
  end

  assign keep_hosts = offer_pending & ~waiting_ahead;

  // Next entry, chosen as if every offered host with room took the current
  // one, which is exact whenever the entry is not kept. The oldest entry
  // with a pending host that has room goes first, otherwise the oldest
  // entry of all is offered to hosts that have none.
  logic [ENTRIES-1:0][HOSTS-1:0] pending_assumed;
  logic [ENTRIES-1:0][HOSTS-1:0] first_pending;
  logic [ENTRIES-1:0]            useful;
  logic [ENTRIES-1:0]            busy_assumed;
  logic [ENTRIES-1:0]            offer_next;
  logic [HOSTS-1:0]              offer_hosts;
  logic [PAYLOAD_BITS-1:0]       offer_data_next;
  logic                          offer_clk;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pending_assumed[entry] = pending[entry] & ~({HOSTS{offer[entry]}} & offered_with_room);
      useful[entry]          = |(pending_assumed[entry] & host_room);
      busy_assumed[entry]    = |pending_assumed[entry];
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_pending[entry] = pending_assumed[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          first_pending[entry] = first_pending[entry] & ~({HOSTS{older[other][entry]}} & pending_assumed[other]);
        end
      end
    end

    offer_next = oldest_of(useful, older) | (oldest_of(busy_assumed, older) & {ENTRIES{useful == '0}});

    offer_hosts     = '0;
    offer_data_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      offer_hosts     = offer_hosts | ({HOSTS{offer_next[entry]}} & first_pending[entry]);
      offer_data_next = offer_data_next | ({PAYLOAD_BITS{offer_next[entry]}} & entry_data[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer          <= '0;
      offer_for_host <= '0;
    end else if (keep) begin
      offer_for_host <= keep_hosts & ~take;
    end else begin
      offer          <= offer_next;
      offer_for_host <= offer_hosts;
    end
  end

  // A kept entry keeps its data in the register.
  sf_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (((|offer_next) && !keep) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_data <= offer_data_next;
  end

  // ---------------------------------------------------------------- credits
  // Only the offered entry loses pending hosts, so at most one entry retires
  // a cycle. A BISnp for no host is credited at once, and when both happen
  // the second credit waits in a count.
  logic [HOSTS-1:0]     untaken;
  logic                 offer_pending_any;
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_total;

  // The take of every host is registered before the 16-host reduction, so
  // an entry is credited one cycle after its last take. The take arrives
  // late from the host arbiters, which leaves no time for the reduction
  // and the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_pending_any <= 1'b0;
    end else begin
      offer_pending_any <= offer_pending != '0;
    end
  end

  always_ff @(posedge clk) begin
    untaken <= offer_pending & ~take;
  end

  assign retired    = offer_pending_any && (untaken == '0);
  assign owed_total = owed + OWED_BITS'(in_empty) + OWED_BITS'(retired);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= '0;
      credit <= 1'b0;
    end else begin
      owed   <= owed_total - OWED_BITS'(owed_total != '0);
      credit <= owed_total != '0;
    end
  end

endmodule
