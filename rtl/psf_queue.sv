// ============================================================================
// psf_queue.sv : first-in first-out queue on gated clocks
// ============================================================================

module psf_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic                         empty,
  output logic                         full,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0]       read_index;
  logic [INDEX_BITS-1:0]       write_index;
  logic [DEPTH-1:0]            write_enable;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] store;

  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // pointers, count and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
      empty       <= 1'b1;
      full        <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count_next;
      empty <= count_next == '0;
      full  <= count_next == COUNT_BITS'(DEPTH);
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic [WIDTH-1:0] word;

    assign write_enable[entry] = push && (write_index == INDEX_BITS'(entry));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= push_data;
    end

    assign store[entry] = word;
  end

  // one-hot head mux, since DEPTH need not be a power of 2
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | ({WIDTH{read_index == INDEX_BITS'(entry)}} & store[entry]);
    end
  end

endmodule
