// Ingress multicast cell writer for one 400 GbE pipeline and a four-plane fabric.
module mcw_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // INGRESS
  input  logic [511:0] s_axis_tdata,
  input  logic [23:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // PLANE OUTPUTS
  output logic [255:0] plane0_tdata,
  output logic [96:0]  plane0_tuser,
  output logic         plane0_tlast,
  output logic         plane0_tvalid,
  input  logic         plane0_tready,
  output logic [255:0] plane1_tdata,
  output logic [96:0]  plane1_tuser,
  output logic         plane1_tlast,
  output logic         plane1_tvalid,
  input  logic         plane1_tready,
  output logic [255:0] plane2_tdata,
  output logic [96:0]  plane2_tuser,
  output logic         plane2_tlast,
  output logic         plane2_tvalid,
  input  logic         plane2_tready,
  output logic [255:0] plane3_tdata,
  output logic [96:0]  plane3_tuser,
  output logic         plane3_tlast,
  output logic         plane3_tvalid,
  input  logic         plane3_tready,

  // CREDIT RETURNS
  input  logic [15:0]  credit0_data,
  input  logic         credit0_valid,
  input  logic [15:0]  credit1_data,
  input  logic         credit1_valid,
  input  logic [15:0]  credit2_data,
  input  logic         credit2_valid,
  input  logic [15:0]  credit3_data,
  input  logic         credit3_valid,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

endmodule
