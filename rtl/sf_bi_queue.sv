// ============================================================================
// sf_bi_queue.sv : BI entries, BISnp issue queue and BISnp output
// ============================================================================

module sf_bi_queue
  import sf_pkg::*;
  import sf_bits_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ---------------------------------------------------------------- stage 8 snoop
  input  logic                     snoop_valid,
  input  logic                     snoop_walk,
  input  logic                     snoop_opcode,
  input  logic [LINE_BITS-1:0]     snoop_line,
  input  logic [HOSTS-1:0]         snoop_hosts,
  input  logic [BITAG_BITS-SLICE_BITS-1:0] walk_tag,

  // ---------------------------------------------------------------- BISnp to the top
  output logic                     bisnp_valid,
  output logic [SBISNP_BITS-1:0]   bisnp_data,
  input  logic                     bisnp_credit,

  // ---------------------------------------------------------------- BIRsp for BI entries
  input  logic                     birsp_valid,
  input  logic [SLOT_BITS-1:0]     birsp_index,
  input  logic [GEN_BITS-1:0]      birsp_generation,
  input  logic [BIRSP_LINE_BITS-1:0] birsp_line,
  input  logic [HOST_BITS-1:0]     birsp_host,
  output logic                     birsp_stale,

  // ---------------------------------------------------------------- room and commit check
  output logic [4:0]               entry_free,
  output logic [3:0]               snoop_free,
  input  logic [FRAME_BITS-1:0]    check_frame,
  output logic                     check_busy
);

  localparam int QUEUE_DEPTH = 6;
  localparam int CREDIT_BITS = $clog2(BISNP_CREDITS + 1);

  // ==========================================================================
  // BI entries
  // ==========================================================================

  logic [BI_ENTRIES-1:0]                 entry_valid;
  logic [BI_ENTRIES-1:0][GEN_BITS-1:0]   entry_generation;
  logic [BI_ENTRIES-1:0][LINE_BITS-1:0]  entry_line;
  logic [BI_ENTRIES-1:0][HOSTS-1:0]      entry_hosts;
  logic [BI_ENTRIES-1:0]                 entry_free_vector;
  logic [BI_ENTRIES-1:0]                 allocate_onehot;
  logic [SLOT_BITS-1:0]                  allocate_index;
  logic                                  allocate;
  logic [HOSTS-1:0]                      response_mask;
  logic                                  response_counted;
  logic                                  response_retires;
  logic [BI_ENTRIES-1:0]                 valid_next;

  assign allocate          = snoop_valid && !snoop_walk;
  assign entry_free_vector = ~entry_valid;
  assign allocate_onehot   = BI_ENTRIES'(first_one(16'(entry_free_vector)));
  assign allocate_index    = index_of(16'(allocate_onehot));

  // ---------------------------------------------------------------- BIRsp
  assign response_mask    = HOSTS'(1) << birsp_host;
  assign response_counted = birsp_valid &&
                            entry_valid[birsp_index] &&
                            (entry_generation[birsp_index] == birsp_generation) &&
                            (entry_line[birsp_index][BIRSP_LINE_BITS-1:0] == birsp_line) &&
                            (|(entry_hosts[birsp_index] & response_mask));
  assign birsp_stale      = birsp_valid && !response_counted;
  assign response_retires = response_counted && ((entry_hosts[birsp_index] & ~response_mask) == '0);

  for (genvar entry = 0; entry < BI_ENTRIES; entry++) begin : g_entry
    logic             entry_clk;
    logic [HOSTS-1:0] hosts_value;
    logic [LINE_BITS-1:0] line_value;
    logic             take;
    logic             answer;
    logic [HOSTS-1:0] hosts_next;

    assign take       = allocate && allocate_onehot[entry];
    assign answer     = response_counted && (birsp_index == SLOT_BITS'(entry));
    assign hosts_next = take ? snoop_hosts : (entry_hosts[entry] & ~response_mask);

    // the entry retires with its last outstanding host
    assign valid_next[entry] = take || (entry_valid[entry] && !(answer && hosts_next == '0));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (take || answer || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hosts_value <= hosts_next;
      if (take) begin
        line_value <= snoop_line;
      end
    end

    assign entry_hosts[entry] = hosts_value;
    assign entry_line[entry]  = line_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry]      <= 1'b0;
        entry_generation[entry] <= '0;
      end else begin
        entry_valid[entry] <= valid_next[entry];
        if (take) begin
          entry_generation[entry] <= entry_generation[entry] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= 5'(BI_ENTRIES);
    end else begin
      entry_free <= entry_free - 5'(allocate) + 5'(response_retires);
    end
  end

  // ---------------------------------------------------------------- commit check
  always_comb begin
    check_busy = 1'b0;
    for (int entry = 0; entry < BI_ENTRIES; entry++) begin
      if (entry_valid[entry] && (entry_line[entry][LINE_BITS-1:6] == check_frame)) begin
        check_busy = 1'b1;
      end
    end
  end

  // ==========================================================================
  // BISnp queue and output register
  // ==========================================================================

  logic [SBISNP_BITS-1:0]       snoop_message;
  logic [BITAG_BITS-SLICE_BITS-1:0] entry_tag;
  logic [SBISNP_BITS-1:0]       queue_head;
  logic                         queue_empty;
  logic                         queue_full;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic                         credit_input;
  logic [CREDIT_BITS-1:0]       credits;
  logic                         send;
  logic                         bypass;

  assign entry_tag     = {entry_generation[allocate_index] + 1'b1, allocate_index, KIND_BI_ENTRY};
  assign snoop_message = {snoop_hosts, snoop_walk ? walk_tag : entry_tag, snoop_line, snoop_opcode};

  // A credit pulse may be spent in the cycle after it arrives, before it
  // reaches the count. That takes the credit loop to 6 cycles, which the 6
  // credits cover at one BISnp a cycle.
  assign send   = ((credits != '0) || credit_input) && (!queue_empty || snoop_valid);
  assign bypass = send && queue_empty;

  sf_gated_fifo #(
    .WIDTH (SBISNP_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (snoop_valid && !bypass),
    .push_data (snoop_message),
    .pop       (send && !queue_empty),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_input <= 1'b0;
      credits      <= CREDIT_BITS'(BISNP_CREDITS);
      bisnp_valid  <= 1'b0;
      snoop_free   <= 4'(QUEUE_DEPTH);
    end else begin
      credit_input <= bisnp_credit;
      credits      <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_input);
      bisnp_valid  <= send;
      snoop_free   <= 4'(QUEUE_DEPTH) - 4'(queue_count) - 4'(snoop_valid && !bypass) + 4'(send && !queue_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bisnp_data <= queue_empty ? snoop_message : queue_head;
    end
  end

endmodule
