`timescale 1ns/1ps
module sram_case (clk, scan_en, access_a, access_b, write, addr, rdata_a, rdata_b);
  input clk;
  input scan_en;
  input access_a;
  input access_b;
  input write;
  input [7:0] addr;
  output [63:0] rdata_a;
  output [31:0] rdata_b;
  wire \u_bank[0].gclk ;
  wire [1:0] \gclk_b ;
  wire gclk_b_n;
  wire gclk_b_tree;
  wire gclk_b_macro;
  wire clk_buffered;
  wire scan_en_buffered;
  wire access_b_gate;
  wire access_b_macro;

  // BANK A
  ICGx1_ASAP7_75t_R \u_bank[0].u_gate  (.CLK(clk), .ENA(access_a), .SE(scan_en), .GCLK(\u_bank[0].gclk ));
  fakeram_256x64 \u_bank[0].u_macro  (.clk(\u_bank[0].gclk ), .ce_in(access_a), .we_in(write),
    .addr_in(addr), .wd_in(64'h0), .rd_out(rdata_a));

  // BANK B
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en), .Y(scan_en_buffered));
  BUFx2_ASAP7_75t_R enable_buffer (.A(access_b), .Y(access_b_gate));
  HB1xp67_ASAP7_75t_R access_hold (.A(access_b), .Y(access_b_macro));
  ICGx1_ASAP7_75t_R \u_bank[1].u_gate  (.CLK(clk_buffered), .ENA(access_b_gate), .SE(scan_en_buffered),
    .GCLK(\gclk_b [0]));
  INVx2_ASAP7_75t_R tree_first (.A(\gclk_b [0]), .Y(gclk_b_n));
  INVx4_ASAP7_75t_R tree_second (.A(gclk_b_n), .Y(gclk_b_tree));
  assign gclk_b_macro = gclk_b_tree;
  fakeram7_256x32 \u_bank[1].u_macro  (.clk(gclk_b_macro), .ce_in(access_b_macro), .we_in(write),
    .addr_in({addr[7:1], 1'b0}), .wd_in({ 32'h0 }), .rd_out(rdata_b));
endmodule
