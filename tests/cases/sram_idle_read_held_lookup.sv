// Group lookup that takes the table word when the cell moves on, also after a hold.
module mcw_group_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PIPELINE CONTROL
  input  logic         advance,
  input  logic [63:0]  dest_enable,

  // I1 STAGE
  input  logic         i1_valid,
  input  logic         i1_first,
  input  logic         i1_last,
  input  logic [7:0]   i1_index,
  input  logic [9:0]   i1_group,
  input  logic [10:0]  i1_id,
  input  logic [511:0] i1_data,

  // I3 STAGE
  output logic         i3_valid,
  output logic         i3_first,
  output logic         i3_last,
  output logic [7:0]   i3_index,
  output logic [9:0]   i3_group,
  output logic [10:0]  i3_id,
  output logic [511:0] i3_data,
  output logic [63:0]  i3_bitmap,
  output logic         i3_drop,

  // REGISTER ACCESS
  output logic         table_free,
  input  logic         table_issue,
  input  logic         table_write,
  input  logic [9:0]   table_addr,
  input  logic [63:0]  table_wdata,
  output logic [63:0]  table_rdata
);

  logic         lookup;
  logic [1:0]   read_bank;
  logic [3:0]   bank_enable;
  logic [7:0]   bank_row;
  logic         bank_write;
  logic [3:0][63:0] bank_rdata;
  logic [63:0]  masked;
  logic [63:0]  new_bitmap;

  logic         i2_valid;
  logic         i2_first;
  logic         i2_last;
  logic [7:0]   i2_index;
  logic [9:0]   i2_group;
  logic [10:0]  i2_id;
  logic [511:0] i2_data;

  logic         i2_enable;
  logic         i3_enable;
  logic         bitmap_enable;
  logic         i2_clk;
  logic         i3_clk;
  logic         bitmap_clk;

  // TABLE BANKS
  assign lookup = advance & i1_valid & i1_first;
  assign table_free = ~lookup;
  assign bank_row = lookup ? i1_group[7:0] : table_addr[7:0];
  assign bank_write = table_issue & table_write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = (lookup && i1_group[9:8] == 2'(b)) || (table_issue && table_addr[9:8] == 2'(b));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mcw_sram_256x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_enable[b]),
      .we      (bank_write),
      .addr    (bank_row),
      .wdata   (table_wdata),
      .rdata   (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      read_bank <= i1_group[9:8];
    end else if (table_issue) begin
      read_bank <= table_addr[9:8];
    end
  end

  assign table_rdata = bank_rdata[read_bank];
  assign masked = table_rdata & dest_enable;

  assign new_bitmap = masked;

  // I2 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else if (advance) begin
      i2_valid <= i1_valid;
    end
  end

  assign i2_enable = (advance & i1_valid) | ~rst_n;

  mcw_clock_gate u_i2_gate (
    .clk     (clk),
    .enable  (i2_enable),
    .scan_en (scan_en),
    .gclk    (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_first <= i1_first;
    i2_last  <= i1_last;
    i2_index <= i1_index;
    i2_group <= i1_group;
    i2_id    <= i1_id;
    i2_data  <= i1_data;
  end

  // I3 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_valid <= 1'b0;
    end else if (advance) begin
      i3_valid <= i2_valid;
    end
  end

  assign i3_enable = (advance & i2_valid) | ~rst_n;
  assign bitmap_enable = (advance & i2_valid & i2_first) | ~rst_n;

  mcw_clock_gate u_i3_gate (
    .clk     (clk),
    .enable  (i3_enable),
    .scan_en (scan_en),
    .gclk    (i3_clk)
  );

  mcw_clock_gate u_bitmap_gate (
    .clk     (clk),
    .enable  (bitmap_enable),
    .scan_en (scan_en),
    .gclk    (bitmap_clk)
  );

  always_ff @(posedge i3_clk) begin
    i3_first <= i2_first;
    i3_last  <= i2_last;
    i3_index <= i2_index;
    i3_group <= i2_group;
    i3_id    <= i2_id;
    i3_data  <= i2_data;
  end

  // Later cells of a packet keep the bitmap and drop flag of its first cell
  always_ff @(posedge bitmap_clk) begin
    i3_bitmap <= new_bitmap;
    i3_drop   <= (new_bitmap == 64'd0);
  end

endmodule
