// Two short chains, the second with one flop whose scan enable is tied
// low, so that it takes D instead of SI when shifting.
module scan_case (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0, a1, a2, a1_inverted;
 wire b0, b1, b2;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(d), .SE(scan_en), .SI(a0), .QN(a1));
 INVx1_ASAP7_75t_R chain0_inverter (.A(a1), .Y(a1_inverted));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(d), .SE(scan_en), .SI(a1_inverted), .QN(a2));
 BUFx2_ASAP7_75t_R chain0_buffer (.A(a2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(d), .SE(1'b0), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(d), .SE(scan_en), .SI(b1), .QN(b2));
 assign scan_out[1] = b2;
endmodule
