// Slot queue as the release window uses it, for the mutant proofs.
module slot_queue_view #(
  parameter bit MUTANT = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_slot,
  input  logic       pop,
  output logic       empty,
  output logic [7:0] head_slot
);

  logic       queue_empty;
  logic [7:0] queue_head;

  // The window pops only a queue that holds a cell, and reads the head only
  // in the cycle of such a pop (refill_read), so the head of an empty queue
  // never reaches a port or a register.
  if (MUTANT) begin : g_mutant
    mcw_slot_queue_mutant u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .push      (push),
      .push_slot (push_slot),
      .pop       (pop && !queue_empty),
      .empty     (queue_empty),
      .head_slot (queue_head)
    );
  end else begin : g_original
    mcw_slot_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .push      (push),
      .push_slot (push_slot),
      .pop       (pop && !queue_empty),
      .empty     (queue_empty),
      .head_slot (queue_head)
    );
  end

  assign empty     = queue_empty;
  assign head_slot = queue_empty ? 8'd0 : queue_head;

endmodule
