// Hold cells that cannot be classified, and a design with none.
module hold_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire first_q, delayed, loose, gated;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(first_q));
  BUFx2_ASAP7_75t_R hold1 (.A(first_q), .Y(delayed));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(delayed), .QN(data_out));
  BUFx2_ASAP7_75t_R hold2 (.A(first_q), .Y(loose));
  AND2x2_ASAP7_75t_R hold3 (.A(first_q), .B(data_in), .Y(gated));
  DFFHQNx1_ASAP7_75t_R third (.CLK(clk), .D(gated), .QN());
endmodule

module hold_case_none (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire first_q;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(first_q));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(first_q), .QN(data_out));
endmodule
