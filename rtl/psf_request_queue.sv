// ============================================================================
// psf_request_queue.sv : host request queue with a registered head
// ============================================================================

module psf_request_queue #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic                         full,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int BODY       = DEPTH - 1;
  localparam int INDEX_BITS = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0]      read_index;
  logic [INDEX_BITS-1:0]      write_index;
  logic [COUNT_BITS-1:0]      body_count;
  logic                       body_empty;
  logic                       body_push;
  logic                       body_pop;
  logic                       body_write;
  logic [BODY-1:0]            entry_clk;
  logic [BODY-1:0][WIDTH-1:0] store;
  logic [WIDTH-1:0]           body_head;
  logic                       head_load;
  logic                       head_write;
  logic [WIDTH-1:0]           head_next;
  logic                       head_clk;

  // Pop comes late from the crossbar arbiters, so it drives only the head's
  // clock gate and the pointers. The head takes the body's first word, or
  // the pushed one when the body is empty. The body's gates leave pop out
  // and may store a word that is then not kept.
  assign body_empty = (body_count == '0);
  assign body_pop   = pop && !body_empty;
  assign body_write = push && head_valid;
  assign body_push  = body_write && (!pop || !body_empty);
  assign head_load  = pop || !head_valid;
  assign head_write = pop || (!head_valid && push);
  assign head_next  = body_empty ? push_data : body_head;

  // ---------------------------------------------------------------- body pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      body_count  <= '0;
    end else begin
      if (body_push) begin
        write_index <= (write_index == INDEX_BITS'(BODY - 1)) ? '0 : write_index + 1'b1;
      end
      if (body_pop) begin
        read_index <= (read_index == INDEX_BITS'(BODY - 1)) ? '0 : read_index + 1'b1;
      end
      body_count <= body_count + COUNT_BITS'(body_push) - COUNT_BITS'(body_pop);
    end
  end

  // ---------------------------------------------------------------- body storage
  for (genvar entry = 0; entry < BODY; entry++) begin : entries
    logic [WIDTH-1:0] word;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((body_write && (write_index == INDEX_BITS'(entry))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= push_data;
    end

    assign store[entry] = word;
  end

  always_comb begin
    body_head = '0;
    for (int entry = 0; entry < BODY; entry++) begin
      body_head = body_head | ({WIDTH{read_index == INDEX_BITS'(entry)}} & store[entry]);
    end
  end

  // ---------------------------------------------------------------- head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count      <= '0;
    end else begin
      if (head_load) begin
        head_valid <= body_pop || push;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  sf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  assign full = (count == COUNT_BITS'(DEPTH));

endmodule
