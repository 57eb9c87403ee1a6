// Register port handshake, its clock crossing, and the core's registers and counters.
module mcw_reg_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             scan_en,

  // REGISTER PORT
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             ack,            // reg_ack before the reset gate
  output logic [31:0]      reg_rdata,

  // INGRESS EVENTS
  input  logic             cell_accepted,
  input  logic             packet_accepted,
  input  logic             packet_dropped,
  input  logic             length_error,
  input  logic             id_stall,
  input  logic             beat_discarded,

  // PLANE EVENTS
  input  logic [3:0]       cell_written,
  input  logic [3:0]       cell_sent,
  input  logic [3:0]       st_ecc_corrected,
  input  logic [3:0]       st_ecc_uncorrectable,
  input  logic [3:0][1:0]  st_credit_overflow,
  input  logic [3:0][7:0]  st_drop,
  input  logic [3:0]       st_stall,

  // PLANE STATUS
  input  logic [3:0][8:0]  plane_count,
  input  logic [3:0]       held,
  input  logic [3:0]       oldest_valid,
  input  logic [3:0][10:0] oldest_id,
  output logic [1:0]       st_select,      // quarter of each plane's oldest bitmap
  input  logic [3:0][15:0] st_oldest_bits,

  // CONTROLS
  output logic [63:0]      dest_enable,
  output logic [3:0]       cr_init,
  output logic             inject_armed,
  output logic [1:0]       inject_plane,
  output logic             inject_flip_b,
  output logic [9:0]       inject_bit_a,
  output logic [9:0]       inject_bit_b,
  input  logic             inject_taken,
  output logic             bubble,
  output logic             ingress_init,

  // GROUP TABLE
  input  logic             group_free,
  output logic             group_issue,
  output logic             group_write,
  output logic [9:0]       group_addr,
  output logic [63:0]      group_wdata,
  input  logic [63:0]      group_rdata,

  // REASSEMBLY TABLE
  input  logic             reassembly_free,
  output logic             reassembly_issue,
  output logic [10:0]      reassembly_addr,
  input  logic [38:0]      reassembly_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4D435701;

  // ---------------------------------------------------------------------------
  // REGISTER CLOCK DOMAIN
  // ---------------------------------------------------------------------------

  logic        request;          // level to the core
  logic        ack_seen;
  logic        launch;
  logic        finish;
  logic        capture_we;
  logic [15:2] capture_addr;
  logic [31:0] capture_wdata;
  logic        capture_enable;
  logic        rdata_enable;
  logic        capture_clk;
  logic        rdata_clk;
  logic [1:0]  unused_byte_lanes;

  // core side
  logic        core_ack;
  logic [31:0] core_rdata;

  assign unused_byte_lanes = reg_addr[1:0];

  // A new request waits until the core has dropped its acknowledge of the last one
  assign launch = reg_req & ~request & ~ack & ~ack_seen;
  assign finish = request & ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      ack     <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        ack <= 1'b1;
      end else if (!reg_req) begin
        ack <= 1'b0;
      end
    end
  end

  assign capture_enable = launch;
  assign rdata_enable = finish | ~reg_rst_n;

  mcw_clock_gate u_capture_gate (
    .clk     (reg_clk),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  mcw_clock_gate u_rdata_gate (
    .clk     (reg_clk),
    .enable  (rdata_enable),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_we    <= reg_we;
    capture_addr  <= reg_addr[15:2];
    capture_wdata <= reg_wdata;
  end

  // Held data: the core's read data is stable while its acknowledge is high
  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

  mcw_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // CORE CLOCK DOMAIN
  // ---------------------------------------------------------------------------

  logic        request_seen;
  logic        start;
  logic        busy;
  logic        reading;          // table read data arrives in this cycle
  logic        abandoned;        // the request fell while the access ran
  logic [4:0]  wait_count;
  logic        command_we;
  logic [15:2] command_addr;
  logic [31:0] command_wdata;
  logic        command_enable;
  logic        command_clk;
  logic        core_rdata_enable;
  logic        core_rdata_clk;

  logic        is_group;
  logic        is_reassembly;
  logic        need_group;
  logic        need_reassembly;
  logic        execute;
  logic        plain;
  logic        table_read;
  logic        done;
  logic        waiting;
  logic        register_write;
  logic [31:0] read_value;
  logic [31:0] table_value;
  logic [31:0] group_stage;
  logic [1:0]  plane_select;

  mcw_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Held data: the captured command is stable while the request is high
  assign start = request_seen & ~busy & ~core_ack;
  assign command_enable = start | ~rst_n;

  mcw_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (command_enable),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we    <= capture_we;
    command_addr  <= capture_addr;
    command_wdata <= capture_wdata;
  end

  // ACCESS DECODE
  assign is_group = (command_addr[15:13] == 3'b010);
  assign is_reassembly = (command_addr[15:14] == 2'b10);
  assign need_group = is_group & ~(command_we & ~command_addr[2]);
  assign need_reassembly = is_reassembly & ~command_we;
  assign execute = busy & ~reading;
  assign plain = execute & ~need_group & ~need_reassembly;
  assign group_issue = execute & need_group & group_free;
  assign reassembly_issue = execute & need_reassembly & reassembly_free;
  assign table_read = (group_issue & ~command_we) | reassembly_issue;
  assign done = plain | (group_issue & command_we) | reading;
  assign waiting = execute & ((need_group & ~group_free) | (need_reassembly & ~reassembly_free));
  assign register_write = plain & command_we;

  assign group_write = command_we;
  assign group_addr = command_addr[12:3];
  assign group_wdata = {command_wdata, group_stage};
  assign reassembly_addr = command_addr[13:3];

  // ACCESS SEQUENCE
  // An access whose request fell while it ran (a register-port reset) ends without an
  // acknowledge, so that a request raised after the reset is never answered by it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      reading    <= 1'b0;
      core_ack   <= 1'b0;
      abandoned  <= 1'b0;
      wait_count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      reading <= table_read;
      if (done) begin
        core_ack <= request_seen & ~abandoned;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
      if (start) begin
        abandoned <= 1'b0;
      end else if (busy && !request_seen) begin
        abandoned <= 1'b1;
      end
      if (start) begin
        wait_count <= '0;
      end else if (waiting && wait_count != 5'd16) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  // After 16 cycles of waiting the ingress leaves one cycle free for the table
  assign bubble = waiting & (wait_count == 5'd15);

  // READ DATA
  always_comb begin
    if (is_group) begin
      table_value = command_addr[2] ? group_rdata[63:32] : group_rdata[31:0];
    end else if (command_addr[2]) begin
      table_value = {22'd0, reassembly_rdata[38:29]};
    end else begin
      table_value = {3'd0, reassembly_rdata[28:0]};
    end
  end

  assign core_rdata_enable = done;

  mcw_clock_gate u_core_rdata_gate (
    .clk     (clk),
    .enable  (core_rdata_enable),
    .scan_en (scan_en),
    .gclk    (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    if (reading) begin
      core_rdata <= table_value;
    end else if (command_we) begin
      core_rdata <= 32'd0;
    end else begin
      core_rdata <= read_value;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_enable   <= '1;
      cr_init       <= '0;
      inject_armed  <= 1'b0;
      inject_plane  <= '0;
      inject_flip_b <= 1'b0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
      ingress_init  <= 1'b0;
    end else begin
      ingress_init <= register_write && command_addr == 14'h0006 && command_wdata[0];
      if (register_write && command_addr == 14'h0002) begin
        dest_enable[31:0] <= command_wdata;
      end
      if (register_write && command_addr == 14'h0003) begin
        dest_enable[63:32] <= command_wdata;
      end
      if (register_write && command_addr == 14'h0004) begin
        cr_init <= command_wdata[3:0];
      end else begin
        cr_init <= 4'b0000;
      end
      if (register_write && command_addr == 14'h0005) begin
        inject_armed  <= command_wdata[31];
        inject_plane  <= command_wdata[23:22];
        inject_flip_b <= command_wdata[20];
        inject_bit_b  <= command_wdata[19:10];
        inject_bit_a  <= command_wdata[9:0];
      end else if (inject_taken) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // A group entry is written whole, so its low half waits here for the high half
  always_ff @(posedge clk) begin
    if (register_write && is_group) begin
      group_stage <= command_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // COUNTERS
  // ---------------------------------------------------------------------------

  logic [3:0]            status_corrected;
  logic [3:0]            status_uncorrectable;
  logic [3:0][1:0]       status_overflow;
  logic [3:0][7:0]       status_drop;
  logic [3:0]            status_stall;
  logic [3:0]            status_sent;
  logic [5:0]            ingress_event;
  logic [31:0]           ingress_counter [6];
  logic [3:0][6:0][7:0]  plane_increment;
  logic [31:0]           plane_counter [4][7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_corrected     <= '0;
      status_uncorrectable <= '0;
      status_overflow      <= '0;
      status_drop          <= '0;
      status_stall         <= '0;
      status_sent          <= '0;
    end else begin
      status_corrected     <= st_ecc_corrected;
      status_uncorrectable <= st_ecc_uncorrectable;
      status_overflow      <= st_credit_overflow;
      status_drop          <= st_drop;
      status_stall         <= st_stall;
      status_sent          <= cell_sent;
    end
  end

  assign ingress_event = {beat_discarded, id_stall, length_error, packet_dropped, packet_accepted, cell_accepted};

  for (genvar k = 0; k < 6; k++) begin : g_ingress
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_enable = ingress_event[k] | ~rst_n;
    assign ingress_counter[k] = count;

    mcw_clock_gate u_gate (
      .clk     (clk),
      .enable  (counter_enable),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_increment[p][0] = {7'd0, cell_written[p]};
      plane_increment[p][1] = {7'd0, status_sent[p]};
      plane_increment[p][2] = {7'd0, status_corrected[p]};
      plane_increment[p][3] = {7'd0, status_uncorrectable[p]};
      plane_increment[p][4] = {6'd0, status_overflow[p]};
      plane_increment[p][5] = status_drop[p];
      plane_increment[p][6] = {7'd0, status_stall[p]};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_plane
    for (genvar r = 0; r < 7; r++) begin : g_counter
      logic        counter_enable;
      logic        counter_clk;
      logic [31:0] count;

      assign counter_enable = (plane_increment[p][r] != 8'd0) | ~rst_n;
      assign plane_counter[p][r] = count;

      mcw_clock_gate u_gate (
        .clk     (clk),
        .enable  (counter_enable),
        .scan_en (scan_en),
        .gclk    (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= count + {24'd0, plane_increment[p][r]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // OLDEST BITMAPS
  // ---------------------------------------------------------------------------

  // Each plane registers the selected quarter, which is taken here at the
  // second edge after the select, under the select as it was a cycle ago.
  // The copies are refreshed a quarter at a time.
  logic [1:0]            select_delayed;
  logic [3:0][3:0][15:0] oldest_bitmap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_select      <= '0;
      select_delayed <= '0;
    end else begin
      st_select      <= st_select + 2'd1;
      select_delayed <= st_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_bitmap <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        oldest_bitmap[p][select_delayed] <= st_oldest_bits[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // REGISTER READ
  // ---------------------------------------------------------------------------

  assign plane_select = command_addr[6:5];

  always_comb begin
    read_value = 32'd0;
    if (command_addr[15:8] == 8'h00) begin
      case (command_addr[7:2])
        6'h00: read_value = BLOCK_ID;
        6'h02: read_value = dest_enable[31:0];
        6'h03: read_value = dest_enable[63:32];
        6'h05: read_value = {inject_armed, 7'd0, inject_plane, 1'b0, inject_flip_b, inject_bit_b, inject_bit_a};
        default: read_value = 32'd0;
      endcase
    end else if (command_addr[15:8] == 8'h01) begin
      if (command_addr[7:5] == 3'd0 && command_addr[4:2] < 3'd6) begin
        read_value = ingress_counter[command_addr[4:2]];
      end
    end else if (command_addr[15:5] == 11'h018) begin
      read_value = command_addr[2] ? {oldest_bitmap[command_addr[4:3]][3], oldest_bitmap[command_addr[4:3]][2]}
                                   : {oldest_bitmap[command_addr[4:3]][1], oldest_bitmap[command_addr[4:3]][0]};
    end else if (command_addr[15:7] == 9'h004) begin
      case (command_addr[4:2])
        3'd0: read_value = plane_counter[plane_select][0];
        3'd1: read_value = plane_counter[plane_select][1];
        3'd2: read_value = plane_counter[plane_select][2];
        3'd3: read_value = plane_counter[plane_select][3];
        3'd4: read_value = plane_counter[plane_select][4];
        3'd5: read_value = plane_counter[plane_select][5];
        3'd6: read_value = plane_counter[plane_select][6];
        default: read_value = {3'd0, held[plane_select], oldest_valid[plane_select], oldest_id[plane_select], 7'd0, plane_count[plane_select]};
      endcase
    end
  end

endmodule
