module reset_case (clk, rst_n, ready_in, ready_out);
  input clk;
  input rst_n;
  input ready_in;
  output ready_out;
  wire clear_meta;
  wire clear_out;
  wire clear_out_n;
  wire tie_high;
  wire meta_n;
  TIEHIx1_ASAP7_75t_R tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_R sync_meta (.QN(clear_meta), .CLK(clk), .D(tie_high), .RESETN(rst_n), .SETN(tie_high));
  DFFASRHQNx1_ASAP7_75t_R sync_out (.QN(clear_out_n), .CLK(clk), .D(clear_meta), .RESETN(rst_n), .SETN(tie_high));
  INVx1_ASAP7_75t_R invert (.A(clear_out_n), .Y(clear_out));
  DFFHQNx1_ASAP7_75t_R retime (.QN(meta_n), .CLK(clk), .D(clear_out));
  AND2x2_ASAP7_75t_R gate (.A(ready_in), .B(clear_out), .Y(ready_out));
endmodule
