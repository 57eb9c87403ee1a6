// Arrival order of the cells waiting outside the release window.
module mcw_slot_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [7:0] push_slot,
  input  logic       pop,
  output logic       empty,
  output logic [7:0] head_slot
);

  logic [7:0] head;
  logic [7:0] tail;
  logic [8:0] count;
  logic [7:0] slots [256];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 8'd1;
      end
      if (pop) begin
        head <= head + 8'd1;
      end
      count <= count + 9'(push) - 9'(pop);
    end
  end

  assign empty     = count == 9'd0;
  assign head_slot = slots[head];

  // ENTRIES
  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic       entry_clk;
    logic [7:0] slot;

    mcw_clock_gate u_gate (
      .clk     (clk),
      .enable  ((push && tail == 8'(entry)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= push_slot;
    end

    assign slots[entry] = slot;
  end

endmodule
