// Credit return words, registered at the east edge and decoded for each plane.
module mcw_credit_decoder (
  input  logic            clk,

  input  logic [3:0][15:0] credit_data,
  input  logic [3:0]       credit_valid,

  output logic [3:0][5:0]  cr_dest_a,
  output logic [3:0][2:0]  cr_count_a,
  output logic [3:0][5:0]  cr_dest_b,
  output logic [3:0][1:0]  cr_count_b
);

  // The credit path runs through a core reset, so none of these flops has one
  logic [3:0][15:0] word;
  logic [3:0]       word_valid;
  logic [3:0][1:0]  count_a;
  logic [3:0][1:0]  count_b;
  logic [3:0]       merge;

  always_ff @(posedge clk) begin
    word       <= credit_data;
    word_valid <= credit_valid;
  end

  // WORD FIELDS
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_a[p] = word_valid[p] ? word[p][1:0] : 2'd0;
      count_b[p] = word_valid[p] ? word[p][9:8] : 2'd0;
      merge[p] = (count_a[p] != 2'd0) && (count_b[p] != 2'd0) && (word[p][7:2] == word[p][15:10]);
    end
  end

  // Two halves for one destination are summed into half a
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      cr_dest_a[p] <= word[p][7:2];
      if (merge[p]) begin
        cr_count_a[p] <= {1'b0, count_a[p]} + {1'b0, count_b[p]};
        cr_dest_b[p]  <= 6'd0;
        cr_count_b[p] <= 2'd0;
      end else begin
        cr_count_a[p] <= {1'b0, count_a[p]};
        cr_dest_b[p]  <= word[p][15:10];
        cr_count_b[p] <= count_b[p];
      end
    end
  end

endmodule
