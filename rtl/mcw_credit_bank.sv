// Per-destination credit counters and flags of one plane.
module mcw_credit_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [5:0]       cr_dest_a,
  input  logic [2:0]       cr_count_a,
  input  logic [5:0]       cr_dest_b,
  input  logic [1:0]       cr_count_b,
  input  logic             cr_init,
  input  logic [63:0]      sent,
  input  logic [63:0][1:0] refund,     // cells picked and not yet begun
  output logic [63:0]      flags,
  output logic             cleared,    // the counters are cleared at this edge
  output logic [1:0]       overflow,
  output logic             overdraw    // a send from an empty counter
);

  // The credit path keeps counting through a core reset and only cr_init clears it.

  // RETURN REGISTER
  logic [5:0]  dest_a;
  logic [2:0]  count_a;
  logic [5:0]  dest_b;
  logic [1:0]  count_b;
  logic        init;

  always_ff @(posedge clk) begin
    dest_a  <= cr_dest_a;
    count_a <= cr_count_a;
    dest_b  <= cr_dest_b;
    count_b <= cr_count_b;
    init    <= cr_init;
  end

  // NEXT COUNTS
  logic [63:0][2:0] returned;
  logic [63:0][1:0] refunded;
  logic [63:0][3:0] arrived;
  logic [63:0][8:0] total;
  logic [63:0][7:0] raised;
  logic [63:0][7:0] counter;
  logic [63:0][7:0] counter_next;
  logic [63:0]      flags_next;
  logic [63:0]      saturated;

  // Returns and refunds add first and saturate at 255, then a send takes one away.
  // Both flag values are ready before the pick, which only selects one.
  // A core reset refunds the cells cut before their beat 0 whose credit was
  // spent since the last cr_init. The same edge clears the pipeline that they
  // are counted from, so only the first reset cycle adds any.
  always_comb begin
    for (int dest = 0; dest < 64; dest++) begin
      returned[dest]     = (count_a != 3'd0 && dest_a == 6'(dest) ? count_a : 3'd0) | (count_b != 2'd0 && dest_b == 6'(dest) ? {1'b0, count_b} : 3'd0);
      refunded[dest]     = rst_n ? 2'd0 : refund[dest];
      arrived[dest]      = {1'b0, returned[dest]} + {2'b0, refunded[dest]};
      total[dest]        = {1'b0, counter[dest]} + {5'd0, arrived[dest]};
      saturated[dest]    = total[dest][8];
      raised[dest]       = saturated[dest] ? 8'hff : total[dest][7:0];
      counter_next[dest] = init ? 8'd0 : raised[dest] - 8'(sent[dest]);
      flags_next[dest]   = !init && (sent[dest] ? |total[dest][8:1] : |total[dest]);
    end
  end

  always_ff @(posedge clk) begin
    flags <= flags_next;
  end

  assign cleared = init;

  // COUNTERS
  for (genvar group = 0; group < 8; group++) begin : g_counter
    logic            group_clk;
    logic [7:0][7:0] count;

    mcw_clock_gate u_gate (
      .clk     (clk),
      .enable  (init || |returned[8*group +: 8] || |sent[8*group +: 8] || !rst_n),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      count <= counter_next[8*group +: 8];
    end

    assign counter[8*group +: 8] = count;
  end

  // OVERDRAW CHECK
  // Only an assertion in the plane reads this, so synthesis removes it.
  logic [63:0] empty;

  always_comb begin
    for (int dest = 0; dest < 64; dest++) begin
      empty[dest] = counter[dest] == 8'd0;
    end
  end

  assign overdraw = |(sent & empty);

  // OVERFLOW
  // Held at zero in a core reset, so a saturation then is not reported.
  logic clipped_a;
  logic clipped_b;

  assign clipped_a = count_a != 3'd0 && saturated[dest_a];
  assign clipped_b = count_b != 2'd0 && saturated[dest_b];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= '0;
    end else begin
      overflow <= {1'b0, clipped_a} + {1'b0, clipped_b};
    end
  end

endmodule
