module another_block (clk, out_tvalid);
  input clk;
  output out_tvalid;
endmodule
