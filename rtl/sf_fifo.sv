// ============================================================================
// sf_fifo.sv : synchronous first-in first-out queue
// ============================================================================

module sf_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]      store [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;

  // pointers and count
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

  // storage needs no reset, since count guards every read
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= push_data;
    end
  end

  assign head  = store[read_index];
  assign empty = (count == '0);
  assign full  = (count == ($clog2(DEPTH+1))'(DEPTH));

endmodule
