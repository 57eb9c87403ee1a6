// Release window of the oldest cells, their credits and the one-cycle pick.
module mcw_release_window #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ARRIVAL
  input  logic        arrive_valid,
  input  logic [7:0]  arrive_slot,
  input  logic [63:0] arrive_bitmap,
  input  logic [31:0] arrive_header,

  // REFILL READ
  input  logic        bank_write,
  output logic        refill_read,
  output logic [7:0]  refill_slot,
  input  logic [63:0] refill_bitmap,
  input  logic [31:0] refill_header,

  // CREDITS AND MASK
  input  logic [5:0]  cr_dest_a,
  input  logic [2:0]  cr_count_a,
  input  logic [5:0]  cr_dest_b,
  input  logic [1:0]  cr_count_b,
  input  logic        cr_init,
  input  logic [63:0] dest_enable,

  // CELL READ
  input  logic        reader_room,
  output logic        read_pending,
  output logic        issue_read,
  output logic [7:0]  issue_slot,
  output logic [31:0] issue_header,
  output logic [63:0] issue_subset,
  output logic        issue_refundable,  // its credit was spent since the last cr_init
  output logic        credit_cleared,
  output logic        pick_send,
  output logic        pick_any,

  // SLOT RETURN
  output logic        free_valid,
  output logic [7:0]  free_slot,

  // STATUS
  output logic [1:0]  st_credit_overflow,
  output logic [7:0]  st_drop,
  output logic        st_stall,
  output logic        stored,            // a cell in the window, queue or refill
  output logic        oldest_valid,      // the window holds a cell
  output logic [31:0] oldest_header,     // of the window's oldest cell
  output logic [63:0] oldest_bitmap,

  // REFUND AND CHECK
  input  logic [63:0][1:0] refund,     // cells picked and not yet begun
  output logic             overdraw    // a send from an empty counter
);

  localparam int DEPTH = WINDOW_DEPTH;

  function automatic logic [6:0] count_ones(input logic [63:0] bits);
    logic [6:0] total;
    total = '0;
    for (int index = 0; index < 64; index++) begin
      total += 7'(bits[index]);
    end
    return total;
  endfunction

  // MASK REGISTER
  logic [63:0] enabled;

  always_ff @(posedge clk) begin
    enabled <= dest_enable;
  end

  // CREDITS
  logic [63:0] flags;
  logic [63:0] sent;

  mcw_credit_bank u_credits (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cr_dest_a  (cr_dest_a),
    .cr_count_a (cr_count_a),
    .cr_dest_b  (cr_dest_b),
    .cr_count_b (cr_count_b),
    .cr_init    (cr_init),
    .sent       (sent),
    .refund     (refund),
    .flags      (flags),
    .cleared    (credit_cleared),
    .overflow   (st_credit_overflow),
    .overdraw   (overdraw)
  );

  // ENTRIES
  logic [DEPTH-1:0] valid;
  logic [7:0]       entry_slot   [DEPTH];
  logic [31:0]      entry_header [DEPTH];
  logic [63:0]      entry_bitmap [DEPTH];
  logic [DEPTH-1:0] older        [DEPTH];   // older[i][j]: entry i arrived before entry j
  logic [DEPTH-1:0] younger      [DEPTH];   // younger[i][j]: entry j arrived before entry i

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        younger[entry][other] = older[other][entry];
      end
    end
  end

  // PICK
  logic             pick_valid;
  logic             pick_read;
  logic             pick_final;
  logic [7:0]       pick_slot;
  logic [31:0]      pick_header;
  logic [63:0]      pick_subset;
  logic             pick_open;
  logic [63:0]      eligible [DEPTH];
  logic [DEPTH-1:0] sendable;
  logic [DEPTH-1:0] dead;
  logic [DEPTH-1:0] request;
  logic [DEPTH-1:0] winner;
  logic [DEPTH-1:0] retire;
  logic             pick;
  logic             pick_read_next;
  logic [7:0]       pick_slot_next;
  logic [31:0]      pick_header_next;

  // A pick consumes the flags without arithmetic, so picks stay two cycles apart.
  // Entries emptied by the mask alone are picked without a read to return their slots.
  assign pick_open = rst_n && !pick_valid;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      eligible[entry] = entry_bitmap[entry] & flags & enabled;
      sendable[entry] = valid[entry] && |eligible[entry];
      dead[entry]     = valid[entry] && entry_bitmap[entry] == 64'd0;
      request[entry]  = pick_open && (dead[entry] || (sendable[entry] && reader_room));
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      winner[entry] = request[entry] && (request & younger[entry]) == '0;
      retire[entry] = winner[entry] && (entry_bitmap[entry] & ~eligible[entry]) == 64'd0;
    end
    pick             = |request;
    pick_read_next   = |(winner & sendable);
    sent             = '0;
    pick_slot_next   = '0;
    pick_header_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      sent             |= {64{winner[entry]}} & eligible[entry];
      pick_slot_next   |= {8{winner[entry]}} & entry_slot[entry];
      pick_header_next |= {32{winner[entry]}} & entry_header[entry];
    end
  end

  assign pick_send = pick && pick_read_next;
  assign pick_any  = pick;

  // The read always goes in the cycle after the pick, ahead of any bank write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_read  <= 1'b0;
    end else begin
      pick_valid <= pick;
      pick_read  <= pick_send;
    end
  end

  // A send in the cycle of a cr_init is not taken from the cleared counter
  logic pick_refundable;

  always_ff @(posedge clk) begin
    pick_refundable <= !credit_cleared;
  end

  logic pick_clk;

  mcw_clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (pick || !rst_n),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_final  <= |retire;
    pick_slot   <= pick_slot_next;
    pick_header <= pick_header_next;
    pick_subset <= sent;
  end

  assign read_pending = pick_read;
  assign issue_read   = pick_read;
  assign issue_slot   = pick_slot;
  assign issue_header = pick_header;
  assign issue_subset = pick_subset;
  assign issue_refundable = pick_refundable;

  // SLOT RETURN
  // The slot of a final send returns only after its bank read has been issued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= pick_valid && pick_final;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= pick_slot;
  end

  // QUEUE AND REFILL
  logic       queue_empty;
  logic [7:0] queue_head;
  logic       queue_push;
  logic       refill_pending;
  logic [7:0] refill_target;
  logic [4:0] valid_count;
  logic       direct;

  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      valid_count += 5'(valid[entry]);
    end
  end

  // An arrival skips the queue only when nothing older can still reach the window
  assign refill_read = rst_n && !queue_empty && !bank_write && valid_count + 5'(refill_pending) < 5'(DEPTH);
  assign refill_slot = queue_head;
  assign direct      = arrive_valid && queue_empty && !refill_pending && valid_count < 5'(DEPTH);
  assign queue_push  = arrive_valid && !direct;

  mcw_slot_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_slot (arrive_slot),
    .pop       (refill_read),
    .empty     (queue_empty),
    .head_slot (queue_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pending <= 1'b0;
    end else begin
      refill_pending <= refill_read;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_read) begin
      refill_target <= queue_head;
    end
  end

  // INSERT
  logic             insert;
  logic [7:0]       insert_slot;
  logic [31:0]      insert_header;
  logic [63:0]      insert_bitmap;
  logic [DEPTH-1:0] place;
  logic             place_found;

  assign insert        = direct || refill_pending;
  assign insert_slot   = refill_pending ? refill_target : arrive_slot;
  assign insert_header = refill_pending ? refill_header : arrive_header;
  assign insert_bitmap = refill_pending ? refill_bitmap : arrive_bitmap;

  always_comb begin
    place       = '0;
    place_found = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!valid[entry] && !place_found) begin
        place[entry] = insert;
        place_found  = 1'b1;
      end
    end
  end

  // MASK SWEEP
  logic [3:0]  sweep_pointer;
  logic [63:0] swept;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_pointer == 4'(DEPTH - 1)) begin
      sweep_pointer <= '0;
    end else begin
      sweep_pointer <= sweep_pointer + 4'd1;
    end
  end

  always_comb begin
    swept = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (sweep_pointer == 4'(entry) && valid[entry]) begin
        swept = entry_bitmap[entry] & ~enabled;
      end
    end
  end

  // ENTRY STORAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= place | (valid & ~retire);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        if (place[entry]) begin
          older[entry][other] <= 1'b0;
        end else if (place[other]) begin
          older[entry][other] <= 1'b1;
        end
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        sweeping;
    logic [7:0]  slot;
    logic [31:0] header;
    logic [63:0] bitmap;

    assign sweeping = sweep_pointer == 4'(entry);

    mcw_clock_gate u_gate (
      .clk     (clk),
      .enable  (place[entry] || winner[entry] || sweeping || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (place[entry]) begin
        slot   <= insert_slot;
        header <= insert_header;
        bitmap <= insert_bitmap & enabled;
      end else begin
        bitmap <= bitmap & ~({64{winner[entry]}} & eligible[entry]) & ~({64{sweeping}} & ~enabled);
      end
    end

    assign entry_slot[entry]   = slot;
    assign entry_header[entry] = header;
    assign entry_bitmap[entry] = bitmap;
  end

  // STATUS
  logic [DEPTH-1:0] oldest;
  logic [31:0]      oldest_header_next;
  logic [63:0]      oldest_bitmap_next;
  logic [6:0]       insert_drops;
  logic [6:0]       sweep_drops;

  always_comb begin
    oldest_header_next = '0;
    oldest_bitmap_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest[entry]       = valid[entry] && (valid & younger[entry]) == '0;
      oldest_header_next |= {32{oldest[entry]}} & entry_header[entry];
      oldest_bitmap_next |= {64{oldest[entry]}} & entry_bitmap[entry];
    end
  end

  // Drops are counted a cycle after they are cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_drops    <= '0;
      sweep_drops     <= '0;
      st_drop         <= '0;
      st_stall        <= 1'b0;
      stored          <= 1'b0;
      oldest_valid    <= 1'b0;
    end else begin
      insert_drops    <= insert ? count_ones(insert_bitmap & ~enabled) : 7'd0;
      sweep_drops     <= count_ones(swept);
      st_drop         <= 8'(insert_drops) + 8'(sweep_drops);
      st_stall        <= valid_count == 5'(DEPTH) && !pick;
      stored          <= |valid || !queue_empty || refill_pending;
      oldest_valid    <= |valid;
    end
  end

  always_ff @(posedge clk) begin
    oldest_header <= oldest_header_next;
    oldest_bitmap <= oldest_bitmap_next;
  end

endmodule
