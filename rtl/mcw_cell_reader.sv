// Cell capture, SEC-DED correction and the two-beat output stream.
module mcw_cell_reader
  import mcw_secded_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CELL READ
  input  logic         read_pending,
  input  logic         issue_read,
  input  logic [31:0]  issue_header,
  input  logic [63:0]  issue_subset,
  input  logic         issue_refundable,
  input  logic         credit_cleared,
  input  logic [575:0] cell_rdata,
  output logic         room,

  // OUTPUT STREAM
  output logic [255:0] out_tdata,
  output logic [96:0]  out_tuser,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  // STATUS
  output logic         st_ecc_corrected,
  output logic         st_ecc_uncorrectable,

  // CELLS IN FLIGHT
  output logic [5:0]       flight_valid,
  output logic [5:0][31:0] flight_header,

  // REFUND
  output logic [63:0][1:0] refund      // cells picked and not yet begun
);

  // READ IN FLIGHT
  logic        landing;
  logic [95:0] landing_info;
  logic        landing_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
    end else begin
      landing <= issue_read;
    end
  end

  mcw_clock_gate u_landing_gate (
    .clk     (clk),
    .enable  (issue_read || !rst_n),
    .scan_en (scan_en),
    .gclk    (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_info <= {issue_subset, issue_header};
  end

  // CAPTURE BUFFER
  // Bank data is valid for one cycle only, so the pick leaves a free place for it.
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   held;
  logic [575:0] captured      [2];
  logic [95:0]  captured_info [2];
  logic         advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      held          <= '0;
    end else begin
      if (landing) begin
        write_pointer <= !write_pointer;
      end
      if (advance) begin
        read_pointer <= !read_pointer;
      end
      held <= held + 2'(landing) - 2'(advance);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_capture
    logic         entry_clk;
    logic [575:0] bits;
    logic [95:0]  info;

    mcw_clock_gate u_gate (
      .clk     (clk),
      .enable  ((landing && write_pointer == 1'(entry)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bits <= cell_rdata;
      info <= landing_info;
    end

    assign captured[entry]      = bits;
    assign captured_info[entry] = info;
  end

  // SYNDROME
  logic [575:0]     head;
  logic [7:0][7:0]  recomputed;
  logic [7:0][7:0]  syndrome;
  logic [7:0]       word_uncorrectable;
  logic             cell_uncorrectable;
  logic             cell_corrected;

  assign head = captured[read_pointer];

  for (genvar word = 0; word < 8; word++) begin : g_syndrome
    mcw_secded_encoder u_encoder (
      .data  (head[64*word +: 64]),
      .check (recomputed[word])
    );
    assign syndrome[word]           = recomputed[word] ^ head[512 + 8*word +: 8];
    assign word_uncorrectable[word] = uncorrectable(syndrome[word]);
  end

  assign cell_uncorrectable = |word_uncorrectable;
  assign cell_corrected     = |syndrome && !cell_uncorrectable;

  // CORRECTION STAGE
  logic            stage_valid;
  logic            stage_beat;
  logic            stage_loaded;
  logic [511:0]    stage_data;
  logic [7:0][7:0] stage_syndrome;
  logic [95:0]     stage_info;
  logic            stage_uncorrectable;
  logic            stage_corrected;
  logic            output_free;
  logic            stage_done;
  logic            advance_without_ready;
  logic            advance_with_ready;

  // out_tready comes from across the top late in the cycle, so it enters
  // the stage control last.
  assign output_free           = !out_tvalid || out_tready;
  assign stage_done            = stage_valid && stage_beat && output_free;
  assign advance_without_ready = held != 2'd0 && (!stage_valid || (stage_beat && !out_tvalid));
  assign advance_with_ready    = held != 2'd0 && stage_valid && stage_beat;
  assign advance               = advance_without_ready || (advance_with_ready && out_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_beat  <= 1'b0;
    end else begin
      if (advance) begin
        stage_valid <= 1'b1;
      end else if (stage_done) begin
        stage_valid <= 1'b0;
      end
      if (stage_valid && output_free) begin
        stage_beat <= !stage_beat;
      end
    end
  end

  // The gate opens whenever the stage may load, and out_tready only selects
  // the new cell at the flops. A gate's clock runs ahead of its flops, so an
  // enable that waited for out_tready would lose that lead and the gate's
  // setup on top.
  logic stage_may_load;
  logic stage_clk;

  assign stage_may_load = held != 2'd0 && (!stage_valid || stage_beat);

  mcw_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_may_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (advance) begin
      stage_data          <= head[511:0];
      stage_syndrome      <= syndrome;
      stage_info          <= captured_info[read_pointer];
      stage_uncorrectable <= cell_uncorrectable;
      stage_corrected     <= cell_corrected;
    end
  end

  // ECC events are counted from the stage a cycle after it loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_loaded         <= 1'b0;
      st_ecc_corrected     <= 1'b0;
      st_ecc_uncorrectable <= 1'b0;
    end else begin
      stage_loaded         <= advance;
      st_ecc_corrected     <= stage_loaded && stage_corrected;
      st_ecc_uncorrectable <= stage_loaded && stage_uncorrectable;
    end
  end

  // Only the half going out next is corrected
  logic [255:0]    half_data;
  logic [3:0][7:0] half_syndrome;
  logic [255:0]    half_corrected;

  assign half_data     = stage_beat ? stage_data[511:256] : stage_data[255:0];
  assign half_syndrome = stage_beat ? stage_syndrome[7:4] : stage_syndrome[3:0];

  for (genvar word = 0; word < 4; word++) begin : g_correct
    mcw_secded_decoder u_decoder (
      .data      (half_data[64*word +: 64]),
      .syndrome  (half_syndrome[word]),
      .corrected (half_corrected[64*word +: 64])
    );
  end

  // OUTPUT REGISTER
  // Gated by the stage alone, with out_tready at the flops, as the stage
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
    end else if (output_free) begin
      out_tvalid <= stage_valid;
    end
  end

  mcw_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (stage_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      out_tdata <= half_corrected;
      out_tuser <= {stage_uncorrectable, stage_info};
      out_tlast <= stage_beat;
    end
  end

  // ROOM
  // Three cells fit after the banks, so a pick waits while three are under way.
  assign room = 3'(read_pending) + 3'(landing) + 3'(held) + 3'(stage_valid) <= 3'd2;

  // REFUND
  // Counts, per destination, the cells from the pick register to beat 0 at
  // the output. A cell whose beat 0 waits in the output register is still in
  // the correction stage. The room rule keeps three cells in flight at most,
  // so two bits hold the count.
  logic [1:0] capture_live;

  assign capture_live[0] = held == 2'd2 || (held == 2'd1 && !read_pointer);
  assign capture_live[1] = held == 2'd2 || (held == 2'd1 && read_pointer);

  // A cr_init clears the counters that a cell's credit was taken from, so a
  // cell in flight then is no longer refunded. Each flag follows its cell.
  logic       landing_refundable;
  logic [1:0] captured_refundable;
  logic       stage_refundable;

  always_ff @(posedge clk) begin
    landing_refundable <= issue_refundable && !credit_cleared;
    for (int entry = 0; entry < 2; entry++) begin
      if (landing && write_pointer == 1'(entry)) begin
        captured_refundable[entry] <= landing_refundable && !credit_cleared;
      end else begin
        captured_refundable[entry] <= captured_refundable[entry] && !credit_cleared;
      end
    end
    if (advance) begin
      stage_refundable <= captured_refundable[read_pointer] && !credit_cleared;
    end else begin
      stage_refundable <= stage_refundable && !credit_cleared;
    end
  end

  always_comb begin
    for (int dest = 0; dest < 64; dest++) begin
      refund[dest] = 2'(read_pending && issue_refundable && issue_subset[dest])
                   + 2'(landing && landing_refundable && landing_info[32 + dest])
                   + 2'(capture_live[0] && captured_refundable[0] && captured_info[0][32 + dest])
                   + 2'(capture_live[1] && captured_refundable[1] && captured_info[1][32 + dest])
                   + 2'(stage_valid && stage_refundable && stage_info[32 + dest]);
    end
  end

  // CELLS IN FLIGHT
  // Every cell from its read to the transfer of its last beat, for the
  // plane's oldest-cell report.
  assign flight_valid  = {out_tvalid, stage_valid, capture_live, landing, read_pending};
  assign flight_header = {out_tuser[31:0], stage_info[31:0], captured_info[1][31:0],
                          captured_info[0][31:0], landing_info[31:0], issue_header};

endmodule
