module sram_case (clk, scan_en, access_a, access_b, write, addr, rdata_a, rdata_b);
  input clk;
  input scan_en;
  input access_a;
  input access_b;
  input write;
  input [7:0] addr;
  output [63:0] rdata_a;
  output [63:0] rdata_b;
  wire gclk_a;
  wire gclk_b;
  wire enable_high;
  wire enable_b;

  // BANK A
  ICGx1_ASAP7_75t_R \u_bank[0].u_gate  (.CLK(clk), .ENA(access_a), .SE(scan_en), .GCLK(gclk_a));
  fakeram_256x64 \u_bank[0].u_macro  (.clk(gclk_a), .ce_in(access_a), .we_in(write), .addr_in(addr),
    .wd_in(64'h0), .rd_out(rdata_a));

  // BANK B
  TIEHIx1_ASAP7_75t_R enable_tie (.H(enable_high));
  BUFx2_ASAP7_75t_R enable_buffer (.A(enable_high), .Y(enable_b));
  ICGx1_ASAP7_75t_R \u_bank[1].u_gate  (.CLK(clk), .ENA(enable_b), .SE(scan_en), .GCLK(gclk_b));
  fakeram_256x64 \u_bank[1].u_macro  (.clk(gclk_b), .ce_in(access_b), .we_in(write), .addr_in(addr),
    .wd_in(64'h0), .rd_out(rdata_b));
endmodule
