module sram_case (clk, scan_en, access_a, access_b, access_c, write, addr, rdata_a, rdata_b, rdata_c);
  input clk;
  input scan_en;
  input access_a;
  input access_b;
  input access_c;
  input write;
  input [7:0] addr;
  output [63:0] rdata_a;
  output [63:0] rdata_b;
  output [63:0] rdata_c;
  wire gclk_a;
  wire gclk_b;
  wire gclk_b_n;
  wire gclk_c;
  wire access_c_n;

  // BANK A
  ICGx1_ASAP7_75t_R \u_bank[0].u_gate  (.CLK(clk), .ENA(access_a), .SE(scan_en), .GCLK(gclk_a));
  fakeram_256x64 \u_bank[0].u_macro  (.clk(gclk_a), .ce_in(access_a), .we_in(write), .addr_in(addr),
    .wd_in(64'h0), .rd_out(rdata_a));

  // BANK B, ONE INVERTER ON THE CLOCK
  ICGx1_ASAP7_75t_R \u_bank[1].u_gate  (.CLK(clk), .ENA(access_b), .SE(scan_en), .GCLK(gclk_b));
  INVx4_ASAP7_75t_R clock_inverter (.A(gclk_b), .Y(gclk_b_n));
  fakeram_256x64 \u_bank[1].u_macro  (.clk(gclk_b_n), .ce_in(access_b), .we_in(write), .addr_in(addr),
    .wd_in(64'h0), .rd_out(rdata_b));

  // BANK C, ENABLE INVERTED
  INVx2_ASAP7_75t_R enable_inverter (.A(access_c), .Y(access_c_n));
  ICGx1_ASAP7_75t_R \u_bank[2].u_gate  (.CLK(clk), .ENA(access_c_n), .SE(scan_en), .GCLK(gclk_c));
  fakeram_256x64 \u_bank[2].u_macro  (.clk(gclk_c), .ce_in(access_c), .we_in(write), .addr_in(addr),
    .wd_in(64'h0), .rd_out(rdata_c));
endmodule
