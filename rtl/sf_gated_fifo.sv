// ============================================================================
// sf_gated_fifo.sv : queue with a clock gate on every entry
// ============================================================================

module sf_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;

  // ---------------------------------------------------------------- pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (push ? 1'b1 : 1'b0) - (pop ? 1'b1 : 1'b0);
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_index == INDEX_BITS'(entry)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= push_data;
    end

    assign store[entry] = entry_value;
  end

  // an AND-OR read, so that no index can point past the last entry
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == INDEX_BITS'(entry)) begin
        head = head | store[entry];
      end
    end
  end

  assign empty = (count == '0);
  assign full  = (count == ($clog2(DEPTH+1))'(DEPTH));

endmodule
