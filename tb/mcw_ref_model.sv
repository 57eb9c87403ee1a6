`timescale 1ns / 1ps

package mcw_ref_pkg;

  // SIZES
  localparam int PLANES = 4;
  localparam int DESTS = 64;
  localparam int GROUPS = 1024;
  localparam int PACKET_IDS = 2048;
  localparam int MAX_PACKET_CELLS = 256;
  localparam int PLANE_CELLS = 256;
  localparam int WINDOW_DEPTH = 4;
  localparam int CREDIT_MAX = 255;
  localparam int INGRESS_DEPTH = 12;      // beats the port may take ahead of the lookup

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_DEST_ENABLE_LO = 16'h0008;
  localparam logic [15:0] REG_DEST_ENABLE_HI = 16'h000C;
  localparam logic [15:0] REG_CREDIT_INIT = 16'h0010;
  localparam logic [15:0] REG_ERROR_INJECT = 16'h0014;
  localparam logic [15:0] REG_INGRESS_INIT = 16'h0018;
  localparam logic [15:0] REG_INGRESS_CELLS = 16'h0100;
  localparam logic [15:0] REG_INGRESS_PACKETS = 16'h0104;
  localparam logic [15:0] REG_DROPPED_PACKETS = 16'h0108;
  localparam logic [15:0] REG_LENGTH_ERRORS = 16'h010C;
  localparam logic [15:0] REG_ID_STALL_CYCLES = 16'h0110;
  localparam logic [15:0] REG_DISCARDED_BEATS = 16'h0114;
  localparam logic [15:0] REG_CELLS_WRITTEN = 16'h0200;
  localparam logic [15:0] REG_CELLS_SENT = 16'h0204;
  localparam logic [15:0] REG_ECC_CORRECTED = 16'h0208;
  localparam logic [15:0] REG_ECC_UNCORRECTABLE = 16'h020C;
  localparam logic [15:0] REG_CREDIT_OVERFLOWS = 16'h0210;
  localparam logic [15:0] REG_DROPS = 16'h0214;
  localparam logic [15:0] REG_STALL_CYCLES = 16'h0218;
  localparam logic [15:0] REG_PLANE_STATUS = 16'h021C;
  localparam logic [15:0] REG_OLDEST_BITMAP = 16'h0300;
  localparam logic [15:0] REG_GROUP_BASE = 16'h4000;
  localparam logic [15:0] REG_REASSEMBLY_BASE = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4D435701;
  localparam logic [31:0] ERROR_INJECT_FIELDS = 32'h80DF_FFFF;

  function automatic logic [15:0] plane_register(int plane, logic [15:0] offset);
    return offset + 16'(plane * 32'h20);
  endfunction

  function automatic logic [15:0] oldest_bitmap_register(int plane, bit high);
    return REG_OLDEST_BITMAP + 16'(plane * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] group_register(int group, bit high);
    return REG_GROUP_BASE + 16'(group * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] reassembly_register(int id, bit high);
    return REG_REASSEMBLY_BASE + 16'(id * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] credit_word(int dest_a, int count_a, int dest_b, int count_b);
    return {6'(dest_b), 2'(count_b), 6'(dest_a), 2'(count_a)};
  endfunction

  // REGISTER WRITES CUT BY RESETS
  // A write whose request a register-port reset drops is carried out when it
  // reached the core, unless a core reset held it from the start and the
  // request fell before the third clk edge after rst_n rose. The core then
  // never sees it again, and the write is lost. A fall within 0.1 ns of a
  // clk edge next to that bound, or a core reset that came while the access
  // ran, may go either way.
  typedef enum {CUT_DONE, CUT_LOST, CUT_EITHER} cut_fate_e;

  localparam int CUT_FREE = 0;        // no core reset while the request was up
  localparam int CUT_HELD = 1;        // the core reset held it from the start
  localparam int CUT_RUNNING = 2;     // the core reset came after it had started

  // edges_after_rise is -1 while rst_n is still low when the request falls
  function automatic cut_fate_e cut_write_fate(bit launched, int hold, int edges_after_rise, bit near_edge);
    if (!launched) begin
      return CUT_LOST;
    end
    if (hold == CUT_FREE) begin
      return CUT_DONE;
    end
    if (hold == CUT_RUNNING) begin
      return CUT_EITHER;
    end
    if (near_edge && edges_after_rise inside {2, 3}) begin
      return CUT_EITHER;
    end
    return edges_after_rise >= 3 ? CUT_DONE : CUT_LOST;
  endfunction

  // ERROR LOG
  class mcw_log;
    static int errors = 0;
    static longint cycle = 0;
    static int printed = 0;

    static function void error(string message);
      errors++;
      if (printed < 40) begin
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
        printed++;
      end
    endfunction

    static function void note(string message);
      $display("note cycle %0d: %s", cycle, message);
    endfunction
  endclass

  // RANDOM NUMBERS
  // Our own generator keeps the stimulus identical in every simulator.
  class mcw_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] cell_data();
      logic [511:0] data;
      for (int word = 0; word < 16; word++) begin
        data[word * 32 +: 32] = next();
      end
      return data;
    endfunction

    function logic [63:0] bitmap(int dest_low, int dest_high, int count);
      logic [63:0] result;
      result = '0;
      for (int pick = 0; pick < count; pick++) begin
        int dest;
        dest = between(dest_low, dest_high);
        result[dest] = 1'b1;
      end
      return result;
    endfunction
  endclass

  // PACKET AND CELL
  class mcw_packet;
    longint serial;
    logic [10:0] id;
    logic [9:0] group;
    int length;
    logic [63:0] candidates[$];   // lookup results the specification allows
    bit dropped;
    longint first_cell;
    int cells;
    int beats;
    bit finished;
    longint accept_cycle;
    bit superseded;               // a later packet took the same id
    longint superseded_beats;
    longint superseded_ready [PLANES];
    mcw_packet previous;          // the packet that had the id before
    bit early;                    // first beat taken while the id was live
    logic [31:0] reassembly_low;
    logic [31:0] reassembly_high;
  endclass

  class mcw_cell;
    longint serial;               // sequence number without wrap
    logic [19:0] seq;
    logic [10:0] id;
    bit last;
    logic [511:0] data;
    mcw_packet packet;
    logic [63:0] bitmap;          // union of the candidates
    logic [63:0] delivered;
    logic [63:0] masked;          // bits removed by DEST_ENABLE after lookup
    int plane;
    int sends;
    bit injected;
    logic [511:0] sent_data;
    bit uncorrectable;
    bit corrected;
    longint last_send_cycle;
  endclass

  // ERROR INJECTION CODE
  // Returns the data the plane sends and whether the word pair is corrected
  // or uncorrectable, from the codeword bits flipped at write.
  function automatic void injection_outcome(input logic [511:0] data, input int bit_a, input bit use_b,
                                            input int bit_b, output logic [511:0] stored,
                                            output bit corrected, output bit uncorrectable);
    int flips [8];
    int indexes [2];
    int count;
    stored = data;
    foreach (flips[word]) begin
      flips[word] = 0;
    end
    indexes[0] = bit_a;
    indexes[1] = bit_b;
    count = use_b ? 2 : 1;
    if (use_b && bit_a == bit_b) begin
      count = 0;
    end
    for (int index = 0; index < count; index++) begin
      if (indexes[index] < 512) begin
        stored[indexes[index]] = ~stored[indexes[index]];
        flips[indexes[index] / 64]++;
      end else if (indexes[index] < 576) begin
        flips[(indexes[index] - 512) / 8]++;
      end
    end
    corrected = 1'b0;
    uncorrectable = 1'b0;
    foreach (flips[word]) begin
      if (flips[word] == 1) begin
        corrected = 1'b1;
      end
      if (flips[word] >= 2) begin
        uncorrectable = 1'b1;
      end
    end
    if (uncorrectable) begin
      corrected = 1'b0;
    end else begin
      stored = data;
    end
  endfunction

  // GROUP TABLE AND MASK
  // A write in progress leaves both values possible for a lookup until its
  // acknowledge rises.
  class mcw_group_table;
    logic [63:0] entry [GROUPS];
    bit written [GROUPS];
    logic [31:0] staged;
    bit pending;
    int pending_group;
    logic [63:0] pending_value;
    logic [63:0] mask;
    bit mask_pending;
    logic [63:0] mask_next;

    function new();
      foreach (entry[group]) begin
        entry[group] = '0;
        written[group] = 1'b0;
      end
      staged = '0;
      pending = 1'b0;
      mask = '1;
      mask_pending = 1'b0;
    endfunction

    // a write cut by the resets and never carried out
    function void drop_pending();
      pending = 1'b0;
      mask_pending = 1'b0;
    endfunction

    function void lookup(int group, ref logic [63:0] results[$]);
      logic [63:0] values[$];
      logic [63:0] masks[$];
      results.delete();
      if (!written[group] && !(pending && pending_group == group)) begin
        mcw_log::error($sformatf("bench looked up group %0d before writing it", group));
      end
      values.push_back(entry[group]);
      if (pending && pending_group == group) begin
        values.push_back(pending_value);
      end
      masks.push_back(mask);
      if (mask_pending) begin
        masks.push_back(mask_next);
      end
      foreach (values[value]) begin
        foreach (masks[index]) begin
          logic [63:0] result;
          bit seen;
          result = values[value] & masks[index];
          seen = 1'b0;
          foreach (results[known]) begin
            if (results[known] == result) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            results.push_back(result);
          end
        end
      end
    endfunction
  endclass

  // FABRIC CREDIT MODEL
  // owed holds credits the fabric still has to return. available is returns
  // less sends since the last initialization, so it bounds the plane counter
  // from above while picks are in flight.
  class mcw_credit_model;
    int owed [PLANES][DESTS];
    int available [PLANES][DESTS];
    bit return_enable [PLANES][DESTS];
    bit hold [PLANES];
    bit initialized [PLANES];
    bit exact [PLANES];           // quiescent plane, counter follows saturation
    int overflows [PLANES];
    int pointer [PLANES];
    int max_count;
    int gap_percent;
    mcw_random random;

    function new(mcw_random source);
      random = source;
      max_count = 3;
      gap_percent = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        hold[plane] = 1'b0;
        initialized[plane] = 1'b0;
        exact[plane] = 1'b0;
        overflows[plane] = 0;
        pointer[plane] = 0;
        for (int dest = 0; dest < DESTS; dest++) begin
          owed[plane][dest] = 0;
          available[plane][dest] = 0;
          return_enable[plane][dest] = 1'b1;
        end
      end
    endfunction

    // CREDIT_OVERFLOWS is a register counter and keeps its count.
    function void initialize(int plane);
      initialized[plane] = 1'b1;
      for (int dest = 0; dest < DESTS; dest++) begin
        available[plane][dest] = 0;
        owed[plane][dest] = 0;
      end
    endfunction

    function void grant(int plane, int dest, int count);
      owed[plane][dest] += count;
    endfunction

    function int owed_total(int plane);
      int total;
      total = 0;
      for (int dest = 0; dest < DESTS; dest++) begin
        total += owed[plane][dest];
      end
      return total;
    endfunction

    function void sent(int plane, logic [63:0] subset);
      for (int dest = 0; dest < DESTS; dest++) begin
        if (subset[dest]) begin
          available[plane][dest]--;
          if (available[plane][dest] < 0) begin
            mcw_log::error($sformatf("plane %0d sent to destination %0d without credit", plane, dest));
            available[plane][dest] = 0;
          end
          if (return_enable[plane][dest]) begin
            owed[plane][dest]++;
          end
        end
      end
    endfunction

    // One credit word as the plane counts it. Halves that name one
    // destination make a single return.
    function void returned(int plane, logic [15:0] word);
      int dests [2];
      int counts [2];
      dests[0] = int'(word[7:2]);
      counts[0] = int'(word[1:0]);
      dests[1] = int'(word[15:10]);
      counts[1] = int'(word[9:8]);
      if (dests[0] == dests[1]) begin
        counts[0] += counts[1];
        counts[1] = 0;
      end
      for (int half = 0; half < 2; half++) begin
        int dest;
        dest = dests[half];
        if (counts[half] == 0) begin
          continue;
        end
        if (exact[plane] && available[plane][dest] + counts[half] > CREDIT_MAX) begin
          overflows[plane]++;
          available[plane][dest] = CREDIT_MAX;
        end else begin
          available[plane][dest] += counts[half];
        end
      end
    endfunction

    function int take(int plane, int dest);
      int count;
      count = owed[plane][dest] < max_count ? owed[plane][dest] : max_count;
      if (count > 1 && random.chance(20)) begin
        count = random.between(1, count);
      end
      owed[plane][dest] -= count;
      return count;
    endfunction

    // Next word for a plane, or valid low.
    function void next_word(int plane, output logic [15:0] word, output bit valid);
      int dests [2];
      int counts [2];
      int found;
      word = '0;
      valid = 1'b0;
      if (hold[plane] || !initialized[plane]) begin
        return;
      end
      if (gap_percent > 0 && random.chance(gap_percent)) begin
        return;
      end
      found = 0;
      dests[0] = 0;
      dests[1] = 0;
      counts[0] = 0;
      counts[1] = 0;
      for (int step = 0; step < DESTS && found < 2; step++) begin
        int dest;
        dest = (pointer[plane] + step) % DESTS;
        if (owed[plane][dest] > 0) begin
          dests[found] = dest;
          counts[found] = take(plane, dest);
          found++;
          if (found == 1 && owed[plane][dest] > 0 && random.chance(15)) begin
            dests[1] = dest;
            counts[1] = take(plane, dest);
            found = 2;
          end
        end
      end
      if (found == 0) begin
        return;
      end
      pointer[plane] = (dests[found - 1] + 1) % DESTS;
      if (found == 2 && random.chance(50)) begin
        word = credit_word(dests[1], counts[1], dests[0], counts[0]);
      end else begin
        word = credit_word(dests[0], counts[0], dests[1], counts[1]);
      end
      if (found == 1 && random.chance(20)) begin
        word[15:10] = 6'(random.below(DESTS));
      end
      valid = 1'b1;
      returned(plane, word);
    endfunction
  endclass

  // SCOREBOARD
  // Segments accepted beats as the block must, numbers cells and packets,
  // and checks every cell a plane sends against that reference.
  class mcw_scoreboard;
    mcw_group_table groups;
    mcw_credit_model credits;

    mcw_cell cells [int];         // by 20-bit sequence number, current reset epoch
    mcw_cell lost [$];            // cells held at a core reset
    mcw_packet packets_by_id [PACKET_IDS];
    mcw_packet current;
    longint next_serial;
    longint epoch_first_serial;
    int next_seq;
    int next_id;
    int beat_count;
    bit in_packet;
    bit discarding;               // rest of a packet cut by a core reset
    mcw_packet id_waiting;        // taken early and held for its id
    longint id_waiting_beats;

    // expected counters since the last core reset
    longint ingress_cells;
    longint ingress_packets;
    longint dropped_packets;
    longint length_errors;
    longint discarded_beats;
    longint cells_written;
    longint cells_sent [PLANES];
    longint ecc_corrected [PLANES];
    longint ecc_uncorrectable [PLANES];
    longint bits_looked_up;
    longint bits_delivered;
    longint deliveries [PLANES];

    // reassembly entries with the cycle they were written
    logic [31:0] reassembly_low [PACKET_IDS];
    logic [31:0] reassembly_high [PACKET_IDS];
    longint reassembly_cycle [PACKET_IDS];
    logic [31:0] reassembly_previous_low [PACKET_IDS];
    logic [31:0] reassembly_previous_high [PACKET_IDS];
    bit reassembly_valid [PACKET_IDS];

    // ordering per plane and destination
    longint last_serial [PLANES][DESTS];

    // DEST_ENABLE removals, measured in ready cycles of each plane
    longint ready_cycles [PLANES];
    longint removed_at [PLANES][DESTS];
    bit removed [DESTS];
    int mask_grace;

    // error injection waiting for the next cell of a plane
    bit inject_pending [PLANES];
    longint inject_floor [PLANES];
    int inject_bit_a [PLANES];
    int inject_bit_b [PLANES];
    bit inject_use_b [PLANES];
    mcw_cell injected_cell [PLANES];

    function new(mcw_group_table table_model, mcw_credit_model credit_model);
      groups = table_model;
      credits = credit_model;
      next_serial = 0;
      mask_grace = 24;
      in_packet = 1'b0;
      discarding = 1'b0;
      for (int plane = 0; plane < PLANES; plane++) begin
        ready_cycles[plane] = 0;
        inject_pending[plane] = 1'b0;
        injected_cell[plane] = null;
        for (int dest = 0; dest < DESTS; dest++) begin
          removed_at[plane][dest] = 0;
        end
      end
      foreach (removed[dest]) begin
        removed[dest] = 1'b0;
      end
      foreach (reassembly_valid[id]) begin
        reassembly_valid[id] = 1'b0;
        reassembly_cycle[id] = 0;
        reassembly_low[id] = '0;
        reassembly_high[id] = '0;
        reassembly_previous_low[id] = '0;
        reassembly_previous_high[id] = '0;
      end
      core_reset();
    endfunction

    // Everything the block clears; the tables and credits stay. The port
    // keeps whether the source is inside a packet, and the rest of that
    // packet is discarded after the reset.
    function void core_reset();
      discarding = in_packet || discarding;
      foreach (cells[seq]) begin
        lost.push_back(cells[seq]);
      end
      cells.delete();
      foreach (packets_by_id[id]) begin
        packets_by_id[id] = null;
      end
      current = null;
      id_waiting = null;
      epoch_first_serial = next_serial;
      next_seq = 0;
      next_id = 0;
      beat_count = 0;
      in_packet = 1'b0;
      ingress_cells = 0;
      ingress_packets = 0;
      dropped_packets = 0;
      length_errors = 0;
      discarded_beats = 0;
      cells_written = 0;
      bits_looked_up = 0;
      bits_delivered = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        cells_sent[plane] = 0;
        ecc_corrected[plane] = 0;
        ecc_uncorrectable[plane] = 0;
        deliveries[plane] = 0;
        inject_pending[plane] = 1'b0;
        injected_cell[plane] = null;
        for (int dest = 0; dest < DESTS; dest++) begin
          last_serial[plane][dest] = -1;
        end
      end
      groups.mask = '1;
      groups.mask_pending = 1'b0;
      foreach (removed[dest]) begin
        removed[dest] = 1'b0;
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        credits.overflows[plane] = 0;
      end
    endfunction

    // INGRESS
    function void ingress_init();
      in_packet = 1'b0;
      discarding = 1'b0;
    endfunction

    function void accept_beat(logic [511:0] data, logic [23:0] user, bit last_beat, longint cycle);
      ingress_cells++;
      if (id_waiting != null) begin
        if (!packet_surely_held(id_waiting.previous)) begin
          id_waiting = null;
        end else if (ingress_cells - id_waiting_beats == INGRESS_DEPTH + 1) begin
          mcw_log::error($sformatf("the port took %0d beats past a packet that waits for live id %0d",
                                   INGRESS_DEPTH + 1, id_waiting.id));
        end
      end
      if (discarding) begin
        discarded_beats++;
        if (last_beat) begin
          ingress_packets++;
          discarding = 1'b0;
        end
        return;
      end
      if (!in_packet) begin
        start_packet(user, cycle);
      end
      beat_count++;
      if (!current.dropped && beat_count <= MAX_PACKET_CELLS) begin
        write_cell(data, last_beat || beat_count == MAX_PACKET_CELLS, cycle);
      end
      if (last_beat) begin
        end_packet();
      end
    endfunction

    function void start_packet(logic [23:0] user, longint cycle);
      mcw_packet packet;
      mcw_packet older;
      bit any_zero;
      bit any_set;
      packet = new;
      packet.serial = next_serial;
      packet.id = 11'(next_id);
      packet.group = user[9:0];
      packet.length = int'(user[23:10]);
      packet.cells = 0;
      packet.beats = 0;
      packet.finished = 1'b0;
      packet.accept_cycle = cycle;
      packet.superseded = 1'b0;
      groups.lookup(int'(packet.group), packet.candidates);
      any_zero = 1'b0;
      any_set = 1'b0;
      foreach (packet.candidates[index]) begin
        if (packet.candidates[index] == '0) begin
          any_zero = 1'b1;
        end else begin
          any_set = 1'b1;
        end
      end
      if (any_zero && any_set) begin
        mcw_log::error($sformatf("bench: packet of group %0d may or may not be dropped", packet.group));
      end
      packet.dropped = any_zero && !any_set;
      // An id stays live until the tlast beat of the last send of its cells
      // has been transferred. A packet that would take a live id may enter
      // the ingress pipeline and wait there, with the port held behind it,
      // but none of its cells may reach a plane before the id is free.
      older = packets_by_id[next_id];
      packet.early = older != null && packet_surely_held(older);
      if (packet.early) begin
        mcw_log::note($sformatf("first beat of packet id %0d taken while the id was live", next_id));
        if (id_waiting == null) begin
          id_waiting = packet;
          id_waiting_beats = ingress_cells;
        end
      end
      packet.previous = older;
      if (older != null) begin
        older.previous = null;
        older.superseded = 1'b1;
        older.superseded_beats = ingress_cells;
        for (int plane = 0; plane < PLANES; plane++) begin
          older.superseded_ready[plane] = ready_cycles[plane];
        end
      end
      packets_by_id[next_id] = packet;
      next_id = (next_id + 1) % PACKET_IDS;
      current = packet;
      in_packet = 1'b1;
      beat_count = 0;
    endfunction

    function void write_cell(logic [511:0] data, bit last_cell, longint cycle);
      mcw_cell record;
      record = new;
      record.serial = next_serial;
      record.seq = 20'(next_seq);
      record.id = current.id;
      record.last = last_cell;
      record.data = data;
      record.packet = current;
      record.bitmap = '0;
      foreach (current.candidates[index]) begin
        record.bitmap |= current.candidates[index];
      end
      record.delivered = '0;
      record.masked = '0;
      record.plane = -1;
      record.sends = 0;
      record.injected = 1'b0;
      record.sent_data = data;
      record.uncorrectable = 1'b0;
      record.corrected = 1'b0;
      if (current.cells == 0) begin
        current.first_cell = next_serial;
      end
      current.cells++;
      cells[next_seq] = record;
      next_serial++;
      next_seq = (next_seq + 1) % (1 << 20);
      cells_written++;
      if (current.candidates.size() == 1) begin
        bits_looked_up += $countones(current.candidates[0]);
      end
      if (last_cell) begin
        reassembly_previous_low[current.id] = reassembly_low[current.id];
        reassembly_previous_high[current.id] = reassembly_high[current.id];
        reassembly_low[current.id] = {3'b000, 9'(current.cells), record.seq - 20'(current.cells - 1)};
        reassembly_high[current.id] = {22'd0, current.group};
        reassembly_cycle[current.id] = cycle;
        reassembly_valid[current.id] = 1'b1;
        current.reassembly_low = reassembly_low[current.id];
        current.reassembly_high = reassembly_high[current.id];
      end
    endfunction

    function void end_packet();
      int expected_beats;
      ingress_packets++;
      current.beats = beat_count;
      current.finished = 1'b1;
      if (current.dropped) begin
        dropped_packets++;
      end
      expected_beats = (current.length + 63) / 64;
      if (current.length == 0 || beat_count != expected_beats) begin
        length_errors++;
      end
      in_packet = 1'b0;
    endfunction

    // DEST_ENABLE
    // A packet taken by the port shortly before the write may still wait ahead
    // of its lookup in the ingress pipeline, so it may get either mask.
    function void mask_written(logic [63:0] mask);
      logic [63:0] cleared;
      cleared = groups.mask & ~mask;
      for (longint serial = next_serial - INGRESS_DEPTH; serial < next_serial; serial++) begin
        int seq;
        seq = int'(serial % (1 << 20));
        if (serial >= epoch_first_serial && cells.exists(seq)) begin
          add_candidate(cells[seq].packet, mask);
        end
      end
      for (int dest = 0; dest < DESTS; dest++) begin
        if (cleared[dest]) begin
          removed[dest] = 1'b1;
          for (int plane = 0; plane < PLANES; plane++) begin
            removed_at[plane][dest] = ready_cycles[plane];
          end
        end
        if (mask[dest]) begin
          removed[dest] = 1'b0;
        end
      end
      if (cleared != '0) begin
        foreach (cells[seq]) begin
          cells[seq].masked |= cleared & cells[seq].bitmap & ~cells[seq].delivered;
        end
      end
      groups.mask = mask;
      groups.mask_pending = 1'b0;
    endfunction

    function void add_candidate(mcw_packet packet, logic [63:0] mask);
      logic [63:0] result;
      result = packet.candidates[0] & mask;
      foreach (packet.candidates[index]) begin
        if (packet.candidates[index] == result) begin
          return;
        end
      end
      if (result == '0) begin
        mcw_log::error("bench: a packet in the ingress pipeline may or may not be dropped");
      end
      packet.candidates.push_back(result);
    endfunction

    // ERROR_INJECT
    function void arm_injection(int plane, int bit_a, bit use_b, int bit_b);
      inject_pending[plane] = 1'b1;
      inject_floor[plane] = next_serial;
      inject_bit_a[plane] = bit_a;
      inject_bit_b[plane] = bit_b;
      inject_use_b[plane] = use_b;
      injected_cell[plane] = null;
    endfunction

    // PLANE OUTPUT
    function void deliver(int plane, logic [96:0] user, logic [511:0] data, longint cycle);
      logic [31:0] header;
      logic [63:0] subset;
      logic [63:0] late;
      int seq;
      mcw_cell record;
      header = user[31:0];
      subset = user[95:32];
      seq = int'(header[30:11]);
      cells_sent[plane]++;
      deliveries[plane]++;
      if (!cells.exists(seq)) begin
        mcw_log::error($sformatf("plane %0d sent sequence number %0d, which no live cell has", plane, seq));
        return;
      end
      record = cells[seq];
      if (record.packet.early && record.packet.previous != null && packet_surely_held(record.packet.previous)) begin
        mcw_log::error($sformatf("plane %0d sent sequence %0d of id %0d while the previous packet of that id was held",
                                 plane, seq, record.id));
      end
      if (header[10:0] != record.id || header[31] != record.last) begin
        mcw_log::error($sformatf("plane %0d sequence %0d header %08h, expected id %0d last %0b",
                                 plane, seq, header, record.id, record.last));
      end
      if (record.plane < 0) begin
        record.plane = plane;
      end else if (record.plane != plane) begin
        mcw_log::error($sformatf("sequence %0d sent on plane %0d and plane %0d", seq, record.plane, plane));
      end
      if (inject_pending[plane] && record.sends == 0 && record.serial >= inject_floor[plane]) begin
        logic [511:0] stored;
        bit corrected;
        bit uncorrectable;
        injection_outcome(record.data, inject_bit_a[plane], inject_use_b[plane], inject_bit_b[plane],
                          stored, corrected, uncorrectable);
        record.injected = 1'b1;
        record.sent_data = stored;
        record.corrected = corrected;
        record.uncorrectable = uncorrectable;
        inject_pending[plane] = 1'b0;
        injected_cell[plane] = record;
      end
      if (data != record.sent_data) begin
        mcw_log::error($sformatf("plane %0d sequence %0d data differs in bits %0h", plane, seq,
                                 data ^ record.sent_data));
      end
      if (user[96] != record.uncorrectable) begin
        mcw_log::error($sformatf("plane %0d sequence %0d uncorrectable flag %0b, expected %0b",
                                 plane, seq, user[96], record.uncorrectable));
      end
      if (record.uncorrectable) begin
        ecc_uncorrectable[plane]++;
      end else if (record.corrected) begin
        ecc_corrected[plane]++;
      end
      if (subset == '0) begin
        mcw_log::error($sformatf("plane %0d sequence %0d sent with no destination", plane, seq));
      end
      if ((subset & ~record.bitmap) != '0) begin
        mcw_log::error($sformatf("plane %0d sequence %0d sent to %016h outside its bitmap %016h",
                                 plane, seq, subset, record.bitmap));
      end
      if ((subset & record.delivered) != '0) begin
        mcw_log::error($sformatf("plane %0d sequence %0d sent twice to %016h", plane, seq,
                                 subset & record.delivered));
      end
      late = '0;
      for (int dest = 0; dest < DESTS; dest++) begin
        if (subset[dest] && record.masked[dest] && removed[dest]
            && ready_cycles[plane] - removed_at[plane][dest] > mask_grace) begin
          late[dest] = 1'b1;
        end
      end
      if (late != '0) begin
        mcw_log::error($sformatf("plane %0d sequence %0d sent to disabled destinations %016h", plane, seq, late));
      end
      for (int dest = 0; dest < DESTS; dest++) begin
        if (subset[dest]) begin
          if (record.serial <= last_serial[plane][dest]) begin
            mcw_log::error($sformatf("plane %0d destination %0d got sequence %0d out of order", plane, dest, seq));
          end
          last_serial[plane][dest] = record.serial;
        end
      end
      // A packet that reuses a live id may wait inside the ingress pipeline,
      // with the ingress held behind it. A cell picked for its last send may
      // also still be in the read pipeline. Anything else means the id was
      // still live when it was given out again.
      if (record.packet.superseded && ingress_cells - record.packet.superseded_beats > 8
          && (!cell_done_with(record, subset)
              || ready_cycles[plane] - record.packet.superseded_ready[plane] > mask_grace)) begin
        mcw_log::error($sformatf("plane %0d sequence %0d of packet id %0d sent after the id was reused",
                                 plane, seq, record.id));
      end
      credits.sent(plane, subset);
      record.masked &= ~subset;
      record.delivered |= subset;
      record.sends++;
      record.last_send_cycle = cycle;
      bits_delivered += $countones(subset);
    endfunction

    // Delivered bits plus bits removed by the mask make up one candidate.
    function bit cell_done_with(mcw_cell record, logic [63:0] subset);
      logic [63:0] delivered;
      delivered = record.delivered | subset;
      foreach (record.packet.candidates[index]) begin
        logic [63:0] candidate;
        candidate = record.packet.candidates[index];
        if ((delivered & ~candidate) == '0 && (candidate & ~delivered & ~record.masked) == '0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit cell_done(mcw_cell record);
      return cell_done_with(record, '0);
    endfunction

    // Cells still owed to some destination.
    function int outstanding();
      int count;
      count = 0;
      foreach (cells[seq]) begin
        if (!cell_done(cells[seq])) begin
          count++;
        end
      end
      return count;
    endfunction

    function void check_complete(string when);
      int missing;
      missing = 0;
      foreach (cells[seq]) begin
        if (!cell_done(cells[seq])) begin
          missing++;
          if (missing <= 5) begin
            mcw_log::error($sformatf("%s: sequence %0d (id %0d, plane %0d) delivered %016h of %016h",
                                     when, seq, cells[seq].id, cells[seq].plane, cells[seq].delivered,
                                     cells[seq].bitmap));
          end
        end
      end
      if (missing > 0) begin
        mcw_log::error($sformatf("%s: %0d cells not delivered to all their destinations", when, missing));
      end
    endfunction

    // Bits removed by the mask and never sent, which the planes count in
    // DROPS, as a range over the lookups the specification allows.
    function void expected_drops(output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (cells[seq]) begin
        int fewest;
        int most;
        fewest = DESTS;
        most = 0;
        foreach (cells[seq].packet.candidates[index]) begin
          int count;
          count = $countones(cells[seq].packet.candidates[index] & cells[seq].masked);
          fewest = count < fewest ? count : fewest;
          most = count > most ? count : most;
        end
        low += fewest;
        high += most;
      end
    endfunction

    // Held for certain: a DEST_ENABLE write in flight may free a cell at any
    // time before its acknowledge.
    function bit packet_surely_held(mcw_packet packet);
      for (longint serial = packet.first_cell; serial < packet.first_cell + packet.cells; serial++) begin
        int seq;
        seq = int'(serial % (1 << 20));
        if (cells.exists(seq) && cells[seq].serial == serial && !cell_done(cells[seq])
            && !(groups.mask_pending
                 && (cells[seq].bitmap & ~cells[seq].delivered & ~cells[seq].masked & groups.mask_next) == '0)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit packet_held(mcw_packet packet);
      for (longint serial = packet.first_cell; serial < packet.first_cell + packet.cells; serial++) begin
        int seq;
        seq = int'(serial % (1 << 20));
        if (cells.exists(seq) && cells[seq].serial == serial && !cell_done(cells[seq])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Oldest cell still owed to a destination.
    function mcw_cell oldest_pending();
      mcw_cell best;
      best = null;
      foreach (cells[seq]) begin
        if (!cell_done(cells[seq])) begin
          if (best == null || cells[seq].serial < best.serial) begin
            best = cells[seq];
          end
        end
      end
      return best;
    endfunction
  endclass

endpackage
