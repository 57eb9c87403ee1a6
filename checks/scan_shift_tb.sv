// Shifts a random pattern through every scan chain of a netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;

  // Chain table and the netlist's instance, written from the netlist
  `include "scan_bench.svh"

  localparam int MARGIN = 64;
  localparam int SHIFTS = LONGEST + MARGIN;

  logic [CHAINS-1:0] sent [SHIFTS];
  int errors [CHAINS];
  int checked [CHAINS];
  int ones [CHAINS];

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    int seed;
    int failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (errors[chain]) begin
      errors[chain] = 0;
      checked[chain] = 0;
      ones[chain] = 0;
    end

    // SHIFT
    // The input changes after each falling edge. The output is read just
    // before the next rising edge, when the bit sent LENGTH shifts ago has
    // reached it.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          logic expected;
          expected = sent[shift - LENGTH[chain]][chain] ^ INVERTED[chain];
          checked[chain]++;
          ones[chain] += int'(scan_out[chain] === 1'b1);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("SCAN ERROR chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[shift][chain] = 1'($urandom);
      end
      scan_in = sent[shift];
    end
    @(negedge clk);

    // RESULT
    // A chain passes when every bit came out after exactly its length, and
    // both values were seen.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < MARGIN - 1 || ones[chain] == 0 || ones[chain] == checked[chain]) begin
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain],
                 checked[chain]);
        failed++;
      end else begin
        $display("SCAN PASS chain %0d: %0d flops, %0d bits, %0s", chain, LENGTH[chain], checked[chain],
                 INVERTED[chain] ? "inverting" : "not inverting");
      end
    end
    $display("FIGURE scan_chains_failed %0d", failed);
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
