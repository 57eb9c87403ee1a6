// Check byte of one 64-bit word of the (72,64) SEC-DED code.
module mcw_secded_encoder
  import mcw_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROWS[row]);
    end
  end

endmodule
