module sram_case (clk, scan_en, access_a, write, addr, rdata_a);
  input clk;
  input scan_en;
  input access_a;
  input write;
  input [7:0] addr;
  output [63:0] rdata_a;
  wire gclk_a;
  reg access_late;

  ICGx1_ASAP7_75t_R \u_bank[0].u_gate  (.CLK(clk), .ENA(access_a), .SE(scan_en), .GCLK(gclk_a));
  fakeram_256x64 \u_bank[0].u_macro  (.clk(gclk_a), .ce_in(access_a), .we_in(write), .addr_in(addr),
    .wd_in(64'h0), .rd_out(rdata_a));
  always @(posedge clk) access_late <= access_a;
endmodule
