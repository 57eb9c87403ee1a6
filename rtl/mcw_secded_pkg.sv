// Code tables of the (72,64) SEC-DED code used by the plane's cell store.
package mcw_secded_pkg;

  function automatic int ones(input logic [7:0] value);
    int total;
    total = 0;
    for (int index = 0; index < 8; index++) begin
      total += int'(value[index]);
    end
    return total;
  endfunction

  // Hsiao columns: the 56 weight-3 bytes in ascending order, then the eight rotations of 8'h1f
  function automatic logic [63:0][7:0] make_columns();
    logic [63:0][7:0] result;
    int               index;
    result = '0;
    index  = 0;
    for (int value = 0; value < 256; value++) begin
      if (ones(8'(value)) == 3) begin
        result[index] = 8'(value);
        index++;
      end
    end
    for (int turn = 0; turn < 8; turn++) begin
      result[56 + turn] = 8'(8'h1f << turn) | 8'(8'h1f >> (8 - turn));
    end
    return result;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = make_columns();

  function automatic logic [7:0][63:0] make_rows();
    logic [7:0][63:0] result;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 64; column++) begin
        result[row][column] = COLUMNS[column][row];
      end
    end
    return result;
  endfunction

  localparam logic [7:0][63:0] ROWS = make_rows();

  // A nonzero syndrome that names no data column and no single check bit
  function automatic logic uncorrectable(input logic [7:0] syndrome);
    logic known;
    known = (syndrome & (syndrome - 8'd1)) == 8'd0;
    for (int column = 0; column < 64; column++) begin
      known |= syndrome == COLUMNS[column];
    end
    return !known;
  endfunction

endpackage
