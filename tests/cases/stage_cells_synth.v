module stage_case(clk, d, q);
  input clk;
  input d;
  output q;
  wire qn;
  SDFHx1_ASAP7_75t_L \u_unit.data_reg  (
    .CLK(clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(qn)
  );
  INVx1_ASAP7_75t_R _10_ (
    .A(qn),
    .Y(q)
  );
endmodule
