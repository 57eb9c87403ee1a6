// Input register, slot allocation, SEC-DED encoding and the plane's eleven banks.
module mcw_cell_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITE BUS
  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_bitmap,
  input  logic [31:0]  wr_header,
  input  logic [1:0]   wr_inject_valid,
  input  logic [9:0]   wr_inject_bit_a,
  input  logic [9:0]   wr_inject_bit_b,

  // SLOT RETURN
  input  logic         free_valid,
  input  logic [7:0]   free_slot,

  // ARRIVAL
  output logic         bank_write,
  output logic         write_wait,
  output logic [7:0]   arrive_slot,
  output logic [63:0]  arrive_bitmap,
  output logic [31:0]  arrive_header,

  // CELL READ
  input  logic         cell_read_next,
  input  logic         cell_read,
  input  logic [7:0]   cell_slot,
  output logic [575:0] cell_rdata,

  // REFILL READ
  input  logic         refill_read,
  input  logic [7:0]   refill_slot,
  output logic [63:0]  refill_bitmap,
  output logic [31:0]  refill_header
);

  // INPUT REGISTER
  logic         input_valid;
  logic [511:0] input_data;
  logic [63:0]  input_bitmap;
  logic [31:0]  input_header;
  logic [1:0]   input_inject;
  logic [9:0]   input_bit_a;
  logic [9:0]   input_bit_b;
  logic [7:0]   input_slot;
  logic         input_clk;

  // FREE MAP
  logic [255:0] free_map;
  logic [15:0]  group_free;
  logic [3:0]   first_group;
  logic [15:0]  group_bits;
  logic [3:0]   first_bit;
  logic [7:0]   first_slot;

  // Lowest free slot, found in two levels of sixteen
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group] = |free_map[16*group +: 16];
    end
    first_group = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_free[group]) begin
        first_group = 4'(group);
      end
    end
    group_bits = free_map[16*first_group +: 16];
    first_bit  = '0;
    for (int index = 15; index >= 0; index--) begin
      if (group_bits[index]) begin
        first_bit = 4'(index);
      end
    end
    first_slot = {first_group, first_bit};
  end

  // The top never writes a full plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int slot = 0; slot < 256; slot++) begin
        if (wr_valid && first_slot == 8'(slot)) begin
          free_map[slot] <= 1'b0;
        end else if (free_valid && free_slot == 8'(slot)) begin
          free_map[slot] <= 1'b1;
        end
      end
    end
  end

  // A write that meets a cell read stays in the input register for one more
  // cycle. The bank write is registered from the pick, so that its wide fanout
  // starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      bank_write  <= 1'b0;
    end else begin
      input_valid <= wr_valid || write_wait;
      bank_write  <= (wr_valid || write_wait) && !cell_read_next;
    end
  end

  mcw_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (wr_valid | !rst_n),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data   <= wr_data;
    input_bitmap <= wr_bitmap;
    input_header <= wr_header;
    input_inject <= wr_inject_valid;
    input_bit_a  <= wr_inject_bit_a;
    input_bit_b  <= wr_inject_bit_b;
    input_slot   <= first_slot;
  end

  assign write_wait    = input_valid && !bank_write;
  assign arrive_slot   = input_slot;
  assign arrive_bitmap = input_bitmap;
  assign arrive_header = input_header;

  // ENCODE AND INJECT
  logic [7:0][7:0]  check;
  logic [8:0][63:0] codeword;
  logic [63:0]      flip_a;
  logic [63:0]      flip_b;
  logic [8:0]       bank_a;
  logic [8:0]       bank_b;
  logic [8:0][63:0] stored;

  for (genvar word = 0; word < 8; word++) begin : g_encode
    mcw_secded_encoder u_encoder (
      .data  (input_data[64*word +: 64]),
      .check (check[word])
    );
    assign codeword[word] = input_data[64*word +: 64];
  end

  assign codeword[8] = check;

  // Codeword bit 64k+b sits in bank k at bit b, the check bank being bank 8
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      flip_a[index] = input_bit_a[5:0] == 6'(index);
      flip_b[index] = input_bit_b[5:0] == 6'(index);
    end
    for (int bank = 0; bank < 9; bank++) begin
      bank_a[bank] = input_inject[0] && input_bit_a[9:6] == 4'(bank);
      bank_b[bank] = input_inject[1] && input_bit_b[9:6] == 4'(bank);
      stored[bank] = codeword[bank] ^ (({64{bank_a[bank]}} & flip_a) | ({64{bank_b[bank]}} & flip_b));
    end
  end

  // BANKS
  logic        cell_enable;
  logic [7:0]  cell_address;
  logic        refill_enable;
  logic [7:0]  refill_address;

  // A cell read takes the banks first, and a write that meets it goes to all
  // eleven banks together in the next cycle. Refills yield to the write.
  assign cell_enable    = input_valid | cell_read;
  assign cell_address   = cell_read ? cell_slot : input_slot;
  assign refill_enable  = bank_write | refill_read;
  assign refill_address = bank_write ? input_slot : refill_slot;

  for (genvar bank = 0; bank < 9; bank++) begin : g_cell_bank
    mcw_sram_256x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (cell_enable),
      .we      (bank_write),
      .addr    (cell_address),
      .wdata   (stored[bank]),
      .rdata   (cell_rdata[64*bank +: 64])
    );
  end

  mcw_sram_256x64 u_bitmap_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (refill_enable),
    .we      (bank_write),
    .addr    (refill_address),
    .wdata   (input_bitmap),
    .rdata   (refill_bitmap)
  );

  mcw_sram_256x32 u_header_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (refill_enable),
    .we      (bank_write),
    .addr    (refill_address),
    .wdata   (input_header),
    .rdata   (refill_header)
  );

endmodule
