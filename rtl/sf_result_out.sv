// ============================================================================
// sf_result_out.sv : lookup result queue and output register
// ============================================================================

module sf_result_out
  import sf_pkg::*;
  import sf_bits_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ---------------------------------------------------------------- stage 8 result
  input  logic                    lookup_valid,
  input  logic [3:0]              lookup_opcode,
  input  logic [HOST_BITS-1:0]    lookup_host,
  input  logic [REQ_TAG_BITS-1:0] lookup_tag,
  input  logic [1:0]              lookup_meta,
  input  logic                    lookup_snooped,
  input  logic                    lookup_poisoned,
  input  logic [SET_BITS-1:0]     lookup_set,
  input  logic [WAY_BITS-1:0]     lookup_way,
  input  logic [HOSTS-1:0]        lookup_sharers,
  input  logic                    lookup_parked,
  input  logic                    lookup_hit,
  input  logic                    lookup_evicted,
  input  logic                    lookup_hold,
  input  logic [SLOT_BITS-1:0]    lookup_slot,
  output logic [RESULT_BITS-1:0]  lookup_message,

  // ---------------------------------------------------------------- held results from the BI entries
  input  logic                    release_valid,
  input  logic [RESULT_BITS-1:0]  release_message,
  output logic                    release_taken,
  output logic                    notice_sent,
  output logic [SLOT_BITS-1:0]    notice_slot,

  // ---------------------------------------------------------------- result port
  output logic                    result_valid,
  output logic [RESULT_BITS-1:0]  result_data,
  input  logic                    result_credit,
  output logic [3:0]              result_free,
  output logic                    lookup_sent
);

  localparam int QUEUE_DEPTH = 6;
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  logic [RESULT_BITS-1:0] message;

  always_comb begin
    message                                = '0;
    message[RES_OP_LSB +: 4]               = lookup_opcode;
    message[RES_HOST_LSB +: HOST_BITS]     = lookup_host;
    message[RES_TAG_LSB +: REQ_TAG_BITS]   = lookup_tag;
    message[RES_META_LSB +: 2]             = lookup_meta;
    message[RES_SNOOPED]                   = lookup_snooped;
    message[RES_UNCORR]                    = lookup_poisoned;
    message[RES_SET_LSB +: SET_BITS]       = lookup_set;
    message[RES_WAY_LSB +: WAY_BITS]       = lookup_way;
    message[RES_COUNT_LSB +: 5]            = count_ones(lookup_sharers);
    message[RES_PARKED]                    = lookup_parked;
    message[RES_HIT]                       = lookup_hit;
    message[RES_EVICTED]                   = lookup_evicted;
  end

  // A held result leaves at once as a notice, so mc_ keeps the lookup order,
  // and again from its BI entry once its snoops are answered.
  logic [RESULT_BITS-1:0] notice;

  always_comb begin
    notice                    = message;
    notice[RES_META_LSB +: 2] = META_HELD;
  end

  assign lookup_message = message;

  // ---------------------------------------------------------------- queue, bypassed when empty
  // A released held result goes ahead of the queue, since results behind it
  // may be the write-backs that other held results wait for.
  logic [RESULT_BITS-1:0]           queue_head;
  logic [SLOT_BITS-1:0]             head_slot;
  logic [RESULT_BITS-1:0]           queue_out;
  logic                             queue_empty;
  logic                             queue_full;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic                             credit_input;
  logic [CREDIT_BITS-1:0]           credits;
  logic [RESULT_BITS-1:0]           queued_message;
  logic                             send;
  logic                             bypass;

  assign queued_message = lookup_hold ? notice : message;
  assign send           = (credits != '0) && (release_valid || !queue_empty || lookup_valid);
  assign release_taken  = send && release_valid;
  assign bypass         = send && !release_valid && queue_empty;
  assign queue_out      = queue_empty ? queued_message : queue_head;
  assign notice_sent    = send && !release_valid && (queue_out[RES_META_LSB +: 2] == META_HELD);
  assign notice_slot    = queue_empty ? lookup_slot : head_slot;

  sf_gated_fifo #(
    .WIDTH (RESULT_BITS + SLOT_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (lookup_valid && !bypass),
    .push_data ({lookup_slot, queued_message}),
    .pop       (send && !release_valid && !queue_empty),
    .head      ({head_slot, queue_head}),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // ---------------------------------------------------------------- credits and output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_input <= 1'b0;
      credits      <= CREDIT_BITS'(RESULT_CREDITS);
      result_valid <= 1'b0;
      lookup_sent  <= 1'b0;
      result_free  <= 4'(QUEUE_DEPTH);
    end else begin
      credit_input <= result_credit;
      credits      <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_input);
      result_valid <= send;
      lookup_sent  <= send && !release_valid;
      result_free  <= 4'(QUEUE_DEPTH) - 4'(queue_count) - 4'(lookup_valid && !bypass) + 4'(send && !release_valid && !queue_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      result_data <= release_valid ? release_message : queue_out;
    end
  end

endmodule
