// ============================================================================
// sf_bits_pkg.sv : bit-vector functions for the slice
// ============================================================================

package sf_bits_pkg;

  // ---------------------------------------------------------------- lowest set bit, one-hot
  function automatic logic [15:0] first_one(input logic [15:0] bits);
    logic [15:0] seen;
    seen = bits;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    seen = seen | (seen << 8);
    first_one = bits & ~(seen << 1);
  endfunction

  // ---------------------------------------------------------------- one-hot to index
  function automatic logic [3:0] index_of(input logic [15:0] onehot);
    index_of = '0;
    for (int position = 0; position < 16; position++) begin
      if (onehot[position]) begin
        index_of = index_of | 4'(position);
      end
    end
  endfunction

  // ---------------------------------------------------------------- population count
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = '0;
    for (int position = 0; position < 16; position++) begin
      count_ones = count_ones + 5'(bits[position]);
    end
  endfunction

endpackage
