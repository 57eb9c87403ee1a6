// One fabric plane's cell store, release window and output stream.
module mcw_plane (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE BUS
  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_bitmap,
  input  logic [31:0]  wr_header,
  input  logic [1:0]   wr_inject_valid,   // bit a, bit b
  input  logic [9:0]   wr_inject_bit_a,
  input  logic [9:0]   wr_inject_bit_b,

  // CREDITS
  input  logic [5:0]   cr_dest_a,
  input  logic [2:0]   cr_count_a,
  input  logic [5:0]   cr_dest_b,
  input  logic [1:0]   cr_count_b,
  input  logic         cr_init,
  input  logic [63:0]  dest_enable,

  // STATUS
  output logic         st_free,
  output logic         st_ecc_corrected,
  output logic         st_ecc_uncorrectable,
  output logic [1:0]   st_credit_overflow,
  output logic [7:0]   st_drop,
  output logic         st_stall,
  output logic [10:0]  st_oldest_id,
  output logic         st_held,

  // OUTPUT STREAM
  output logic [255:0] out_tdata,
  output logic [96:0]  out_tuser,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
