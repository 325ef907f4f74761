// ============================================================================
// sf_secded_pkg.sv : Hsiao (64,57) check matrix
// ============================================================================

package sf_secded_pkg;

  localparam int DATA_BITS  = 57;
  localparam int CHECK_BITS = 7;

  // ---------------------------------------------------------------- columns
  // Data bits take every odd-weight column except the unit ones: the 35 of
  // weight 3, the 21 of weight 5 and the one of weight 7, in ascending order.
  function automatic logic [CHECK_BITS-1:0] column(input int index);
    int found;
    int ones;
    column = '0;
    found  = 0;
    for (int weight = 3; weight <= CHECK_BITS; weight += 2) begin
      for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
        ones = 0;
        for (int position = 0; position < CHECK_BITS; position++) begin
          ones += (value >> position) & 1;
        end
        if (ones == weight) begin
          if (found == index) begin
            column = CHECK_BITS'(value);
          end
          found++;
        end
      end
    end
  endfunction

  function automatic logic [DATA_BITS-1:0][CHECK_BITS-1:0] all_columns();
    for (int index = 0; index < DATA_BITS; index++) begin
      all_columns[index] = column(index);
    end
  endfunction

  function automatic logic [CHECK_BITS-1:0][DATA_BITS-1:0] all_rows();
    logic [DATA_BITS-1:0][CHECK_BITS-1:0] columns;
    columns = all_columns();
    for (int row = 0; row < CHECK_BITS; row++) begin
      for (int index = 0; index < DATA_BITS; index++) begin
        all_rows[row][index] = columns[index][row];
      end
    end
  endfunction

  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMNS = all_columns();
  localparam logic [CHECK_BITS-1:0][DATA_BITS-1:0] ROWS    = all_rows();

endpackage
