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

  // ---------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------

  // Separate copies drive the top's logic, the planes and the gate of each
  // plane output at the east edge.
  logic       core_rst_n;
  logic       plane_rst_n;
  logic [3:0] output_rst_n;
  logic       reg_core_rst_n;

  mcw_reset_sync #(
    .COPIES (6)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out ({output_rst_n, plane_rst_n, core_rst_n})
  );

  mcw_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // NETS
  // ---------------------------------------------------------------------------

  logic               ingress_ready;
  logic               advance;
  logic               bubble;

  logic               i1_valid;
  logic               i1_first;
  logic               i1_last;
  logic [7:0]         i1_index;
  logic [9:0]         i1_group;
  logic [10:0]        i1_id;
  logic [511:0]       i1_data;

  logic               i3_valid;
  logic               i3_first;
  logic               i3_last;
  logic [7:0]         i3_index;
  logic [9:0]         i3_group;
  logic [10:0]        i3_id;
  logic [511:0]       i3_data;
  logic [63:0]        i3_bitmap;
  logic               i3_drop;

  logic [511:0]       north_data;
  logic [63:0]        north_bitmap;
  logic [31:0]        north_header;
  logic [1:0]         north_inject_valid;
  logic [9:0]         north_inject_bit_a;
  logic [9:0]         north_inject_bit_b;
  logic [511:0]       south_data;
  logic [63:0]        south_bitmap;
  logic [31:0]        south_header;
  logic [1:0]         south_inject_valid;
  logic [9:0]         south_inject_bit_a;
  logic [9:0]         south_inject_bit_b;
  logic [3:0]         wr_valid;

  logic               cell_accepted;
  logic               packet_accepted;
  logic               packet_dropped;
  logic               length_error;
  logic               id_stall;
  logic               beat_discarded;
  logic               ingress_init;
  logic [1:0]         st_select;
  logic [3:0][15:0]   st_oldest_bits;

  logic [3:0][8:0]    plane_count;
  logic [3:0]         held;
  logic [3:0]         oldest_valid;
  logic [3:0][10:0]   oldest_id;

  logic [63:0]        dest_enable;
  logic [3:0]         cr_init;
  logic               inject_armed;
  logic [1:0]         inject_plane;
  logic               inject_flip_b;
  logic [9:0]         inject_bit_a;
  logic [9:0]         inject_bit_b;
  logic               inject_taken;

  logic               group_free;
  logic               group_issue;
  logic               group_write;
  logic [9:0]         group_addr;
  logic [63:0]        group_wdata;
  logic [63:0]        group_rdata;
  logic               reassembly_free;
  logic               reassembly_issue;
  logic [10:0]        reassembly_addr;
  logic [38:0]        reassembly_rdata;

  logic               ack;

  logic [3:0][15:0]   credit_data;
  logic [3:0]         credit_valid;
  logic [3:0][5:0]    cr_dest_a;
  logic [3:0][2:0]    cr_count_a;
  logic [3:0][5:0]    cr_dest_b;
  logic [3:0][1:0]    cr_count_b;

  logic [3:0]         st_free;
  logic [3:0]         st_ecc_corrected;
  logic [3:0]         st_ecc_uncorrectable;
  logic [3:0][1:0]    st_credit_overflow;
  logic [3:0][7:0]    st_drop;
  logic [3:0]         st_stall;
  logic [3:0][10:0]   st_oldest_id;
  logic [3:0]         st_held;
  logic [3:0]         st_oldest_valid;

  logic [3:0][255:0]  out_tdata;
  logic [3:0][96:0]   out_tuser;
  logic [3:0]         out_tlast;
  logic [3:0]         out_tvalid;
  logic [3:0]         out_tready;
  logic [3:0]         tvalid;
  logic [3:0]         cell_sent;

  logic [8:0]         unused_scan_in;

  // ---------------------------------------------------------------------------
  // PORTS
  // ---------------------------------------------------------------------------

  // Gated by the resets, so that no transfer is taken while the logic is held
  assign s_axis_tready = ingress_ready & core_rst_n;
  assign reg_ack = ack & reg_core_rst_n;
  assign tvalid = out_tvalid & output_rst_n;

  // Sends are counted a cycle late, from flops at the east edge
  logic [3:0] cell_sent_port;

  assign cell_sent_port = tvalid & out_tready & out_tlast;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cell_sent <= '0;
    end else begin
      cell_sent <= cell_sent_port;
    end
  end

  assign plane0_tvalid = tvalid[0];
  assign plane1_tvalid = tvalid[1];
  assign plane2_tvalid = tvalid[2];
  assign plane3_tvalid = tvalid[3];
  assign plane0_tdata = out_tdata[0];
  assign plane1_tdata = out_tdata[1];
  assign plane2_tdata = out_tdata[2];
  assign plane3_tdata = out_tdata[3];
  assign plane0_tuser = out_tuser[0];
  assign plane1_tuser = out_tuser[1];
  assign plane2_tuser = out_tuser[2];
  assign plane3_tuser = out_tuser[3];
  assign plane0_tlast = out_tlast[0];
  assign plane1_tlast = out_tlast[1];
  assign plane2_tlast = out_tlast[2];
  assign plane3_tlast = out_tlast[3];
  // The ready inputs go to the planes ungated. A plane output is held by a
  // reset exactly while its plane is reset, since both take copies of one
  // synchronizer stage, so a plane counts no beat that its port held.
  assign out_tready = {plane3_tready, plane2_tready, plane1_tready, plane0_tready};

  assign credit_data = {credit3_data, credit2_data, credit1_data, credit0_data};
  assign credit_valid = {credit3_valid, credit2_valid, credit1_valid, credit0_valid};

  // The top's own chains are stitched after placement
  assign scan_out[40:32] = 9'd0;
  assign unused_scan_in = scan_in[40:32];

  // ---------------------------------------------------------------------------
  // INGRESS PIPELINE
  // ---------------------------------------------------------------------------

  mcw_segmenter u_segmenter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .ready           (ingress_ready),
    .advance         (advance),
    .bubble          (bubble),
    .ingress_init    (ingress_init),
    .st_held         (st_held),
    .st_oldest_valid (st_oldest_valid),
    .st_oldest_id    (st_oldest_id),
    .held            (held),
    .oldest_valid    (oldest_valid),
    .oldest_id       (oldest_id),
    .i1_valid        (i1_valid),
    .i1_first        (i1_first),
    .i1_last         (i1_last),
    .i1_index        (i1_index),
    .i1_group        (i1_group),
    .i1_id           (i1_id),
    .i1_data         (i1_data),
    .cell_accepted   (cell_accepted),
    .packet_accepted (packet_accepted),
    .length_error    (length_error),
    .id_stall        (id_stall),
    .beat_discarded  (beat_discarded)
  );

  mcw_group_lookup u_group_lookup (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .dest_enable (dest_enable),
    .i1_valid    (i1_valid),
    .i1_first    (i1_first),
    .i1_last     (i1_last),
    .i1_index    (i1_index),
    .i1_group    (i1_group),
    .i1_id       (i1_id),
    .i1_data     (i1_data),
    .i3_valid    (i3_valid),
    .i3_first    (i3_first),
    .i3_last     (i3_last),
    .i3_index    (i3_index),
    .i3_group    (i3_group),
    .i3_id       (i3_id),
    .i3_data     (i3_data),
    .i3_bitmap   (i3_bitmap),
    .i3_drop     (i3_drop),
    .table_free  (group_free),
    .table_issue (group_issue),
    .table_write (group_write),
    .table_addr  (group_addr),
    .table_wdata (group_wdata),
    .table_rdata (group_rdata)
  );

  mcw_spray u_spray (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .i3_valid           (i3_valid),
    .i3_first           (i3_first),
    .i3_last            (i3_last),
    .i3_index           (i3_index),
    .i3_group           (i3_group),
    .i3_id              (i3_id),
    .i3_data            (i3_data),
    .i3_bitmap          (i3_bitmap),
    .i3_drop            (i3_drop),
    .advance            (advance),
    .st_free            (st_free),
    .plane_count        (plane_count),
    .inject_armed       (inject_armed),
    .inject_plane       (inject_plane),
    .inject_flip_b      (inject_flip_b),
    .inject_bit_a       (inject_bit_a),
    .inject_bit_b       (inject_bit_b),
    .inject_taken       (inject_taken),
    .north_data         (north_data),
    .north_bitmap       (north_bitmap),
    .north_header       (north_header),
    .north_inject_valid (north_inject_valid),
    .north_inject_bit_a (north_inject_bit_a),
    .north_inject_bit_b (north_inject_bit_b),
    .south_data         (south_data),
    .south_bitmap       (south_bitmap),
    .south_header       (south_header),
    .south_inject_valid (south_inject_valid),
    .south_inject_bit_a (south_inject_bit_a),
    .south_inject_bit_b (south_inject_bit_b),
    .wr_valid           (wr_valid),
    .packet_dropped     (packet_dropped),
    .table_free         (reassembly_free),
    .table_issue        (reassembly_issue),
    .table_addr         (reassembly_addr),
    .table_rdata        (reassembly_rdata)
  );

  // ---------------------------------------------------------------------------
  // CREDITS AND REGISTERS
  // ---------------------------------------------------------------------------

  mcw_credit_decoder u_credit_decoder (
    .clk          (clk),
    .credit_data  (credit_data),
    .credit_valid (credit_valid),
    .cr_dest_a    (cr_dest_a),
    .cr_count_a   (cr_count_a),
    .cr_dest_b    (cr_dest_b),
    .cr_count_b   (cr_count_b)
  );

  mcw_reg_port u_reg_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_core_rst_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .ack                  (ack),
    .reg_rdata            (reg_rdata),
    .cell_accepted        (cell_accepted),
    .packet_accepted      (packet_accepted),
    .packet_dropped       (packet_dropped),
    .length_error         (length_error),
    .id_stall             (id_stall),
    .beat_discarded       (beat_discarded),
    .cell_written         (wr_valid),
    .cell_sent            (cell_sent),
    .st_ecc_corrected     (st_ecc_corrected),
    .st_ecc_uncorrectable (st_ecc_uncorrectable),
    .st_credit_overflow   (st_credit_overflow),
    .st_drop              (st_drop),
    .st_stall             (st_stall),
    .plane_count          (plane_count),
    .held                 (held),
    .oldest_valid         (oldest_valid),
    .oldest_id            (oldest_id),
    .st_select            (st_select),
    .st_oldest_bits       (st_oldest_bits),
    .dest_enable          (dest_enable),
    .cr_init              (cr_init),
    .inject_armed         (inject_armed),
    .inject_plane         (inject_plane),
    .inject_flip_b        (inject_flip_b),
    .inject_bit_a         (inject_bit_a),
    .inject_bit_b         (inject_bit_b),
    .inject_taken         (inject_taken),
    .bubble               (bubble),
    .ingress_init         (ingress_init),
    .group_free           (group_free),
    .group_issue          (group_issue),
    .group_write          (group_write),
    .group_addr           (group_addr),
    .group_wdata          (group_wdata),
    .group_rdata          (group_rdata),
    .reassembly_free      (reassembly_free),
    .reassembly_issue     (reassembly_issue),
    .reassembly_addr      (reassembly_addr),
    .reassembly_rdata     (reassembly_rdata)
  );

  // ---------------------------------------------------------------------------
  // PLANES
  // ---------------------------------------------------------------------------

  mcw_plane u_plane0 (
    .clk                  (clk),
    .rst_n                (plane_rst_n),
    .wr_valid             (wr_valid[0]),
    .wr_data              (north_data),
    .wr_bitmap            (north_bitmap),
    .wr_header            (north_header),
    .wr_inject_valid      (north_inject_valid),
    .wr_inject_bit_a      (north_inject_bit_a),
    .wr_inject_bit_b      (north_inject_bit_b),
    .cr_dest_a            (cr_dest_a[0]),
    .cr_count_a           (cr_count_a[0]),
    .cr_dest_b            (cr_dest_b[0]),
    .cr_count_b           (cr_count_b[0]),
    .cr_init              (cr_init[0]),
    .dest_enable          (dest_enable),
    .st_free              (st_free[0]),
    .st_ecc_corrected     (st_ecc_corrected[0]),
    .st_ecc_uncorrectable (st_ecc_uncorrectable[0]),
    .st_credit_overflow   (st_credit_overflow[0]),
    .st_drop              (st_drop[0]),
    .st_stall             (st_stall[0]),
    .st_oldest_id         (st_oldest_id[0]),
    .st_held              (st_held[0]),
    .st_oldest_valid      (st_oldest_valid[0]),
    .st_select            (st_select),
    .st_oldest_bits       (st_oldest_bits[0]),
    .out_tdata            (out_tdata[0]),
    .out_tuser            (out_tuser[0]),
    .out_tlast            (out_tlast[0]),
    .out_tvalid           (out_tvalid[0]),
    .out_tready           (out_tready[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:0]),
    .scan_out             (scan_out[7:0])
  );

  mcw_plane u_plane1 (
    .clk                  (clk),
    .rst_n                (plane_rst_n),
    .wr_valid             (wr_valid[1]),
    .wr_data              (north_data),
    .wr_bitmap            (north_bitmap),
    .wr_header            (north_header),
    .wr_inject_valid      (north_inject_valid),
    .wr_inject_bit_a      (north_inject_bit_a),
    .wr_inject_bit_b      (north_inject_bit_b),
    .cr_dest_a            (cr_dest_a[1]),
    .cr_count_a           (cr_count_a[1]),
    .cr_dest_b            (cr_dest_b[1]),
    .cr_count_b           (cr_count_b[1]),
    .cr_init              (cr_init[1]),
    .dest_enable          (dest_enable),
    .st_free              (st_free[1]),
    .st_ecc_corrected     (st_ecc_corrected[1]),
    .st_ecc_uncorrectable (st_ecc_uncorrectable[1]),
    .st_credit_overflow   (st_credit_overflow[1]),
    .st_drop              (st_drop[1]),
    .st_stall             (st_stall[1]),
    .st_oldest_id         (st_oldest_id[1]),
    .st_held              (st_held[1]),
    .st_oldest_valid      (st_oldest_valid[1]),
    .st_select            (st_select),
    .st_oldest_bits       (st_oldest_bits[1]),
    .out_tdata            (out_tdata[1]),
    .out_tuser            (out_tuser[1]),
    .out_tlast            (out_tlast[1]),
    .out_tvalid           (out_tvalid[1]),
    .out_tready           (out_tready[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:8]),
    .scan_out             (scan_out[15:8])
  );

  mcw_plane u_plane2 (
    .clk                  (clk),
    .rst_n                (plane_rst_n),
    .wr_valid             (wr_valid[2]),
    .wr_data              (south_data),
    .wr_bitmap            (south_bitmap),
    .wr_header            (south_header),
    .wr_inject_valid      (south_inject_valid),
    .wr_inject_bit_a      (south_inject_bit_a),
    .wr_inject_bit_b      (south_inject_bit_b),
    .cr_dest_a            (cr_dest_a[2]),
    .cr_count_a           (cr_count_a[2]),
    .cr_dest_b            (cr_dest_b[2]),
    .cr_count_b           (cr_count_b[2]),
    .cr_init              (cr_init[2]),
    .dest_enable          (dest_enable),
    .st_free              (st_free[2]),
    .st_ecc_corrected     (st_ecc_corrected[2]),
    .st_ecc_uncorrectable (st_ecc_uncorrectable[2]),
    .st_credit_overflow   (st_credit_overflow[2]),
    .st_drop              (st_drop[2]),
    .st_stall             (st_stall[2]),
    .st_oldest_id         (st_oldest_id[2]),
    .st_held              (st_held[2]),
    .st_oldest_valid      (st_oldest_valid[2]),
    .st_select            (st_select),
    .st_oldest_bits       (st_oldest_bits[2]),
    .out_tdata            (out_tdata[2]),
    .out_tuser            (out_tuser[2]),
    .out_tlast            (out_tlast[2]),
    .out_tvalid           (out_tvalid[2]),
    .out_tready           (out_tready[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:16]),
    .scan_out             (scan_out[23:16])
  );

  mcw_plane u_plane3 (
    .clk                  (clk),
    .rst_n                (plane_rst_n),
    .wr_valid             (wr_valid[3]),
    .wr_data              (south_data),
    .wr_bitmap            (south_bitmap),
    .wr_header            (south_header),
    .wr_inject_valid      (south_inject_valid),
    .wr_inject_bit_a      (south_inject_bit_a),
    .wr_inject_bit_b      (south_inject_bit_b),
    .cr_dest_a            (cr_dest_a[3]),
    .cr_count_a           (cr_count_a[3]),
    .cr_dest_b            (cr_dest_b[3]),
    .cr_count_b           (cr_count_b[3]),
    .cr_init              (cr_init[3]),
    .dest_enable          (dest_enable),
    .st_free              (st_free[3]),
    .st_ecc_corrected     (st_ecc_corrected[3]),
    .st_ecc_uncorrectable (st_ecc_uncorrectable[3]),
    .st_credit_overflow   (st_credit_overflow[3]),
    .st_drop              (st_drop[3]),
    .st_stall             (st_stall[3]),
    .st_oldest_id         (st_oldest_id[3]),
    .st_held              (st_held[3]),
    .st_oldest_valid      (st_oldest_valid[3]),
    .st_select            (st_select),
    .st_oldest_bits       (st_oldest_bits[3]),
    .out_tdata            (out_tdata[3]),
    .out_tuser            (out_tuser[3]),
    .out_tlast            (out_tlast[3]),
    .out_tvalid           (out_tvalid[3]),
    .out_tready           (out_tready[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:24]),
    .scan_out             (scan_out[31:24])
  );

endmodule
