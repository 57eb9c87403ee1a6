// Reset synchronizer that clears only on the clock, for the four-state check.
module mcw_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic clear_meta;
  logic clear_out;
  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      clear_meta <= 1'b0;
      clear_out  <= 1'b0;
    end else begin
      clear_meta <= 1'b1;
      clear_out  <= clear_meta;
    end
  end

  always_ff @(posedge clk) begin
    meta      <= clear_out;
    rst_n_out <= {COPIES{meta}};
  end

endmodule
