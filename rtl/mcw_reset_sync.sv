// Reset synchronizer that asserts and releases on the clock.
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

  // ASAP7 scan flops have no asynchronous clear, so these two stay plain flops
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      clear_meta <= 1'b0;
      clear_out  <= 1'b0;
    end else begin
      clear_meta <= 1'b1;
      clear_out  <= clear_meta;
    end
  end

  // The cleared pair falls at any point in the cycle. Two more stages take it
  // back onto the clock, so the outputs change only at an edge and the logic
  // they reset is timed from it. The copies of the last stage share one
  // first stage, so they always agree.
  always_ff @(posedge clk) begin
    meta      <= clear_out;
    rst_n_out <= {COPIES{meta}};
  end

endmodule
