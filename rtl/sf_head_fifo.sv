// ============================================================================
// sf_head_fifo.sv : queue with its head in a register
// ============================================================================

module sf_head_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  // DEPTH counts the head register, so the queue behind it has one entry fewer
  localparam int QUEUE_DEPTH = DEPTH - 1;

  logic                                  load;
  logic                                  queue_empty;
  logic                                  queue_full;
  logic [WIDTH-1:0]                      queue_head;
  logic [$clog2(QUEUE_DEPTH+1)-1:0]      queue_count;

  assign load = !head_valid || pop;

  sf_gated_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push && !(load && queue_empty)),
    .push_data (push_data),
    .pop       (load && !queue_empty),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= !queue_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head <= queue_empty ? push_data : queue_head;
    end
  end

endmodule
