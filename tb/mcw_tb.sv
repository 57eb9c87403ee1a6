`timescale 1ns / 1ps

module mcw_tb;
  import mcw_ref_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  real clk_period;
  real reg_clk_period;

  // DUT PORTS
  logic [511:0] s_axis_tdata;
  logic [23:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [PLANES-1:0][255:0] plane_tdata;
  logic [PLANES-1:0][96:0] plane_tuser;
  logic [PLANES-1:0] plane_tlast;
  logic [PLANES-1:0] plane_tvalid;
  logic [PLANES-1:0] plane_tready;
  logic [PLANES-1:0][15:0] credit_data;
  logic [PLANES-1:0] credit_valid;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REFERENCE MODEL
  mcw_random random;
  mcw_random data_random;
  mcw_group_table groups;
  mcw_credit_model credits;
  mcw_scoreboard board;

  string test_name;
  bit trace;
  longint cycle;
  longint watchdog_cycles;
  bit bench_started = 1'b0;
  bit reset_applied;             // X checks start once a reset has acted

  // INGRESS TRAFFIC
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;
  localparam int READY_ALTERNATE = 4;

  bit ingress_on;
  int ingress_offer_percent;
  longint packets_left;          // negative: no limit
  int profile_groups [$];
  int profile_min_cells;
  int profile_max_cells;
  int profile_long_percent;
  int profile_error_percent;

  bit beat_valid;
  bit packet_active;
  int beat_index;
  int packet_beats;
  logic [23:0] packet_user;
  bit ingress_taken;

  // PLANE OUTPUT AND CREDIT CONTROL
  int ready_mode [PLANES];
  int ready_low_percent [PLANES];
  int burst_left [PLANES];
  bit direct_pending [PLANES];
  logic [15:0] direct_word [PLANES];
  longint direct_cycle [PLANES];

  // MONITOR STATE
  bit half_seen [PLANES];
  logic [96:0] first_user [PLANES];
  logic [255:0] first_data [PLANES];
  bit stalled_before [PLANES];
  logic [255:0] stalled_data [PLANES];
  logic [96:0] stalled_user [PLANES];
  bit stalled_last [PLANES];
  longint sends [PLANES];
  bit core_in_reset;
  longint reset_effect_cycle;
  longint reset_end_cycle;
  bit reset_rise_pending;
  longint first_accept_after_reset;
  longint quiet_cycles;
  longint accepted_beats;
  longint offered_cycles;
  longint refused_cycles;        // beat offered, not taken, no reset
  int refused_run;               // consecutive cycles of refused beats
  bit reg_ack_before;
  bit reg_req_before;

  // plane rate measurement
  bit rate_on;
  int rate_target;
  int rate_count [PLANES];
  longint rate_first [PLANES];
  longint rate_last [PLANES];

  // latency measurement
  bit latency_armed [PLANES];
  longint latency_seen [PLANES];
  logic [96:0] latency_user [PLANES];

  // distinct cells per plane
  longint first_sends [PLANES];
  int cut_cells;

  // REGISTER HOST STATE
  bit write_pending;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [31:0] error_inject_value;
  int reg_worst;
  int reg_accesses;
  int table_accesses;
  bit reg_aborted;
  longint reg_ack_cycle;
  int reg_acks;
  int write_serial;
  bit initialized_before [PLANES];
  cut_fate_e cut_fate;
  int cut_writes;

  // FIGURES
  real figure_ingress;
  real figure_plane;
  int figure_latency;
  int figure_capacity;

  // RESET STATE AT THE PORTS
  // Edges are counted from the fall and from the rise of each reset input.
  int core_low_edges;
  int core_high_edges;
  realtime core_fall_time;
  realtime core_first_edge;      // first rising edge after the fall
  realtime clk_edge_time;
  int reg_low_edges;
  int reg_high_edges;
  realtime reg_fall_time;
  realtime reg_first_edge;
  realtime reg_clk_edge_time;
  bit reg_in_reset;

  // edges after the fall of rst_n at which watched outputs fell
  bit tready_watched;
  int tready_fall_edge;
  bit tvalid_watched [PLANES];
  int tvalid_fall_edge [PLANES];

  // CLOCK GENERATION
  initial begin
    clk_period = 0.94;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period < 0.9306 || clk_period > 0.9494) begin
        $display("BENCH ERROR period_ns %f is not the core clock of 0.94 ns", clk_period);
      end
    end
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk_period = 8.0;
    reg_clk = 1'b0;
    #(1.37);
    forever #(reg_clk_period / 2.0) reg_clk = ~reg_clk;
  end

  // RESET EDGES
  // A fall within 0.1 ns of a rising edge may take effect one edge later.
  function automatic bit near_edge(realtime fall, realtime next_edge, real period);
    return next_edge - fall < 0.1 || fall - (next_edge - period) < 0.1;
  endfunction

  // time since the last rising edge of clk, whose first edge is at half a period
  function automatic real clk_phase(realtime moment);
    return moment - clk_period * ($floor(moment / clk_period - 0.5) + 0.5);
  endfunction

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    core_fall_time = 0.0;
    core_first_edge = 0.0;
    clk_edge_time = 0.0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_fall_time = 0.0;
    reg_first_edge = 0.0;
    reg_clk_edge_time = 0.0;
    reg_in_reset = 1'b0;
    tready_watched = 1'b0;
    foreach (tvalid_watched[plane]) begin
      tvalid_watched[plane] = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        core_first_edge = $realtime;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_clk_edge_time = $realtime;
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges == 1) begin
        reg_first_edge = $realtime;
      end
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
    end
  end

  always @(negedge reg_rst_n) begin
    reg_fall_time = $realtime;
  end

  // reg_ack low while the register-port reset is in effect
  initial begin
    wait (bench_started);
    forever begin
      @(negedge reg_clk);
      if (!reg_in_reset && reg_rst_n !== 1'b1
          && (reg_low_edges >= 3
              || (reg_low_edges == 2 && !near_edge(reg_fall_time, reg_first_edge, reg_clk_period)))) begin
        reg_in_reset = 1'b1;
      end
      if (reg_in_reset && reg_rst_n === 1'b1 && reg_high_edges >= 4) begin
        reg_in_reset = 1'b0;
      end
      if (reg_in_reset && reg_ack !== 1'b0) begin
        mcw_log::error("reg_ack not low while the register-port reset is in effect");
      end
    end
  end

  // HANDSHAKE OUTPUT EDGES
  // The handshake outputs change only at rising edges of their own clock,
  // resets included.
  always @(s_axis_tready) begin
    if (bench_started && $realtime != clk_edge_time) begin
      mcw_log::error($sformatf("s_axis_tready changed at %0.3f ns, between edges of clk", $realtime));
    end
    if (tready_watched && s_axis_tready !== 1'b1) begin
      tready_fall_edge = core_low_edges;
      tready_watched = 1'b0;
    end
  end

  always @(plane_tvalid) begin
    if (bench_started && $realtime != clk_edge_time) begin
      mcw_log::error($sformatf("plane_tvalid changed at %0.3f ns, between edges of clk", $realtime));
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      if (tvalid_watched[plane] && plane_tvalid[plane] !== 1'b1) begin
        tvalid_fall_edge[plane] = core_low_edges;
        tvalid_watched[plane] = 1'b0;
      end
    end
  end

  always @(posedge reg_ack) begin
    reg_acks++;
  end

  always @(reg_ack) begin
    if (bench_started && $realtime != reg_clk_edge_time) begin
      mcw_log::error($sformatf("reg_ack changed at %0.3f ns, between edges of reg_clk", $realtime));
    end
  end

  // CYCLE LOOP
  // Inputs change at the falling edge, and the outputs are sampled there
  // after them, for what the next rising edge takes. Every output comes from
  // a flop, so the new inputs cannot move it. Driving at the falling edge
  // rather than just after the rising one saves a time step in every cycle,
  // about a fifth of the run time.
  initial begin
    wait (bench_started);
    forever begin
      @(negedge clk);
      drive();
      sample();
      @(posedge clk);
      cycle++;
      mcw_log::cycle = cycle;
      watchdog();
    end
  end

  // WATCHDOG
  function automatic void watchdog();
    if (cycle > watchdog_cycles) begin
      $display("BENCH ERROR watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void sample();
    bit busy;
    busy = 1'b0;

    // Core reset. Beats transferred before it takes effect count as usual
    // and are then lost with the rest. After a fall close to an edge, all
    // outputs low at the second edge mean that it has taken effect.
    if (!core_in_reset && rst_n !== 1'b1
        && (core_low_edges >= 3 || (core_low_edges == 2 && (!near_edge(core_fall_time, core_first_edge, clk_period)
                                                           || (s_axis_tready !== 1'b1 && plane_tvalid == '0))))) begin
      core_in_reset = 1'b1;
      reset_effect_cycle = cycle;
      reset_rise_pending = 1'b0;
      core_reset_model();
    end
    if (core_in_reset && rst_n === 1'b1 && core_high_edges >= 4) begin
      core_in_reset = 1'b0;
      reset_end_cycle = cycle;
      reset_rise_pending = 1'b1;
    end
    if (core_in_reset) begin
      if (s_axis_tready !== 1'b0) begin
        mcw_log::error("s_axis_tready not low while the core reset is in effect");
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        if (plane_tvalid[plane] !== 1'b0) begin
          mcw_log::error($sformatf("plane%0d_tvalid not low while the core reset is in effect", plane));
        end
      end
      reset_applied = 1'b1;
      refused_run = 0;
      return;
    end

    // control outputs known after reset
    if (reset_applied) begin
      if ($isunknown(s_axis_tready) || $isunknown(plane_tvalid) || $isunknown(reg_ack)) begin
        mcw_log::error("a handshake output is unknown after reset");
      end
    end

    // register write takes effect at the acknowledge
    if (write_pending && reg_ack === 1'b1) begin
      apply_write();
    end

    // ingress
    if (s_axis_tvalid) begin
      offered_cycles++;
      if (s_axis_tready === 1'b1) begin
        busy = 1'b1;
        refused_run = 0;
        if (trace && !board.in_packet) begin
          $display("trace %0d: packet id %0d group %0d length %0d", cycle, board.next_id, s_axis_tuser[9:0],
                   s_axis_tuser[23:10]);
        end
        board.accept_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast, cycle);
        accepted_beats++;
        ingress_taken = 1'b1;
        if (reset_rise_pending) begin
          first_accept_after_reset = core_high_edges + 1;
          reset_rise_pending = 1'b0;
        end
      end else begin
        refused_cycles++;
        refused_run++;
      end
    end else begin
      refused_run = 0;
    end

    // planes
    for (int plane = 0; plane < PLANES; plane++) begin
      if (plane_tready[plane]) begin
        board.ready_cycles[plane]++;
      end
      if (credit_valid[plane]) begin
        busy = 1'b1;
      end
      if (stalled_before[plane]) begin
        if (plane_tvalid[plane] !== 1'b1 || plane_tdata[plane] !== stalled_data[plane]
            || plane_tuser[plane] !== stalled_user[plane] || plane_tlast[plane] !== stalled_last[plane]) begin
          mcw_log::error($sformatf("plane %0d changed or dropped a beat before it was taken", plane));
        end
      end
      stalled_before[plane] = 1'b0;
      if (plane_tvalid[plane] === 1'b1) begin
        busy = 1'b1;
        if (latency_armed[plane] && cycle > direct_cycle[plane]) begin
          latency_seen[plane] = cycle - direct_cycle[plane];
          latency_user[plane] = plane_tuser[plane];
          latency_armed[plane] = 1'b0;
        end
        if ($isunknown(plane_tuser[plane]) || $isunknown(plane_tlast[plane])) begin
          mcw_log::error($sformatf("plane %0d beat has unknown tuser or tlast", plane));
        end
        if (plane_tready[plane]) begin
          take_beat(plane);
        end else begin
          stalled_before[plane] = 1'b1;
          stalled_data[plane] = plane_tdata[plane];
          stalled_user[plane] = plane_tuser[plane];
          stalled_last[plane] = plane_tlast[plane];
        end
      end
    end

    // Register handshake. The host drops its request when its own reset
    // falls, and an acknowledge may still rise before that reset acts.
    if (reg_ack === 1'b1 && !reg_ack_before && reg_req_before !== 1'b1 && reg_req !== 1'b1 && reg_rst_n === 1'b1
        && !reg_in_reset) begin
      mcw_log::error("reg_ack rose with no request");
    end
    reg_ack_before = reg_ack === 1'b1;
    reg_req_before = reg_req;

    if (busy) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
  endfunction

  function automatic void take_beat(int plane);
    if (!half_seen[plane]) begin
      if (plane_tlast[plane]) begin
        mcw_log::error($sformatf("plane %0d beat 0 has tlast", plane));
        return;
      end
      half_seen[plane] = 1'b1;
      first_user[plane] = plane_tuser[plane];
      first_data[plane] = plane_tdata[plane];
      return;
    end
    half_seen[plane] = 1'b0;
    if (!plane_tlast[plane]) begin
      mcw_log::error($sformatf("plane %0d beat 1 without tlast", plane));
    end
    if (plane_tuser[plane] !== first_user[plane]) begin
      mcw_log::error($sformatf("plane %0d tuser changed between the beats of a cell", plane));
    end
    if (board.cells.exists(int'(plane_tuser[plane][30:11]))
        && board.cells[int'(plane_tuser[plane][30:11])].sends == 0) begin
      first_sends[plane]++;
    end
    if (trace) begin
      $display("trace %0d: plane %0d header %08h subset %016h flag %0b", cycle, plane, plane_tuser[plane][31:0],
               plane_tuser[plane][95:32], plane_tuser[plane][96]);
    end
    board.deliver(plane, plane_tuser[plane], {plane_tdata[plane], first_data[plane]}, cycle);
    sends[plane]++;
    if (rate_on && rate_count[plane] <= rate_target) begin
      if (rate_count[plane] == 0) begin
        rate_first[plane] = cycle;
      end
      rate_last[plane] = cycle;
      rate_count[plane]++;
    end
  endfunction

  // A cell cut after its beat 0 keeps its spent credit, and the fabric
  // returns that credit when it discards the cell.
  function automatic void core_reset_model();
    for (int plane = 0; plane < PLANES; plane++) begin
      if (half_seen[plane]) begin
        credits.sent(plane, first_user[plane][95:32]);
        cut_cells++;
      end
    end
    board.core_reset();
    error_inject_value = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      half_seen[plane] = 1'b0;
      stalled_before[plane] = 1'b0;
    end
  endfunction

  // DRIVERS
  function automatic void drive();
    drive_ingress();
    for (int plane = 0; plane < PLANES; plane++) begin
      plane_tready[plane] = next_ready(plane);
      drive_credit(plane);
    end
  endfunction

  function automatic bit offer();
    return ingress_offer_percent >= 100 || random.chance(ingress_offer_percent);
  endfunction

  function automatic void new_packet();
    int cells;
    int length;
    int group;
    int index;
    cells = random.between(profile_min_cells, profile_max_cells);
    if (profile_long_percent > 0 && random.chance(profile_long_percent)) begin
      cells = random.between(32, MAX_PACKET_CELLS);
    end
    length = 64 * (cells - 1) + random.between(1, 64);
    packet_beats = cells;
    // Length cases at the edges of the 14-bit field, some of them valid
    if (profile_error_percent > 0 && random.chance(profile_error_percent)) begin
      case (random.below(7))
        0: length = 0;
        1: packet_beats = cells + 1;
        2: packet_beats = cells > 1 ? cells - 1 : cells + 2;
        3: begin
          length = 16383;
          packet_beats = MAX_PACKET_CELLS + random.between(1, 6);
        end
        4: begin
          length = 16383;
          packet_beats = MAX_PACKET_CELLS;
        end
        5: begin
          length = 16383 - random.below(64);
          packet_beats = MAX_PACKET_CELLS - 1;
        end
        default: begin
          length = 64 * cells;
          packet_beats = cells + random.below(2);
        end
      endcase
    end
    index = random.below(profile_groups.size());
    group = profile_groups[index];
    packet_user = {14'(length), 10'(group)};
    beat_index = 0;
    packet_active = 1'b1;
  endfunction

  // The source is not reset with the block, so it goes on with its packet
  // through a core reset.
  function automatic void drive_ingress();
    if (ingress_taken) begin
      ingress_taken = 1'b0;
      beat_valid = 1'b0;
      beat_index++;
      if (beat_index >= packet_beats) begin
        packet_active = 1'b0;
      end
    end
    if (!beat_valid) begin
      if (!packet_active && ingress_on && packets_left != 0 && offer()) begin
        new_packet();
        if (packets_left > 0) begin
          packets_left--;
        end
      end
      if (packet_active && offer()) begin
        beat_valid = 1'b1;
        s_axis_tdata = data_random.cell_data();
        s_axis_tuser = beat_index == 0 ? packet_user : 24'(random.next());
        s_axis_tlast = beat_index == packet_beats - 1;
      end
    end
    s_axis_tvalid = beat_valid;
  endfunction

  function automatic bit next_ready(int plane);
    case (ready_mode[plane])
      READY_ON: return 1'b1;
      READY_OFF: return 1'b0;
      READY_RANDOM: return !random.chance(ready_low_percent[plane]);
      READY_BURSTY: begin
        if (burst_left[plane] > 0) begin
          burst_left[plane]--;
          return 1'b0;
        end
        if (random.chance(ready_low_percent[plane])) begin
          burst_left[plane] = random.chance(60) ? 0 : random.between(8, 240);
          return 1'b0;
        end
        return 1'b1;
      end
      READY_ALTERNATE: return cycle[0] ^ plane[0];
      default: return 1'b1;
    endcase
  endfunction

  function automatic void drive_credit(int plane);
    logic [15:0] word;
    bit valid;
    if (direct_pending[plane]) begin
      direct_pending[plane] = 1'b0;
      direct_cycle[plane] = cycle;
      word = direct_word[plane];
      valid = 1'b1;
      credits.returned(plane, word);
    end else begin
      credits.next_word(plane, word, valid);
    end
    credit_valid[plane] = valid;
    credit_data[plane] = valid ? word : 16'(random.next());
    if (trace && valid) begin
      $display("trace %0d: credit %0d dest %0d count %0d, dest %0d count %0d", cycle, plane, word[7:2], word[1:0],
               word[15:10], word[9:8]);
    end
  endfunction

  // REGISTER HOST
  function automatic void begin_write(logic [15:0] address, logic [31:0] data);
    logic [15:0] aligned;
    aligned = {address[15:2], 2'b00};
    write_serial++;
    initialized_before = credits.initialized;
    write_pending = 1'b1;
    write_address = aligned;
    write_data = data;
    if (aligned >= REG_GROUP_BASE && aligned < 16'h6000 && aligned[2]) begin
      groups.pending = 1'b1;
      groups.pending_group = int'((aligned - REG_GROUP_BASE) >> 3);
      groups.pending_value = {data, groups.staged};
    end else if (aligned == REG_DEST_ENABLE_LO) begin
      groups.mask_pending = 1'b1;
      groups.mask_next = {groups.mask[63:32], data};
    end else if (aligned == REG_DEST_ENABLE_HI) begin
      groups.mask_pending = 1'b1;
      groups.mask_next = {data, groups.mask[31:0]};
    end else if (aligned == REG_CREDIT_INIT) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (data[plane]) begin
          credits.initialized[plane] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void apply_write();
    logic [15:0] aligned;
    if (!write_pending) begin
      return;
    end
    write_pending = 1'b0;
    aligned = write_address;
    if (aligned >= REG_GROUP_BASE && aligned < 16'h6000) begin
      if (aligned[2]) begin
        groups.entry[groups.pending_group] = groups.pending_value;
        groups.written[groups.pending_group] = 1'b1;
        groups.pending = 1'b0;
      end else begin
        groups.staged = write_data;
      end
    end else if (aligned == REG_DEST_ENABLE_LO || aligned == REG_DEST_ENABLE_HI) begin
      board.mask_written(groups.mask_next);
    end else if (aligned == REG_CREDIT_INIT) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (write_data[plane]) begin
          credits.initialize(plane);
        end
      end
    end else if (aligned == REG_ERROR_INJECT) begin
      error_inject_value = write_data & ERROR_INJECT_FIELDS;
      if (write_data[31]) begin
        board.arm_injection(int'(write_data[23:22]), int'(write_data[9:0]), write_data[20], int'(write_data[19:10]));
      end
    end else if (aligned == REG_INGRESS_INIT && write_data[0]) begin
      board.ingress_init();
    end
  endfunction

  // One four-phase access, run by the register agent below so that its body
  // exists once. The bound is 48 cycles of reg_clk, or 40 when no beat entered
  // the ingress while it waited.
  bit agent_busy = 1'b0;
  bit agent_write;
  logic [15:0] agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_result;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_busy = 1'b1;
    wait (agent_busy == 1'b0);
    read_data = agent_result;
  endtask

  // core_in_reset as sample() leaves it at this falling edge. The probe
  // waits 0.05 ns for sample() only while rst_n is low or a reset is in
  // effect, because every write runs it and each wait costs a time step.
  task automatic core_reset_sampled(output bit value);
    if (rst_n === 1'b1 && !core_in_reset) begin
      value = 1'b0;
      return;
    end
    #0.05;
    value = core_in_reset;
  endtask

  // A write that a register-port reset cuts is settled by the rule of the
  // model once its request falls. That is at the third reg_clk edge after
  // the reset's fall, or the fourth after a fall near an edge. The probes
  // wait 0.05 ns after an edge, so that the edge counters have moved.
  task automatic watch_cut_write(int serial);
    bit launched;
    int hold;
    int edges;
    bit near;
    realtime fall;
    int drop_edge;

    // the request rises at the next edge, and the core sees it two clk edges later
    @(posedge reg_clk);
    launched = reg_req === 1'b1;
    hold = CUT_FREE;
    if (launched) begin
      bit first;
      bit second;
      @(posedge clk);
      @(negedge clk);
      core_reset_sampled(first);
      @(negedge clk);
      core_reset_sampled(second);
      if (first && second) begin
        hold = CUT_HELD;
      end else if (first || second) begin
        hold = CUT_RUNNING;
      end
    end
    while (reg_rst_n === 1'b1) begin
      @(negedge clk);
      if (serial != write_serial || !write_pending) begin
        return;
      end
      if (hold == CUT_FREE && core_in_reset) begin
        hold = CUT_RUNNING;
      end
    end

    fall = reg_fall_time;
    @(posedge reg_clk);
    #0.05;
    drop_edge = near_edge(fall, reg_first_edge, reg_clk_period) ? 4 : 3;
    repeat (drop_edge - 1) @(posedge reg_clk);
    #0.05;
    if (serial != write_serial || !write_pending) begin
      return;
    end
    edges = rst_n === 1'b1 ? core_high_edges : -1;
    near = (edges == 3 && $realtime - 0.05 - clk_edge_time < 0.1)
           || (edges == 2 && clk_edge_time + clk_period - ($realtime - 0.05) < 0.1);
    if (hold == CUT_FREE && core_in_reset) begin
      hold = CUT_RUNNING;
    end
    cut_fate = cut_write_fate(launched, hold, edges, near);
    cut_writes++;
    case (cut_fate)
      CUT_LOST: begin
        write_pending = 1'b0;
        groups.drop_pending();
        credits.initialized = initialized_before;
      end
      CUT_EITHER: mcw_log::note($sformatf("the write to %04h cut by the resets may or may not be carried out",
                                          write_address));
      default: ;
    endcase
  endtask

  initial begin
    agent_busy = 1'b0;
    forever begin
      wait (agent_busy == 1'b1);
      agent_access();
      agent_busy = 1'b0;
    end
  end

  task automatic agent_access();
    int waited;
    longint beats_before;
    bit is_table;
    agent_result = '0;
    reg_aborted = 1'b0;
    @(posedge reg_clk);
    #0.2;
    reg_we = agent_write;
    reg_addr = agent_address;
    reg_wdata = agent_data;
    reg_req = 1'b1;
    is_table = agent_address >= REG_GROUP_BASE && agent_address < 16'hC000;
    if (is_table) begin
      table_accesses++;
    end
    reg_accesses++;
    if (agent_write) begin
      begin_write(agent_address, agent_data);
      fork
        watch_cut_write(write_serial);
      join_none
    end
    beats_before = accepted_beats;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_aborted = 1'b1;
        break;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        mcw_log::error($sformatf("no reg_ack for access to %04h", agent_address));
        break;
      end
    end
    if (reg_aborted) begin
      reg_req = 1'b0;
      return;
    end
    reg_ack_cycle = cycle;
    agent_result = reg_rdata;
    if (agent_write) begin
      apply_write();
    end
    if (waited > reg_worst) begin
      reg_worst = waited;
    end
    if (waited > 48 || (waited > 40 && accepted_beats == beats_before)) begin
      mcw_log::error($sformatf("access to %04h acknowledged after %0d reg_clk cycles", agent_address, waited));
    end
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b0;
    reg_we = 1'(random.next());
    reg_wdata = random.next();
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        break;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        mcw_log::error($sformatf("reg_ack stuck high after access to %04h", agent_address));
        break;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (!reg_aborted && ((value ^ expected) & mask) != '0) begin
      mcw_log::error($sformatf("%s read %08h, expected %08h", name, value, expected));
    end
  endtask

  // SEQUENCING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int length, int limit, string what);
    int waited;
    waited = 0;
    @(posedge clk);
    quiet_cycles = 0;
    while (quiet_cycles < length) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        mcw_log::error($sformatf("%s: no quiet period after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_packets_sent(int limit);
    int waited;
    waited = 0;
    while ((packets_left != 0 || packet_active || beat_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      mcw_log::error("ingress did not take the planned packets");
    end
  endtask

  task automatic stop_ingress();
    ingress_on = 1'b0;
    while (packet_active || beat_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic send_packets(int count, int limit);
    packets_left = count;
    ingress_on = 1'b1;
    wait_packets_sent(limit);
    ingress_on = 1'b0;
  endtask

  task automatic direct_credit(int plane, int dest_a, int count_a, int dest_b, int count_b);
    @(posedge clk);
    direct_word[plane] = credit_word(dest_a, count_a, dest_b, count_b);
    direct_pending[plane] = 1'b1;
    while (direct_pending[plane]) begin
      @(posedge clk);
    end
  endtask

  task automatic credit_all(logic [15:0] word);
    @(posedge clk);
    for (int plane = 0; plane < PLANES; plane++) begin
      direct_word[plane] = word;
      direct_pending[plane] = 1'b1;
    end
    while (direct_pending[0] || direct_pending[1] || direct_pending[2] || direct_pending[3]) begin
      @(posedge clk);
    end
  endtask

  task automatic check_overflows(string when);
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_expect(plane_register(plane, REG_CREDIT_OVERFLOWS), 32'(credits.overflows[plane]), '1,
                 $sformatf("CREDIT_OVERFLOWS of plane %0d %s", plane, when));
    end
  endtask

  task automatic all_ready(int mode);
    for (int plane = 0; plane < PLANES; plane++) begin
      ready_mode[plane] = mode;
    end
  endtask

  function automatic void grant_all(int dest_low, int dest_high, int count);
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int dest = dest_low; dest <= dest_high; dest++) begin
        credits.grant(plane, dest, count);
      end
    end
  endfunction

  function automatic void set_profile(int min_cells, int max_cells, int long_percent, int error_percent);
    profile_min_cells = min_cells;
    profile_max_cells = max_cells;
    profile_long_percent = long_percent;
    profile_error_percent = error_percent;
  endfunction

  // Group table entries through the register port.
  task automatic write_group(int group, logic [63:0] bitmap);
    reg_write(group_register(group, 1'b0), bitmap[31:0]);
    reg_write(group_register(group, 1'b1), bitmap[63:32]);
  endtask

  task automatic make_groups(int first, int count, int dest_low, int dest_high, int fanout_low, int fanout_high);
    profile_groups.delete();
    for (int group = first; group < first + count; group++) begin
      logic [63:0] bitmap;
      bitmap = random.bitmap(dest_low, dest_high, random.between(fanout_low, fanout_high));
      write_group(group, bitmap);
      profile_groups.push_back(group);
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    plane_tready = '0;
    credit_valid = '0;
    credit_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Hold both resets for six edges of each clock before any check. A
    // netlist that starts from random states sees no fall of rst_n here, so
    // its outputs settle later than the timing stated for a fall.
    fork
      repeat (6) @(posedge clk);
      repeat (6) @(posedge reg_clk);
    join
    bench_started = 1'b1;
    repeat (4) @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b1;
    wait_cycles(4);
    #0.2;
    rst_n = 1'b1;
    wait_reset_end();
    while (reg_in_reset) begin
      @(posedge clk);
    end
    reg_expect(REG_ID, ID_VALUE, '1, "ID");

    // The port's packet state is undefined until it is set once.
    reg_write(REG_INGRESS_INIT, 32'h1);
  endtask

  // Clear every plane's credits, then let the fabric start.
  task automatic credit_start();
    reg_write(REG_CREDIT_INIT, 32'hF);
  endtask

  // rst_n falls at a delay after a rising edge and stays low for a number
  // of edges, three at least.
  task automatic core_reset_at(real delay, int length);
    @(posedge clk);
    #(delay);
    tready_watched = s_axis_tready === 1'b1;
    tready_fall_edge = -1;
    for (int plane = 0; plane < PLANES; plane++) begin
      tvalid_watched[plane] = plane_tvalid[plane] === 1'b1 && plane_tready[plane] !== 1'b1;
      tvalid_fall_edge[plane] = -1;
    end
    rst_n = 1'b0;
    wait_cycles(length);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_at(0.2, length);
  endtask

  task automatic wait_reset_end();
    while (core_in_reset || rst_n !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  // FINAL CHECKS
  task automatic check_counters();
    logic [31:0] value;
    longint written_sum;
    longint drops_sum;
    longint drops_low;
    longint drops_high;
    int unknown_plane;
    longint written_by_plane [PLANES];

    reg_expect(REG_INGRESS_CELLS, 32'(board.ingress_cells), '1, "INGRESS_CELLS");
    reg_expect(REG_INGRESS_PACKETS, 32'(board.ingress_packets), '1, "INGRESS_PACKETS");
    reg_expect(REG_DROPPED_PACKETS, 32'(board.dropped_packets), '1, "DROPPED_PACKETS");
    reg_expect(REG_LENGTH_ERRORS, 32'(board.length_errors), '1, "LENGTH_ERRORS");
    reg_expect(REG_DISCARDED_BEATS, 32'(board.discarded_beats), '1, "DISCARDED_BEATS");

    unknown_plane = 0;
    foreach (written_by_plane[plane]) begin
      written_by_plane[plane] = 0;
    end
    foreach (board.cells[seq]) begin
      if (board.cells[seq].plane < 0) begin
        unknown_plane++;
      end else begin
        written_by_plane[board.cells[seq].plane]++;
      end
    end

    written_sum = 0;
    drops_sum = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_CELLS_WRITTEN), value);
      written_sum += value;
      if (unknown_plane == 0 && value != 32'(written_by_plane[plane])) begin
        mcw_log::error($sformatf("CELLS_WRITTEN of plane %0d read %0d, expected %0d", plane, value,
                                 written_by_plane[plane]));
      end
      reg_expect(plane_register(plane, REG_CELLS_SENT), 32'(board.cells_sent[plane]), '1,
                 $sformatf("CELLS_SENT of plane %0d", plane));
      reg_expect(plane_register(plane, REG_ECC_CORRECTED), 32'(board.ecc_corrected[plane]), '1,
                 $sformatf("ECC_CORRECTED of plane %0d", plane));
      reg_expect(plane_register(plane, REG_ECC_UNCORRECTABLE), 32'(board.ecc_uncorrectable[plane]), '1,
                 $sformatf("ECC_UNCORRECTABLE of plane %0d", plane));
      reg_expect(plane_register(plane, REG_CREDIT_OVERFLOWS), 32'(credits.overflows[plane]), '1,
                 $sformatf("CREDIT_OVERFLOWS of plane %0d", plane));
      reg_read(plane_register(plane, REG_DROPS), value);
      drops_sum += value;
      reg_expect(plane_register(plane, REG_PLANE_STATUS), 32'd0, 32'h1800_01FF,
                 $sformatf("PLANE_STATUS of plane %0d after the drain", plane));
    end
    if (written_sum != board.cells_written) begin
      mcw_log::error($sformatf("CELLS_WRITTEN add up to %0d, expected %0d", written_sum, board.cells_written));
    end
    board.expected_drops(drops_low, drops_high);
    if (drops_sum < drops_low || drops_sum > drops_high) begin
      mcw_log::error($sformatf("DROPS add up to %0d, expected %0d to %0d", drops_sum, drops_low, drops_high));
      for (int plane = 0; plane < PLANES; plane++) begin
        longint known;
        known = 0;
        foreach (board.cells[seq]) begin
          if (board.cells[seq].plane == plane) begin
            known += $countones(board.cells[seq].masked);
          end
        end
        reg_read(plane_register(plane, REG_DROPS), value);
        $display("plane %0d: DROPS %0d, %0d bits removed from cells it sent", plane, value, known);
      end
    end
  endtask

  task automatic drain_and_check(int limit);
    stop_ingress();
    all_ready(READY_ON);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.hold[plane] = 1'b0;
    end
    wait_quiet(64, limit, "drain");
    board.check_complete("after the drain");
    check_counters();
  endtask

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d beats in, %0d cells written, sends %0d %0d %0d %0d, worst reg_ack %0d reg_clk cycles",
             test_name, cycle, accepted_beats, board.cells_written, sends[0], sends[1], sends[2], sends[3], reg_worst);
    if (mcw_log::errors > 0) begin
      $display("run %s: %0d errors", test_name, mcw_log::errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Default bring-up: reset, credit start, groups, initial credit.
  task automatic bring_up(int group_count, int dest_low, int dest_high, int fanout_low, int fanout_high,
                          int initial_credit);
    power_up();
    credit_start();
    make_groups(0, group_count, dest_low, dest_high, fanout_low, fanout_high);
    if (initial_credit > 0) begin
      grant_all(dest_low, dest_high, initial_credit);
    end
    all_ready(READY_ON);
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint start_cycle;
    longint start_beats;
    longint start_offered;
    int measured;
    bring_up(24, 0, 59, 1, 9, 64);
    set_profile(1, 12, 2, 0);
    ingress_on = 1'b1;
    wait_cycles(3000);

    // ingress rate, every plane running
    start_cycle = cycle;
    start_beats = accepted_beats;
    start_offered = offered_cycles;
    wait_cycles(10000);
    measured = int'(cycle - start_cycle);
    if (offered_cycles - start_offered != measured) begin
      mcw_log::error("workload: the ingress did not offer a beat every cycle");
    end
    figure_ingress = 100.0 * real'(accepted_beats - start_beats) / real'(measured);
    if (accepted_beats - start_beats == measured) begin
      $display("FIGURE ingress_rate_pct 100");
    end else begin
      $display("FIGURE ingress_rate_pct %0.2f", figure_ingress);
    end

    // plane rate from a backlog built with the outputs stopped
    all_ready(READY_OFF);
    wait_cycles(500);
    rate_target = 64;
    for (int plane = 0; plane < PLANES; plane++) begin
      rate_count[plane] = 0;
    end
    rate_on = 1'b1;
    all_ready(READY_ON);
    wait_cycles(2 * rate_target + 40);
    rate_on = 1'b0;
    figure_plane = 100.0;
    for (int plane = 0; plane < PLANES; plane++) begin
      real rate;
      if (rate_count[plane] < rate_target + 1) begin
        rate = 100.0 * real'(rate_count[plane]) / real'(2 * rate_target + 40);
      end else begin
        rate = 100.0 * real'(rate_target) / real'(rate_last[plane] - rate_first[plane]);
      end
      $display("plane %0d: %0d sends, rate %0.2f per 100 cycles", plane, rate_count[plane], rate);
      if (rate < figure_plane) begin
        figure_plane = rate;
      end
    end
    if (figure_plane == 50.0) begin
      $display("FIGURE plane_rate_pct 50");
    end else begin
      $display("FIGURE plane_rate_pct %0.2f", figure_plane);
      mcw_log::error($sformatf("a plane with a backlog sent %0.2f cells per 100 cycles, not one in every two cycles",
                               figure_plane));
    end

    // typical traffic to the end
    wait_cycles(4000);
    drain_and_check(20000);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    bring_up(16, 0, 47, 1, 6, 48);
    set_profile(1, 10, 2, 12);
    ingress_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        case ((phase + plane) % 4)
          0: begin
            ready_mode[plane] = READY_RANDOM;
            ready_low_percent[plane] = 30;
          end
          1: ready_mode[plane] = READY_ALTERNATE;
          2: begin
            ready_mode[plane] = READY_BURSTY;
            ready_low_percent[plane] = 4;
          end
          default: begin
            ready_mode[plane] = READY_RANDOM;
            ready_low_percent[plane] = 70;
          end
        endcase
      end
      wait_cycles(700);
    end
    drain_and_check(30000);
  endtask

  // CREDITS
  function automatic int delivered_to(int plane, int dest);
    int count;
    count = 0;
    foreach (board.cells[seq]) begin
      if (board.cells[seq].plane == plane && board.cells[seq].delivered[dest]) begin
        count++;
      end
    end
    return count;
  endfunction

  // The oldest cells of a plane must be the ones served.
  function automatic void check_oldest_served(int plane, int dest, int count);
    int served;
    served = 0;
    foreach (board.cells[seq]) begin
      mcw_cell record;
      record = board.cells[seq];
      if (record.plane == plane && record.bitmap[dest]) begin
        if (served < count && !record.delivered[dest]) begin
          mcw_log::error($sformatf("plane %0d skipped sequence %0d for destination %0d", plane, seq, dest));
        end
        if (record.delivered[dest]) begin
          served++;
        end
      end
    end
  endfunction

  task automatic test_credits();
    int target [PLANES];
    logic [31:0] status;
    power_up();
    credit_start();
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        credits.return_enable[plane][dest] = 1'b0;
      end
    end
    write_group(0, 64'h1E);         // destinations 1 to 4
    write_group(1, 64'h20);         // destination 5
    write_group(2, 64'h200);        // destination 9
    write_group(3, 64'h400);        // destination 10
    all_ready(READY_ON);
    set_profile(1, 1, 0, 0);

    // Window depth: no cell is freed, so only the window's cells can go.
    profile_groups = '{0};
    send_packets(48, 2000);
    wait_cycles(20);
    grant_all(1, 1, 60);
    wait_quiet(40, 4000, "first destination");
    for (int plane = 0; plane < PLANES; plane++) begin
      int expected;
      reg_read(plane_register(plane, REG_PLANE_STATUS), status);
      expected = status[8:0] < WINDOW_DEPTH ? int'(status[8:0]) : WINDOW_DEPTH;
      if (delivered_to(plane, 1) != expected) begin
        mcw_log::error($sformatf("plane %0d holding %0d cells sent %0d of them with plenty of credit, window of %0d",
                                 plane, status[8:0], delivered_to(plane, 1), WINDOW_DEPTH));
      end
    end

    // partial credits go to the oldest cells
    target = '{3, 2, 4, 0};
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.grant(plane, 2, target[plane]);
    end
    wait_quiet(40, 4000, "partial credits");
    for (int plane = 0; plane < PLANES; plane++) begin
      if (delivered_to(plane, 2) != target[plane]) begin
        mcw_log::error($sformatf("plane %0d sent %0d cells to destination 2 for %0d credits", plane,
                                 delivered_to(plane, 2), target[plane]));
      end
      check_oldest_served(plane, 2, target[plane]);
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      direct_credit(plane, 3, 3, 4, 3);
      direct_credit(plane, 4, 2, 3, 1);
      direct_credit(plane, 2, 3, 2, 3);
    end
    wait_quiet(40, 4000, "paired credits");
    grant_all(1, 4, 20);
    wait_quiet(40, 4000, "first drain");
    board.check_complete("partial credits");

    // Both halves of one word for one destination count, so do halves for
    // two destinations. Each destination gets its own packets in turn,
    // because cells stuck without credit would keep the others out of the
    // window.
    write_group(5, 64'(1) << 6);
    write_group(6, 64'(1) << 7);
    write_group(7, 64'(1) << 8);
    for (int plane = 0; plane < PLANES; plane++) begin
      direct_credit(plane, 6, 1, 6, 1);
      direct_credit(plane, 7, 2, 8, 2);
    end
    for (int dest = 6; dest <= 8; dest++) begin
      profile_groups = '{dest - 1};
      send_packets(48, 2000);
      wait_quiet(40, 2000, "two credits");
      for (int plane = 0; plane < PLANES; plane++) begin
        reg_read(plane_register(plane, REG_PLANE_STATUS), status);
        if (delivered_to(plane, dest) != 2 || status[8:0] == 0) begin
          mcw_log::error($sformatf("plane %0d sent %0d cells to destination %0d for two credits (%0d held)", plane,
                                   delivered_to(plane, dest), dest, status[8:0]));
        end
      end
      grant_all(dest, dest, 20);
      wait_quiet(40, 2000, "two credits drain");
    end

    // returns meeting sends
    profile_groups = '{1};
    send_packets(160, 4000);
    wait_cycles(20);
    for (int plane = 0; plane < PLANES; plane++) begin
      target[plane] = 24 + 3 * plane;
    end
    for (int step = 0; step < 200; step++) begin
      @(posedge clk);
      for (int plane = 0; plane < PLANES; plane++) begin
        if (target[plane] > 0 && random.chance(60)) begin
          int count;
          count = random.chance(70) ? 1 : random.between(1, 2);
          if (count > target[plane]) begin
            count = target[plane];
          end
          target[plane] -= count;
          direct_word[plane] = credit_word(5, count, random.below(DESTS), 0);
          direct_pending[plane] = 1'b1;
        end
      end
    end
    wait_quiet(40, 4000, "returns meeting sends");
    for (int plane = 0; plane < PLANES; plane++) begin
      if (target[plane] != 0) begin
        mcw_log::error("bench: credit stream not finished");
      end
      reg_read(plane_register(plane, REG_PLANE_STATUS), status);
      if (status[8:0] == 0 || delivered_to(plane, 5) != 24 + 3 * plane) begin
        mcw_log::error($sformatf("plane %0d sent %0d cells to destination 5 for %0d credits (%0d held)", plane,
                                 delivered_to(plane, 5), 24 + 3 * plane, status[8:0]));
      end
    end
    grant_all(5, 5, 40);
    wait_quiet(40, 4000, "second drain");
    board.check_complete("returns meeting sends");

    // Saturation. Counters of destinations 9, 11 and 12 start at zero and
    // are filled to exactly 255, which is no overflow.
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.exact[plane] = 1'b1;
    end
    for (int step = 0; step < 84; step++) begin
      credit_all(credit_word(9, 3, 11, 3));
      credit_all(credit_word(12, 3, 13, 0));
    end
    credit_all(credit_word(9, 1, 9, 1));
    credit_all(credit_word(11, 2, 9, 1));
    credit_all(credit_word(11, 1, 12, 3));
    wait_cycles(20);
    check_overflows("with counters at 255");

    // A word whose halves name one destination is one return.
    credit_all(credit_word(9, 1, 11, 0));
    credit_all(credit_word(9, 1, 9, 1));
    credit_all(credit_word(9, 2, 11, 1));
    credit_all(credit_word(11, 0, 9, 2));
    credit_all(credit_word(13, 3, 9, 0));
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int step = 0; step < plane; step++) begin
        direct_credit(plane, 9, 3, 9, 2);
      end
    end
    wait_cycles(20);
    check_overflows("after saturating returns");
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.exact[plane] = 1'b0;
    end

    // A zero count names no return, in either half, even in the cycle of a
    // spend, so one credit sends one cell.
    write_group(8, 64'(1) << 14);
    profile_groups = '{8};
    send_packets(48, 2000);
    wait_quiet(40, 2000, "cells for destination 14");
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < 40; step++) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          direct_word[plane] = round == 0 ? credit_word(14, step == 10 ? 1 : 0, 15, 0)
                                          : credit_word(15, 0, 14, step == 10 ? 1 : 0);
          direct_pending[plane] = 1'b1;
        end
        @(posedge clk);
      end
      wait_quiet(40, 2000, "zero counts");
      for (int plane = 0; plane < PLANES; plane++) begin
        if (delivered_to(plane, 14) != round + 1) begin
          mcw_log::error($sformatf("plane %0d sent %0d cells to destination 14 for %0d credits with zero counts",
                                   plane, delivered_to(plane, 14), round + 1));
        end
      end
    end
    grant_all(14, 14, 20);
    wait_quiet(40, 2000, "destination 14 drain");

    // CREDIT_INIT clears only its plane
    credits.grant(2, 10, 20);
    wait_quiet(40, 2000, "credit before init");
    reg_write(REG_CREDIT_INIT, 32'h4);
    profile_groups = '{3};
    send_packets(40, 2000);
    wait_cycles(300);
    if (delivered_to(2, 10) != 0) begin
      mcw_log::error("plane 2 sent with credit given before CREDIT_INIT");
    end
    credits.grant(2, 10, 4);
    wait_quiet(40, 2000, "credit after init");
    if (delivered_to(2, 10) != 4) begin
      mcw_log::error($sformatf("plane 2 sent %0d cells for 4 credits after CREDIT_INIT", delivered_to(2, 10)));
    end
    grant_all(10, 10, 40);
    wait_quiet(40, 4000, "third drain");

    // a saturated counter holds 255 and plane 2's was cleared
    profile_groups = '{2};
    packets_left = -1;
    ingress_on = 1'b1;
    wait_cycles(1600);
    ingress_on = 1'b0;
    wait_quiet(40, 4000, "saturated credits");
    for (int plane = 0; plane < PLANES; plane++) begin
      int expected;
      expected = plane == 2 ? 0 : 255;
      reg_read(plane_register(plane, REG_PLANE_STATUS), status);
      if (delivered_to(plane, 9) != expected || status[8:0] == 0) begin
        mcw_log::error($sformatf("plane %0d sent %0d cells to destination 9, expected %0d (%0d held)", plane,
                                 delivered_to(plane, 9), expected, status[8:0]));
      end
    end
    grant_all(9, 9, 200);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][9] = 1'b1;
    end
    wait_quiet(40, 20000, "destination 9 drain");
    board.check_complete("destination 9 drain");
    lone_destinations();
    drain_and_check(20000);
  endtask

  // Each destination in turn is the only one of a cell's destinations
  // without credit. The cell goes to the others at once and must stay in its
  // window entry until the lone destination is paid, which happens with the
  // credit for the next round. A round sends one cell to each plane, and
  // each plane has its own lone destination. Cells for a destination that
  // never gets credit fill the entries below, so that every entry of the
  // window is tried with every destination.
  task automatic lone_destinations();
    localparam int FILLER = 63;
    localparam int ROUNDS = DESTS / PLANES;
    localparam int GROUP_ALL = 16;
    localparam int GROUP_OTHERS = 17;
    localparam int GROUP_FILLER = 18;
    write_group(GROUP_ALL, '1);
    write_group(GROUP_OTHERS, ~(64'(1) << FILLER));
    write_group(GROUP_FILLER, 64'(1) << FILLER);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][9] = 1'b0;
    end
    reg_write(REG_CREDIT_INIT, 32'hF);
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (entry > 0) begin
        profile_groups = '{GROUP_FILLER};
        send_packets(PLANES, 200);
      end
      profile_groups = '{entry == 0 ? GROUP_ALL : GROUP_OTHERS};
      for (int round = 0; round <= ROUNDS; round++) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          int paid;
          for (int dest = 0; dest < DESTS; dest++) begin
            if (round < ROUNDS && dest != PLANES * round + plane && (entry == 0 || dest != FILLER)) begin
              credits.grant(plane, dest, 1);
            end
          end
          paid = PLANES * (round - 1) + plane;
          if (round > 0 && (entry == 0 || paid != FILLER)) begin
            credits.grant(plane, paid, 1);
          end
        end
        wait_quiet(16, 2000, "lone destinations");
        foreach (board.cells[seq]) begin
          if (board.cells[seq].packet.group != GROUP_FILLER && !board.cell_done(board.cells[seq])) begin
            mcw_log::error($sformatf("sequence %0d on plane %0d owes %016h after its lone destination was paid", seq,
                                     board.cells[seq].plane, board.cells[seq].bitmap & ~board.cells[seq].delivered));
          end
        end
        if (round == ROUNDS) begin
          break;
        end

        send_packets(PLANES, 200);
        wait_quiet(16, 2000, "sends without the lone destinations");
        foreach (board.cells[seq]) begin
          mcw_cell record;
          logic [63:0] missing;
          record = board.cells[seq];
          missing = record.bitmap & ~record.delivered;
          if (record.packet.group != GROUP_FILLER && missing != '0
              && (record.plane < 0 || missing != (record.bitmap & 64'(1) << (PLANES * round + record.plane)))) begin
            mcw_log::error($sformatf("sequence %0d on plane %0d owes %016h with lone destinations %0d to %0d", seq,
                                     record.plane, missing, PLANES * round, PLANES * round + PLANES - 1));
          end
        end
      end
    end
    grant_all(FILLER, FILLER, WINDOW_DEPTH - 1);
    wait_quiet(16, 2000, "filler cells");
    board.check_complete("lone destinations");
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][9] = 1'b1;
    end
  endtask

  // CAPACITY
  task automatic test_capacity();
    logic [31:0] status [PLANES];
    logic [31:0] stall;
    longint earlier;
    power_up();
    credit_start();
    make_groups(0, 8, 0, 31, 1, 4);
    all_ready(READY_OFF);
    set_profile(1, 6, 0, 0);
    ingress_on = 1'b1;
    earlier = 0;
    while (cycle < 200000) begin
      wait_cycles(50);
      if (accepted_beats == earlier) begin
        break;
      end
      earlier = accepted_beats;
    end
    ingress_on = 1'b0;
    if (board.cells_written < PLANES * PLANE_CELLS || board.cells_written > PLANES * PLANE_CELLS + 12) begin
      mcw_log::error($sformatf("capacity: the ingress took %0d cells for %0d places", board.cells_written,
                               PLANES * PLANE_CELLS));
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_PLANE_STATUS), status[plane]);
      if (status[plane][8:0] != 9'(PLANE_CELLS) || !status[plane][28] || !status[plane][27]) begin
        mcw_log::error($sformatf("PLANE_STATUS of full plane %0d read %08h", plane, status[plane]));
      end
      reg_read(plane_register(plane, REG_STALL_CYCLES), stall);
      if (stall == 0) begin
        mcw_log::error($sformatf("STALL_CYCLES of full plane %0d is zero", plane));
      end
    end

    // Release with no new packet. Cells still in the ingress pipeline are
    // written after the release and are not counted.
    grant_all(0, 31, 200);
    all_ready(READY_ON);
    wait_quiet(64, 20000, "capacity release");
    for (int plane = 0; plane < PLANES; plane++) begin
      first_sends[plane] = 0;
    end
    foreach (board.cells[seq]) begin
      if (board.cells[seq].serial - board.epoch_first_serial < PLANES * PLANE_CELLS && board.cells[seq].plane >= 0) begin
        first_sends[board.cells[seq].plane]++;
      end
    end
    figure_capacity = int'(first_sends[0]);
    for (int plane = 0; plane < PLANES; plane++) begin
      int oldest;
      longint oldest_serial;
      $display("plane %0d delivered %0d of the first %0d cells", plane, first_sends[plane], PLANES * PLANE_CELLS);
      if (first_sends[plane] < figure_capacity) begin
        figure_capacity = int'(first_sends[plane]);
      end
      oldest = -1;
      oldest_serial = -1;
      foreach (board.cells[seq]) begin
        if (board.cells[seq].plane == plane && (oldest_serial < 0 || board.cells[seq].serial < oldest_serial)) begin
          oldest_serial = board.cells[seq].serial;
          oldest = int'(board.cells[seq].id);
        end
      end
      if (oldest >= 0 && int'(status[plane][26:16]) != oldest) begin
        mcw_log::error($sformatf("PLANE_STATUS of plane %0d gave oldest id %0d, its oldest cell has id %0d", plane,
                                 status[plane][26:16], oldest));
      end
    end
    $display("FIGURE capacity_cells %0d", figure_capacity);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (first_sends[plane] != PLANE_CELLS) begin
        mcw_log::error($sformatf("plane %0d delivered %0d cells, expected %0d", plane, first_sends[plane],
                                 PLANE_CELLS));
      end
    end
    drain_and_check(20000);
  endtask

  // LATENCY
  task automatic test_latency();
    int worst;
    int filled;
    int trials;
    power_up();
    credit_start();
    write_group(0, 64'hFFFF);      // destinations 0 to 15
    write_group(1, 64'hF0000);     // destinations 16 to 19, filler
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        credits.return_enable[plane][dest] = 1'b0;
      end
    end
    all_ready(READY_ON);
    set_profile(1, 1, 0, 0);
    profile_groups = '{0};
    send_packets(48, 2000);
    profile_groups = '{1};
    wait_quiet(40, 2000, "latency set-up");
    worst = 0;
    filled = 0;
    trials = 0;
    for (int trial = 0; trial < 192; trial++) begin
      int plane;
      int dest;
      int offset;
      int latency;
      plane = trial % PLANES;
      dest = (trial / PLANES) % 16;
      offset = trial % 11 - 7;

      // Filler cells are timed around the credit so that some writes meet
      // the read, which must not delay the beat.
      if (trial % 3 != 2) begin
        filled++;
        fork
          begin
            wait_cycles(offset + 8);
            packets_left = 3;
            ingress_on = 1'b1;
            wait_cycles(3);
            ingress_on = 1'b0;
            packets_left = 0;
          end
        join_none
      end
      wait_cycles(8);
      latency_armed[plane] = 1'b1;
      direct_credit(plane, dest, 1, dest, 0);
      for (int waited = 0; waited < 30 && latency_armed[plane]; waited++) begin
        @(posedge clk);
      end
      if (latency_armed[plane]) begin
        mcw_log::error($sformatf("latency trial %0d: no beat on plane %0d", trial, plane));
        latency_armed[plane] = 1'b0;
        continue;
      end
      latency = int'(latency_seen[plane]);
      trials++;
      if (latency_user[plane][95:32] != 64'(1) << dest) begin
        mcw_log::error($sformatf("latency trial %0d sent to %016h", trial, latency_user[plane][95:32]));
      end
      if (latency != 9) begin
        mcw_log::error($sformatf("latency trial %0d%s: credit to first beat %0d cycles, expected 9", trial,
                                 trial % 3 != 2 ? " with filler writes" : "", latency));
      end
      if (latency > worst) begin
        worst = latency;
      end
      wait_quiet(12, 200, "latency trial");
    end
    figure_latency = worst - 4;
    $display("latency: %0d trials, %0d with filler writes, worst credit to beat %0d", trials, filled, worst);
    $display("FIGURE pick_to_beat_cycles %0d", figure_latency);
    if (figure_latency > 7) begin
      mcw_log::error($sformatf("pick to beat %0d cycles exceeds 7", figure_latency));
    end
    grant_all(0, 19, 250);
    drain_and_check(20000);
  endtask

  // MASK
  task automatic test_mask();
    localparam int DEAD = 7;
    localparam int STALL_WAIT = 1200;    // every plane stalls within about a hundred cycles
    localparam int MASKED_WAIT = 18000;
    localparam int WITHHELD_MIN = 20000;
    logic [31:0] stall;
    logic [31:0] value;
    logic [31:0] written_before [PLANES];
    logic [31:0] drops_before [PLANES];
    logic [31:0] held [PLANES];
    longint start_cycle;
    longint start_beats;
    longint withheld_start;
    power_up();
    credit_start();
    profile_groups.delete();
    for (int group = 0; group < 12; group++) begin
      logic [63:0] bitmap;
      bitmap = random.bitmap(0, 31, random.between(1, 5));
      bitmap[DEAD] = group % 2;
      write_group(group, bitmap);
      profile_groups.push_back(group);
    end
    write_group(12, 64'(1) << DEAD);
    grant_all(0, 31, 40);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.owed[plane][DEAD] = 0;
      credits.return_enable[plane][DEAD] = 1'b0;
    end
    all_ready(READY_ON);
    set_profile(1, 6, 0, 0);
    ingress_on = 1'b1;
    withheld_start = cycle;
    wait_cycles(STALL_WAIT);
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_STALL_CYCLES), stall);
      $display("plane %0d: STALL_CYCLES %0d", plane, stall);
      if (stall < STALL_WAIT * 3 / 4) begin
        mcw_log::error($sformatf("plane %0d STALL_CYCLES %0d after the destination stalled it", plane, stall));
      end
    end

    // Mask the destination. The packet at the ingress was looked up long ago,
    // and no new one starts until the mask is written.
    ingress_on = 1'b0;
    reg_write(REG_DEST_ENABLE_LO, ~(32'd1 << DEAD));
    stop_ingress();
    wait_quiet(64, 10000, "masked drain");
    board.check_complete("masked drain");

    // the others keep their rate, and packets for the dead destination alone drop
    profile_groups.push_back(12);
    ingress_on = 1'b1;
    wait_cycles(500);
    start_cycle = cycle;
    start_beats = accepted_beats;
    wait_cycles(MASKED_WAIT);
    $display("mask: ingress took %0d beats in %0d cycles after the mask", accepted_beats - start_beats,
             cycle - start_cycle);
    if (accepted_beats - start_beats < (cycle - start_cycle) * 99 / 100) begin
      mcw_log::error("mask: the ingress did not return to full rate");
    end

    // enable again, with credit
    stop_ingress();
    reg_write(REG_DEST_ENABLE_LO, 32'hFFFF_FFFF);
    $display("mask: destination %0d had no credit for %0d cycles", DEAD, cycle - withheld_start);
    if (cycle - withheld_start < WITHHELD_MIN) begin
      mcw_log::error($sformatf("mask: destination %0d went without credit for %0d cycles, fewer than %0d", DEAD,
                               cycle - withheld_start, WITHHELD_MIN));
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][DEAD] = 1'b1;
      credits.grant(plane, DEAD, 40);
    end
    ingress_on = 1'b1;
    wait_cycles(1000);

    // Each plane holds cells for every destination, in every window entry
    // and in the queue, with the ingress idle and credit for destination 3
    // alone. All other destinations are then disabled, so each plane's DROPS
    // must grow by exactly 63 for every cell it holds.
    stop_ingress();
    wait_quiet(64, 20000, "before the held drops");
    reg_write(REG_CREDIT_INIT, 32'hF);
    grant_all(3, 3, 40);
    write_group(13, '1);
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_CELLS_WRITTEN), written_before[plane]);
      reg_read(plane_register(plane, REG_DROPS), drops_before[plane]);
    end
    profile_groups = '{13};
    set_profile(1, 1, 0, 0);
    send_packets(32, 2000);
    wait_quiet(64, 4000, "held cells");
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_CELLS_WRITTEN), value);
      held[plane] = value - written_before[plane];
    end
    reg_write(REG_DEST_ENABLE_LO, 32'd1 << 3);
    reg_write(REG_DEST_ENABLE_HI, 32'd0);
    wait_quiet(64, 4000, "held drops");
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_DROPS), value);
      if (value - drops_before[plane] != 63 * held[plane] || held[plane] < WINDOW_DEPTH) begin
        mcw_log::error($sformatf("plane %0d counted %0d drops for %0d held cells", plane,
                                 value - drops_before[plane], held[plane]));
      end
    end
    reg_write(REG_DEST_ENABLE_LO, 32'hFFFF_FFFF);
    reg_write(REG_DEST_ENABLE_HI, 32'hFFFF_FFFF);
    drain_and_check(20000);
  endtask

  // ID WRAP
  task automatic wait_id_stall(int limit, string what);
    int waited;
    waited = 0;
    while (refused_run < 64 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (refused_run < 64) begin
      mcw_log::error($sformatf("%s: the ingress did not wait for a packet id within %0d cycles", what, limit));
    end
  endtask

  function automatic mcw_cell newest_cell();
    return board.cells[(board.next_seq + (1 << 20) - 1) % (1 << 20)];
  endfunction

  // The id that the ingress waits for, whether the packet waits at the port
  // or inside the ingress pipeline.
  function automatic int waiting_id();
    return board.id_waiting != null ? int'(board.id_waiting.id) : board.next_id;
  endfunction

  // While a packet waits for the id of a held cell, none of its cells, nor
  // of the packets behind it, may be in a plane.
  task automatic check_written_while_waiting(mcw_cell held, string what);
    mcw_packet next;
    longint behind;
    longint written;
    logic [31:0] value;
    next = board.packets_by_id[held.id];
    behind = next != null && next != held.packet ? board.next_serial - next.first_cell : 0;
    written = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_CELLS_WRITTEN), value);
      written += value;
    end
    if (written != board.cells_written - behind) begin
      mcw_log::error($sformatf("%s: %0d cells written to the planes while a packet waited for id %0d, expected %0d",
                               what, written, held.id, board.cells_written - behind));
    end
  endtask

  // A cell waits in a plane for a destination that never gets credit while
  // other traffic flows. Once the ids have wrapped, the packet that would
  // take its id waits, the plane reports the cell as its oldest, and
  // disabling the destination frees the cell.
  task automatic hidden_stall();
    localparam int MISSING = 40;
    localparam int SENT = 5;
    int traffic_groups [$];
    mcw_cell waiting;
    int plane;
    int waited;
    longint stall_start;
    longint beats_held;
    logic [31:0] value;
    logic [31:0] stall_first;
    logic [31:0] stall_second;
    logic [31:0] drops_before;

    reg_expect(REG_ID_STALL_CYCLES, 32'h0, '1, "ID_STALL_CYCLES before any wait");
    write_group(20, (64'(1) << MISSING) | (64'(1) << SENT));
    traffic_groups = profile_groups;
    set_profile(1, 1, 0, 0);
    profile_groups = '{20};
    send_packets(1, 200);
    waiting = newest_cell();
    waited = 0;
    while (!waiting.delivered[SENT] && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!waiting.delivered[SENT]) begin
      mcw_log::error("hidden stall: the cell was not sent to its destination with credit");
      return;
    end
    plane = waiting.plane;

    profile_groups = traffic_groups;
    packets_left = -1;
    ingress_on = 1'b1;
    wait_id_stall(2 * PACKET_IDS + 2000, "hidden stall");
    if (waiting_id() != int'(waiting.id)) begin
      mcw_log::error($sformatf("hidden stall: the ingress waits for id %0d, the waiting cell has id %0d",
                               waiting_id(), waiting.id));
    end
    stall_start = cycle - refused_run;
    beats_held = accepted_beats;
    check_written_while_waiting(waiting, "hidden stall");
    reg_read(REG_ID_STALL_CYCLES, stall_first);
    reg_read(plane_register(plane, REG_PLANE_STATUS), value);
    if (!value[27] || !value[28] || value[26:16] != waiting.id) begin
      mcw_log::error($sformatf("PLANE_STATUS of plane %0d read %08h while the cell of id %0d waited", plane, value,
                               waiting.id));
    end
    reg_expect(oldest_bitmap_register(plane, 1'b0), 32'h0, '1, "OLDEST_BITMAP_LO of the waiting cell");
    reg_expect(oldest_bitmap_register(plane, 1'b1), 32'd1 << (MISSING - 32), '1,
               "OLDEST_BITMAP_HI of the waiting cell");
    wait_cycles(100);
    reg_read(REG_ID_STALL_CYCLES, stall_second);
    $display("hidden stall: cell of id %0d on plane %0d, ID_STALL_CYCLES %0d and %0d, %0d cycles after the wait began",
             waiting.id, plane, stall_first, stall_second, cycle - stall_start);
    if (stall_first == 0 || stall_second <= stall_first || stall_second > cycle - stall_start + 16) begin
      mcw_log::error($sformatf("ID_STALL_CYCLES read %0d and then %0d while a first beat waited %0d cycles",
                               stall_first, stall_second, cycle - stall_start));
    end

    // disabling the destination frees the cell
    reg_read(plane_register(plane, REG_DROPS), drops_before);
    if (accepted_beats != beats_held) begin
      mcw_log::error("hidden stall: the ingress went on while the id was live");
    end
    reg_write(REG_DEST_ENABLE_HI, ~(32'd1 << (MISSING - 32)));
    wait_cycles(40);
    if (accepted_beats == beats_held) begin
      mcw_log::error("hidden stall: the ingress did not resume after the destination was disabled");
    end
    reg_expect(plane_register(plane, REG_DROPS), drops_before + 1, '1,
               "DROPS after the waiting destination was disabled");
    reg_write(REG_DEST_ENABLE_HI, 32'hFFFF_FFFF);
    stop_ingress();
    wait_quiet(64, 10000, "after the hidden stall");
  endtask

  // In the first round plane 0 is stopped while single-cell packets arrive
  // at full rate. The first cell it picks waits at its output with its slot
  // already free, and its id stays live until the beat with tlast is taken,
  // so once the ids have wrapped the packet that would take it waits.
  task automatic stuck_last_send_wait(output mcw_cell stuck, output longint beats_held);
    int waited;
    logic [63:0] remaining;
    logic [31:0] value;
    logic [31:0] stall_first;
    logic [31:0] stall_second;
    // the beat on the port when tready falls may still be taken
    wait_cycles(2);
    stuck = null;
    waited = 0;
    while (plane_tvalid[0] !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (plane_tvalid[0] !== 1'b1 || !board.cells.exists(int'(plane_tuser[0][30:11]))) begin
      mcw_log::error("stuck last send: no cell waits at the output of plane 0");
      wait_cycles(3000);
      return;
    end
    stuck = board.cells[int'(plane_tuser[0][30:11])];
    remaining = stuck.bitmap & ~stuck.delivered & ~plane_tuser[0][95:32];

    wait_id_stall(2 * PACKET_IDS + 2000, "stuck last send");
    if (waiting_id() != int'(stuck.id)) begin
      mcw_log::error($sformatf("stuck last send: the ingress waits for id %0d, the stuck cell has id %0d",
                               waiting_id(), stuck.id));
    end
    beats_held = accepted_beats;
    check_written_while_waiting(stuck, "stuck last send");
    reg_read(REG_ID_STALL_CYCLES, stall_first);
    reg_read(plane_register(0, REG_PLANE_STATUS), value);
    if (!value[27] || !value[28] || value[26:16] != stuck.id) begin
      mcw_log::error($sformatf("PLANE_STATUS of plane 0 read %08h while the last send of id %0d waited", value,
                               stuck.id));
    end
    reg_expect(oldest_bitmap_register(0, 1'b0), remaining[31:0], '1, "OLDEST_BITMAP_LO while the last send waits");
    reg_expect(oldest_bitmap_register(0, 1'b1), remaining[63:32], '1, "OLDEST_BITMAP_HI while the last send waits");
    reg_read(REG_ID_STALL_CYCLES, stall_second);
    if (stall_second <= stall_first) begin
      mcw_log::error($sformatf("ID_STALL_CYCLES read %0d and then %0d while a first beat waited", stall_first,
                               stall_second));
    end
    if (accepted_beats != beats_held) begin
      mcw_log::error("stuck last send: the ingress went on while the id was live");
    end
  endtask

  // Once plane 0 is ready again and the stuck beat with tlast is taken, the
  // ingress resumes. The scoreboard checks that no cell of the packet that
  // took the id left a plane before that.
  task automatic stuck_last_send_release(mcw_cell stuck, longint beats_held);
    mcw_packet next;
    wait_cycles(40);
    next = board.packets_by_id[stuck.id];
    if (accepted_beats == beats_held || next == null || next == stuck.packet) begin
      mcw_log::error("stuck last send: the ingress did not resume once plane 0 was ready");
    end else begin
      $display("stuck last send: id %0d taken again at the port in cycle %0d, its last send ended in cycle %0d",
               stuck.id, next.accept_cycle, stuck.last_send_cycle);
    end
  endtask

  task automatic test_idwrap();
    logic [31:0] value;
    mcw_cell oldest;
    mcw_cell stuck;
    longint beats_held;
    bring_up(8, 0, 31, 1, 4, 48);
    hidden_stall();
    set_profile(1, 1, 0, 0);
    ingress_on = 1'b1;
    wait_cycles(300);
    for (int round = 0; round < 2; round++) begin
      int plane;
      longint packets_before;
      plane = round;
      packets_before = board.ingress_packets;
      if (round == 0) begin
        ready_mode[plane] = READY_OFF;
        stuck_last_send_wait(stuck, beats_held);
      end else begin
        credits.hold[plane] = 1'b1;
        wait_cycles(3000);
      end

      // The stopped plane's oldest packet keeps its id and its reassembly
      // entry. Cells already picked may wait in the read pipeline, so the
      // model's oldest unsent cell can be a few packets older.
      if (round == 1 && board.ingress_packets - packets_before < PACKET_IDS) begin
        mcw_log::note("idwrap: ids did not wrap while the plane was stopped");
      end
      oldest = board.oldest_pending();
      reg_read(plane_register(plane, REG_PLANE_STATUS), value);
      if (!value[27] || !value[28] || value[8:0] == 0 || oldest == null) begin
        mcw_log::error($sformatf("PLANE_STATUS of stopped plane %0d read %08h", plane, value));
      end else begin
        int id;
        mcw_packet held;
        id = int'(value[26:16]);
        held = board.packets_by_id[id];
        if (held != null && held.previous != null && board.packet_held(held.previous)) begin
          held = held.previous;
        end
        if (held == null || !board.packet_held(held) || held.serial - oldest.packet.serial > 32) begin
          mcw_log::error($sformatf("PLANE_STATUS of stopped plane %0d gave oldest id %0d, not a held packet", plane,
                                   id));
        end else begin
          reg_expect(reassembly_register(id, 1'b0), held.reassembly_low, 32'h1FFF_FFFF,
                     "REASSEMBLY_LO of a held packet");
          reg_expect(reassembly_register(id, 1'b1), held.reassembly_high, 32'h3FF,
                     "REASSEMBLY_HI of a held packet");
        end
      end
      // the plane of the second round stands for 4,000 cycles in all
      wait_cycles(round == 0 ? 300 : 1000);
      ready_mode[plane] = READY_ON;
      credits.hold[plane] = 1'b0;
      if (round == 0 && stuck != null) begin
        stuck_last_send_release(stuck, beats_held);
      end
      wait_cycles(300);
    end
    stop_ingress();
    wait_quiet(64, 10000, "idwrap drain");
    for (int sample = 0; sample < 12; sample++) begin
      int id;
      id = (board.next_id + PACKET_IDS - 1 - sample * 173) % PACKET_IDS;
      reg_expect(reassembly_register(id, 1'b0), board.reassembly_low[id], 32'h1FFF_FFFF, "REASSEMBLY_LO");
      reg_expect(reassembly_register(id, 1'b1), board.reassembly_high[id], 32'h3FF, "REASSEMBLY_HI");
    end
    drain_and_check(20000);
  endtask

  // ECC
  // Cells go one at a time until one lands on the armed plane.
  task automatic probe_plane(int plane, int limit);
    for (int attempt = 0; attempt < limit; attempt++) begin
      send_packets(1, 200);
      wait_quiet(16, 400, "ecc probe");
      if (board.injected_cell[plane] != null) begin
        return;
      end
    end
    mcw_log::error($sformatf("ecc: no cell reached plane %0d", plane));
  endtask

  task automatic inject(int plane, int bit_a, bit use_b, int bit_b, int group);
    logic [31:0] value;
    value = {1'b1, 7'd0, 2'(plane), 1'b0, use_b, 10'(bit_b), 10'(bit_a)};
    reg_write(REG_ERROR_INJECT, value);
    reg_expect(REG_ERROR_INJECT, value, ERROR_INJECT_FIELDS, "ERROR_INJECT armed");
    profile_groups = '{group};
    probe_plane(plane, 12);
    reg_expect(REG_ERROR_INJECT, value & ~32'h8000_0000, ERROR_INJECT_FIELDS, "ERROR_INJECT after its cell");
  endtask

  // Codeword index of position j (0 to 71) of word w, check bits last.
  function automatic int codeword_index(int word, int position);
    return position < 64 ? 64 * word + position : 512 + 8 * word + position - 64;
  endfunction

  // Four single-cell packets in consecutive cycles reach every empty plane.
  // They are offered as soon as reg_ack rises for the arming write, while
  // the handshake finishes, and the next arming waits until the flipped cell
  // has come out.
  task automatic inject_fast(int plane, int bit_a, bit use_b, int bit_b, bit one_word = 1'b0);
    int waited;
    fork
      reg_write(REG_ERROR_INJECT, {1'b1, 7'd0, 2'(plane), 1'b0, use_b, 10'(bit_b), 10'(bit_a)});
    join_none
    waited = 0;
    while (!board.inject_pending[plane] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (board.injected_cell[plane] == null && waited < 300) begin
      if (packets_left == 0 && !packet_active && !beat_valid && waited % 50 == 0) begin
        packets_left = 4;
        ingress_on = 1'b1;
      end
      @(posedge clk);
      waited++;
    end
    ingress_on = 1'b0;
    packets_left = 0;
    wait (agent_busy == 1'b0);
    if (board.injected_cell[plane] == null) begin
      mcw_log::error($sformatf("ecc: no cell reached plane %0d for flips %0d and %0d (%0b)", plane, bit_a, bit_b,
                               use_b));
    end else if (one_word ? !board.injected_cell[plane].uncorrectable : !board.injected_cell[plane].corrected) begin
      mcw_log::error($sformatf("bench: flips %0d and %0d (%0b) do not make %s", bit_a, bit_b, use_b,
                               one_word ? "an uncorrectable word" : "corrected words"));
    end
  endtask

  task automatic test_ecc();
    bring_up(2, 20, 23, 1, 2, 40);
    write_group(4, 64'h3 << 30);   // destinations 30 and 31
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.grant(plane, 30, 40);
    end
    set_profile(1, 1, 0, 0);

    // two sends of one corrupted cell, 31 released afterwards
    inject(0, 448, 1'b1, 449, 4);
    grant_all(31, 31, 40);
    wait_quiet(20, 2000, "ecc second send");
    inject(1, 17, 1'b0, 0, 4);
    grant_all(31, 31, 40);
    wait_quiet(20, 2000, "ecc second send");

    // single sends
    inject(0, 5, 1'b0, 0, 0);
    inject(1, 530, 1'b0, 0, 0);
    inject(2, 70, 1'b1, 300, 0);
    inject(3, 130, 1'b1, 131, 0);
    inject(0, 200, 1'b1, 541, 1);
    inject(1, 568, 1'b1, 569, 1);
    inject(2, 600, 1'b0, 0, 0);
    inject(3, 40, 1'b0, 41, 1);
    inject(2, 575, 1'b1, 511, 0);
    inject(3, 513, 1'b1, 63, 1);

    // Every codeword index once on planes 0 and 1, and every ninth position
    // of each word on planes 2 and 3 to save time. A data bit j of word w is
    // paired with bit j of word w ^ d, with d from 1 to 7 in turn, so that
    // every word meets every other. Check bits go alone, because
    // ECC_CORRECTED counts a cell once however many words it corrects, and
    // only a lone flip shows a flip that was lost or a correction that was
    // not counted.
    profile_groups = '{0, 1};
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int position = 0; position < 72; position++) begin
        int distance;
        if (plane >= 2 && position % 9 != plane) begin
          continue;
        end
        distance = 1 + position % 7;
        for (int word = 0; word < 8; word++) begin
          if (position >= 64) begin
            inject_fast(plane, codeword_index(word, position), 1'b0, 0);
          end else if (word < (word ^ distance)) begin
            inject_fast(plane, codeword_index(word, position), 1'b1, codeword_index(word ^ distance, position));
          end
        end
      end
      wait_quiet(16, 400, "ecc sweep");
      reg_expect(plane_register(plane, REG_ECC_CORRECTED), 32'(board.ecc_corrected[plane]), '1,
                 $sformatf("ECC_CORRECTED of plane %0d after the sweep", plane));
    end

    // Uncorrectable pairs of a data bit and a check bit of one word, which
    // must come out as stored. Their syndromes lie one bit away from data
    // columns, so a decoder that misreads one syndrome bit corrects a bit
    // here. Data bit j goes to word (j / 8 + j % 8) % 8 with check bit j / 8,
    // so every data position, every word and every check bit is flipped on
    // every plane.
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int position = 0; position < 64; position++) begin
        int word;
        word = (position / 8 + position % 8) % 8;
        inject_fast(plane, codeword_index(word, position), 1'b1, codeword_index(word, 64 + position / 8), 1'b1);
      end
      wait_quiet(16, 400, "uncorrectable sweep");
      reg_expect(plane_register(plane, REG_ECC_UNCORRECTABLE), 32'(board.ecc_uncorrectable[plane]), '1,
                 $sformatf("ECC_UNCORRECTABLE of plane %0d after the sweep", plane));
    end

    // traffic after the injections is clean
    set_profile(1, 8, 0, 0);
    profile_groups = '{0, 1};
    ingress_on = 1'b1;
    wait_cycles(1000);
    drain_and_check(10000);
  endtask

  // REGISTERS
  task automatic check_reassembly(int id);
    logic [31:0] low;
    logic [31:0] high;
    longint asked;
    asked = cycle;
    reg_read(reassembly_register(id, 1'b0), low);
    reg_read(reassembly_register(id, 1'b1), high);
    if ((low & 32'h1FFF_FFFF) != board.reassembly_low[id]
        && !(board.reassembly_cycle[id] >= asked - 16 && (low & 32'h1FFF_FFFF) == board.reassembly_previous_low[id])) begin
      mcw_log::error($sformatf("REASSEMBLY_LO %0d read %08h, expected %08h", id, low, board.reassembly_low[id]));
    end
    if ((high & 32'h3FF) != board.reassembly_high[id]
        && !(board.reassembly_cycle[id] >= asked - 16 && (high & 32'h3FF) == board.reassembly_previous_high[id])) begin
      mcw_log::error($sformatf("REASSEMBLY_HI %0d read %08h, expected %08h", id, high, board.reassembly_high[id]));
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    longint earlier;
    int holds_allowed;
    longint refused_before;
    bring_up(16, 0, 47, 1, 3, 48);

    // Ingress and plane status registers at their reset values. They are
    // read-only, and INGRESS_INIT is write-only.
    reg_expect(REG_ID_STALL_CYCLES, 32'h0, '1, "ID_STALL_CYCLES after reset");
    reg_expect(REG_DISCARDED_BEATS, 32'h0, '1, "DISCARDED_BEATS after reset");
    reg_expect(REG_INGRESS_INIT, 32'h0, '1, "INGRESS_INIT");
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_expect(oldest_bitmap_register(plane, 1'b0), 32'h0, '1,
                 $sformatf("OLDEST_BITMAP_LO of plane %0d after reset", plane));
      reg_expect(oldest_bitmap_register(plane, 1'b1), 32'h0, '1,
                 $sformatf("OLDEST_BITMAP_HI of plane %0d after reset", plane));
    end
    reg_write(REG_ID_STALL_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_DISCARDED_BEATS, 32'hFFFF_FFFF);
    reg_write(oldest_bitmap_register(1, 1'b0), 32'hFFFF_FFFF);
    reg_write(oldest_bitmap_register(2, 1'b1), 32'hFFFF_FFFF);
    reg_write(REG_INGRESS_INIT, 32'hFFFF_FFFF);
    reg_expect(REG_ID_STALL_CYCLES, 32'h0, '1, "ID_STALL_CYCLES after a write");
    reg_expect(REG_DISCARDED_BEATS, 32'h0, '1, "DISCARDED_BEATS after a write");
    reg_expect(oldest_bitmap_register(1, 1'b0), 32'h0, '1, "OLDEST_BITMAP_LO after a write");
    reg_expect(oldest_bitmap_register(2, 1'b1), 32'h0, '1, "OLDEST_BITMAP_HI after a write");
    reg_expect(REG_INGRESS_INIT, 32'h0, '1, "INGRESS_INIT after a write");

    set_profile(1, 1, 0, 0);
    ingress_on = 1'b1;
    wait_cycles(2500);
    refused_before = refused_cycles;
    table_accesses = 0;

    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(16'h0003, ID_VALUE, '1, "ID at 0x0003");
    foreach (profile_groups[index]) begin
      if (index < 6) begin
        int group;
        group = profile_groups[index];
        reg_expect(group_register(group, 1'b0), groups.entry[group][31:0], '1, "GROUP_LO");
        reg_expect(group_register(group, 1'b1), groups.entry[group][63:32], '1, "GROUP_HI");
      end
    end
    for (int step = 0; step < 10; step++) begin
      check_reassembly((board.next_id + PACKET_IDS - 40 - step * 97) % PACKET_IDS);
    end

    // group writes while their packets flow
    for (int step = 0; step < 4; step++) begin
      int group;
      logic [63:0] bitmap;
      group = profile_groups[step];
      bitmap = random.bitmap(0, 47, random.between(1, 3));
      write_group(group, bitmap);
      reg_expect(group_register(group, 1'b0), bitmap[31:0], '1, "GROUP_LO after write");
      reg_expect(group_register(group, 1'b1), bitmap[63:32], '1, "GROUP_HI after write");
    end

    // staged low half
    begin
      int group;
      logic [63:0] bitmap;
      group = profile_groups[5];
      bitmap = random.bitmap(0, 47, 2);
      reg_write(group_register(group, 1'b0), bitmap[31:0]);
      reg_expect(group_register(group, 1'b0), groups.entry[group][31:0], '1, "GROUP_LO while staged");
      reg_write(group_register(group, 1'b1), bitmap[63:32]);
      reg_expect(group_register(group, 1'b0), bitmap[31:0], '1, "GROUP_LO after the high half");
    end

    // counters and plain registers
    earlier = board.ingress_cells;
    reg_read(REG_INGRESS_CELLS, value);
    if (longint'(value) < earlier - 8 || longint'(value) > board.ingress_cells) begin
      mcw_log::error($sformatf("INGRESS_CELLS read %0d, between %0d and %0d expected", value, earlier,
                               board.ingress_cells));
    end
    reg_write(REG_INGRESS_PACKETS, 32'h0);
    earlier = board.ingress_packets;
    reg_read(REG_INGRESS_PACKETS, value);
    if (longint'(value) < earlier - 8 || longint'(value) > board.ingress_packets) begin
      mcw_log::error($sformatf("INGRESS_PACKETS read %0d after a write, %0d expected", value, earlier));
    end
    reg_expect(REG_DEST_ENABLE_LO, 32'hFFFF_FFFF, '1, "DEST_ENABLE_LO");
    reg_write(REG_DEST_ENABLE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_DEST_ENABLE_HI, 32'hFFFF_FFFF, '1, "DEST_ENABLE_HI");
    reg_write(REG_ERROR_INJECT, 32'h00D5_A5A5);
    reg_expect(REG_ERROR_INJECT, 32'h00D5_A5A5, ERROR_INJECT_FIELDS, "ERROR_INJECT");
    reg_write(REG_ERROR_INJECT, 32'h0);
    reg_expect(REG_ERROR_INJECT, 32'h0, ERROR_INJECT_FIELDS, "ERROR_INJECT cleared");
    reg_write(16'h0004, 32'hDEAD_BEEF);
    reg_expect(16'h0004, 32'h0, '1, "unmapped 0x0004");
    reg_expect(16'h001C, 32'h0, '1, "unmapped 0x001C");
    reg_expect(16'h0118, 32'h0, '1, "unmapped 0x0118");
    reg_expect(16'h0280, 32'h0, '1, "unmapped 0x0280");
    reg_expect(16'h0320, 32'h0, '1, "unmapped 0x0320");
    reg_expect(16'h3000, 32'h0, '1, "unmapped 0x3000");
    reg_expect(16'h6000, 32'h0, '1, "unmapped 0x6000");
    reg_expect(16'hC000, 32'h0, '1, "unmapped 0xC000");
    reg_expect(16'hFFFC, 32'h0, '1, "unmapped 0xFFFC");

    // back-to-back table reads
    for (int step = 0; step < 16; step++) begin
      int group;
      group = profile_groups[step % profile_groups.size()];
      reg_expect(group_register(group, step % 2), step % 2 ? groups.entry[group][63:32] : groups.entry[group][31:0],
                 '1, "GROUP read under traffic");
    end
    for (int step = 0; step < 8; step++) begin
      check_reassembly((board.next_id + PACKET_IDS - 5 - step) % PACKET_IDS);
    end

    holds_allowed = table_accesses;
    $display("regs: %0d accesses, %0d to tables, %0d refused ingress cycles, worst ack %0d reg_clk cycles",
             reg_accesses, table_accesses, refused_cycles - refused_before, reg_worst);
    if (refused_cycles - refused_before > holds_allowed) begin
      mcw_log::error($sformatf("the ingress refused %0d cycles for %0d table accesses",
                               refused_cycles - refused_before, holds_allowed));
    end
    drain_and_check(20000);
  endtask

  // Resets that fall early, halfway and late in a clk cycle while a GROUP_HI
  // write is being served, the ingress is idle and cells wait at the plane
  // outputs. The outputs fall at the second edge after the fall of rst_n, or
  // the third for a fall close to an edge, and the group table keeps every
  // entry.
  task automatic mid_cycle_resets();
    real delays [3];
    delays = '{0.03, 0.47, 0.91};
    stop_ingress();
    set_profile(1, 1, 0, 0);
    foreach (delays[trial]) begin
      int group;
      int latest;
      logic [63:0] bitmap;
      bit watched_any;
      group = 200 + trial;
      bitmap = random.bitmap(0, 47, 3);
      all_ready(READY_OFF);
      profile_groups = '{trial};
      send_packets(6, 400);
      wait_cycles(20);
      reg_write(group_register(group, 1'b0), bitmap[31:0]);
      fork
        reg_write(group_register(group, 1'b1), bitmap[63:32]);
        begin
          wait (reg_req === 1'b1);
          wait_cycles(3 * trial);
          core_reset_at(delays[trial], 6);
        end
      join
      latest = near_edge(core_fall_time, core_first_edge, clk_period) ? 3 : 2;
      if (tready_watched || tready_fall_edge < 2 || tready_fall_edge > latest) begin
        mcw_log::error($sformatf("s_axis_tready fell at edge %0d after rst_n fell %0.2f ns into a cycle",
                                 tready_watched ? -1 : tready_fall_edge, delays[trial]));
      end
      watched_any = 1'b0;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (tvalid_watched[plane] || tvalid_fall_edge[plane] >= 0) begin
          watched_any = 1'b1;
          if (tvalid_watched[plane] || tvalid_fall_edge[plane] < 2 || tvalid_fall_edge[plane] > latest) begin
            mcw_log::error($sformatf("plane%0d_tvalid fell at edge %0d after rst_n fell %0.2f ns into a cycle", plane,
                                     tvalid_watched[plane] ? -1 : tvalid_fall_edge[plane], delays[trial]));
          end
        end
      end
      if (!watched_any) begin
        mcw_log::error("bench: no cell waited at a plane output when rst_n fell");
      end

      // The write is held through the reset. Its acknowledge is seen up to
      // half a reg_clk cycle after it rises, hence the margin.
      wait_reset_end();
      if (reg_ack_cycle > reset_effect_cycle + 5 && reg_ack_cycle <= reset_end_cycle) begin
        mcw_log::error($sformatf("GROUP_HI write acknowledged in cycle %0d, during the core reset of cycles %0d to %0d",
                                 reg_ack_cycle, reset_effect_cycle, reset_end_cycle));
      end
      all_ready(READY_ON);
      reg_expect(group_register(group, 1'b0), bitmap[31:0], '1, "GROUP_LO written across a core reset");
      reg_expect(group_register(group, 1'b1), bitmap[63:32], '1, "GROUP_HI written across a core reset");
      reg_expect(group_register(0, 1'b0), groups.entry[0][31:0], '1, "GROUP_LO of entry 0 after a core reset");
      reg_expect(group_register(0, 1'b1), groups.entry[0][63:32], '1, "GROUP_HI of entry 0 after a core reset");
    end
    for (int group = 1; group < GROUPS; group++) begin
      if (groups.written[group]) begin
        reg_expect(group_register(group, 1'b0), groups.entry[group][31:0], '1, "GROUP_LO after the core resets");
        reg_expect(group_register(group, 1'b1), groups.entry[group][63:32], '1, "GROUP_HI after the core resets");
      end
    end
  endtask

  // A ten-beat packet cut by a core reset after about four beats. The source
  // then sends the rest, which the ingress must discard, and the next packet
  // is the first of the new epoch.
  task automatic cut_packet();
    longint start;
    longint written;
    logic [31:0] value;
    int waited;
    stop_ingress();
    all_ready(READY_ON);
    wait_quiet(40, 4000, "before the cut packet");
    profile_groups = '{0};
    set_profile(10, 10, 0, 0);
    start = accepted_beats;
    packets_left = 1;
    ingress_on = 1'b1;
    while (accepted_beats < start + 1) begin
      @(posedge clk);
    end
    core_reset_pulse(4);
    waited = 0;
    while ((packet_active || beat_valid) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    ingress_on = 1'b0;
    if (board.discarded_beats < 3 || board.discarded_beats > 8) begin
      mcw_log::error($sformatf("bench: %0d beats of the cut packet left after the reset", board.discarded_beats));
    end
    $display("core_reset: %0d beats of a ten-beat packet after the reset", board.discarded_beats);

    set_profile(1, 1, 0, 0);
    send_packets(1, 200);
    wait_quiet(40, 2000, "after the cut packet");
    board.check_complete("after the cut packet");
    if (board.ingress_packets != 2 || board.ingress_cells != board.discarded_beats + 1) begin
      mcw_log::error("bench: the cut packet was not counted as discarded");
    end
    reg_expect(REG_DISCARDED_BEATS, 32'(board.discarded_beats), '1, "DISCARDED_BEATS after a cut packet");
    reg_expect(REG_INGRESS_CELLS, 32'(board.ingress_cells), '1, "INGRESS_CELLS after a cut packet");
    reg_expect(REG_INGRESS_PACKETS, 32'd2, '1, "INGRESS_PACKETS after a cut packet");
    reg_expect(REG_LENGTH_ERRORS, 32'd0, '1, "LENGTH_ERRORS after a cut packet");
    reg_expect(REG_DROPPED_PACKETS, 32'd0, '1, "DROPPED_PACKETS after a cut packet");
    written = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_CELLS_WRITTEN), value);
      written += value;
    end
    if (written != 1) begin
      mcw_log::error($sformatf("%0d cells written after a cut packet and one more packet, expected 1", written));
    end
    reg_expect(reassembly_register(0, 1'b0), board.reassembly_low[0], 32'h1FFF_FFFF,
               "REASSEMBLY_LO of id 0 after a cut packet");
    reg_expect(reassembly_register(0, 1'b1), board.reassembly_high[0], 32'h3FF,
               "REASSEMBLY_HI of id 0 after a cut packet");

    // a reset between packets discards nothing
    core_reset_pulse(4);
    wait_reset_end();
    send_packets(2, 200);
    wait_quiet(40, 2000, "after a reset between packets");
    board.check_complete("after a reset between packets");
    reg_expect(REG_DISCARDED_BEATS, 32'd0, '1, "DISCARDED_BEATS after a reset between packets");
    reg_expect(REG_INGRESS_CELLS, 32'd2, '1, "INGRESS_CELLS after a reset between packets");
  endtask

  // A destination has one credit on every plane, and a cell for it is picked
  // while the outputs are stopped. A reset that takes effect a few cycles
  // after the pick gives the credit back, so afterwards one new cell per
  // plane goes out and the next waits. A second send would have no credit.
  task automatic picked_cell_refund();
    localparam int DEST = 61;
    int offsets [3];
    logic [31:0] status;
    int held;
    offsets = '{1, 3, 6};
    stop_ingress();
    all_ready(READY_ON);
    wait_quiet(40, 4000, "before the picked cells");
    reg_write(REG_CREDIT_INIT, 32'hF);
    write_group(104, 64'(1) << DEST);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][DEST] = 1'b0;
    end
    profile_groups = '{104};
    set_profile(1, 1, 0, 0);
    send_packets(12, 400);
    wait_quiet(40, 2000, "cells waiting for credit");
    foreach (offsets[trial]) begin
      // The word is on the port in the cycle before credit_all returns, and
      // the pick follows four cycles later.
      all_ready(READY_OFF);
      credit_all(credit_word(DEST, 1, DEST, 0));
      wait_cycles(offsets[trial]);
      core_reset_pulse(3);
      all_ready(READY_ON);
      wait_reset_end();
      send_packets(12, 400);
      wait_quiet(40, 2000, "one credit given back");
      held = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        reg_read(plane_register(plane, REG_PLANE_STATUS), status);
        held += status[8:0];
        if (delivered_to(plane, DEST) != 1) begin
          mcw_log::error($sformatf("plane %0d sent %0d cells on the credit of a cell picked %0d cycles before a reset",
                                   plane, delivered_to(plane, DEST), offsets[trial]));
        end
      end
      if (held != 12 - PLANES) begin
        mcw_log::error($sformatf("the planes hold %0d cells after one send each, expected %0d", held, 12 - PLANES));
      end
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][DEST] = 1'b1;
    end
    grant_all(DEST, DEST, 20);
    wait_quiet(40, 2000, "picked cells drain");
    board.check_complete("after the picked cells");
  endtask

  // Three cells a plane are picked on credit that a CREDIT_INIT then clears,
  // and they wait at the stopped outputs until a core reset cuts them. The
  // refund may give back only credit spent since the command, so after the
  // reset nothing goes to the destination until the fabric returns credit.
  task automatic refund_after_credit_init();
    localparam int DEST = 14;
    localparam int GROUP = 1;
    longint start;
    logic [31:0] status;
    int held;
    stop_ingress();
    all_ready(READY_ON);
    wait_quiet(40, 4000, "before the cells picked ahead of CREDIT_INIT");
    start = cycle;
    reg_write(REG_CREDIT_INIT, 32'hF);
    write_group(GROUP, 64'(1) << DEST);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][DEST] = 1'b0;
      credits.hold[plane] = 1'b1;
    end

    // picks waiting in the readers
    all_ready(READY_OFF);
    profile_groups = '{GROUP};
    set_profile(1, 1, 0, 0);
    send_packets(32, 400);
    wait_cycles(20);
    credit_all(credit_word(DEST, 3, DEST, 0));
    wait_cycles(20);
    held = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_read(plane_register(plane, REG_PLANE_STATUS), status);
      held += status[8:0];
    end
    if (held != 32 - 3 * PLANES) begin
      mcw_log::error($sformatf("bench: the planes hold %0d cells after three picks each, expected %0d", held,
                               32 - 3 * PLANES));
    end

    // command, then a core reset alone
    reg_write(REG_CREDIT_INIT, 32'hF);
    core_reset_pulse(3);
    all_ready(READY_ON);
    wait_reset_end();
    send_packets(32, 400);
    wait_quiet(40, 2000, "no credit after CREDIT_INIT");
    for (int plane = 0; plane < PLANES; plane++) begin
      if (delivered_to(plane, DEST) != 0) begin
        mcw_log::error($sformatf("plane %0d sent %0d cells to destination %0d on credit cleared before a core reset",
                                 plane, delivered_to(plane, DEST), DEST));
      end
    end

    // credit from the fabric, then drain
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][DEST] = 1'b1;
      credits.hold[plane] = 1'b0;
    end
    grant_all(DEST, DEST, 16);
    wait_quiet(40, 2000, "cells of the cleared credit drain");
    board.check_complete("after the reset that followed CREDIT_INIT");
    $display("core_reset: refund after CREDIT_INIT took %0d cycles", cycle - start);
  endtask

  // Cells picked before and after a CREDIT_INIT wait together at the stopped
  // outputs when a core reset cuts them. Only the credit spent after the
  // command comes back, so afterwards each plane sends exactly that many new
  // cells. The second trial cuts its one late pick in the landing stage, and
  // the third cuts one in the pick register while the other waits in a
  // capture register.
  // The sweep trials that follow give credit for three cells, then for two,
  // after the command and move the reset from the first pick to past the
  // last one. Every plane then has cut cells in the pick register, the
  // landing stage, both capture registers and the correction stage, even if
  // the planes pick in different cycles. A core reset sets the capture write
  // pointer to entry 0 and every cell sent afterwards toggles it, so the
  // first cell of a trial lands in entry 1 after a trial of three cells and
  // in entry 0 after a trial of two.
  task automatic mixed_credit_refund();
    localparam int DEST = 37;
    localparam int GROUP = 105;
    localparam int CELLS = 24;
    int before_counts [$];
    int deep_counts [$];
    int late_counts [$];
    int late_gaps [$];
    logic [31:0] status;
    int held;
    before_counts = '{2, 2, 1};
    deep_counts = '{1, 0, 1};
    late_counts = '{0, 1, 1};
    late_gaps = '{0, 2, 1};

    // Picks go two cycles apart and a cell reaches its capture register two
    // cycles after its pick, so the last gap is one past that for the last cell.
    for (int count = 3; count >= 2; count--) begin
      for (int gap = 1; gap <= 2 * count + 2; gap++) begin
        before_counts.push_back(0);
        deep_counts.push_back(0);
        late_counts.push_back(count);
        late_gaps.push_back(gap);
      end
    end

    stop_ingress();
    all_ready(READY_ON);
    wait_quiet(40, 4000, "before the mixed picks");
    write_group(GROUP, 64'(1) << DEST);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][DEST] = 1'b0;
      credits.hold[plane] = 1'b1;
    end
    profile_groups = '{GROUP};
    set_profile(1, 1, 0, 0);
    send_packets(CELLS, 400);
    wait_quiet(40, 2000, "cells waiting for the mixed credit");

    foreach (before_counts[trial]) begin
      int expected;
      expected = deep_counts[trial] + late_counts[trial];
      all_ready(READY_OFF);

      // picks on credit that the command clears
      credit_all(credit_word(DEST, before_counts[trial], DEST, 0));
      wait_cycles(20);
      reg_write(REG_CREDIT_INIT, 32'hF);

      // picks on credit given after it
      if (deep_counts[trial] > 0) begin
        credit_all(credit_word(DEST, deep_counts[trial], DEST, 0));
        wait_cycles(20);
      end
      if (late_counts[trial] > 0) begin
        credit_all(credit_word(DEST, late_counts[trial], DEST, 0));
        wait_cycles(late_gaps[trial]);
      end
      core_reset_pulse(3);

      // new cells and no further credit
      all_ready(READY_ON);
      wait_reset_end();
      send_packets(CELLS, 400);
      wait_quiet(40, 2000, "mixed credit given back");
      held = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        reg_read(plane_register(plane, REG_PLANE_STATUS), status);
        held += status[8:0];
        if (delivered_to(plane, DEST) != expected) begin
          mcw_log::error($sformatf("plane %0d sent %0d cells on credit given back for cells picked around CREDIT_INIT, expected %0d",
                                   plane, delivered_to(plane, DEST), expected));
        end
      end
      if (held != CELLS - PLANES * expected) begin
        mcw_log::error($sformatf("the planes hold %0d cells after the mixed refund, expected %0d", held,
                                 CELLS - PLANES * expected));
      end
      $display("core_reset: mixed refund trial %0d, sends %0d %0d %0d %0d, expected %0d each", trial,
               delivered_to(0, DEST), delivered_to(1, DEST), delivered_to(2, DEST), delivered_to(3, DEST), expected);
    end

    // credit from the fabric, then drain
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][DEST] = 1'b1;
      credits.hold[plane] = 1'b0;
    end
    grant_all(DEST, DEST, 2 * CELLS);
    wait_quiet(40, 2000, "cells of the mixed credit drain");
    board.check_complete("after the mixed refunds");
  endtask

  // Every destination has three credits on every plane before any cell
  // arrives, so each pick sends a cell of the all-destination group to all
  // 64. With the outputs stopped, a core reset at a swept cycle after the
  // first cell is offered cuts cells in the pick register, the landing stage,
  // either capture register and the correction stage of every plane. Each
  // plane must then send exactly three new cells to every destination on the
  // refund alone. Every trial starts with a reset, which clears the cells
  // left over and points the capture buffer at entry 0.
  task automatic every_destination_refund();
    localparam int GROUP = 106;
    localparam int CREDIT = 3;
    localparam int CELLS = 16;
    localparam int FIRST_OFFSET = 4;
    localparam int LAST_OFFSET = 18;
    logic [31:0] status;
    int held;
    int short_sends;
    stop_ingress();
    all_ready(READY_ON);
    wait_quiet(40, 4000, "before the refund of every destination");
    write_group(GROUP, '1);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.hold[plane] = 1'b1;
    end
    profile_groups = '{GROUP};
    set_profile(1, 1, 0, 0);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      all_ready(READY_OFF);
      core_reset_pulse(3);
      wait_reset_end();
      reg_write(REG_CREDIT_INIT, 32'hF);

      // one word a cycle, two destinations a word
      for (int pair = 0; pair < DESTS / 2; pair++) begin
        @(posedge clk);
        for (int plane = 0; plane < PLANES; plane++) begin
          direct_word[plane] = credit_word(2 * pair, CREDIT, 2 * pair + 1, CREDIT);
          direct_pending[plane] = 1'b1;
        end
      end
      @(posedge clk);

      // The first picks come while later cells are still offered, so the
      // reset is timed from the start of the send. The source finishes its
      // packets after the reset.
      fork
        send_packets(CELLS, 400);
        begin
          wait_cycles(offset);
          core_reset_pulse(3);
        end
      join

      // new cells on the refunded credit alone
      all_ready(READY_ON);
      wait_reset_end();
      send_packets(CELLS, 400);
      wait_quiet(40, 2000, "credit of every destination given back");
      held = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        reg_read(plane_register(plane, REG_PLANE_STATUS), status);
        held += status[8:0];
        short_sends = 0;
        for (int dest = 0; dest < DESTS; dest++) begin
          if (delivered_to(plane, dest) != CREDIT) begin
            short_sends++;
            if (short_sends <= 4) begin
              mcw_log::error($sformatf("plane %0d sent %0d cells to destination %0d on the refund of a reset %0d cycles after the cells, expected %0d",
                                       plane, delivered_to(plane, dest), dest, offset, CREDIT));
            end
          end
        end
      end
      if (held != board.cells.num() - PLANES * CREDIT) begin
        mcw_log::error($sformatf("the planes hold %0d cells after the refund of every destination, expected %0d",
                                 held, board.cells.num() - PLANES * CREDIT));
      end
    end

    // credit from the fabric, then drain
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.hold[plane] = 1'b0;
    end
    grant_all(0, DESTS - 1, CELLS);
    wait_quiet(40, 4000, "cells of every destination drain");
    board.check_complete("after the refund of every destination");
  endtask

  // A GROUP_LO read with rst_n falling at steps from 10 to 34 ns after the
  // request rises. rst_n rises 0.2 ns after the last clk edge within 20 ns
  // of the fall. The read is held or completed, and the group table is kept
  // through the reset, so every acknowledged read returns the entry.
  task automatic read_across_reset();
    localparam int GROUP = 77;
    localparam logic [63:0] ENTRY = 64'hB18B_A9CD_93ED_7F4D;
    localparam int STEPS = 16;
    longint start;
    int acknowledged;
    start = cycle;
    write_group(GROUP, ENTRY);
    reg_expect(group_register(GROUP, 1'b0), ENTRY[31:0], '1, "GROUP_LO of group 77");
    reg_expect(group_register(GROUP, 1'b1), ENTRY[63:32], '1, "GROUP_HI of group 77");
    acknowledged = 0;
    for (int step = 0; step < STEPS; step++) begin
      real delay;
      logic [31:0] value;
      int acks_before;
      delay = 10.0 + 24.0 * step / (STEPS - 1);
      acks_before = reg_acks;
      fork
        reg_read(group_register(GROUP, 1'b0), value);
        begin
          wait (reg_req === 1'b1);
          #(delay);
          // A fall at the very time of an edge would race the edge.
          if (clk_phase($realtime) < 0.005 || clk_period - clk_phase($realtime) < 0.005) begin
            #0.01;
          end
          rst_n = 1'b0;
          #(20.0 - clk_phase($realtime + 19.8));
          rst_n = 1'b1;
        end
      join
      wait_reset_end();
      if (reg_acks != acks_before && !reg_aborted) begin
        acknowledged++;
        if (value !== ENTRY[31:0]) begin
          mcw_log::error($sformatf("GROUP_LO read %08h with rst_n falling %0.1f ns after the request, expected %08h",
                                   value, delay, ENTRY[31:0]));
        end
      end
    end
    $display("core_reset: %0d of %0d reads across a core reset acknowledged, %0d cycles", acknowledged, STEPS,
             cycle - start);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] value;
    bring_up(16, 0, 47, 1, 5, 8);
    write_group(100, 64'(1) << 62);
    write_group(101, 64'(1) << 63);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][62] = 1'b0;
      credits.return_enable[plane][63] = 1'b0;
      credits.grant(plane, 62, 30);
      ready_mode[plane] = READY_RANDOM;
      ready_low_percent[plane] = 10;
    end
    reg_write(REG_DEST_ENABLE_HI, 32'hDFFF_FFFF);
    set_profile(1, 8, 1, 0);
    ingress_on = 1'b1;
    wait_cycles(1000);

    // first pulse: credit words and a register write during the reset
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.grant(plane, 63, 40);
    end
    fork
      begin
        wait_cycles(3);
        reg_write(REG_ERROR_INJECT, 32'h0045_6789);
        if (reg_ack_cycle < reset_end_cycle || core_in_reset) begin
          mcw_log::error("a register write finished during the core reset");
        end
      end
      begin
        wait_cycles(40);
        for (int plane = 0; plane < PLANES; plane++) begin
          if (credits.owed[plane][63] != 0) begin
            mcw_log::error("bench: reset too short for the credit words");
          end
        end
        #0.2;
        rst_n = 1'b1;
      end
    join
    if (first_accept_after_reset != 5) begin
      mcw_log::error($sformatf("first beat after the core reset taken at edge %0d, expected the fifth",
                               first_accept_after_reset));
    end
    reg_expect(REG_ERROR_INJECT, 32'h0045_6789, ERROR_INJECT_FIELDS, "ERROR_INJECT written during the reset");
    reg_write(REG_ERROR_INJECT, 32'h0);
    reg_expect(REG_DEST_ENABLE_HI, 32'hFFFF_FFFF, '1, "DEST_ENABLE_HI after the reset");
    wait_cycles(600);

    // second pulse: a register read in the first reg_clk cycle after it
    core_reset_pulse(7);
    wait_cycles(2);
    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      mcw_log::error($sformatf("ID read %08h right after the core reset", value));
    end
    if (first_accept_after_reset != 5) begin
      mcw_log::error($sformatf("first beat after the second reset taken at edge %0d", first_accept_after_reset));
    end
    wait_cycles(600);

    // third pulse with the outputs stopped: nothing held survives
    all_ready(READY_OFF);
    wait_cycles(200);
    stop_ingress();
    core_reset_pulse(5);
    all_ready(READY_ON);
    wait_cycles(40);
    for (int plane = 0; plane < PLANES; plane++) begin
      reg_expect(plane_register(plane, REG_PLANE_STATUS), 32'h0, 32'h1800_01FF, "PLANE_STATUS after a reset");
    end
    ingress_on = 1'b1;
    wait_cycles(600);
    stop_ingress();
    wait_quiet(64, 20000, "core reset traffic");
    board.check_complete("after the core resets");
    mid_cycle_resets();
    cut_packet();
    read_across_reset();

    // credits given before and during the first reset
    profile_groups = '{100};
    set_profile(1, 1, 0, 0);
    send_packets(200, 2000);
    wait_quiet(40, 2000, "credit kept through reset");
    for (int plane = 0; plane < PLANES; plane++) begin
      if (delivered_to(plane, 62) != 30) begin
        mcw_log::error($sformatf("plane %0d sent %0d cells to destination 62 for 30 credits kept through the reset",
                                 plane, delivered_to(plane, 62)));
      end
    end
    grant_all(62, 62, 40);
    wait_quiet(40, 2000, "destination 62 drain");
    profile_groups = '{101};
    send_packets(220, 2000);
    wait_quiet(40, 2000, "credit given during reset");
    for (int plane = 0; plane < PLANES; plane++) begin
      if (delivered_to(plane, 63) != 40) begin
        mcw_log::error($sformatf("plane %0d sent %0d cells to destination 63 for 40 credits given during the reset",
                                 plane, delivered_to(plane, 63)));
      end
    end
    grant_all(63, 63, 40);

    // One credit per destination and plane, with a reset timed at each cycle
    // from before the pick to after the first beat of a cell. The counters
    // start from zero, so a refund lost or doubled for any destination shows
    // as a stall or a send without credit.
    wait_quiet(40, 4000, "before the refunds");
    reg_write(REG_CREDIT_INIT, 32'hF);
    write_group(102, 64'h1555_5555_5555_5555);
    write_group(103, 64'h2AAA_AAAA_AAAA_AAAA);
    grant_all(0, 61, 1);
    set_profile(1, 3, 0, 0);
    for (int offset = 0; offset < 20; offset++) begin
      profile_groups = '{102 + offset % 2};
      send_packets(1, 200);
      wait_cycles(offset);
      core_reset_pulse(3);
      wait_cycles(4);
      profile_groups = '{102, 103};
      send_packets(8, 400);
      wait_quiet(40, 2000, "one credit through a reset");
      board.check_complete($sformatf("reset %0d cycles after a cell", offset));
    end
    refund_after_credit_init();
    mixed_credit_refund();
    picked_cell_refund();
    every_destination_refund();
    $display("core_reset: %0d cells cut after their first beat", cut_cells);
    drain_and_check(20000);
  endtask

  // REGISTER-PORT RESET
  // The host's own reset drops its request.
  task automatic reg_reset_fall(real delay, int length);
    #(delay);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (length) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int length);
    @(posedge reg_clk);
    reg_reset_fall(1.1, length);
  endtask

  // A write to a group entry that a core reset holds, and that a
  // register-port reset then drops, in every order of the two resets. The
  // request rises before or after rst_n falls, and either reset ends first.
  // The write is never carried out and never acknowledged. In the last trial
  // the core reset ends before the drop reaches the core, so the access
  // starts and the write is carried out, still without reg_ack.
  task automatic cut_write_orders();
    localparam int GROUP = 1000;    // in no profile
    logic [63:0] kept;
    kept = 64'h0F1E_2D3C_4B5A_6978;
    write_group(GROUP, kept);
    for (int trial = 0; trial < 5; trial++) begin
      bit request_first;
      bit core_ends_first;
      bit carried;
      logic [63:0] written;
      logic [63:0] expected;
      logic [31:0] value;
      int acks;
      int acks_before;
      int cut_before;
      request_first = trial < 2;
      core_ends_first = trial % 2 == 1;
      carried = trial == 4;
      written = {32'(32'hC0DE_0000 + trial), 32'(32'hA5A5_0000 + trial)};
      reg_write(group_register(GROUP, 1'b0), written[31:0]);
      cut_before = cut_writes;
      acks_before = reg_acks;

      if (!request_first) begin
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        wait_cycles(6);
      end
      fork
        reg_write(group_register(GROUP, 1'b1), written[63:32]);
        begin
          wait (reg_req === 1'b1);
          if (request_first) begin
            #0.5;
            rst_n = 1'b0;
          end
          @(posedge reg_clk);
          if (carried) begin
            // the core reset ends first, and the drop comes three reg_clk edges later
            fork
              reg_reset_fall(1.1, 3);
              begin
                #2.0;
                rst_n = 1'b1;
              end
            join
          end else begin
            @(posedge reg_clk);
            fork
              reg_reset_fall(1.1, core_ends_first ? 6 : 3);
              begin
                // the request falls at the third edge after the fall
                repeat (3) @(posedge reg_clk);
                #(core_ends_first ? 4.0 : 20.0);
                rst_n = 1'b1;
              end
            join
          end
        end
      join
      wait_reset_end();
      while (reg_in_reset) begin
        @(posedge clk);
      end
      acks = reg_acks - acks_before;

      if (!reg_aborted || acks != 0) begin
        mcw_log::error($sformatf("cut write %0d: %0d acknowledges, aborted %0b", trial, acks, reg_aborted));
      end
      if (cut_writes != cut_before + 1 || cut_fate != (carried ? CUT_DONE : CUT_LOST)) begin
        mcw_log::error($sformatf("bench: cut write %0d settled as %s", trial, cut_fate.name()));
      end
      expected = carried ? written : kept;
      reg_read(group_register(GROUP, 1'b1), value);
      if (value != expected[63:32] || groups.entry[GROUP] != expected) begin
        mcw_log::error($sformatf("cut write %0d: GROUP_HI read %08h, expected %08h, model %016h", trial, value,
                                 expected[63:32], groups.entry[GROUP]));
      end
      reg_expect(group_register(GROUP, 1'b0), expected[31:0], '1, "GROUP_LO after a cut write");
      write_group(GROUP, kept);
      wait_cycles(100);
    end
    $display("reg_reset: five group writes cut by both resets");
  endtask

  // A DEST_ENABLE_HI write that the core reset holds, and whose request the
  // register-port reset then drops. As its reset falls, the host drives a
  // write of DEST_ENABLE_LO onto the idle port. The reset falls 1.1 ns after a
  // reg_clk edge chosen so that the request falls at the third edge after it,
  // 0.38 to 0.46 ns after the third clk edge after rst_n rises. The core then
  // starts the held access, so DEST_ENABLE_HI takes its value without reg_ack
  // and DEST_ENABLE_LO keeps the reset value.
  task automatic held_write_after_host_reset();
    localparam logic [31:0] HELD = 32'h5EE7_AF15;
    localparam logic [31:0] STRAY = 32'h1FCA_0242;
    longint start;
    int cut_before;
    int acks_before;
    real offset;
    stop_ingress();
    start = cycle;
    cut_before = cut_writes;
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    wait_cycles(6);
    acks_before = reg_acks;
    fork
      reg_write(REG_DEST_ENABLE_HI, HELD);
      begin
        realtime drop;
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        do begin
          @(posedge reg_clk);
          drop = $realtime + 3 * reg_clk_period;
          offset = clk_phase(drop);
        end while (offset < 0.38 || offset > 0.46);
        fork
          reg_reset_fall(1.1, 3);
          begin
            #1.1;
            reg_we = 1'b1;
            reg_addr = REG_DEST_ENABLE_LO;
            reg_wdata = STRAY;
          end
          begin
            #(drop - offset - 3 * clk_period + 0.2 - $realtime);
            rst_n = 1'b1;
          end
        join
      end
    join
    wait_reset_end();
    while (reg_in_reset) begin
      @(posedge clk);
    end
    if (cut_writes != cut_before + 1 || cut_fate != CUT_DONE || reg_acks != acks_before) begin
      mcw_log::error($sformatf("bench: held DEST_ENABLE_HI write settled as %s with %0d acknowledges",
                               cut_fate.name(), reg_acks - acks_before));
    end
    reg_expect(REG_DEST_ENABLE_LO, 32'hFFFF_FFFF, '1, "DEST_ENABLE_LO after a held write to DEST_ENABLE_HI");
    reg_expect(REG_DEST_ENABLE_HI, HELD, '1, "DEST_ENABLE_HI after its held write");

    // full mask again
    reg_write(REG_DEST_ENABLE_LO, 32'hFFFF_FFFF);
    reg_write(REG_DEST_ENABLE_HI, 32'hFFFF_FFFF);
    ingress_on = 1'b1;
    $display("reg_reset: request fell %0.2f ns after the third clk edge after rst_n rose, %0d cycles", offset,
             cycle - start);
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    longint refused_before;
    bring_up(16, 0, 47, 1, 4, 48);
    set_profile(1, 10, 1, 6);
    ingress_on = 1'b1;
    wait_cycles(600);
    refused_before = refused_cycles;
    table_accesses = 0;

    for (int variant = 0; variant < 5; variant++) begin
      // The last access waits for the table behind a lookup in every cycle
      // when the reset falls. The core still ends it before the request
      // falls, three reg_clk edges later.
      if (variant == 4) begin
        set_profile(1, 1, 0, 0);
        wait_cycles(100);
      end

      // an access cut by the reset
      fork
        begin
          case (variant)
            0: reg_read(REG_ID, value);
            1: reg_write(REG_ERROR_INJECT, 32'h0012_3456);
            2: reg_read(group_register(profile_groups[0], 1'b0), value);
            3: reg_read(REG_INGRESS_CELLS, value);
            default: reg_read(group_register(profile_groups[1], 1'b1), value);
          endcase
        end
        begin
          repeat (variant == 4 ? 1 : variant + 1) @(posedge reg_clk);
          reg_reset_pulse(3 + variant);
        end
      join

      // Served in the first reg_clk cycle after the reset ends, which is the
      // fourth edge after the rise. The access starts at the next edge.
      repeat (3) @(posedge reg_clk);
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a register-port reset");
      reg_read(REG_ERROR_INJECT, value);
      if ((value & ERROR_INJECT_FIELDS) != error_inject_value) begin
        mcw_log::error($sformatf("ERROR_INJECT read %08h after a cut write, expected %08h", value,
                                 error_inject_value));
      end
      wait_cycles(150);
    end
    reg_write(REG_ERROR_INJECT, 32'h0);

    // A core reset holds a table read whose request the register-port reset
    // then drops. The request falls at the third reg_clk edge after its
    // launch, and the core reset ends at each core edge from six cycles
    // before that to two after, so the core starts some of these reads only
    // to see the request gone. None is acknowledged, and the next access is
    // served normally.
    for (int offset = 0; offset < 8; offset++) begin
      @(posedge clk);
      #0.2;
      rst_n = 1'b0;
      wait_cycles(4);
      fork
        reg_read(group_register(profile_groups[1], 1'b0), value);
        begin
          realtime request_fall;
          wait (reg_req === 1'b1);
          @(posedge reg_clk);
          request_fall = $realtime + 3 * reg_clk_period;
          fork
            reg_reset_fall(1.1, 3);
            begin
              #(request_fall - $realtime - real'(10 - offset) * clk_period);
              @(posedge clk);
              #0.2;
              rst_n = 1'b1;
            end
          join
        end
      join
      wait_reset_end();
      while (reg_in_reset) begin
        @(posedge clk);
      end
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a read cut by both resets");
      reg_expect(group_register(profile_groups[1], 1'b0), groups.entry[profile_groups[1]][31:0], '1,
                 "GROUP_LO after a read cut by both resets");
      wait_cycles(100);
    end

    cut_write_orders();
    held_write_after_host_reset();

    // Resets that fall early, halfway and late in a reg_clk cycle while
    // reg_ack is high. reg_ack falls at an edge of reg_clk all the same.
    for (int trial = 0; trial < 3; trial++) begin
      real delays [3];
      delays = '{0.05, 3.9, 7.95};
      fork
        reg_read(trial == 1 ? group_register(profile_groups[0], 1'b0) : REG_ID, value);
        begin
          wait (reg_ack === 1'b1);
          reg_reset_fall(delays[trial], 3);
        end
      join
      repeat (3) @(posedge reg_clk);
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a reset with reg_ack high");
    end

    // a reset with no access in flight
    reg_reset_pulse(4);
    repeat (3) @(posedge reg_clk);
    reg_expect(REG_DEST_ENABLE_LO, 32'hFFFF_FFFF, '1, "DEST_ENABLE_LO after a register-port reset");
    wait_cycles(250);
    $display("reg_reset: %0d refused ingress cycles, %0d table accesses", refused_cycles - refused_before,
             table_accesses);
    if (refused_cycles - refused_before > table_accesses) begin
      mcw_log::error("the register-port reset disturbed the ingress");
    end
    drain_and_check(20000);
  endtask

  // WINDOW ADMISSION
  task automatic test_window();
    int levels [7];
    power_up();
    credit_start();
    write_group(0, 64'(1) << 40);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][40] = 1'b0;
    end
    all_ready(READY_ON);
    set_profile(1, 1, 0, 0);
    profile_groups = '{0};
    levels = '{1, 2, 3, 4, 5, 6, 8};
    foreach (levels[level]) begin
      // bring every plane near the level
      send_packets(PLANES * levels[level] + 4 - board.outstanding(), 4000);
      wait_quiet(24, 2000, "window level");
      for (int offset = -8; offset <= 10; offset++) begin
        fork
          begin
            if (offset > 0) begin
              wait_cycles(offset);
            end
            packets_left = 2;
            ingress_on = 1'b1;
            wait_cycles(1);
            ingress_on = 1'b0;
            wait_cycles(2);
            packets_left = 0;
          end
          begin
            if (offset < 0) begin
              wait_cycles(-offset);
            end
            for (int plane = 0; plane < PLANES; plane++) begin
              direct_word[plane] = credit_word(40, 1, 40, 0);
              direct_pending[plane] = 1'b1;
            end
            wait_cycles(3);
          end
        join
        wait_quiet(24, 2000, "window trial");
      end
    end
    // Trials on an empty plane leave credit behind, so top up to 200 only.
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.grant(plane, 40, 200 - credits.available[plane][40]);
    end
    wait_quiet(40, 4000, "window drain");

    // A few cells for a starved destination sit in the window, which is not
    // full, and the queued cells behind them must still be sent.
    write_group(1, 64'(1) << 41);
    grant_all(40, 40, 40);
    for (int plane = 0; plane < PLANES; plane++) begin
      credits.return_enable[plane][40] = 1'b1;
    end
    for (int round = 0; round < 3; round++) begin
      profile_groups = '{1};
      send_packets(4, 200);
      profile_groups = '{0};
      send_packets(24, 400);
    end
    wait_quiet(40, 4000, "starved destination");
    foreach (board.cells[seq]) begin
      if (board.cells[seq].bitmap[40] && !board.cells[seq].delivered[40]) begin
        mcw_log::error($sformatf("sequence %0d stayed queued behind cells for a starved destination", seq));
      end
    end
    grant_all(41, 41, 20);
    drain_and_check(20000);
  endtask

  // MAIN
  initial begin
    longint seed;
    cycle = 0;
    watchdog_cycles = 400000;
    bench_started = 1'b0;
    reset_applied = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed + 17 * longint'(test_name.len()) + 1);
    data_random = new(seed * 31 + 7);
    groups = new();
    credits = new(random);
    board = new(groups, credits);

    ingress_on = 1'b0;
    ingress_offer_percent = 100;
    packets_left = -1;
    set_profile(1, 4, 0, 0);
    beat_valid = 1'b0;
    packet_active = 1'b0;
    beat_index = 0;
    packet_beats = 0;
    packet_user = '0;
    ingress_taken = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      ready_mode[plane] = READY_OFF;
      ready_low_percent[plane] = 0;
      burst_left[plane] = 0;
      direct_pending[plane] = 1'b0;
      direct_word[plane] = '0;
      direct_cycle[plane] = 0;
      half_seen[plane] = 1'b0;
      first_user[plane] = '0;
      first_data[plane] = '0;
      stalled_before[plane] = 1'b0;
      sends[plane] = 0;
      rate_count[plane] = 0;
      rate_first[plane] = 0;
      rate_last[plane] = 0;
      latency_armed[plane] = 1'b0;
      latency_seen[plane] = 0;
      first_sends[plane] = 0;
    end
    core_in_reset = 1'b0;
    cut_cells = 0;
    reset_effect_cycle = 0;
    reset_end_cycle = 0;
    reset_rise_pending = 1'b0;
    first_accept_after_reset = 0;
    quiet_cycles = 0;
    accepted_beats = 0;
    offered_cycles = 0;
    refused_cycles = 0;
    refused_run = 0;
    reg_ack_before = 1'b0;
    reg_req_before = 1'b0;
    rate_on = 1'b0;
    rate_target = 0;
    write_pending = 1'b0;
    error_inject_value = '0;
    reg_worst = 0;
    reg_accesses = 0;
    table_accesses = 0;
    reg_aborted = 1'b0;
    reg_ack_cycle = 0;
    write_serial = 0;
    cut_writes = 0;
    reg_acks = 0;

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "credits": test_credits();
      "capacity": test_capacity();
      "latency": test_latency();
      "mask": test_mask();
      "idwrap": test_idwrap();
      "ecc": test_ecc();
      "regs": test_regs();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "window": test_window();
      default: mcw_log::error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
