// Original and mutated slot queue side by side, equal after the first reset.
module slot_queue_miter #(
  parameter int ENTRY = 140    // the entry whose gate enable is mutated
) (
  (* gclk *) input logic step,
  input  logic       rst_n_in,
  input  logic       push_in,
  input  logic [7:0] push_slot_in,
  input  logic       pop_in
);

  // CLOCK AND INPUTS
  // The inputs come from flops on the same clock, as in the window, so they
  // change only just after a rising edge.
  logic       clk = 1'b0;
  logic       rst_n;
  logic       push;
  logic [7:0] push_slot;
  logic       pop;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    rst_n     <= rst_n_in;
    push      <= push_in;
    push_slot <= push_slot_in;
    pop       <= pop_in;
  end

  // DESIGNS
  logic       empty_original;
  logic       empty_mutant;
  logic [7:0] head_original;
  logic [7:0] head_mutant;

  slot_queue_view #(.MUTANT(1'b0)) original (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_slot (push_slot),
    .pop       (pop),
    .empty     (empty_original),
    .head_slot (head_original)
  );

  slot_queue_view #(.MUTANT(1'b1)) mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_slot (push_slot),
    .pop       (pop),
    .empty     (empty_mutant),
    .head_slot (head_mutant)
  );

  // CLAIM
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // INDUCTIVE INVARIANT
  // The pointers agree, and every entry but the mutated one holds the same
  // slot in both. The mutated entry may differ only while no push has
  // reached it since the last reset: the tail has not passed it, and the
  // live cells lie below it.
  logic [7:0] head;
  logic [7:0] tail;
  logic [8:0] count;
  logic       entry_differs;

  assign head          = original.g_original.u_queue.head;
  assign tail          = original.g_original.u_queue.tail;
  assign count         = original.g_original.u_queue.count;
  assign entry_differs = original.g_original.u_queue.g_entry[ENTRY].slot != mutant.g_mutant.u_queue.g_entry[ENTRY].slot;

  always_comb begin
    if (started) begin
      assert (empty_original == empty_mutant && head_original == head_mutant);
      assert (head == mutant.g_mutant.u_queue.head);
      assert (tail == mutant.g_mutant.u_queue.tail);
      assert (count == mutant.g_mutant.u_queue.count);
      if (entry_differs) begin
        assert (tail <= 8'(ENTRY) && head <= tail && count == {1'b0, tail - head});
      end
    end
  end

  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    if (entry != ENTRY) begin : g_same
      always_comb begin
        if (started) begin
          assert (original.g_original.u_queue.g_entry[entry].slot == mutant.g_mutant.u_queue.g_entry[entry].slot);
        end
      end
    end
  end

endmodule
