// Plane choice, sequence stamp, row write buses and reassembly table.
module mcw_spray (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // I3 STAGE
  input  logic             i3_valid,
  input  logic             i3_first,
  input  logic             i3_last,
  input  logic [7:0]       i3_index,
  input  logic [9:0]       i3_group,
  input  logic [10:0]      i3_id,
  input  logic [511:0]     i3_data,
  input  logic [63:0]      i3_bitmap,
  input  logic             i3_drop,
  output logic             advance,

  // PLANE OCCUPANCY
  input  logic [3:0]       st_free,
  output logic [3:0][8:0]  plane_count,

  // ERROR INJECTION
  input  logic             inject_armed,
  input  logic [1:0]       inject_plane,
  input  logic             inject_flip_b,
  input  logic [9:0]       inject_bit_a,
  input  logic [9:0]       inject_bit_b,
  output logic             inject_taken,

  // NORTH BUS (PLANES 0 AND 1)
  output logic [511:0]     north_data,
  output logic [63:0]      north_bitmap,
  output logic [31:0]      north_header,
  output logic [1:0]       north_inject_valid,
  output logic [9:0]       north_inject_bit_a,
  output logic [9:0]       north_inject_bit_b,

  // SOUTH BUS (PLANES 2 AND 3)
  output logic [511:0]     south_data,
  output logic [63:0]      south_bitmap,
  output logic [31:0]      south_header,
  output logic [1:0]       south_inject_valid,
  output logic [9:0]       south_inject_bit_a,
  output logic [9:0]       south_inject_bit_b,

  output logic [3:0]       wr_valid,

  // EVENTS
  output logic             packet_dropped,

  // REGISTER ACCESS
  output logic             table_free,
  input  logic             table_issue,
  input  logic [10:0]      table_addr,
  output logic [38:0]      table_rdata
);

  logic [3:0]  free;
  logic [3:0]  eligible;
  logic [3:0]  winner;
  logic [3:0]  pick;
  logic [1:0]  rank [4];
  logic [1:0]  turn;             // round-robin start for ties
  logic [1:0]  winner_index;
  logic        need;
  logic        write;
  logic        inject_hit;
  logic [19:0] sequence_number;
  logic [19:0] first_sequence;
  logic [19:0] entry_sequence;

  logic        entry_valid;
  logic [10:0] entry_id;
  logic [38:0] entry_data;

  logic        north_enable;
  logic        south_enable;
  logic        entry_enable;
  logic        north_clk;
  logic        south_clk;
  logic        entry_clk;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '0;
    end else begin
      free <= st_free;
    end
  end

  // A plane written in the previous cycle is skipped, so no plane sees two writes in a row
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = ~plane_count[p][8] & ~wr_valid[p];
      rank[p] = 2'(p) - turn;
    end
  end

  // LEAST OCCUPIED PLANE
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      winner[p] = eligible[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p && eligible[q]) begin
          if (plane_count[q] < plane_count[p]) begin
            winner[p] = 1'b0;
          end else if (plane_count[q] == plane_count[p] && rank[q] < rank[p]) begin
            winner[p] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    winner_index = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (winner[p]) begin
        winner_index = 2'(p);
      end
    end
  end

  assign need = i3_valid & ~i3_drop;
  assign advance = ~need | (|eligible);
  assign write = need & (|eligible);
  assign pick = write ? winner : 4'b0000;
  assign inject_hit = write & inject_armed & (winner_index == inject_plane);
  assign inject_taken = inject_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      turn     <= '0;
    end else begin
      wr_valid <= pick;
      if (write) begin
        turn <= winner_index + 2'd1;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plane_count[p] <= '0;
      end else if (pick[p] != free[p]) begin
        if (pick[p]) begin
          plane_count[p] <= plane_count[p] + 9'd1;
        end else begin
          plane_count[p] <= plane_count[p] - 9'd1;
        end
      end
    end
  end

  // SEQUENCE NUMBERS
  assign entry_sequence = i3_first ? sequence_number : first_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (write) begin
      sequence_number <= sequence_number + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write && i3_first) begin
      first_sequence <= sequence_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_dropped <= 1'b0;
    end else begin
      packet_dropped <= i3_valid & i3_first & i3_drop;
    end
  end

  // ROW WRITE BUSES
  assign north_enable = (pick[0] | pick[1]) | ~rst_n;
  assign south_enable = (pick[2] | pick[3]) | ~rst_n;

  mcw_clock_gate u_north_gate (
    .clk     (clk),
    .enable  (north_enable),
    .scan_en (scan_en),
    .gclk    (north_clk)
  );

  mcw_clock_gate u_south_gate (
    .clk     (clk),
    .enable  (south_enable),
    .scan_en (scan_en),
    .gclk    (south_clk)
  );

  always_ff @(posedge north_clk) begin
    north_data         <= i3_data;
    north_bitmap       <= i3_bitmap;
    north_header       <= {i3_last, sequence_number, i3_id};
    north_inject_valid <= {inject_hit & inject_flip_b, inject_hit};
    north_inject_bit_a <= inject_bit_a;
    north_inject_bit_b <= inject_bit_b;
  end

  always_ff @(posedge south_clk) begin
    south_data         <= i3_data;
    south_bitmap       <= i3_bitmap;
    south_header       <= {i3_last, sequence_number, i3_id};
    south_inject_valid <= {inject_hit & inject_flip_b, inject_hit};
    south_inject_bit_a <= inject_bit_a;
    south_inject_bit_b <= inject_bit_b;
  end

  // REASSEMBLY TABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= write & i3_last;
    end
  end

  assign entry_enable = (write & i3_last) | ~rst_n;

  mcw_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (entry_enable),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_id   <= i3_id;
    entry_data <= {i3_group, {1'b0, i3_index} + 9'd1, entry_sequence};
  end

  // The entry write has priority, and a register read waits for a cycle without one
  assign table_free = ~entry_valid;

  mcw_sram_2048x39 u_reassembly (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (entry_valid | table_issue),
    .we      (entry_valid),
    .addr    (entry_valid ? entry_id : table_addr),
    .wdata   (entry_data),
    .rdata   (table_rdata)
  );

endmodule
