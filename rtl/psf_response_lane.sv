// ============================================================================
// psf_response_lane.sv : BIRsp arbiter, queue and credits for one slice
// ============================================================================

module psf_response_lane
  import sf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [HOSTS-1:0]                 target,
  input  logic [HOSTS-1:0][BIRSP_BITS-1:0] birsp_data,
  output logic [HOSTS-1:0]                 grant,

  output logic                             birsp_valid,
  output logic [SBIRSP_BITS-1:0]           birsp_out,
  input  logic                             birsp_credit
);

  localparam int CREDIT_BITS = $clog2(BIRSP_QUEUE_DEPTH + 1);
  localparam int INDEX_BITS  = $clog2(BIRSP_QUEUE_DEPTH);
  localparam int HALF        = HOSTS / 2;

  logic [HOSTS-1:0]       request;
  logic [HALF-1:0]        west_request;
  logic [HALF-1:0]        east_request;
  logic [HALF-1:0]        west_grant;
  logic [HALF-1:0]        east_grant;
  logic                   west_wants;
  logic                   east_wants;
  logic                   west_any;
  logic                   east_any;
  logic                   east_turn;
  logic [SBIRSP_BITS-1:0] west_word;
  logic [SBIRSP_BITS-1:0] east_word;
  logic                   push_first;
  logic                   push_second;
  logic [SBIRSP_BITS-1:0] first_word;
  logic                   queue_full;
  logic                   queue_pair;
  logic                   queue_empty;
  logic [SBIRSP_BITS-1:0] queue_head;
  logic                   send;
  logic                   out_clk;

  // ---------------------------------------------------------------- arbitration
  // Hosts 0 to 7 and hosts 8 to 15 each have an arbiter and a mux, so the
  // lane takes two BIRsps a cycle while its queue has two entries free.
  // With one entry free the halves take turns, so neither waits for long.
  assign request      = target & {HOSTS{!queue_full}};
  assign west_wants   = |request[HALF-1:0];
  assign east_wants   = |request[HOSTS-1:HALF];
  assign west_any     = west_wants && (queue_pair || !east_wants || !east_turn);
  assign east_any     = east_wants && (queue_pair || !west_wants || east_turn);
  assign west_request = request[HALF-1:0] & {HALF{west_any}};
  assign east_request = request[HOSTS-1:HALF] & {HALF{east_any}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_turn <= 1'b0;
    end else if (!queue_pair && west_wants && east_wants) begin
      east_turn <= !east_turn;
    end
  end

  psf_rr_arbiter #(
    .COUNT (HALF)
  ) u_west_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (west_request),
    .advance (1'b1),
    .grant   (west_grant)
  );

  psf_rr_arbiter #(
    .COUNT (HALF)
  ) u_east_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (east_request),
    .advance (1'b1),
    .grant   (east_grant)
  );

  assign grant       = {east_grant, west_grant};
  assign push_first  = west_any || east_any;
  assign push_second = west_any && east_any;

  // drop the slice field, add the host
  always_comb begin
    west_word = '0;
    east_word = '0;
    for (int host = 0; host < HALF; host++) begin
      west_word = west_word | ({SBIRSP_BITS{west_grant[host]}}
                               & {HOST_BITS'(host), birsp_data[host][BIRSP_BITS-1:SLICE_BITS]});
      east_word = east_word | ({SBIRSP_BITS{east_grant[host]}}
                               & {HOST_BITS'(host + HALF), birsp_data[host + HALF][BIRSP_BITS-1:SLICE_BITS]});
    end
  end

  assign first_word = west_any ? west_word : east_word;

  // ---------------------------------------------------------------- queue
  // The second BIRsp of a cycle, always from the eastern half, goes into
  // the entry after the first.
  logic [INDEX_BITS-1:0]                         read_index;
  logic [INDEX_BITS-1:0]                         write_index;
  logic [INDEX_BITS-1:0]                         next_index;
  logic [CREDIT_BITS-1:0]                        count;
  logic [CREDIT_BITS-1:0]                        count_next;
  logic [BIRSP_QUEUE_DEPTH-1:0][SBIRSP_BITS-1:0] store;

  assign next_index = (write_index == INDEX_BITS'(BIRSP_QUEUE_DEPTH - 1)) ? '0 : write_index + 1'b1;
  assign count_next = count + CREDIT_BITS'(push_first) + CREDIT_BITS'(push_second) - CREDIT_BITS'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
      queue_empty <= 1'b1;
      queue_full  <= 1'b0;
      queue_pair  <= 1'b1;
    end else begin
      if (push_second) begin
        write_index <= (next_index == INDEX_BITS'(BIRSP_QUEUE_DEPTH - 1)) ? '0 : next_index + 1'b1;
      end else if (push_first) begin
        write_index <= next_index;
      end
      if (send) begin
        read_index <= (read_index == INDEX_BITS'(BIRSP_QUEUE_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count       <= count_next;
      queue_empty <= count_next == '0;
      queue_full  <= count_next == CREDIT_BITS'(BIRSP_QUEUE_DEPTH);
      queue_pair  <= count_next <= CREDIT_BITS'(BIRSP_QUEUE_DEPTH - 2);
    end
  end

  for (genvar entry = 0; entry < BIRSP_QUEUE_DEPTH; entry++) begin : entries
    logic                   write_first;
    logic                   write_second;
    logic                   entry_clk;
    logic [SBIRSP_BITS-1:0] word;

    assign write_first  = push_first && (write_index == INDEX_BITS'(entry));
    assign write_second = push_second && (next_index == INDEX_BITS'(entry));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first || write_second || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_second ? east_word : first_word;
    end

    assign store[entry] = word;
  end

  assign queue_head = store[read_index];

  // ---------------------------------------------------------------- credits and output register
  logic                   credit_q;
  logic                   credit_ok;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  // An empty queue passes its first BIRsp straight to the output register.
  assign send         = credit_ok && (!queue_empty || push_first);
  assign credits_next = credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q    <= 1'b0;
      credits     <= CREDIT_BITS'(BIRSP_QUEUE_DEPTH);
      credit_ok   <= 1'b1;
      birsp_valid <= 1'b0;
    end else begin
      credit_q    <= birsp_credit;
      credits     <= credits_next;
      credit_ok   <= credits_next != '0;
      birsp_valid <= send;
    end
  end

  sf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    birsp_out <= queue_empty ? first_word : queue_head;
  end

endmodule
