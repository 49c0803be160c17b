package kudu_model;

  import kudu_pkg::*;

  // outcome bits
  localparam int RELEASED = 1;
  localparam int STAGING = 2;
  localparam int LATE = 4;
  localparam int OVERFLOW = 8;
  localparam int DISABLED = 16;
  localparam int DISCARDED = 32;

  // bounds seen at the ports, in core cycles from the ingress transfer
  localparam int SAMPLE_FIRST = -4;
  localparam int SAMPLE_LAST = 9;
  localparam int LOOKUP_FIRST = 0;
  localparam int LOOKUP_LAST = 9;
  localparam int FILE_FIRST = 3;
  localparam int FILE_LAST = 14;
  localparam int NOW_LAG = 4;
  localparam int IDLE_LATENCY = 24;
  localparam int RELEASE_LATE_LAG = 9;

  // core reset, in core edges after the fall of core_rst_n
  localparam int CORE_RESET_ENTER = 11;
  localparam int CORE_RESET_EGRESS = 12;

  // an uncontended descriptor saw no other traffic to its output around it
  localparam int LIGHT_BEFORE = 128;
  localparam int LIGHT_AFTER = 16;
  localparam int REFILL_MARGIN = 8;

  localparam int NEVER = 32'h3fffffff;

  function automatic bit before16(longint a, longint b);
    logic [15:0] difference;
    difference = 16'(a - b);
    return difference[15];
  endfunction

  function automatic int bucket_distance(longint deadline, longint now, int shift);
    logic [15:0] deadline16;
    logic [15:0] now16;
    logic [15:0] difference;
    deadline16 = 16'(deadline);
    now16 = 16'(now);
    difference = (deadline16 >> shift) - (now16 >> shift);
    difference = difference & 16'((32'd1 << (16 - shift)) - 1);
    return int'(difference);
  endfunction

  // register map
  localparam int REG_UNMAPPED = 0;
  localparam int REG_BUDGET = 1;
  localparam int REG_STAGING = 2;
  localparam int REG_CONTROL = 3;
  localparam int REG_SHIFT = 4;
  localparam int REG_GAP = 5;
  localparam int REG_LATE = 6;
  localparam int REG_OVERFLOW = 7;
  localparam int REG_DISABLED = 8;
  localparam int REG_STATUS = 9;

  function automatic void decode(input logic [15:0] address, output int kind, output int unit, output int index);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    kind = REG_UNMAPPED;
    unit = 0;
    index = 0;
    if (word < 16'h0800) begin
      unit = int'(word[10:8]);
      if (word[7:0] < 8'h80) begin
        kind = REG_BUDGET;
        index = int'(word[6:2]);
      end else if (word[7:0] == 8'h80) begin
        kind = REG_STAGING;
      end
    end else if (word < 16'h0900) begin
      unit = int'(word[7:5]);
      case (word[4:2])
        3'd0: kind = REG_CONTROL;
        3'd1: kind = REG_SHIFT;
        3'd2: kind = REG_GAP;
        3'd3: kind = REG_LATE;
        3'd4: kind = REG_OVERFLOW;
        3'd5: kind = REG_DISABLED;
        3'd6: kind = REG_STATUS;
        default: kind = REG_UNMAPPED;
      endcase
    end
  endfunction

  function automatic logic [15:0] budget_address(int partition, int class_index);
    return 16'(32'h0000 + 32'h100 * partition + 4 * class_index);
  endfunction

  function automatic logic [15:0] output_address(int port, int kind);
    int offset;
    case (kind)
      REG_CONTROL: offset = 'h00;
      REG_SHIFT: offset = 'h04;
      REG_GAP: offset = 'h08;
      REG_LATE: offset = 'h0C;
      REG_OVERFLOW: offset = 'h10;
      REG_DISABLED: offset = 'h14;
      default: offset = 'h18;
    endcase
    return 16'(32'h0800 + 32'h20 * port + offset);
  endfunction

  function automatic logic [15:0] staging_address(int partition);
    return 16'(32'h0080 + 32'h100 * partition);
  endfunction

  // a setting with the window of edges in which each change may act
  class kudu_setting;
    int first[$];
    int last[$];
    int value[$];
    int reset_value;

    function new(int reset_value);
      this.reset_value = reset_value;
      first.push_back(-NEVER);
      last.push_back(-NEVER);
      value.push_back(reset_value);
    endfunction

    function void set(int first_cycle, int last_cycle, int new_value);
      first.push_back(first_cycle);
      last.push_back(last_cycle);
      value.push_back(new_value);
    endfunction

    function int current();
      return value[value.size() - 1];
    endfunction

    function void span(int from, int to, output int low, output int high);
      low = NEVER;
      high = -NEVER;
      for (int i = 0; i < value.size(); i++) begin
        int ends;
        ends = (i + 1 < value.size()) ? last[i + 1] : NEVER;
        if (first[i] <= to && ends >= from) begin
          if (value[i] < low) low = value[i];
          if (value[i] > high) high = value[i];
        end
      end
    endfunction

    function bit may_be(int from, int to, int wanted);
      for (int i = 0; i < value.size(); i++) begin
        int ends;
        ends = (i + 1 < value.size()) ? last[i + 1] : NEVER;
        if (first[i] <= to && ends >= from && value[i] == wanted) return 1;
      end
      return 0;
    endfunction
  endclass

  class kudu_entry;
    longint key;
    logic [63:0] offered;
    int partition;
    int port;
    int class_index;
    int accept_cycle;
    int accept_pipe_cycle;
    int shift;
    bit window_known;
    longint time_low;
    longint time_high;
    int budget_low;
    int budget_high;
    longint deadline_low;
    longint deadline_high;
    bit released;
    int release_cycle;
    longint deadline;
    bit discard_possible;
    int doomed_cycle;
    bit closed;
    int light_state;
    int flow_index;
    int outcome;
  endclass

  class kudu_model;
    int errors;
    int cycle;
    longint time_abs[$];

    kudu_setting budget[NUM_PORTS][NUM_CLASSES];
    kudu_setting enable[NUM_PORTS];
    kudu_setting gap[NUM_PORTS];
    int shift[NUM_PORTS];
    bit lax[NUM_PORTS];

    kudu_entry entries[longint];
    kudu_entry open[$];
    kudu_entry flow[NUM_PORTS][NUM_PORTS][$];
    kudu_entry released_list[NUM_PORTS][$];
    kudu_entry candidates[NUM_PORTS][$];
    kudu_entry light_waiting[NUM_PORTS][$];
    kudu_entry flow_released[NUM_PORTS][NUM_PORTS][$];
    int accept_cycles[NUM_PORTS][$];
    int release_cycles[NUM_PORTS][$];
    int last_release[NUM_PORTS];
    int budget_max[NUM_PORTS];
    int budget_min[NUM_PORTS];
    longint inversion[NUM_PORTS];

    // counter ranges from the last accounting
    int staging_low[NUM_PORTS];
    int staging_high[NUM_PORTS];
    int late_low[NUM_PORTS];
    int late_high[NUM_PORTS];
    int overflow_low[NUM_PORTS];
    int overflow_high[NUM_PORTS];
    int disabled_low[NUM_PORTS];
    int disabled_high[NUM_PORTS];
    int unreleased;
    int discardable;
    kudu_entry bucket_members[longint][$];
    int accounted;

    function new();
      errors = 0;
      cycle = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < NUM_CLASSES; c++) budget[p][c] = new(0);
        enable[p] = new(0);
        gap[p] = new(101);
        shift[p] = 0;
        lax[p] = 0;
        last_release[p] = -NEVER;
        inversion[p] = 0;
      end
      clear_phase_stats();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void clear_phase_stats();
      for (int o = 0; o < NUM_PORTS; o++) begin
        budget_max[o] = 0;
        budget_min[o] = NEVER;
      end
    endfunction

    // time history, one value per core edge
    function void tick(int edge_index, longint now);
      cycle = edge_index;
      while (time_abs.size() <= edge_index) time_abs.push_back(now);
    endfunction

    function longint time_at(int edge_index);
      if (time_abs.size() == 0) return 0;
      if (edge_index < 0) return time_abs[0];
      if (edge_index >= time_abs.size()) return time_abs[time_abs.size() - 1];
      return time_abs[edge_index];
    endfunction

    // first edge at or after from at which time reaches target
    function int edge_of_time(longint target, int from);
      int low;
      int high;
      if (from < 0) from = 0;
      if (time_abs.size() == 0 || time_at(time_abs.size() - 1) < target) return NEVER;
      low = from;
      high = time_abs.size() - 1;
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (time_abs[middle] >= target) high = middle;
        else low = middle + 1;
      end
      return low;
    endfunction

    function int gap_cycles_low(int port, int from, int to);
      int low;
      int high;
      gap[port].span(from, to, low, high);
      if (low < 32) low = 32;
      return low / 16;
    endfunction

    function int gap_cycles_high(int port, int from, int to);
      int low;
      int high;
      gap[port].span(from, to, low, high);
      if (high < 32) high = 32;
      return (high + 15) / 16;
    endfunction

    // settings, from accepted writes
    function void write(logic [15:0] address, logic [31:0] data, int handshake, int response);
      int kind;
      int unit;
      int index;
      decode(address, kind, unit, index);
      case (kind)
        REG_BUDGET: budget[unit][index].set(handshake, response, int'(data[15:0]));
        REG_CONTROL: enable[unit].set(handshake, response, int'(data[0]));
        REG_GAP: gap[unit].set(handshake, response, int'(data[11:0]));
        default: ;
      endcase
    endfunction

    function void shift_in_use(int port, int value);
      shift[port] = value;
    endfunction

    function logic [31:0] setting_value(logic [15:0] address);
      int kind;
      int unit;
      int index;
      decode(address, kind, unit, index);
      case (kind)
        REG_BUDGET: return 32'(budget[unit][index].current());
        REG_CONTROL: return 32'(enable[unit].current());
        REG_GAP: return 32'(gap[unit].current());
        REG_SHIFT: return 32'(shift[unit]);
        default: return 32'd0;
      endcase
    endfunction

    function void core_reset(int fall_cycle);
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < NUM_CLASSES; c++) budget[p][c].set(fall_cycle, fall_cycle + CORE_RESET_ENTER, 0);
        enable[p].set(fall_cycle, fall_cycle + CORE_RESET_ENTER, 0);
        gap[p].set(fall_cycle, fall_cycle + CORE_RESET_ENTER, 101);
        shift[p] = 0;
        last_release[p] = -NEVER;
      end
      foreach (open[i]) begin
        if (!open[i].released) begin
          open[i].discard_possible = 1;
          open[i].doomed_cycle = fall_cycle;
        end
        open[i].closed = 1;
      end
      close_phase();
    endfunction

    // transfers taken from some pipe cycle on may be lost to a pipe reset
    function void pipe_reset(int partition, int first_pipe_cycle);
      foreach (open[i]) begin
        if (open[i].partition == partition && open[i].accept_pipe_cycle >= first_pipe_cycle && !open[i].released)
          open[i].discard_possible = 1;
      end
    endfunction

    function void doom(kudu_entry entry, int fall_cycle);
      entry.discard_possible = 1;
      entry.doomed_cycle = fall_cycle;
    endfunction

    function kudu_entry accept(int partition, logic [63:0] offered, int edge_index, int pipe_cycle);
      kudu_entry entry;
      entry = new();
      entry.key = longint'(offered[39:0]);
      entry.offered = offered;
      entry.partition = partition;
      entry.port = int'(offered[EGRESS_MSB:EGRESS_LSB]);
      entry.class_index = int'(offered[CLASS_MSB:CLASS_LSB]);
      entry.accept_cycle = edge_index;
      entry.accept_pipe_cycle = pipe_cycle;
      entry.shift = shift[entry.port];
      entry.released = 0;
      entry.window_known = 0;
      entry.discard_possible = 0;
      entry.doomed_cycle = NEVER;
      entry.closed = 0;
      entry.light_state = 0;
      entry.outcome = 0;
      if (entries.exists(entry.key)) error($sformatf("bench reused descriptor data %h", entry.key));
      entries[entry.key] = entry;
      open.push_back(entry);
      entry.flow_index = flow[partition][entry.port].size();
      flow[partition][entry.port].push_back(entry);
      candidates[entry.port].push_back(entry);
      accept_cycles[entry.port].push_back(edge_index);
      begin
        int low;
        int high;
        budget[partition][entry.class_index].span(edge_index + LOOKUP_FIRST, edge_index + LOOKUP_LAST, low, high);
        if (high > budget_max[entry.port]) budget_max[entry.port] = high;
        if (low < budget_min[entry.port]) budget_min[entry.port] = low;
      end
      return entry;
    endfunction

    function void find_window(kudu_entry entry, int limit);
      int last_sample_edge;
      int last_lookup_edge;
      last_sample_edge = entry.accept_cycle + SAMPLE_LAST;
      last_lookup_edge = entry.accept_cycle + LOOKUP_LAST;
      if (last_sample_edge > limit) last_sample_edge = limit;
      if (last_lookup_edge > limit) last_lookup_edge = limit;
      entry.time_low = time_at(entry.accept_cycle + SAMPLE_FIRST);
      entry.time_high = time_at(last_sample_edge);
      budget[entry.partition][entry.class_index].span(entry.accept_cycle + LOOKUP_FIRST, last_lookup_edge,
                                                       entry.budget_low, entry.budget_high);
      entry.deadline_low = entry.time_low + entry.budget_low;
      entry.deadline_high = entry.time_high + entry.budget_high;
      if (limit >= entry.accept_cycle + SAMPLE_LAST) entry.window_known = 1;
    endfunction

    // index of the first mark at or after edge_index
    function int first_at(input int marks[$], input int edge_index);
      int low;
      int high;
      low = 0;
      high = marks.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (marks[middle] < edge_index) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function int count_accepts(int port, int from, int to);
      return first_at(accept_cycles[port], to + 1) - first_at(accept_cycles[port], from);
    endfunction

    // uncontended: no other traffic to the output close to this transfer
    function bit light(kudu_entry entry);
      if (entry.light_state == 0 && cycle > entry.accept_cycle + LIGHT_AFTER) begin
        int others;
        others = count_accepts(entry.port, entry.accept_cycle - LIGHT_BEFORE, entry.accept_cycle + LIGHT_AFTER);
        entry.light_state = (others <= 1 && !entry.discard_possible) ? 1 : 2;
      end
      return entry.light_state == 1;
    endfunction

    function bit filing_drop_possible(kudu_entry entry);
      int earliest;
      earliest = entry.accept_cycle + FILE_FIRST;
      if (enable[entry.port].may_be(earliest, entry.accept_cycle + FILE_LAST, 0)) return 1;
      if (before16(entry.deadline_low, time_at(entry.accept_cycle + FILE_LAST))) return 1;
      if (bucket_distance(entry.deadline_high, time_at(earliest - NOW_LAG), entry.shift) >= NUM_BUCKETS) return 1;
      return 0;
    endfunction

    function longint unwrap(logic [15:0] value, longint low);
      logic [15:0] offset;
      offset = value - 16'(low);
      return low + longint'(offset);
    endfunction

    function void release_descriptor(int port, logic [63:0] seen, int edge_index);
      kudu_entry entry;
      longint key;
      longint deadline;
      int gap_low;
      key = longint'(seen[39:0]);
      cycle = edge_index;
      if (!entries.exists(key)) begin
        error($sformatf("output %0d released unknown descriptor %h", port, seen));
        return;
      end
      entry = entries[key];
      if (entry.released) begin
        error($sformatf("output %0d released descriptor %h again (first at cycle %0d)", port, seen, entry.release_cycle));
        return;
      end
      entry.released = 1;
      entry.release_cycle = edge_index;
      if (edge_index >= entry.doomed_cycle + CORE_RESET_EGRESS)
        error($sformatf("output %0d released %h, discarded by the core reset at cycle %0d", port, seen, entry.doomed_cycle));
      if (entry.closed && entry.doomed_cycle == NEVER)
        error($sformatf("output %0d released %h after its counters were settled", port, seen));
      if (seen[47:0] !== entry.offered[47:0])
        error($sformatf("output %0d released %h, transferred as %h", port, seen, entry.offered));
      if (entry.port != port)
        error($sformatf("descriptor %h for output %0d released on output %0d", seen, entry.port, port));
      if (entry.closed) return;
      find_window(entry, edge_index);
      deadline = unwrap(seen[DEADLINE_MSB:DEADLINE_LSB], entry.deadline_low);
      entry.deadline = deadline;
      if (deadline > entry.deadline_high)
        error($sformatf("output %0d released %h with deadline %h, expected %h to %h (transfer cycle %0d)", port, seen,
                        16'(deadline), 16'(entry.deadline_low), 16'(entry.deadline_high), entry.accept_cycle));

      // filing, which software that breaks the budget rules leaves undefined
      if (!lax[port]) begin
        if (!enable[port].may_be(entry.accept_cycle + FILE_FIRST, edge_index, 1))
          error($sformatf("output %0d released %h although disabled", port, seen));
        else if (before16(deadline, time_at(entry.accept_cycle + FILE_FIRST - NOW_LAG)))
          error($sformatf("output %0d released %h, late at filing", port, seen));
        else if (!before16(deadline, time_at(edge_index - 2)) &&
                 bucket_distance(deadline, time_at(edge_index - 2), shift[port]) >= NUM_BUCKETS)
          error($sformatf("output %0d released %h from beyond the horizon", port, seen));
      end

      // late at release, also for a stale entry more than 2^15 ticks old
      if (before16(deadline, time_at(edge_index - RELEASE_LATE_LAG)) || deadline < time_at(edge_index - RELEASE_LATE_LAG))
        error($sformatf("output %0d released %h with deadline %h before time %h", port, seen, seen[63:48],
                        16'(time_at(edge_index - RELEASE_LATE_LAG))));

      // pacing
      gap_low = gap_cycles_low(port, last_release[port], edge_index);
      if (edge_index - last_release[port] < gap_low)
        error($sformatf("output %0d released %0d cycles after the previous release, gap allows %0d", port,
                        edge_index - last_release[port], gap_low));
      last_release[port] = edge_index;
      release_cycles[port].push_back(edge_index);
      if (lax[port]) return;

      check_flow_order(entry);
      check_inversion(entry);
      check_earlier_waiting(entry);

      released_list[port].push_back(entry);
      flow_released[entry.partition][port].push_back(entry);
    endfunction

    // one link to one output is filed in transfer order
    function void check_flow_order(kudu_entry entry);
      int size;
      longint bucket;
      bucket = entry.deadline >>> shift[entry.port];
      size = flow_released[entry.partition][entry.port].size();
      for (int i = size - 1; i >= 0 && i >= size - 64; i--) begin
        kudu_entry other;
        other = flow_released[entry.partition][entry.port][i];
        if (other.accept_cycle > entry.accept_cycle && (other.deadline >>> shift[entry.port]) >= bucket && !other.closed)
          error($sformatf("output %0d released %h before %h of the same link, filed earlier in an earlier or equal bucket",
                          entry.port, other.offered, entry.offered));
      end
    endfunction

    // bound on inversion behind a staging FIFO
    function void check_inversion(kudu_entry entry);
      longint worst;
      longint bound;
      longint slack;
      int size;
      worst = 0;
      size = released_list[entry.port].size();
      for (int i = size - 1; i >= 0; i--) begin
        kudu_entry other;
        other = released_list[entry.port][i];
        if (other.release_cycle <= entry.accept_cycle) break;
        if (!other.closed && other.deadline - entry.deadline > worst) worst = other.deadline - entry.deadline;
      end
      if (worst > inversion[entry.port]) inversion[entry.port] = worst;
      slack = entry.time_high - entry.time_low;
      bound = longint'(budget_max[entry.port] - budget_min[entry.port]) + (longint'(1) << shift[entry.port]) + slack;
      if (worst >= bound)
        error($sformatf("output %0d released %h after deadlines up to %0d ticks later, bound %0d", entry.port,
                        entry.offered, worst, bound));
    endfunction

    // an uncontended entry filed long ago in an earlier bucket must go first
    function void check_earlier_waiting(kudu_entry entry);
      longint bucket;
      longint now;
      kudu_entry keep[$];
      int port;
      port = entry.port;
      while (candidates[port].size() > 0 && candidates[port][0].accept_cycle + LIGHT_AFTER < cycle) begin
        kudu_entry other;
        other = candidates[port].pop_front();
        if (!other.released && !other.closed && light(other)) light_waiting[port].push_back(other);
      end
      bucket = entry.deadline >>> shift[port];
      now = time_at(cycle);
      foreach (light_waiting[port][i]) begin
        kudu_entry other;
        other = light_waiting[port][i];
        if (other.released || other.closed) continue;
        keep.push_back(other);
        if (other.accept_cycle + FILE_LAST + REFILL_MARGIN > cycle) continue;
        if (!other.window_known) find_window(other, cycle);
        if (filing_drop_possible(other)) continue;
        if ((other.deadline_high >>> shift[port]) >= bucket) continue;
        if (before16(other.deadline_low, now) || (other.deadline_low >>> shift[port]) < (now >>> shift[port])) continue;
        if (!enable[port].may_be(other.accept_cycle, cycle, 1)) continue;
        error($sformatf("output %0d released %h (deadline %h) while %h (deadline %h, filed by cycle %0d) waited",
                        port, entry.offered[47:0], 16'(entry.deadline), other.offered[47:0],
                        16'(other.deadline_high), other.accept_cycle + FILE_LAST));
      end
      light_waiting[port] = keep;
    endfunction

    function bit staging_possible(kudu_entry entry);
      int ahead;
      int write_edge;
      ahead = 0;
      write_edge = entry.accept_cycle + 2;
      for (int i = entry.flow_index - 1; i >= 0; i--) begin
        kudu_entry other;
        other = flow[entry.partition][entry.port][i];
        if (!other.released || other.release_cycle > write_edge + 3) ahead++;
        if (ahead >= STAGE_DEPTH) return 1;
        if (other.accept_cycle < entry.accept_cycle - 4096) break;
      end
      return 0;
    endfunction

    function bit late_possible(kudu_entry entry);
      int dead_edge;
      int quiet_from;
      if (before16(entry.deadline_low, time_at(entry.accept_cycle + FILE_LAST))) return 1;
      if (!light(entry)) return 1;
      dead_edge = edge_of_time(entry.deadline_low + 1, entry.accept_cycle);
      if (dead_edge == NEVER) dead_edge = cycle;
      if (enable[entry.port].may_be(entry.accept_cycle, dead_edge, 0)) return 1;
      quiet_from = entry.accept_cycle + FILE_FIRST - gap_cycles_high(entry.port, entry.accept_cycle, dead_edge) - 2;
      begin
        int index;
        index = first_at(release_cycles[entry.port], quiet_from);
        if (index < release_cycles[entry.port].size() && release_cycles[entry.port][index] <= dead_edge + RELEASE_LATE_LAG)
          return 1;
      end
      return 0;
    endfunction

    function longint bucket_key(int port, longint bucket);
      return (longint'(port) << 48) + bucket;
    endfunction

    function void fill_buckets();
      bucket_members.delete();
      foreach (open[i]) begin
        find_window(open[i], cycle);
        for (longint b = open[i].deadline_low >>> open[i].shift; b <= open[i].deadline_high >>> open[i].shift; b++)
          bucket_members[bucket_key(open[i].port, b)].push_back(open[i]);
      end
    endfunction

    function bit full_possible(kudu_entry entry);
      int latest;
      latest = light(entry) ? entry.accept_cycle + FILE_LAST : NEVER;
      for (longint b = entry.deadline_low >>> entry.shift; b <= entry.deadline_high >>> entry.shift; b++) begin
        int members;
        members = 0;
        if (!bucket_members.exists(bucket_key(entry.port, b))) continue;
        foreach (bucket_members[bucket_key(entry.port, b)][i]) begin
          kudu_entry other;
          other = bucket_members[bucket_key(entry.port, b)][i];
          if (other == entry || other.accept_cycle > latest) continue;
          if (other.released && other.release_cycle < entry.accept_cycle + FILE_FIRST) continue;
          members++;
        end
        if (members >= BUCKET_SLOTS) return 1;
      end
      return 0;
    endfunction

    // classify every open descriptor once traffic has stopped and time has passed
    function void account();
      for (int i = 0; i < NUM_PORTS; i++) begin
        staging_low[i] = 0;
        staging_high[i] = 0;
        late_low[i] = 0;
        late_high[i] = 0;
        overflow_low[i] = 0;
        overflow_high[i] = 0;
        disabled_low[i] = 0;
        disabled_high[i] = 0;
      end
      unreleased = 0;
      discardable = 0;
      accounted = open.size();
      fill_buckets();
      foreach (open[i]) begin
        kudu_entry entry;
        int mask;
        int filing_end;
        int drops;
        entry = open[i];
        if (entry.released) continue;
        find_window(entry, cycle);
        unreleased++;
        mask = 0;
        filing_end = light(entry) ? entry.accept_cycle + FILE_LAST : cycle;
        if (entry.discard_possible) mask |= DISCARDED;
        if (staging_possible(entry)) mask |= STAGING;
        if (enable[entry.port].may_be(entry.accept_cycle + FILE_FIRST, filing_end, 0)) mask |= DISABLED;
        if (enable[entry.port].may_be(entry.accept_cycle + FILE_FIRST, filing_end, 1)) begin
          if (lax[entry.port]) mask |= LATE | OVERFLOW;
          if (late_possible(entry)) mask |= LATE;
          if (bucket_distance(entry.deadline_high, time_at(entry.accept_cycle + FILE_FIRST - NOW_LAG), entry.shift)
              >= NUM_BUCKETS)
            mask |= OVERFLOW;
          else if (full_possible(entry))
            mask |= OVERFLOW;
        end
        entry.outcome = mask;
        if (mask == 0) begin
          error($sformatf("descriptor %h from link %0d (transfer cycle %0d, deadline %h to %h) was lost",
                          entry.offered[47:0], entry.partition, entry.accept_cycle, 16'(entry.deadline_low),
                          16'(entry.deadline_high)));
          continue;
        end
        if (mask & DISCARDED) discardable++;
        drops = $countones(mask & ~DISCARDED);
        if (mask & STAGING) begin
          staging_high[entry.partition]++;
          if (mask == STAGING) staging_low[entry.partition]++;
        end
        if (mask & LATE) begin
          late_high[entry.port]++;
          if (mask == LATE) late_low[entry.port]++;
        end
        if (mask & OVERFLOW) begin
          overflow_high[entry.port]++;
          if (mask == OVERFLOW) overflow_low[entry.port]++;
        end
        if (mask & DISABLED) begin
          disabled_high[entry.port]++;
          if (mask == DISABLED) disabled_low[entry.port]++;
        end
        if (drops == 0 && !(mask & DISCARDED)) error("internal: empty outcome");
      end
    endfunction

    function void check_range(string name, int unit, logic [31:0] seen, int low, int high);
      if (^seen === 1'bx) error($sformatf("%s %0d read %h", name, unit, seen));
      else if (int'(seen) < low || int'(seen) > high)
        error($sformatf("%s %0d read %0d, expected %0d to %0d", name, unit, seen, low, high));
    endfunction

    // counters read after account(), in the order staging[p], late[o], overflow[o], disabled[o]
    function void check_counters(logic [31:0] staging_seen[NUM_PORTS], logic [31:0] late_seen[NUM_PORTS],
                                 logic [31:0] overflow_seen[NUM_PORTS], logic [31:0] disabled_seen[NUM_PORTS]);
      longint total;
      total = 0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        check_range("staging drop counter", i, staging_seen[i], staging_low[i], staging_high[i]);
        check_range("late drop counter", i, late_seen[i], late_low[i], late_high[i]);
        check_range("overflow drop counter", i, overflow_seen[i], overflow_low[i], overflow_high[i]);
        check_range("disabled drop counter", i, disabled_seen[i], disabled_low[i], disabled_high[i]);
        total += longint'(staging_seen[i]) + longint'(late_seen[i]) + longint'(overflow_seen[i]) +
                 longint'(disabled_seen[i]);
      end
      if (total > unreleased || total < unreleased - discardable)
        error($sformatf("drop counters sum to %0d, but %0d descriptors were not released (%0d may be discarded)",
                        total, unreleased, discardable));
    endfunction

    function void close_phase();
      foreach (open[i]) open[i].closed = 1;
      open.delete();
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int o = 0; o < NUM_PORTS; o++) begin
          flow[p][o].delete();
          flow_released[p][o].delete();
        end
        released_list[p].delete();
        accept_cycles[p].delete();
        candidates[p].delete();
        light_waiting[p].delete();
        lax[p] = 0;
      end
      clear_phase_stats();
    endfunction

  endclass

endpackage
