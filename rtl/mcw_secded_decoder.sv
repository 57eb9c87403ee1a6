// Single-bit correction of one 64-bit word from its SEC-DED syndrome.
module mcw_secded_decoder
  import mcw_secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected
);

  // A syndrome that names no data column flips nothing
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      corrected[column] = data[column] ^ (syndrome == COLUMNS[column]);
    end
  end

endmodule
