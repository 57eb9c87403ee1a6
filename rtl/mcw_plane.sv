// One fabric plane's cell store, release window and output stream.
module mcw_plane #(
  parameter int WINDOW_DEPTH = 4
) (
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
  output logic         st_oldest_valid,
  input  logic [1:0]   st_select,         // quarter of the oldest cell's bitmap
  output logic [15:0]  st_oldest_bits,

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


  // WRITER
  logic         bank_write;
  logic         write_wait;
  logic [7:0]   arrive_slot;
  logic [63:0]  arrive_bitmap;
  logic [31:0]  arrive_header;
  logic         free_valid;
  logic [7:0]   free_slot;
  logic         refill_read;
  logic [7:0]   refill_slot;
  logic [63:0]  refill_bitmap;
  logic [31:0]  refill_header;
  logic         pick_send;
  logic         issue_read;
  logic [7:0]   issue_slot;
  logic [31:0]  issue_header;
  logic [63:0]  issue_subset;
  logic [575:0] cell_rdata;

  mcw_cell_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_bitmap       (wr_bitmap),
    .wr_header       (wr_header),
    .wr_inject_valid (wr_inject_valid),
    .wr_inject_bit_a (wr_inject_bit_a),
    .wr_inject_bit_b (wr_inject_bit_b),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .bank_write      (bank_write),
    .write_wait      (write_wait),
    .arrive_slot     (arrive_slot),
    .arrive_bitmap   (arrive_bitmap),
    .arrive_header   (arrive_header),
    .cell_read_next  (pick_send),
    .cell_read       (issue_read),
    .cell_slot       (issue_slot),
    .cell_rdata      (cell_rdata),
    .refill_read     (refill_read),
    .refill_slot     (refill_slot),
    .refill_bitmap   (refill_bitmap),
    .refill_header   (refill_header)
  );

  // WINDOW
  // A cell is admitted in the cycle that its write reaches the banks, after any
  // wait behind a read, so neither its pick nor its refill can come first.
  logic             reader_room;
  logic             read_pending;
  logic             pick_any;
  logic [63:0][1:0] refund;
  logic             issue_refundable;
  logic             credit_cleared;
  logic             overdraw;
  logic             stored;
  logic             window_oldest_valid;
  logic [31:0]      window_oldest_header;
  logic [63:0]      window_oldest_bitmap;

  mcw_release_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .arrive_valid       (bank_write),
    .arrive_slot        (arrive_slot),
    .arrive_bitmap      (arrive_bitmap),
    .arrive_header      (arrive_header),
    .bank_write         (bank_write),
    .refill_read        (refill_read),
    .refill_slot        (refill_slot),
    .refill_bitmap      (refill_bitmap),
    .refill_header      (refill_header),
    .cr_dest_a          (cr_dest_a),
    .cr_count_a         (cr_count_a),
    .cr_dest_b          (cr_dest_b),
    .cr_count_b         (cr_count_b),
    .cr_init            (cr_init),
    .dest_enable        (dest_enable),
    .reader_room        (reader_room),
    .read_pending       (read_pending),
    .issue_read         (issue_read),
    .issue_slot         (issue_slot),
    .issue_header       (issue_header),
    .issue_subset       (issue_subset),
    .issue_refundable   (issue_refundable),
    .credit_cleared     (credit_cleared),
    .pick_send          (pick_send),
    .pick_any           (pick_any),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .st_credit_overflow (st_credit_overflow),
    .st_drop            (st_drop),
    .st_stall           (st_stall),
    .stored             (stored),
    .oldest_valid       (window_oldest_valid),
    .oldest_header      (window_oldest_header),
    .oldest_bitmap      (window_oldest_bitmap),
    .refund             (refund),
    .overdraw           (overdraw)
  );

  assign st_free = free_valid;

  // READER
  logic [5:0]       flight_valid;
  logic [5:0][31:0] flight_header;

  mcw_cell_reader u_reader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .read_pending         (read_pending),
    .issue_read           (issue_read),
    .issue_header         (issue_header),
    .issue_subset         (issue_subset),
    .issue_refundable     (issue_refundable),
    .credit_cleared       (credit_cleared),
    .cell_rdata           (cell_rdata),
    .room                 (reader_room),
    .out_tdata            (out_tdata),
    .out_tuser            (out_tuser),
    .out_tlast            (out_tlast),
    .out_tvalid           (out_tvalid),
    .out_tready           (out_tready),
    .st_ecc_corrected     (st_ecc_corrected),
    .st_ecc_uncorrectable (st_ecc_uncorrectable),
    .flight_valid         (flight_valid),
    .flight_header        (flight_header),
    .refund               (refund)
  );

  // OLDEST CELL
  // A cell whose last send is under way has left the window but still holds
  // its packet id, so the cells in the reader compete with the window's
  // oldest. Sequence numbers of held cells span less than half their range,
  // so the sign of a difference orders any two. On a tie the window's copy
  // wins, because only it has the bitmap still to be sent.
  typedef struct packed {
    logic        valid;
    logic        window;
    logic [31:0] header;
  } candidate_t;

  function automatic logic precedes(input logic [19:0] first, input logic [19:0] second);
    return 20'(first - second) >= 20'h80000;
  endfunction

  function automatic candidate_t older(input candidate_t first, input candidate_t second);
    logic take_second;
    take_second = second.valid && (!first.valid || precedes(second.header[30:11], first.header[30:11])
                  || (second.window && !precedes(first.header[30:11], second.header[30:11])));
    return take_second ? second : first;
  endfunction

  candidate_t [6:0] candidate;
  candidate_t [2:0] round_one;
  candidate_t [1:0] round_two;
  candidate_t       oldest;

  always_comb begin
    candidate[0] = '{valid: window_oldest_valid, window: 1'b1, header: window_oldest_header};
    for (int position = 0; position < 6; position++) begin
      candidate[position + 1] = '{valid: flight_valid[position], window: 1'b0, header: flight_header[position]};
    end
    for (int pair = 0; pair < 3; pair++) begin
      round_one[pair] = older(candidate[2 * pair], candidate[2 * pair + 1]);
    end
    round_two[0] = older(round_one[0], round_one[1]);
    round_two[1] = older(round_one[2], candidate[6]);
    oldest       = older(round_two[0], round_two[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_held         <= 1'b0;
      st_oldest_valid <= 1'b0;
      st_oldest_id    <= '0;
      st_oldest_bits  <= '0;
    end else begin
      st_held         <= stored || |flight_valid;
      st_oldest_valid <= oldest.valid;
      st_oldest_id    <= oldest.header[10:0];
      st_oldest_bits  <= oldest.valid && oldest.window ? window_oldest_bitmap[16 * st_select +: 16] : 16'd0;
    end
  end

  // SCAN
  // Chains are stitched after placement, so scan_in has no load in the RTL
  logic unused_scan_in;

  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

  // CHECKS
  // Each send is timed from its pick to its first beat, counting only cycles with out_tready high.
  logic [3:0] pick_age [8];
  logic [2:0] age_push;
  logic [2:0] age_pop;
  logic       picked_before;
  logic       written_before;
  logic       waited_before;
  logic       beat_waiting;
  logic       first_beat;
  logic [15:0] reset_mark;      // written by every reset
  logic        checking;

  assign first_beat = out_tvalid && !out_tlast && !beat_waiting;

  // A simulation that starts from random or all-one states must not be
  // checked before its first reset, so a one-bit flag set by the reset is
  // not enough: the checks wait for a 16-bit mark that only a reset writes.
  assign checking = reset_mark == 16'hA55A;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_push       <= '0;
      age_pop        <= '0;
      picked_before  <= 1'b0;
      written_before <= 1'b0;
      waited_before  <= 1'b0;
      beat_waiting   <= 1'b0;
      reset_mark     <= 16'hA55A;
    end else begin
      picked_before  <= pick_any;
      written_before <= wr_valid;
      waited_before  <= write_wait;
      beat_waiting   <= out_tvalid && !out_tready;
      for (int slot = 0; slot < 8; slot++) begin
        if (out_tready && pick_age[slot] != 4'd15) begin
          pick_age[slot] <= pick_age[slot] + 4'd1;
        end
      end
      if (pick_send) begin
        pick_age[age_push] <= '0;
        age_push           <= age_push + 3'd1;
      end
      if (first_beat) begin
        age_pop <= age_pop + 3'd1;
      end
      if (checking && first_beat) begin
        assert (age_push != age_pop && 5'(pick_age[age_pop]) + 5'(out_tready) <= 5'd7)
          else $error("mcw_plane: first beat later than 7 ready cycles after its pick");
      end
      if (checking) begin
        assert (!(pick_any && picked_before))
          else $error("mcw_plane: picks in consecutive cycles");
        assert (!overdraw)
          else $error("mcw_plane: send from a credit counter at zero");
        assert (!(wr_valid && written_before))
          else $error("mcw_plane: writes in consecutive cycles");
        assert (!(write_wait && waited_before))
          else $error("mcw_plane: bank write waited twice");
        assert (!(bank_write && issue_read))
          else $error("mcw_plane: bank write and cell read in one cycle");
      end
    end
  end

endmodule
