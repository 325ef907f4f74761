// ============================================================================
// sf_birsp_queue.sv : BIRsp input register and queue
// ============================================================================

module sf_birsp_queue
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       run,

  // ---------------------------------------------------------------- BIRsp from the top
  input  logic                       birsp_valid,
  input  logic [SBIRSP_BITS-1:0]     birsp_data,
  output logic                       birsp_credit,
  output logic                       event_stale,

  // ---------------------------------------------------------------- queue head
  output logic                       entry_valid,
  output logic                       split_valid,
  output logic [SLOT_BITS-1:0]       head_index,
  output logic [GEN_BITS-1:0]        head_generation,
  output logic [BIRSP_LINE_BITS-1:0] head_line,
  output logic [HOST_BITS-1:0]       head_host,
  input  logic                       split_done,
  input  logic                       entry_stale,
  input  logic                       split_stale
);

  logic                   input_valid;
  logic [SBIRSP_BITS-1:0] input_response;
  logic                   head_valid;
  logic [SBIRSP_BITS-1:0] head;
  logic                   head_kind;
  logic                   pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= birsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_response <= birsp_data;
  end

  // the units judge a response from a register, away from the queue's read mux
  sf_head_fifo #(
    .WIDTH (SBIRSP_BITS),
    .DEPTH (BIRSP_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (input_valid),
    .push_data  (input_response),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head)
  );

  // ---------------------------------------------------------------- head fields
  // the BI tag arrives without its slice index: kind, index, generation
  assign head_kind       = head[SBIRSP_BITAG_LSB];
  assign head_index      = head[SBIRSP_BITAG_LSB + 1 +: SLOT_BITS];
  assign head_generation = head[SBIRSP_BITAG_LSB + 1 + SLOT_BITS +: GEN_BITS];
  assign head_line       = head[SBIRSP_LINE_LSB +: BIRSP_LINE_BITS];
  assign head_host       = head[SBIRSP_HOST_LSB +: HOST_BITS];

  assign entry_valid = run && head_valid && (head_kind == KIND_BI_ENTRY);
  assign split_valid = run && head_valid && (head_kind == KIND_SPLIT);
  assign pop         = entry_valid || (split_valid && split_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      birsp_credit <= 1'b0;
      event_stale  <= 1'b0;
    end else begin
      birsp_credit <= pop;
      event_stale  <= (entry_valid && entry_stale) || (split_valid && split_done && split_stale);
    end
  end

endmodule
