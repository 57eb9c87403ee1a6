// Ingress port, cell cutting, packet ids and length checks.
module mcw_segmenter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // INGRESS
  input  logic [511:0]     s_axis_tdata,
  input  logic [23:0]      s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             ready,            // the port's tready before the reset gate

  // PIPELINE CONTROL
  input  logic             advance,
  input  logic             bubble,
  input  logic             ingress_init,     // the source is between packets

  // PLANE STATUS
  input  logic [3:0]       st_held,
  input  logic [3:0]       st_oldest_valid,
  input  logic [3:0][10:0] st_oldest_id,
  output logic [3:0]       held,
  output logic [3:0]       oldest_valid,
  output logic [3:0][10:0] oldest_id,

  // I1 STAGE
  output logic             i1_valid,
  output logic             i1_first,
  output logic             i1_last,
  output logic [7:0]       i1_index,
  output logic [9:0]       i1_group,
  output logic [10:0]      i1_id,
  output logic [511:0]     i1_data,

  // EVENTS
  output logic             cell_accepted,
  output logic             packet_accepted,
  output logic             length_error,
  output logic             id_stall,
  output logic             beat_discarded
);

  // I0 AND SKID REGISTERS
  logic         i0_valid;
  logic [511:0] i0_data;
  logic [23:0]  i0_user;
  logic         i0_last;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [23:0]  skid_user;
  logic         skid_last;

  // PACKET STATE
  logic [8:0]   beat_count;    // beats of the open packet, held at 256 beyond the limit
  logic [9:0]   packet_group;
  logic [7:0]   packet_span;   // expected beats less one
  logic         packet_empty;  // length field was zero
  logic [10:0]  next_id;       // id of the open packet, or of the next one

  logic         accept;
  logic         in_packet;     // the source is inside a packet, kept through a core reset
  logic         discard;       // the rest of a packet cut by a core reset
  logic         take;
  logic         i0_open;
  logic         i0_first;
  logic         id_live;
  logic         live_same;     // the open id, by the plane status of the last cycle
  logic         live_next;     // the id after it
  logic         id_advanced;   // the id moved on at the last edge
  logic         id_block;
  logic         advance_i0;
  logic         move;
  logic         keep;
  logic         skid_valid_next;
  logic [13:0]  length_now;
  logic [7:0]   length_span;
  logic [7:0]   span;
  logic         empty;
  logic         beats_wrong;
  logic         skid_enable;
  logic         i0_enable;
  logic         i1_enable;
  logic         skid_clk;
  logic         i0_clk;
  logic         i1_clk;

  // HANDSHAKE
  assign accept = s_axis_tvalid & ready;
  assign take = accept & ~discard;
  assign i0_first = (beat_count == 9'd0);

  // PACKET CUT BY A RESET
  // The source is not reset with the block and resumes inside its packet,
  // so these two flops have no reset. A start-up command sets them. During
  // a reset the port's ready is gated low while this one stays high, so
  // only a beat that the port transferred moves the packet state.
  always_ff @(posedge clk) begin
    if (ingress_init) begin
      in_packet <= 1'b0;
    end else if (accept && rst_n) begin
      in_packet <= ~s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= in_packet;
    end else if (ingress_init) begin
      discard <= 1'b0;
    end else if (accept && s_axis_tlast) begin
      discard <= 1'b0;
    end
  end

  // ID CHECK
  // The comparison is registered for the open id and the one after it, so
  // that the clock-gate enables below see only a select. The plane status
  // is then a cycle older, and an older report only holds a packet longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_same   <= 1'b0;
      live_next   <= 1'b0;
      id_advanced <= 1'b0;
    end else begin
      live_same   <= 1'b0;
      live_next   <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (held[p] && (!oldest_valid[p] || oldest_id[p] == next_id)) begin
          live_same <= 1'b1;
        end
        if (held[p] && (!oldest_valid[p] || oldest_id[p] == next_id + 11'd1)) begin
          live_next <= 1'b1;
        end
      end
      id_advanced <= move & i0_last;
    end
  end

  assign id_live = id_advanced ? live_next : live_same;

  assign id_block = i0_valid & i0_first & id_live;
  assign advance_i0 = advance & ~id_block;
  assign move = i0_valid & advance_i0;
  assign i0_open = ~i0_valid | advance_i0;
  assign skid_valid_next = (skid_valid | take) & ~i0_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b1;
      i0_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= ~skid_valid_next & ~bubble;
      skid_valid <= skid_valid_next;
      if (i0_open) begin
        i0_valid <= skid_valid | take;
      end
    end
  end

  // Neither gate waits for s_axis_tvalid, which arrives late. The skid
  // loads whenever it is empty and i0 is blocked, and i0 whenever it is
  // open. A load without a beat leaves its valid flag low.
  assign skid_enable = (~skid_valid & ~i0_open) | ~rst_n;
  assign i0_enable = i0_open | ~rst_n;

  mcw_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_enable),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  mcw_clock_gate u_i0_gate (
    .clk     (clk),
    .enable  (i0_enable),
    .scan_en (scan_en),
    .gclk    (i0_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_user <= s_axis_tuser;
    skid_last <= s_axis_tlast;
  end

  // The select comes from the skid flop, so the wide mux has no late control
  always_ff @(posedge i0_clk) begin
    if (skid_valid) begin
      i0_data <= skid_data;
      i0_user <= skid_user;
      i0_last <= skid_last;
    end else begin
      i0_data <= s_axis_tdata;
      i0_user <= s_axis_tuser;
      i0_last <= s_axis_tlast;
    end
  end

  // PLANE STATUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= '0;
      oldest_valid <= '0;
      oldest_id    <= '0;
    end else begin
      held         <= st_held;
      oldest_valid <= st_oldest_valid;
      oldest_id    <= st_oldest_id;
    end
  end

  // CELL CUTTING
  assign keep = ~beat_count[8];
  assign length_now = i0_user[23:10];
  assign length_span = 8'((length_now - 14'd1) >> 6);
  assign span = i0_first ? length_span : packet_span;
  assign empty = i0_first ? (length_now == 14'd0) : packet_empty;
  assign beats_wrong = empty | beat_count[8] | (beat_count[7:0] != span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      next_id    <= '0;
    end else if (move) begin
      if (i0_last) begin
        beat_count <= '0;
        next_id    <= next_id + 11'd1;
      end else if (keep) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move && i0_first) begin
      packet_group <= i0_user[9:0];
      packet_span  <= length_span;
      packet_empty <= (length_now == 14'd0);
    end
  end

  // I1 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else if (advance) begin
      i1_valid <= move & keep;
    end
  end

  assign i1_enable = (move & keep) | ~rst_n;

  mcw_clock_gate u_i1_gate (
    .clk     (clk),
    .enable  (i1_enable),
    .scan_en (scan_en),
    .gclk    (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    i1_first <= i0_first;
    i1_last  <= i0_last | (beat_count[7:0] == 8'd255);
    i1_index <= beat_count[7:0];
    i1_group <= i0_first ? i0_user[9:0] : packet_group;
    i1_id    <= next_id;
    i1_data  <= i0_data;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_accepted   <= 1'b0;
      packet_accepted <= 1'b0;
      length_error    <= 1'b0;
      id_stall        <= 1'b0;
      beat_discarded  <= 1'b0;
    end else begin
      cell_accepted   <= accept;
      packet_accepted <= accept & s_axis_tlast;
      length_error    <= move & i0_last & beats_wrong;
      id_stall        <= id_block;
      beat_discarded  <= accept & discard;
    end
  end

endmodule
