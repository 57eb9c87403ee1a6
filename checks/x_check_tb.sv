// Checks in four states that no control output of mcw_top is unknown after reset.
`timescale 1ns/1ps

module x_check_tb;

  localparam int PLANES = 4;
  localparam int TRAFFIC_CYCLES = 400;
  localparam logic [15:0] CREDIT_INIT = 16'h0010;
  localparam logic [15:0] INGRESS_INIT = 16'h0018;
  localparam logic [15:0] GROUP_BASE = 16'h4000;
  localparam logic [15:0] ID = 16'h0000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [511:0] s_axis_tdata = '0;
  logic [23:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [PLANES-1:0][255:0] plane_tdata;
  logic [PLANES-1:0][96:0] plane_tuser;
  logic [PLANES-1:0] plane_tlast;
  logic [PLANES-1:0] plane_tvalid;
  logic [PLANES-1:0] plane_tready = '1;
  logic [PLANES-1:0][15:0] credit_data = '0;
  logic [PLANES-1:0] credit_valid = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  mcw_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .plane0_tdata(plane_tdata[0]),
    .plane0_tuser(plane_tuser[0]),
    .plane0_tlast(plane_tlast[0]),
    .plane0_tvalid(plane_tvalid[0]),
    .plane0_tready(plane_tready[0]),
    .plane1_tdata(plane_tdata[1]),
    .plane1_tuser(plane_tuser[1]),
    .plane1_tlast(plane_tlast[1]),
    .plane1_tvalid(plane_tvalid[1]),
    .plane1_tready(plane_tready[1]),
    .plane2_tdata(plane_tdata[2]),
    .plane2_tuser(plane_tuser[2]),
    .plane2_tlast(plane_tlast[2]),
    .plane2_tvalid(plane_tvalid[2]),
    .plane2_tready(plane_tready[2]),
    .plane3_tdata(plane_tdata[3]),
    .plane3_tuser(plane_tuser[3]),
    .plane3_tlast(plane_tlast[3]),
    .plane3_tvalid(plane_tvalid[3]),
    .plane3_tready(plane_tready[3]),
    .credit0_data(credit_data[0]),
    .credit0_valid(credit_valid[0]),
    .credit1_data(credit_data[1]),
    .credit1_valid(credit_valid[1]),
    .credit2_data(credit_data[2]),
    .credit2_valid(credit_valid[2]),
    .credit3_data(credit_data[3]),
    .credit3_valid(credit_valid[3]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(41'b0),
    .scan_out()
  );

  // CLOCKS
  always #0.47 clk = ~clk;
  always #4.0 reg_clk = ~reg_clk;

  // CONTROL OUTPUTS
  // Sampled in the middle of every core cycle. The outputs that a reset
  // forces low are watched from the second edge of their clock after the
  // resets fall, when the reset has taken effect, and tlast, which no reset
  // defines, from the end of the core reset. The resets fall just after an
  // edge, so the second edge is the one of the specification, and a
  // synchronizer that cleared only on the clock would show unknowns there.
  bit core_watched = 1'b0;
  bit register_watched = 1'b0;
  bit released = 1'b0;
  int unknown_count = 0;
  longint cycle = 0;
  longint finish_cycle;
  longint accepted_beats = 0;
  longint sent_beats [PLANES] = '{default: 0};

  task automatic expect_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_count < 20) begin
        $error("X CHECK cycle %0d: %s is %b", cycle, name, value);
      end
      unknown_count++;
    end
  endtask

  // A beat moves at the rising edge after a falling edge at which valid
  // and ready are both high, since inputs change only after rising edges.
  always @(negedge clk) begin
    cycle++;
    if (register_watched) begin
      expect_known("reg_ack", reg_ack);
    end
    if (core_watched) begin
      expect_known("s_axis_tready", s_axis_tready);
      for (int plane = 0; plane < PLANES; plane++) begin
        expect_known($sformatf("plane%0d_tvalid", plane), plane_tvalid[plane]);
        if (released) begin
          expect_known($sformatf("plane%0d_tlast", plane), plane_tlast[plane]);
        end
        sent_beats[plane] += longint'(plane_tvalid[plane] === 1'b1 && plane_tready[plane] === 1'b1);
      end
      accepted_beats += longint'(s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1);
    end
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #0.2;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      $error("X CHECK no reg_ack for the access to %04h", address);
    end
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
  endtask

  // TRAFFIC
  // Packets of one to four cells over four groups, with output ready
  // dropping now and then and credits returned for every destination used.
  task automatic send_packet(int group, int cells, int seed);
    @(posedge clk);
    #0.1;
    for (int beat = 0; beat < cells; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {16{32'(seed * 7919 + beat)}};
      s_axis_tuser = {14'(cells * 64), 10'(group)};
      s_axis_tlast = beat == cells - 1;
      do begin
        @(negedge clk);
      end while (s_axis_tready !== 1'b1);
      @(posedge clk);
      #0.1;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic return_credits(int round);
    @(posedge clk);
    #0.1;
    for (int plane = 0; plane < PLANES; plane++) begin
      credit_valid[plane] = 1'b1;
      credit_data[plane] = {6'(2 * (round % 8) + 1), 2'd3, 6'(2 * (round % 8)), 2'd3};
    end
    @(posedge clk);
    #0.1;
    credit_valid = '0;
  endtask

  // WATCHDOG
  initial begin
    #50000;
    $error("X CHECK the run did not finish");
    $display("X CHECK FAIL");
    $finish;
  end

  initial begin
    // RESETS
    // Each reset ends four edges of its clock after its input rises.
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        core_watched = 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
        register_watched = 1'b1;
      end
    join
    @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    released = 1'b1;
    repeat (4) @(posedge reg_clk);

    // SET-UP
    // The port's packet state is set before the first packet.
    reg_access(1'b0, ID, '0);
    reg_access(1'b1, CREDIT_INIT, 32'hF);
    reg_access(1'b1, INGRESS_INIT, 32'h1);
    for (int group = 0; group < 4; group++) begin
      reg_access(1'b1, GROUP_BASE + 16'(group * 8), 32'h0000_000F << (4 * group));
      reg_access(1'b1, GROUP_BASE + 16'(group * 8 + 4), '0);
    end

    // RUN
    finish_cycle = cycle + TRAFFIC_CYCLES;
    fork
      for (int packet = 0; cycle < finish_cycle; packet++) begin
        send_packet(packet % 4, 1 + packet % 4, packet);
      end
      for (int round = 0; cycle < finish_cycle; round++) begin
        return_credits(round);
        repeat (2) @(posedge clk);
      end
      for (int step = 0; cycle < finish_cycle; step++) begin
        @(posedge clk);
        #0.1;
        plane_tready = step % 11 == 5 ? 4'b0101 : '1;
      end
    join
    repeat (40) @(posedge clk);

    // RESULT
    // Without accepted and sent beats the run would prove nothing.
    $display("FIGURE x_check_cycles %0d", cycle);
    $display("FIGURE x_check_accepted_beats %0d", accepted_beats);
    for (int plane = 0; plane < PLANES; plane++) begin
      $display("FIGURE x_check_plane%0d_beats %0d", plane, sent_beats[plane]);
    end
    $display("FIGURE x_check_unknown_samples %0d", unknown_count);
    if (accepted_beats == 0 || sent_beats.sum() == 0) begin
      $error("X CHECK no traffic went through");
    end
    if (unknown_count == 0 && accepted_beats > 0 && sent_beats.sum() > 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
