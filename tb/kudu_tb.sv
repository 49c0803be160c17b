`timescale 1ns/1ps

module kudu_tb;

  import kudu_pkg::*;
  import kudu_model::*;

  localparam int PORTS = NUM_PORTS;
  localparam int AXI_WAIT = 64;
  localparam int AXI_LATENCY = 8;
  localparam int READY_FALL = 11;
  localparam int READY_RISE = 17;
  localparam int AXI_QUIET = 8;
  localparam int WRITE_LANDS = 8;
  localparam int RESET_GAP = 101;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int LINK_ENTER = 0;
  localparam int LINK_HELD = 1;
  localparam int LINK_EXIT = 2;
  localparam int LINK_UP = 3;

  kudu_model model;
  string test_name;
  int seed;
  int watchdog_ns;

  // clocks
  real core_period;
  real pipe_period;
  // Clocks start low even from a random start state. A clock that started high would fall at time 0
  // and wake the traffic processes early, which shifts every later random draw.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [PORTS-1:0] pipe_clk = '0;

  // resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic [PORTS-1:0] pipe_rst_n;
  bit core_reset_held;
  bit cfg_reset_held;
  bit [PORTS-1:0] pipe_reset_held;
  int core_fall_cycle;

  // ports
  logic [PORTS-1:0] ing_valid;
  logic [PORTS-1:0] ing_ready;
  logic [63:0] ing_desc [PORTS];
  logic [PORTS-1:0] egr_valid;
  logic [63:0] egr_desc [PORTS];
  logic [15:0] time_now;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_mode;
  logic scan_en;
  logic [kudu_pkg::TOP_SCAN_CHAINS-1:0] scan_in;
  logic [kudu_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  int cycle;
  int errors;

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // xorshift, so that every simulator draws the same stream
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // clock generation
  initial begin
    core_period = 1.0667;
    pipe_period = 1.28;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    cfg_clk = 0;
    scan_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : pipe_clock
    initial begin
      pipe_clk[p] = 0;
      #(0.07 + 0.149 * p);
      forever begin
        #(pipe_period / 2.0);
        pipe_clk[p] = 1;
        #(pipe_period / 2.0);
        pipe_clk[p] = 0;
      end
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  kudu_edf dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .pipe_clk_0(pipe_clk[0]),
    .pipe_clk_1(pipe_clk[1]),
    .pipe_clk_2(pipe_clk[2]),
    .pipe_clk_3(pipe_clk[3]),
    .pipe_clk_4(pipe_clk[4]),
    .pipe_clk_5(pipe_clk[5]),
    .pipe_clk_6(pipe_clk[6]),
    .pipe_clk_7(pipe_clk[7]),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .pipe_rst_n_0(pipe_rst_n[0]),
    .pipe_rst_n_1(pipe_rst_n[1]),
    .pipe_rst_n_2(pipe_rst_n[2]),
    .pipe_rst_n_3(pipe_rst_n[3]),
    .pipe_rst_n_4(pipe_rst_n[4]),
    .pipe_rst_n_5(pipe_rst_n[5]),
    .pipe_rst_n_6(pipe_rst_n[6]),
    .pipe_rst_n_7(pipe_rst_n[7]),
    .ing_valid_0(ing_valid[0]),
    .ing_ready_0(ing_ready[0]),
    .ing_desc_0(ing_desc[0]),
    .ing_valid_1(ing_valid[1]),
    .ing_ready_1(ing_ready[1]),
    .ing_desc_1(ing_desc[1]),
    .ing_valid_2(ing_valid[2]),
    .ing_ready_2(ing_ready[2]),
    .ing_desc_2(ing_desc[2]),
    .ing_valid_3(ing_valid[3]),
    .ing_ready_3(ing_ready[3]),
    .ing_desc_3(ing_desc[3]),
    .ing_valid_4(ing_valid[4]),
    .ing_ready_4(ing_ready[4]),
    .ing_desc_4(ing_desc[4]),
    .ing_valid_5(ing_valid[5]),
    .ing_ready_5(ing_ready[5]),
    .ing_desc_5(ing_desc[5]),
    .ing_valid_6(ing_valid[6]),
    .ing_ready_6(ing_ready[6]),
    .ing_desc_6(ing_desc[6]),
    .ing_valid_7(ing_valid[7]),
    .ing_ready_7(ing_ready[7]),
    .ing_desc_7(ing_desc[7]),
    .egr_valid_0(egr_valid[0]),
    .egr_desc_0(egr_desc[0]),
    .egr_valid_1(egr_valid[1]),
    .egr_desc_1(egr_desc[1]),
    .egr_valid_2(egr_valid[2]),
    .egr_desc_2(egr_desc[2]),
    .egr_valid_3(egr_valid[3]),
    .egr_desc_3(egr_desc[3]),
    .egr_valid_4(egr_valid[4]),
    .egr_desc_4(egr_desc[4]),
    .egr_valid_5(egr_valid[5]),
    .egr_desc_5(egr_desc[5]),
    .egr_valid_6(egr_valid[6]),
    .egr_desc_6(egr_desc[6]),
    .egr_valid_7(egr_valid[7]),
    .egr_desc_7(egr_desc[7]),
    .time_now(time_now),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // time bus
  longint time_abs;
  int time_step;
  int time_count;

  always @(negedge core_clk) begin
    if (time_step > 0) begin
      time_count++;
      if (time_count >= time_step) begin
        time_count = 0;
        time_abs++;
      end
    end
    time_now <= 16'(time_abs);
  end

  always @(posedge core_clk) model.tick(cycle, time_abs);

  // ingress traffic settings
  int offer_percent [PORTS];
  int link_spacing [PORTS];
  bit link_in_turn [PORTS];
  int link_turn [PORTS];
  int link_quota [PORTS];
  int link_ports [PORTS][$];
  int link_classes [PORTS][$];
  logic [63:0] directed [PORTS][$];
  int serial [PORTS];
  int pipe_cycle [PORTS];
  int idle_count [PORTS];
  bit taken [PORTS];
  kudu_entry last_entry [PORTS];
  int link_state [PORTS];
  int link_timer [PORTS];
  bit link_reset_seen [PORTS];
  bit link_core_reset [PORTS];
  int transfers [PORTS];
  bit admit_measure [PORTS];
  bit admit_marks [PORTS][$];
  bit transfer_watch;
  realtime transfer_times [PORTS][$];

  function automatic logic [63:0] make_descriptor(int partition, int port, int class_index);
    logic [63:0] descriptor;
    descriptor[63:48] = 16'(next_random());
    descriptor[47:43] = 5'(class_index);
    descriptor[42:40] = 3'(port);
    descriptor[39:37] = 3'(partition);
    descriptor[36:24] = 13'(next_random());
    descriptor[23:0] = 24'(serial[partition]);
    serial[partition]++;
    return descriptor;
  endfunction

  // intake to calendar latency
  // A descriptor is measured when nothing shares its path: every earlier descriptor of its link and every
  // earlier one for its output has been released, none follows on either before it is released, its
  // output stays enabled and its pacing is ready. Its calendar is then empty, so egr_valid rises 4 edges
  // after the SRAM write. With time stepping once a cycle its deadline dates E2, because deadline minus
  // budget is the time that time_now had at E2 - 3, and E0 is two edges earlier.
  localparam int INTAKE_TO_CALENDAR = 10;
  localparam int EGRESS_AFTER_WRITE = 4;
  localparam int PACING_MARGIN = 2;
  int calendar_limit;
  int calendar_worst;
  int calendar_count;
  kudu_entry link_flight [PORTS][$];
  kudu_entry port_flight [PORTS][$];
  kudu_entry link_latest [PORTS];
  kudu_entry port_latest [PORTS];
  bit path_clear [longint];

  function automatic void file_transfer(kudu_entry entry);
    int partition;
    int destination;
    partition = entry.partition;
    destination = entry.port;
    while (link_flight[partition].size() > 0 && (link_flight[partition][0].released || link_flight[partition][0].closed))
      void'(link_flight[partition].pop_front());
    while (port_flight[destination].size() > 0 && (port_flight[destination][0].released || port_flight[destination][0].closed))
      void'(port_flight[destination].pop_front());
    if (link_flight[partition].size() == 0 && port_flight[destination].size() == 0) path_clear[entry.key] = 1;
    link_flight[partition].push_back(entry);
    port_flight[destination].push_back(entry);
    link_latest[partition] = entry;
    port_latest[destination] = entry;
  endfunction

  function automatic void file_release(int port, logic [63:0] seen, int edge_index);
    kudu_entry entry;
    longint key;
    longint target;
    int budget_low;
    int budget_high;
    int previous;
    int write_edge;
    int time_edge;
    int latency;
    key = longint'(seen[39:0]);
    if (!path_clear.exists(key) || !model.entries.exists(key)) return;
    path_clear.delete(key);
    entry = model.entries[key];
    if (entry.closed || entry.discard_possible || entry.port != port) return;
    if (link_latest[entry.partition] != entry || port_latest[port] != entry) return;
    write_edge = edge_index - 1 - EGRESS_AFTER_WRITE;

    // enabled throughout, pacing ready at the write, time stepping once a cycle, budget unchanged
    if (model.enable[port].may_be(entry.accept_cycle, edge_index, 0)) return;
    previous = release_marks[port].size() > 0 ? release_marks[port][$] : -NEVER;
    if (write_edge - previous < model.gap_cycles_high(port, previous, edge_index) + PACING_MARGIN) return;
    if (model.time_at(edge_index) - model.time_at(entry.accept_cycle - 4) != edge_index - entry.accept_cycle + 4)
      return;
    model.budget[entry.partition][entry.class_index].span(entry.accept_cycle, edge_index, budget_low, budget_high);
    if (budget_low != budget_high) return;

    target = entry.deadline - budget_low;
    time_edge = model.edge_of_time(target, entry.accept_cycle - 4);
    if (time_edge >= edge_index || model.time_at(time_edge) != target) begin
      fail($sformatf("descriptor %h has deadline %h, which no edge from its transfer at cycle %0d dates", entry.offered,
                     16'(entry.deadline), entry.accept_cycle));
      return;
    end
    latency = write_edge - (time_edge + 1);
    calendar_count++;
    if (latency > calendar_worst) calendar_worst = latency;
    if (trace) $display("intake to calendar %0d cycles, %h from link %0d to output %0d", latency, entry.offered,
                        entry.partition, port);
    if (latency > calendar_limit)
      fail($sformatf("descriptor %h took %0d cycles from the intake FIFO to the SRAM write of output %0d, %0d allowed",
                     entry.offered, latency, port, calendar_limit));
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : link

    always @(negedge pipe_clk[p]) begin
      if (ing_valid[p] !== 1'b1 || taken[p]) begin
        if (directed[p].size() > 0) begin
          ing_valid[p] <= 1'b1;
          ing_desc[p] <= directed[p].pop_front();
        end else if (link_quota[p] != 0 && link_ports[p].size() > 0 && idle_count[p] >= link_spacing[p] &&
                     int'(next_random() % 100) < offer_percent[p]) begin
          ing_valid[p] <= 1'b1;
          if (link_in_turn[p]) begin
            ing_desc[p] <= make_descriptor(p, link_ports[p][link_turn[p] % link_ports[p].size()],
                                           link_classes[p][next_random() % link_classes[p].size()]);
            link_turn[p]++;
          end else begin
            ing_desc[p] <= make_descriptor(p, link_ports[p][next_random() % link_ports[p].size()],
                                           link_classes[p][next_random() % link_classes[p].size()]);
          end
          if (link_quota[p] > 0) link_quota[p]--;
          idle_count[p] = 0;
        end else begin
          ing_valid[p] <= 1'b0;
          ing_desc[p] <= {next_random(), next_random()};
          idle_count[p]++;
        end
      end
    end

    always @(posedge pipe_clk[p]) begin
      bit in_reset;
      pipe_cycle[p]++;
      taken[p] = 0;
      in_reset = pipe_reset_held[p] || core_reset_held;
      if (in_reset && !link_reset_seen[p]) begin
        link_state[p] = LINK_ENTER;
        link_timer[p] = 0;
      end else if (!in_reset && link_reset_seen[p]) begin
        link_state[p] = LINK_EXIT;
        link_timer[p] = 0;
      end
      if (core_reset_held) link_core_reset[p] = 1;
      link_reset_seen[p] = in_reset;
      link_timer[p]++;

      case (link_state[p])
        LINK_ENTER: begin
          if (link_timer[p] >= READY_FALL) link_state[p] = LINK_HELD;
        end
        LINK_HELD: begin
          if (ing_ready[p] !== 1'b0) fail($sformatf("ing_ready_%0d is %b while link %0d is in reset", p, ing_ready[p], p));
        end
        LINK_EXIT: begin
          if (ing_ready[p] === 1'b1) begin
            link_state[p] = LINK_UP;
            link_core_reset[p] = 0;
          end else if (ing_ready[p] !== 1'b0) begin
            fail($sformatf("ing_ready_%0d is %b after reset", p, ing_ready[p]));
          end else if (link_timer[p] > READY_RISE) begin
            fail($sformatf("ing_ready_%0d still low %0d pipe cycles after reset", p, link_timer[p]));
            link_timer[p] = 0;
          end
        end
        default: begin
          if (ing_ready[p] !== 1'b1) fail($sformatf("ing_ready_%0d is %b outside reset", p, ing_ready[p]));
        end
      endcase

      if (ing_valid[p] === 1'b1 && ing_ready[p] === 1'b1) begin
        kudu_entry entry;
        if (link_state[p] == LINK_HELD) fail($sformatf("link %0d took a transfer in reset", p));
        entry = model.accept(p, ing_desc[p], cycle, pipe_cycle[p]);
        if (link_state[p] == LINK_ENTER || link_state[p] == LINK_HELD) begin
          if (link_core_reset[p]) model.doom(entry, core_fall_cycle);
          else entry.discard_possible = 1;
        end else if (cycle < core_fall_cycle + CORE_RESET_ENTER) begin
          model.doom(entry, core_fall_cycle);
        end
        last_entry[p] = entry;
        taken[p] = 1;
        transfers[p]++;
        file_transfer(entry);
        if (transfer_watch) transfer_times[p].push_back($realtime);
      end
      if (admit_measure[p]) admit_marks[p].push_back(taken[p]);
    end
  end

  // egress
  bit trace;
  logic [63:0] egress_last [PORTS];
  bit egress_hold [PORTS];
  bit egress_armed;
  int releases [PORTS];
  int release_marks [PORTS][$];

  always @(posedge core_clk) begin
    if (egress_armed) begin
      for (int o = 0; o < PORTS; o++) begin
        if (egr_valid[o] === 1'b1) begin
          if (core_reset_held && cycle >= core_fall_cycle + CORE_RESET_EGRESS)
            fail($sformatf("egr_valid_%0d high in core reset", o));
          if (trace) $display("release %0d cycle %0d %h", o, cycle, egr_desc[o]);
          model.release_descriptor(o, egr_desc[o], cycle);
          file_release(o, egr_desc[o], cycle);
          egress_last[o] = egr_desc[o];
          egress_hold[o] = !core_reset_held && cycle >= core_fall_cycle + CORE_RESET_EGRESS;
          releases[o]++;
          release_marks[o].push_back(cycle);
        end else if (egr_valid[o] !== 1'b0) begin
          fail($sformatf("egr_valid_%0d is %b", o, egr_valid[o]));
        end else if (egress_hold[o] && egr_desc[o] !== egress_last[o]) begin
          fail($sformatf("egr_desc_%0d changed to %h while egr_valid_%0d was low", o, egr_desc[o], o));
          egress_last[o] = egr_desc[o];
        end
      end
    end
  end

  // AXI monitor
  bit axi_armed;
  bit axi_outstanding;
  bit axi_outstanding_read;
  bit axi_read_mapped;
  int axi_since;
  int axi_read_latency;
  int axi_quiet_edges;
  logic axi_bvalid_last;
  logic axi_bready_last;
  logic [1:0] axi_bresp_last;
  logic axi_rvalid_last;
  logic axi_rready_last;
  logic [33:0] axi_read_last;

  always @(posedge cfg_clk) begin
    if (core_reset_held || cfg_reset_held) axi_quiet_edges++;
    else axi_quiet_edges = 0;
    if (cfg_reset_held) axi_outstanding = 0;
    if (axi_armed && cfg_reset_held && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail($sformatf("axi_bvalid %b and axi_rvalid %b in a register file reset", axi_bvalid, axi_rvalid));
    if (axi_armed && !cfg_reset_held) begin
      bit address_taken;
      bit write_taken;
      bit read_taken;
      write_taken = axi_awvalid === 1'b1 && axi_awready === 1'b1;
      read_taken = axi_arvalid === 1'b1 && axi_arready === 1'b1;
      address_taken = write_taken || read_taken;
      if (axi_quiet_edges >= AXI_QUIET && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        fail("AXI ready high in reset");
      if (write_taken && read_taken) fail("read and write address taken in one cycle");
      if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
      if (axi_awready === 1'b1 && !(axi_awvalid === 1'b1 && axi_wvalid === 1'b1))
        fail("axi_awready high without both write valids");
      if (axi_bvalid_last === 1'b1 && axi_bready_last !== 1'b1 && (axi_bvalid !== 1'b1 || axi_bresp !== axi_bresp_last))
        fail("write response changed before it was taken");
      if (axi_rvalid_last === 1'b1 && axi_rready_last !== 1'b1 &&
          (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== axi_read_last))
        fail("read response changed before it was taken");
      if (axi_bvalid === 1'b1 && (axi_bresp !== OKAY && axi_bresp !== SLVERR)) fail($sformatf("bresp %b", axi_bresp));
      if (axi_rvalid === 1'b1 && (axi_rresp !== OKAY && axi_rresp !== SLVERR)) fail($sformatf("rresp %b", axi_rresp));
      if (axi_bvalid !== 1'b0 && axi_bvalid !== 1'b1) fail("axi_bvalid unknown");
      if (axi_rvalid !== 1'b0 && axi_rvalid !== 1'b1) fail("axi_rvalid unknown");
      if (axi_outstanding) begin
        axi_since++;
        if (address_taken) fail("AXI address taken while a transaction was outstanding");
        if (!axi_outstanding_read && axi_rvalid === 1'b1) fail("read response during a write");
        if (axi_outstanding_read && axi_bvalid === 1'b1) fail("write response during a read");
        if (axi_outstanding_read && axi_rvalid === 1'b1 && axi_rvalid_last !== 1'b1 && !core_reset_held) begin
          if (axi_since > AXI_LATENCY) fail($sformatf("read answered after %0d cfg cycles", axi_since));
          if (axi_read_mapped) begin
            if (axi_read_latency < 0) axi_read_latency = axi_since;
            else if (axi_read_latency != axi_since)
              fail($sformatf("read answered after %0d cfg cycles, earlier after %0d", axi_since, axi_read_latency));
          end
        end
        if (!axi_outstanding_read && axi_bvalid === 1'b1 && axi_bvalid_last !== 1'b1 && axi_since > AXI_LATENCY)
          fail($sformatf("write answered after %0d cfg cycles", axi_since));
        if ((axi_bvalid === 1'b1 && axi_bready === 1'b1) || (axi_rvalid === 1'b1 && axi_rready === 1'b1))
          axi_outstanding = 0;
      end else begin
        if ((axi_bvalid === 1'b1 && axi_bvalid_last !== 1'b1) || (axi_rvalid === 1'b1 && axi_rvalid_last !== 1'b1))
          fail("AXI response without a request");
        if (write_taken) begin
          axi_outstanding = 1;
          axi_outstanding_read = 0;
          axi_since = 0;
        end else if (read_taken) begin
          int kind;
          int unit;
          int index;
          decode(axi_araddr, kind, unit, index);
          axi_outstanding = 1;
          axi_outstanding_read = 1;
          axi_read_mapped = kind != REG_UNMAPPED;
          axi_since = 0;
        end
      end
    end
    axi_bvalid_last = axi_bvalid;
    axi_bready_last = axi_bready;
    axi_bresp_last = axi_bresp;
    axi_rvalid_last = axi_rvalid;
    axi_rready_last = axi_rready;
    axi_read_last = {axi_rresp, axi_rdata};
  end

  // AXI master
  int axi_handshake;
  int axi_answer;
  bit axi_abandon;

  // record tells the model of the write at its handshake, since the write lands before the response
  // may be taken
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input bit record = 0);
    int waited;
    response = 2'bxx;
    @(negedge cfg_clk);
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_wvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < AXI_WAIT && !axi_abandon);
    axi_handshake = cycle;
    @(negedge cfg_clk);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_awaddr <= 16'(next_random());
    axi_wdata <= next_random();
    axi_wstrb <= 4'(next_random());
    if (axi_abandon) return;
    if (waited >= AXI_WAIT) begin
      fail($sformatf("write to %h not taken", address));
      return;
    end
    if (record) model.write(address, data, axi_handshake, axi_handshake + WRITE_LANDS);
    waited = 0;
    forever begin
      axi_bready <= (next_random() % 4) != 0;
      @(posedge cfg_clk);
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && !axi_abandon) break;
      waited++;
      if (waited >= AXI_WAIT || axi_abandon) begin
        if (!axi_abandon) fail($sformatf("write to %h not answered", address));
        @(negedge cfg_clk);
        axi_bready <= 1'b0;
        return;
      end
      @(negedge cfg_clk);
    end
    axi_answer = cycle;
    response = axi_bresp;
    @(negedge cfg_clk);
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    response = 2'bxx;
    data = 'x;
    @(negedge cfg_clk);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < AXI_WAIT && !axi_abandon);
    axi_handshake = cycle;
    @(negedge cfg_clk);
    axi_arvalid <= 1'b0;
    axi_araddr <= 16'(next_random());
    if (axi_abandon) return;
    if (waited >= AXI_WAIT) begin
      fail($sformatf("read of %h not taken", address));
      return;
    end
    waited = 0;
    forever begin
      axi_rready <= (next_random() % 4) != 0;
      @(posedge cfg_clk);
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && !axi_abandon) break;
      waited++;
      if (waited >= AXI_WAIT || axi_abandon) begin
        if (!axi_abandon) fail($sformatf("read of %h not answered", address));
        @(negedge cfg_clk);
        axi_rready <= 1'b0;
        return;
      end
      @(negedge cfg_clk);
    end
    axi_answer = cycle;
    response = axi_rresp;
    data = axi_rdata;
    @(negedge cfg_clk);
    axi_rready <= 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response, 1);
    if (response !== OKAY) fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response, expected === OKAY);
    if (response !== expected)
      fail($sformatf("write of %h to %h with strobe %b answered %b, expected %b", data, address, strobe, response, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic expect_reset_gap(input int port, input string label);
    logic [31:0] data;
    read_register(output_address(port, REG_GAP), data);
    if (data !== RESET_GAP)
      fail($sformatf("release_gap of output %0d reads %0d after %s, %0d expected", port, data, label, RESET_GAP));
  endtask

  task automatic read_unmapped(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== SLVERR || data !== 32'd0)
      fail($sformatf("read of unmapped %h answered %b with %h", address, response, data));
  endtask

  task automatic check_status(input int port, input logic [31:0] status, input bit pending);
    if (^status === 1'bx) fail($sformatf("status of output %0d reads %h", port, status));
    else begin
      if (status[0] != (status[12:4] == 0)) fail($sformatf("status of output %0d reads %h", port, status));
      if (status[1] != pending) fail($sformatf("status of output %0d reads %h, pending %0d expected", port, status, pending));
      if ({status[31:13], status[3:2]} != 0) fail($sformatf("status of output %0d reads %h", port, status));
      if (status[12:4] > 256) fail($sformatf("status of output %0d counts %0d entries", port, status[12:4]));
    end
  endtask

  task automatic read_status(input int port, output logic [31:0] status, input bit pending = 0);
    read_register(output_address(port, REG_STATUS), status);
    check_status(port, status, pending);
  endtask

  task automatic set_output(input int port, input bit enabled, input int shift_value, input int gap_value);
    logic [31:0] data;
    write_register(output_address(port, REG_CONTROL), 0);
    write_register(output_address(port, REG_SHIFT), shift_value);
    read_register(output_address(port, REG_SHIFT), data);
    if (data !== 32'(shift_value > 10 ? 10 : shift_value))
      fail($sformatf("bucket_shift of idle output %0d reads %h after a write of %0d", port, data, shift_value));
    model.shift_in_use(port, int'(data[3:0]));
    write_register(output_address(port, REG_GAP), gap_value);
    if (enabled) write_register(output_address(port, REG_CONTROL), 1);
  endtask

  task automatic set_budget(input int partition, input int class_index, input int value);
    write_register(budget_address(partition, class_index), value);
  endtask

  task automatic set_budgets(input int classes[$], input int values[$]);
    for (int p = 0; p < PORTS; p++)
      foreach (classes[i]) set_budget(p, classes[i], values[i]);
  endtask

  task automatic enable_output(input int port, input bit enabled);
    write_register(output_address(port, REG_CONTROL), enabled);
  endtask

  task automatic set_gap(input int port, input int value);
    write_register(output_address(port, REG_GAP), value);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void traffic(input int partition, input int percent, input int ports[$], input int classes[$],
                                  input int quota = -1, input int spacing = 0, input bit in_turn = 0);
    link_ports[partition] = ports;
    link_classes[partition] = classes;
    offer_percent[partition] = percent;
    link_quota[partition] = quota;
    link_spacing[partition] = spacing;
    link_in_turn[partition] = in_turn;
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PORTS; p++) link_quota[p] = 0;
  endfunction

  task automatic wait_links_idle();
    int waited;
    waited = 0;
    while (waited < 2000) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (directed[p].size() > 0 || (ing_valid[p] === 1'b1 && link_state[p] == LINK_UP)) busy = 1;
      if (!busy) break;
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic send(input int partition, input int port, input int class_index, output kudu_entry entry);
    int transfers_before;
    int waited;
    transfers_before = transfers[partition];
    directed[partition].push_back(make_descriptor(partition, port, class_index));
    waited = 0;
    while (transfers[partition] == transfers_before && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (transfers[partition] == transfers_before) fail($sformatf("link %0d took no transfer", partition));
    entry = last_entry[partition];
  endtask

  task automatic read_counters(output logic [31:0] staging [PORTS], output logic [31:0] late [PORTS],
                               output logic [31:0] overflow [PORTS], output logic [31:0] disabled [PORTS]);
    for (int i = 0; i < PORTS; i++) begin
      read_register(staging_address(i), staging[i]);
      read_register(output_address(i, REG_LATE), late[i]);
      read_register(output_address(i, REG_OVERFLOW), overflow[i]);
      read_register(output_address(i, REG_DISABLED), disabled[i]);
    end
  endtask

  task automatic clear_counters(input logic [31:0] staging [PORTS], input logic [31:0] late [PORTS],
                                input logic [31:0] overflow [PORTS], input logic [31:0] disabled [PORTS]);
    for (int i = 0; i < PORTS; i++) begin
      if (staging[i] !== 0) write_register(staging_address(i), 0);
      if (late[i] !== 0) write_register(output_address(i, REG_LATE), 0);
      if (overflow[i] !== 0) write_register(output_address(i, REG_OVERFLOW), 0);
      if (disabled[i] !== 0) write_register(output_address(i, REG_DISABLED), 0);
    end
  endtask

  // advance time until every calendar is empty, so nothing is held
  task automatic wait_empty(input bit [PORTS-1:0] pending = '0);
    int saved_step;
    int start;
    logic [31:0] status;
    saved_step = time_step;
    start = cycle;
    forever begin
      bit all_empty;
      all_empty = 1;
      for (int o = 0; o < PORTS; o++) begin
        read_status(o, status, pending[o]);
        if (status[0] !== 1'b1) all_empty = 0;
      end
      if (all_empty) break;
      time_step = 1;
      wait_cycles(64);
      if (cycle - start > 40000) begin
        fail("calendars never emptied");
        break;
      end
    end
    time_step = saved_step;
  endtask

  // stop traffic, drain and check every counter against the model
  longint settled_drops;

  task automatic settle(input string label, input bit [PORTS-1:0] pending = '0);
    logic [31:0] staging [PORTS];
    logic [31:0] late [PORTS];
    logic [31:0] overflow [PORTS];
    logic [31:0] disabled [PORTS];
    int released;
    stop_traffic();
    wait_links_idle();
    wait_cycles(96);
    wait_empty(pending);
    wait_cycles(32);
    model.account();
    read_counters(staging, late, overflow, disabled);
    model.check_counters(staging, late, overflow, disabled);
    settled_drops = 0;
    for (int i = 0; i < PORTS; i++)
      settled_drops += longint'(staging[i]) + longint'(late[i]) + longint'(overflow[i]) + longint'(disabled[i]);
    if (trace) begin
      for (int i = 0; i < PORTS; i++)
        $display("counters %0d: staging %0d late %0d overflow %0d disabled %0d", i, staging[i], late[i], overflow[i],
                 disabled[i]);
    end
    released = model.accounted - model.unreleased;
    $display("%s: settled at cycle %0d, %0d transfers, %0d released, %0d dropped", label, cycle, model.accounted, released,
             model.unreleased);
    clear_counters(staging, late, overflow, disabled);
    model.close_phase();
  endtask

  function automatic int min_window(input int marks[$], input int first, input int last, input int width);
    int best;
    int low;
    int high;
    best = NEVER;
    if (last - first < width) return 0;
    low = 0;
    high = 0;
    for (int start = first; start + width <= last; start++) begin
      while (low < marks.size() && marks[low] < start) low++;
      while (high < marks.size() && marks[high] < start + width) high++;
      if (high - low < best) best = high - low;
    end
    return best;
  endfunction

  // workload
  int figure_enqueues;
  int figure_dequeues;
  int figure_admits;

  task automatic measure_enqueues(input int ports[$], input int windows);
    longint counts [$];
    int edges [$];
    int base;
    logic [31:0] data;
    base = cycle + 40;
    if (base % 2 != cycle % 2) base++;
    for (int k = 0; k <= windows; k++) begin
      foreach (ports[j]) begin
        while (cycle < base + 1000 * k + 24 * j) wait_cycles(1);
        read_register(output_address(ports[j], REG_DISABLED), data);
        counts.push_back(longint'(data));
        edges.push_back(axi_handshake);
      end
    end
    for (int k = 0; k < windows; k++) begin
      foreach (ports[j]) begin
        int first;
        int second;
        int span;
        longint taken_count;
        first = k * ports.size() + j;
        second = first + ports.size();
        span = edges[second] - edges[first];
        taken_count = (counts[second] - counts[first]) * 1000 / span;
        if (span != 1000) $display("enqueue window of output %0d spans %0d cycles", ports[j], span);
        if (int'(taken_count) < figure_enqueues) figure_enqueues = int'(taken_count);
      end
    end
  endtask

  function automatic int admits_figure();
    int best;
    best = NEVER;
    for (int p = 0; p < PORTS; p++) begin
      int sum;
      if (admit_marks[p].size() == 0) continue;
      if (admit_marks[p].size() < 1000) return 0;
      sum = 0;
      for (int i = 0; i < 1000; i++) sum += admit_marks[p][i];
      if (sum < best) best = sum;
      for (int i = 1000; i < admit_marks[p].size(); i++) begin
        sum += admit_marks[p][i] - admit_marks[p][i - 1000];
        if (sum < best) best = sum;
      end
    end
    return best == NEVER ? 0 : best;
  endfunction

  task automatic run_workload();
    int classes[$];
    int budgets[$];
    int all_ports[$];
    int measure_first;
    int measure_last;
    logic [31:0] status;
    figure_enqueues = NEVER;
    figure_dequeues = NEVER;
    for (int c = 0; c < 8; c++) begin
      classes.push_back(c);
      budgets.push_back(200 + 100 * c);
    end
    for (int o = 0; o < PORTS; o++) all_ports.push_back(o);
    set_budgets(classes, budgets);
    for (int o = 0; o < PORTS; o++) set_output(o, 0, 5, 32);
    $display("workload: release_gap 32 on every output, disabled, for the enqueue measurement");
    time_step = 1;

    // descriptors taken, counted as dropped by disabled outputs
    for (int p = 0; p < PORTS; p++) traffic(p, 100, '{p}, classes);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) admit_measure[p] = 1;
    wait_cycles(280);
    measure_enqueues(all_ports, 2);
    for (int p = 0; p < PORTS; p++) traffic(p, 100, '{3}, classes);
    wait_cycles(300);
    measure_enqueues('{3}, 2);
    for (int p = 0; p < PORTS; p++) traffic(p, 100, all_ports, classes);
    wait_cycles(300);
    measure_enqueues(all_ports, 2);
    for (int p = 0; p < PORTS; p++) admit_measure[p] = 0;
    figure_admits = admits_figure();
    settle("workload intake");

    // entries read out of enabled calendars that keep a backlog
    // A backlog of 256 entries waits 512 cycles, so budgets from 600 ticks keep every entry on time at
    // release and each entry read out is a send.
    budgets.delete();
    for (int c = 0; c < 8; c++) budgets.push_back(600 + 100 * c);
    set_budgets(classes, budgets);
    for (int o = 0; o < PORTS; o++) begin
      set_output(o, 0, 6, 64);
      enable_output(o, 1);
    end
    for (int p = 0; p < PORTS; p++) traffic(p, 100, all_ports, classes);
    wait_cycles(200);
    for (int o = 0; o < PORTS; o++) set_gap(o, 32);
    for (int o = 0; o < PORTS; o++) read_expect(output_address(o, REG_GAP), 32);
    $display("workload: release_gap 32 on every output for the dequeue measurement");
    wait_cycles(100);
    measure_first = cycle;
    wait_cycles(2600);
    measure_last = cycle;
    for (int o = 0; o < PORTS; o++) begin
      int count;
      read_status(o, status);
      if (status[12:4] == 0) fail($sformatf("calendar %0d ran empty during the dequeue measurement", o));
      count = min_window(release_marks[o], measure_first, measure_last, 1000);
      $display("output %0d: %0d releases in its slowest 1000 cycles", o, count);
      if (count < figure_dequeues) figure_dequeues = count;
    end
    settle("workload release");

    $display("FIGURE enqueues_per_kcycle %0d", figure_enqueues);
    $display("FIGURE dequeues_per_kcycle %0d", figure_dequeues);
    $display("FIGURE admits_per_kcycle %0d", figure_admits);
    if (figure_enqueues < 500) fail($sformatf("enqueues_per_kcycle %0d is below 500", figure_enqueues));
    if (figure_dequeues < 500) fail($sformatf("dequeues_per_kcycle %0d is below 500", figure_dequeues));
    if (figure_admits < 1000) fail($sformatf("admits_per_kcycle %0d is below 1000", figure_admits));
  endtask

  // calendar start from idle
  localparam int START_CLASS = 21;
  localparam int START_BUDGET = 20;

  // one descriptor to an idle output, whose SRAM write must fall exactly at the given edge after E0
  task automatic start_from_idle(input int link, input int port, input int expected, input string label);
    kudu_entry entry;
    int budget_low;
    int budget_high;
    int write_edge;
    int time_edge;
    send(link, port, START_CLASS, entry);
    expect_released(entry, IDLE_LATENCY, label);
    if (!entry.released) return;
    model.budget[link][START_CLASS].span(entry.accept_cycle, entry.release_cycle, budget_low, budget_high);
    write_edge = entry.release_cycle - 1 - EGRESS_AFTER_WRITE;
    time_edge = model.edge_of_time(entry.deadline - budget_low, entry.accept_cycle - 4);
    $display("%s: SRAM write of output %0d at E%0d", label, port, write_edge - (time_edge + 1));
    if (write_edge - (time_edge + 1) != expected)
      fail($sformatf("%s: %h written into output %0d at E%0d, E%0d expected", label, entry.offered, port,
                     write_edge - (time_edge + 1), expected));
  endtask

  // The core reset leaves every calendar on a write edge, and only counter clears and a bucket_shift
  // write reach these outputs before their first descriptor. Output 0 gets its own control write last,
  // so that the last request on its column goes to it.
  task automatic calendar_start_phase();
    stop_traffic();
    wait_links_idle();
    wait_cycles(100);
    time_step = 0;
    core_reset(12);
    for (int p = 0; p < PORTS; p++) wait_link_up(p);
    for (int o = 0; o < PORTS; o++) model.shift_in_use(o, 0);
    time_step = 1;
    set_budget(2, START_CLASS, START_BUDGET);
    set_budget(3, START_CLASS, START_BUDGET);
    write_register(output_address(1, REG_LATE), 0);
    write_register(output_address(2, REG_LATE), 0);
    write_register(output_address(2, REG_OVERFLOW), 0);
    write_register(output_address(3, REG_DISABLED), 0);
    write_register(output_address(4, REG_SHIFT), 0);
    for (int o = 4; o >= 0; o--) enable_output(o, 1);
    start_from_idle(2, 0, 9, "start after a core reset");
    start_from_idle(3, 1, 10, "start after a late counter clear");
    start_from_idle(2, 2, 9, "start after two counter clears");
    start_from_idle(3, 3, 10, "start after a disabled counter clear");
    start_from_idle(2, 4, 10, "start after a bucket_shift write");
    settle("calendar start from idle");

    // release_gap untouched since the reset
    for (int o = 0; o < PORTS; o++) expect_reset_gap(o, "the core reset of the calendar run");
  endtask

  // every counter of every column holds its count through a write of bit 16 alone
  task automatic counter_bit_sixteen();
    logic [31:0] count;
    for (int o = 0; o < PORTS; o++) set_output(o, 0, 0, 32);
    for (int p = 0; p < PORTS; p++) begin
      set_budget(p, 6, 0);
      set_budget(p, 7, 40);
      traffic(p, 100, '{p}, '{6}, 80);
    end
    wait_quotas();
    wait_cycles(100);
    for (int o = 0; o < PORTS; o++) enable_output(o, 1);
    time_step = 1;
    for (int p = 0; p < PORTS; p++) traffic(p, 100, '{p}, '{6, 7}, 12, 4);
    wait_quotas();
    wait_cycles(100);
    time_step = 0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) begin
        read_register(counter_address(c, i), count);
        if (count == 0) fail($sformatf("counter at %h holds no count before the bit 16 write", counter_address(c, i)));
        write_register(counter_address(c, i), 32'h0001_0000);
        read_expect(counter_address(c, i), count);
      end
    end
    settle("bit 16 counter writes");
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 8; i++) read_expect(counter_address(c, i), 0);
  endtask

  // register file
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [15:0] unmapped [$];
    logic [15:0] address;

    // reset values
    for (int o = 0; o < PORTS; o++) begin
      read_expect(output_address(o, REG_CONTROL), 0);
      read_expect(output_address(o, REG_SHIFT), 0);
      expect_reset_gap(o, "the initial reset");
      read_expect(output_address(o, REG_LATE), 0);
      read_expect(output_address(o, REG_OVERFLOW), 0);
      read_expect(output_address(o, REG_DISABLED), 0);
      read_expect(output_address(o, REG_STATUS), 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      read_expect(staging_address(p), 0);
      for (int c = 0; c < NUM_CLASSES; c++) read_expect(budget_address(p, c), 0);
    end

    // each budget keeps its own value while the others of its column are written
    for (int c = 0; c < NUM_CLASSES; c++) write_register(budget_address(2, c), 32'h0F00 + 77 * c);
    write_register(budget_address(6, 0), 32'h1234);
    for (int c = 0; c < NUM_CLASSES; c++) read_expect(budget_address(2, c), 32'h0F00 + 77 * c);

    // budgets keep bits 15:0
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        int class_index;
        class_index = (p * 7 + k * 9) % 32;
        value = next_random();
        write_register(budget_address(p, class_index), value);
        read_expect(budget_address(p, class_index), {16'd0, value[15:0]});
      end
    end
    write_register(budget_address(2, 5) | 16'd3, 32'hABCD_1234);
    read_expect(budget_address(2, 5) | 16'd1, 32'h0000_1234);
    read_expect(budget_address(2, 4), model.setting_value(budget_address(2, 4)));
    read_expect(budget_address(2, 6), model.setting_value(budget_address(2, 6)));

    // output settings
    for (int o = 0; o < PORTS; o++) begin
      write_register(output_address(o, REG_CONTROL), 32'hFFFF_FFFE);
      read_expect(output_address(o, REG_CONTROL), 0);
      write_register(output_address(o, REG_CONTROL), 32'hFFFF_FFFF);
      read_expect(output_address(o, REG_CONTROL), 1);
      write_register(output_address(o, REG_CONTROL), 0);
      read_expect(output_address(o, REG_CONTROL), 0);
      write_register(output_address(o, REG_GAP), 32'hFFFF_F000 | (o * 37 + 5));
      read_expect(output_address(o, REG_GAP), o * 37 + 5);
    end
    for (int k = 0; k < 7; k++) begin
      int written;
      int expected;
      case (k)
        0: begin written = 11; expected = 10; end
        1: begin written = 15; expected = 10; end
        2: begin written = 10; expected = 10; end
        3: begin written = 7; expected = 7; end
        4: begin written = 32'hFFFF_FFF3; expected = 3; end
        5: begin written = 1; expected = 1; end
        default: begin written = 0; expected = 0; end
      endcase
      write_register(output_address(k, REG_SHIFT), written);
      read_expect(output_address(k, REG_SHIFT), expected);
      read_status(k, data);
    end

    // counters ignore non-zero writes, status is read only
    for (int o = 0; o < PORTS; o++) begin
      write_register(output_address(o, REG_LATE), 32'h1 << o);
      write_register(output_address(o, REG_OVERFLOW), 32'hFFFF_FFFF);
      write_register(output_address(o, REG_DISABLED), 32'h8000_0000);
      read_expect(output_address(o, REG_LATE), 0);
      read_expect(output_address(o, REG_OVERFLOW), 0);
      read_expect(output_address(o, REG_DISABLED), 0);
      write_expect(output_address(o, REG_STATUS), 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_expect(output_address(o, REG_STATUS), 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      write_register(staging_address(p), 32'h10 + p);
      read_expect(staging_address(p), 0);
    end

    // partial strobes are refused
    value = model.setting_value(budget_address(1, 1));
    for (int strobe = 0; strobe < 15; strobe++) begin
      write_expect(budget_address(1, 1), next_random(), 4'(strobe), SLVERR);
      write_expect(output_address(strobe % 8, REG_CONTROL), 1, 4'(strobe), SLVERR);
    end
    read_expect(budget_address(1, 1), value);
    for (int o = 0; o < PORTS; o++) read_expect(output_address(o, REG_CONTROL), 0);

    // unmapped addresses
    unmapped = '{16'h0084, 16'h00FC, 16'h0188, 16'h07FC, 16'h0784, 16'h081C, 16'h083C, 16'h08FC, 16'h0900, 16'h0A00,
                 16'h1000, 16'h1800, 16'h2080, 16'h4000, 16'h8800, 16'hFFFC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_unmapped(unmapped[i]);
      read_unmapped(unmapped[i] | 16'd2);
    end
    for (int o = 0; o < PORTS; o++) read_expect(output_address(o, REG_CONTROL), 0);
    read_expect(budget_address(0, 0), model.setting_value(budget_address(0, 0)));
    read_expect(staging_address(0), 0);
    read_expect(staging_address(1), 0);

    // a read and a write offered together: the write goes first
    for (int k = 0; k < 4; k++) begin
      address = (k % 2) ? budget_address(4, 9 + k) : output_address(k, REG_GAP);
      value = 32'(pick(100, 4000));
      fork
        axi_write(address, value, 4'hF, response);
        axi_read(address, data, response);
      join
      model.write(address, value, axi_handshake, axi_answer);
      if (data !== value) fail($sformatf("read beside a write of %h to %h gave %h", value, address, data));
    end

    // write address ahead of its data
    @(negedge cfg_clk);
    axi_awaddr <= budget_address(6, 3);
    axi_awvalid <= 1'b1;
    repeat (5) @(negedge cfg_clk);
    axi_wdata <= 32'h0000_0BEE;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1'b1;
    do @(posedge cfg_clk); while (axi_awready !== 1'b1);
    @(negedge cfg_clk);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b1;
    do @(posedge cfg_clk); while (axi_bvalid !== 1'b1);
    if (axi_bresp !== OKAY) fail("write with late data refused");
    @(negedge cfg_clk);
    axi_bready <= 1'b0;
    model.write(budget_address(6, 3), 32'h0BEE, cycle - 20, cycle);
    read_expect(budget_address(6, 3), 32'h0BEE);

    // descriptors through the new settings
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 4, 32);
    for (int p = 0; p < PORTS; p++) begin
      set_budget(p, 2, 100 + 10 * p);
      traffic(p, 30, '{(p + 3) % 8, (p + 5) % 8}, '{2});
    end
    wait_cycles(600);
    settle("registers traffic");
    // counters holding counts ignore every non-zero write and clear on zero
    for (int o = 0; o < PORTS; o++) set_output(o, 0, 0, 32);
    for (int p = 0; p < PORTS; p++) begin
      set_budget(p, 6, 0);
      set_budget(p, 7, 40);
      traffic(p, 100, '{p}, '{6}, 80);
    end
    wait_quotas();
    wait_cycles(100);
    for (int o = 0; o < PORTS; o++) enable_output(o, 1);
    time_step = 1;
    for (int p = 0; p < PORTS; p++) traffic(p, 100, '{p}, '{6, 7}, 12, 4);
    wait_quotas();
    wait_cycles(100);
    time_step = 0;
    begin
      logic [31:0] counts [4][8];
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 8; i++) begin
          read_register(counter_address(c, i), counts[c][i]);
          if (counts[c][i] == 0) fail($sformatf("counter at %h holds no count before the write check", counter_address(c, i)));
        end
        for (int k = 0; k < 32; k++) write_register(counter_address(c, k % 8), 32'h1 << k);
        for (int i = 0; i < 8; i++) read_expect(counter_address(c, i), counts[c][i]);
      end
    end
    settle("counter writes");
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 8; i++) read_expect(counter_address(c, i), 0);
    counter_bit_sixteen();
  endtask

  // resets
  task automatic pipe_reset(input int partition, input int length);
    #0.31;
    pipe_rst_n[partition] = 1'b0;
    pipe_reset_held[partition] = 1;
    model.pipe_reset(partition, pipe_cycle[partition] - 8);
    repeat (length) @(posedge pipe_clk[partition]);
    #0.37;
    pipe_rst_n[partition] = 1'b1;
    pipe_reset_held[partition] = 0;
  endtask

  task automatic core_reset(input int length, input realtime fall_delay = 0.21, input realtime rise_delay = 0.13);
    #(fall_delay);
    core_rst_n = 1'b0;
    core_reset_held = 1;
    core_fall_cycle = cycle;
    model.core_reset(cycle);
    for (int o = 0; o < PORTS; o++) egress_hold[o] = 0;
    wait_cycles(length);
    #(rise_delay);
    core_rst_n = 1'b1;
    core_reset_held = 0;
  endtask

  task automatic cfg_reset(input int length);
    #0.43;
    cfg_rst_n = 1'b0;
    cfg_reset_held = 1;
    axi_abandon = 1;
    repeat (length) @(posedge cfg_clk);
    #0.29;
    cfg_rst_n = 1'b1;
    cfg_reset_held = 0;
    axi_abandon = 0;
  endtask

  task automatic wait_link_up(input int partition);
    int waited;
    waited = 0;
    while (link_state[partition] != LINK_UP && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic expect_released(input kudu_entry entry, input int latency, input string label);
    int waited;
    waited = 0;
    while (!entry.released && waited < latency + 40) begin
      wait_cycles(1);
      waited++;
    end
    if (!entry.released) fail($sformatf("%s: %h not released", label, entry.offered));
    else if (entry.release_cycle - entry.accept_cycle > latency)
      fail($sformatf("%s: %h released %0d cycles after its transfer, %0d allowed", label, entry.offered,
                     entry.release_cycle - entry.accept_cycle, latency));
  endtask

  task automatic check_reset_values(input string label);
    for (int o = 0; o < PORTS; o++) begin
      read_expect(output_address(o, REG_CONTROL), 0);
      read_expect(output_address(o, REG_SHIFT), 0);
      expect_reset_gap(o, label);
      read_expect(output_address(o, REG_LATE), 0);
      read_expect(output_address(o, REG_OVERFLOW), 0);
      read_expect(output_address(o, REG_DISABLED), 0);
      read_expect(output_address(o, REG_STATUS), 1);
      model.shift_in_use(o, 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      read_expect(staging_address(p), 0);
      read_expect(budget_address(p, p % 4), 0);
    end
  endtask

  // crossing timing
  // Exact edges are only checked where every crossing edge lies at least CROSSING_CLEAR from each edge of
  // the other clock, because a closer one may resolve a cycle later in silicon.
  localparam realtime CROSSING_CLEAR = 0.2;
  localparam int GATE_IDLE = 64;
  realtime core_edge_time;
  realtime core_edge_period;
  realtime pipe_edge_time [PORTS];
  bit phase_watch = 1'b0;
  realtime transfer_phase [longint];

  always @(posedge core_clk) begin
    if (core_edge_time > 0) core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  for (genvar p = 0; p < PORTS; p++) begin : crossing
    always @(posedge pipe_clk[p]) begin
      pipe_edge_time[p] = $realtime;
      if (phase_watch && ing_valid[p] === 1'b1 && ing_ready[p] === 1'b1)
        transfer_phase[longint'(ing_desc[p][39:0])] = $realtime - core_edge_time;
    end
  end

  function automatic realtime phase_after(input realtime at, input realtime edge_time, input realtime period);
    realtime phase;
    phase = at - edge_time;
    return phase - period * $floor(phase / period);
  endfunction

  function automatic realtime core_phase(input realtime at);
    return phase_after(at, core_edge_time, core_edge_period);
  endfunction

  function automatic bit clear_of(input realtime phase, input realtime period);
    return phase >= CROSSING_CLEAR && phase <= period - CROSSING_CLEAR;
  endfunction

  // edge at which a descriptor became visible at the intake read side, from its deadline
  function automatic int visible_edge(input kudu_entry entry);
    int budget_low;
    int budget_high;
    int time_edge;
    model.budget[entry.partition][entry.class_index].span(entry.accept_cycle, entry.release_cycle, budget_low,
                                                           budget_high);
    time_edge = model.edge_of_time(entry.deadline - budget_low, entry.accept_cycle - 4);
    if (budget_low != budget_high || model.time_at(time_edge) != entry.deadline - budget_low) return NEVER;
    return time_edge + 1;
  endfunction

  task automatic expect_visible(input kudu_entry entry, input int edge_count, input string label);
    int visible;
    if (!transfer_phase.exists(entry.key) || !clear_of(transfer_phase[entry.key], core_edge_period)) begin
      fail($sformatf("%s: %h was transferred %.3f ns after a core_clk edge, too close to check its crossing", label,
                     entry.offered, transfer_phase.exists(entry.key) ? transfer_phase[entry.key] : -1.0));
      return;
    end
    expect_released(entry, IDLE_LATENCY, label);
    if (!entry.released) return;
    visible = visible_edge(entry);
    if (trace) $display("%s: %h transferred %.3f ns after core edge %0d, visible at edge %0d", label, entry.offered,
                        transfer_phase[entry.key], entry.accept_cycle - 1, visible);
    if (visible == NEVER) fail($sformatf("%s: deadline of %h dates no edge", label, entry.offered));
    else if (visible - entry.accept_cycle + 1 != edge_count)
      fail($sformatf("%s: %h visible at the intake read side at core_clk edge %0d after its transfer, expected %0d",
                     label, entry.offered, visible - entry.accept_cycle + 1, edge_count));
  endtask

  // a descriptor into a gated partition, then one 4 pipe cycles later into the clocked partition
  task automatic gated_intake(input int partition);
    kudu_entry first;
    kudu_entry second;
    logic [63:0] first_desc;
    logic [63:0] second_desc;
    realtime phase;
    wait_cycles(GATE_IDLE);

    // both transfers at least CROSSING_CLEAR from a core edge
    do begin
      @(posedge pipe_clk[partition]);
      #0.01;
      phase = core_phase($realtime - 0.01 + pipe_period);
    end while (!clear_of(phase, core_edge_period) || !clear_of(core_phase($realtime - 0.01 + 5 * pipe_period),
                                                            core_edge_period));
    first_desc = make_descriptor(partition, (partition + 1) % PORTS, 0);
    directed[partition].push_back(first_desc);
    @(posedge pipe_clk[partition]);
    #0.01;
    first = last_entry[partition];
    repeat (3) @(posedge pipe_clk[partition]);
    #0.01;
    second_desc = make_descriptor(partition, (partition + 2) % PORTS, 0);
    directed[partition].push_back(second_desc);
    @(posedge pipe_clk[partition]);
    #0.01;
    second = last_entry[partition];
    if (first == null || second == null || first.offered !== first_desc || second.offered !== second_desc) begin
      fail($sformatf("link %0d did not take two descriptors 4 pipe cycles apart", partition));
      return;
    end
    expect_visible(first, 5, $sformatf("gated partition %0d", partition));
    expect_visible(second, 2, $sformatf("clocked partition %0d", partition));
  endtask

  // ing_ready rise after a pipe reset alone, P the 3rd pipe edge after the release and C the 3rd core edge
  // after P. The reset starts at a pipe edge chosen so that both crossings are clear.
  task automatic ready_after_pipe_reset(input int partition, input int length);
    realtime cross_time;
    realtime answer_time;
    bit clear;
    int rise;
    do begin
      @(posedge pipe_clk[partition]);
      #0.01;
      cross_time = $realtime - 0.01 + (length + 3) * pipe_period;
      answer_time = cross_time + core_edge_period - core_phase(cross_time) + 2 * core_edge_period;
    end while (!clear_of(core_phase(cross_time), core_edge_period) ||
               !clear_of(phase_after(answer_time, cross_time, pipe_period), pipe_period));
    pipe_reset(partition, length);

    repeat (3) @(posedge pipe_clk[partition]);
    #0.01;
    clear = clear_of(core_phase($realtime - 0.01), core_edge_period);
    repeat (3) @(posedge core_clk);
    #0.01;
    clear &= clear_of(phase_after($realtime - 0.01, pipe_edge_time[partition], pipe_period), pipe_period);
    rise = 0;
    for (int k = 1; k <= 8 && rise == 0; k++) begin
      @(posedge pipe_clk[partition]);
      #0.01;
      if (ing_ready[partition] === 1'b1) rise = k;
    end
    if (trace) $display("link %0d reset for %0d pipe cycles: ing_ready rose at pipe edge %0d after C", partition, length,
                        rise);
    if (!clear)
      fail($sformatf("pipe reset of link %0d was not timed clear of the core_clk edges", partition));
    else if (rise != 3)
      fail($sformatf("ing_ready_%0d rose at pipe_clk edge %0d after the handshake's core edge, expected the 3rd",
                     partition, rise));
    wait_link_up(partition);
  endtask

  task automatic run_resets();
    int classes[$];
    int budgets[$];
    int all_ports[$];
    int released;
    int handshake;
    kudu_entry entry;
    logic [31:0] data;
    logic [1:0] response;
    classes = '{0, 1, 2, 3};
    budgets = '{300, 350, 400, 450};
    for (int o = 0; o < PORTS; o++) all_ports.push_back(o);
    check_reset_values("the initial reset");
    set_budgets(classes, budgets);
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 4, 32);
    time_step = 4;

    // each pipe reset alone, in mid-traffic with its intake FIFO filling
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) traffic(q, q == p ? 100 : 35, all_ports, classes);
      wait_cycles(150 + pick(0, 7));
      pipe_reset(p, 10 + p);
      wait_link_up(p);
      wait_cycles(150);
    end
    settle("pipe resets");
    for (int p = 0; p < PORTS; p++) read_expect(budget_address(p, 3), 450);

    // pipe reset of an idle partition, whose clock gate has closed
    wait_cycles(300);
    pipe_reset(5, 10);
    wait_link_up(5);
    send(5, 2, 1, entry);
    expect_released(entry, IDLE_LATENCY, "idle partition after its pipe reset");
    settle("idle pipe reset");

    // core reset in mid-traffic with a read outstanding
    for (int q = 0; q < PORTS; q++) traffic(q, q == 2 ? 100 : 35, all_ports, classes);
    wait_cycles(300);
    fork
      begin
        axi_read(budget_address(3, 1), data, response);
        if (!((response === OKAY && data === 32'd350) || (response === SLVERR && data === 32'd0)))
          fail($sformatf("read across a core reset answered %b with %h", response, data));
      end
      begin
        repeat (2) @(posedge cfg_clk);
        stop_traffic();
        core_reset(12);
      end
    join
    handshake = cycle;
    write_register(budget_address(0, 0), 77);
    if ((axi_handshake - handshake) / 2 > AXI_QUIET + 1)
      fail($sformatf("write after the core reset taken %0d cycles after release", axi_handshake - handshake));
    read_expect(budget_address(0, 0), 77);
    write_register(budget_address(0, 0), 0);
    check_reset_values("the core reset in mid-traffic");
    set_budgets(classes, budgets);
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 4, 32);
    for (int q = 0; q < PORTS; q++) traffic(q, 35, all_ports, classes);
    wait_cycles(300);
    settle("core reset");

    // register file reset in mid-traffic, traffic carries on untouched
    for (int q = 0; q < PORTS; q++) traffic(q, 35, all_ports, classes);
    wait_cycles(200);
    cfg_reset(10);
    handshake = cycle;
    read_expect(budget_address(3, 1), 350);
    if ((axi_handshake - handshake) / 2 > AXI_QUIET + 1)
      fail($sformatf("read after the register file reset taken %0d cycles after release", axi_handshake - handshake));
    for (int o = 0; o < PORTS; o++) read_expect(output_address(o, REG_GAP), 32);
    wait_cycles(200);
    settle("register file reset");

    // a write in flight when the register file is reset takes effect or not, but is never answered
    fork
      begin
        logic [1:0] lost;
        axi_write(budget_address(6, 7), 32'd1234, 4'hF, lost);
        handshake = axi_handshake;
      end
      begin
        repeat (1) @(posedge cfg_clk);
        cfg_reset(9);
      end
    join
    read_register(budget_address(6, 7), data);
    if (data === 32'd1234) model.write(budget_address(6, 7), 1234, handshake, cycle);
    else if (data !== 32'd0) fail($sformatf("budget written across a register file reset reads %h", data));
    for (int p = 0; p < PORTS; p++) read_expect(budget_address(p, 2), 400);
    for (int o = 0; o < PORTS; o++) read_expect(output_address(o, REG_CONTROL), 1);

    // a response waiting for its ready when the register file is reset
    response_at_cfg_reset(0, budget_address(6, 8), 32'h2D5);
    read_expect(budget_address(6, 8), 32'h2D5);
    response_at_cfg_reset(1, budget_address(3, 1), 0);
    read_expect(budget_address(3, 1), 350);

    // core reset with every calendar filled across the wrap of its bucket index, the last request on
    // each column a budget write and a read response waiting for rready
    set_budgets('{5}, '{110});
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 2, 4095);
    advance_to_bucket(2, 25);
    fill_calendars(5);
    for (int c = 0; c < 4; c++) write_register(budget_address(c, 9 + c), 32'h100 + c);
    read_held_across_core_reset(budget_address(7, 5), 110);
    check_reset_values("the core reset with filed entries");
    for (int c = 0; c < 4; c++) begin
      read_expect(budget_address(c, 9 + c), 0);
      read_expect(budget_address(c + 4, 9 + c), 0);
    end
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 2, 32);
    time_step = 1;
    wait_cycles(200);
    settle("core reset with filed entries");

    // exact ing_ready rise after pipe resets alone, released at every phase of the two clocks
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < (p == 0 ? 6 : 2); k++) ready_after_pipe_reset(p, 8 + 3 * k + p % 2);

    // core reset alone, then one per output with a read of its release_gap waiting through the reset
    for (int o = 0; o < PORTS; o++) set_gap(o, 40 + o);
    core_reset(12);
    for (int p = 0; p < PORTS; p++) wait_link_up(p);
    check_reset_values("a core reset alone");
    for (int o = 0; o < PORTS; o++) begin
      set_gap(o, 40 + o);
      read_gap_across_core_reset(o);
    end
    check_reset_values("the core resets with a read waiting");
  endtask

  // the read is offered from the 3rd cfg_clk edge after the fall, so it can only be taken once the
  // reset has ended, in the first ready cycle
  task automatic read_gap_across_core_reset(input int port);
    logic [31:0] data;
    logic [1:0] response;
    int offered;
    int rise;
    fork
      begin
        core_reset(12);
        rise = cycle;
      end
      begin
        repeat (3) @(posedge cfg_clk);
        offered = cycle;
        axi_read(output_address(port, REG_GAP), data, response);
      end
    join
    for (int p = 0; p < PORTS; p++) wait_link_up(p);
    $display("resets: release_gap of output %0d read during a core reset, taken %0d cycles after the reset ended",
             port, axi_handshake - rise);
    if (offered >= rise) fail($sformatf("read of release_gap of output %0d offered after the core reset ended", port));
    else if (axi_handshake <= rise || (axi_handshake - rise) / 2 > AXI_QUIET + 1)
      fail($sformatf("read of release_gap of output %0d offered during a core reset taken %0d cycles after its release",
                     port, axi_handshake - rise));
    if (response !== OKAY || data !== RESET_GAP)
      fail($sformatf("release_gap of output %0d read %b %0d just after a core reset, OKAY %0d expected", port, response,
                     data, RESET_GAP));
  endtask

  // core reset of every link offering back to back into full calendars
  // core_rst_n falls 0.26 ns after core edge C0 and is held for 8 core cycles, so the core logic runs
  // up to C11 and leaves reset after C12, the 4th edge after the rise.
  localparam realtime LINKS_FALL_DELAY = 0.26;
  localparam int LINKS_RESET_LENGTH = 8;
  localparam int LEAVE_AFTER_RISE = 4;
  localparam int READY_OFF_EDGE = 3;
  localparam int READY_ON_CYCLES = 16;
  localparam int FILLED_ENTRIES = 8;
  localparam int LATE_RELEASE_EDGE = 9;
  localparam realtime EDGE_SLACK = 0.001;

  // number of the pipe edge at, counting the edges of its link after from
  function automatic int pipe_edge_index(input realtime from, input realtime at);
    return int'($ceil((at - from) / pipe_period - 1.0e-6));
  endfunction

  task automatic run_reset_links();
    int classes[$];
    int budgets[$];
    int all_ports[$];
    int first_mark [PORTS];
    int filed_low;
    int filed_high;
    int last_rise;
    int late_rises;
    int after_count;
    int released_after;
    realtime start;
    realtime enter_time;
    realtime ready_off_from;
    realtime leave_time;
    logic [31:0] status;
    classes = '{0, 1, 2, 3};
    budgets = '{160, 180, 200, 220};
    for (int o = 0; o < PORTS; o++) all_ports.push_back(o);
    set_budgets(classes, budgets);
    time_step = 1;

    // a gap of 2.5 cycles builds a backlog of about 40 entries, which a gap of 2 cycles then keeps
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 3, 40);
    for (int q = 0; q < PORTS; q++) traffic(q, 100, all_ports, classes);
    wait_cycles(400);
    for (int o = 0; o < PORTS; o++) set_gap(o, 32);
    wait_cycles(100);
    filed_low = NEVER;
    filed_high = 0;
    for (int o = 0; o < PORTS; o++) begin
      read_status(o, status);
      if (int'(status[12:4]) < filed_low) filed_low = int'(status[12:4]);
      if (int'(status[12:4]) > filed_high) filed_high = int'(status[12:4]);
    end
    $display("reset links: calendars hold %0d to %0d entries before the reset", filed_low, filed_high);
    if (filed_low < FILLED_ENTRIES) fail($sformatf("a calendar holds %0d entries before the reset", filed_low));

    // reset
    transfer_watch = 1;
    for (int p = 0; p < PORTS; p++) transfer_times[p].delete();
    wait_cycles(20);
    @(posedge core_clk);
    start = $realtime;
    for (int o = 0; o < PORTS; o++) first_mark[o] = release_marks[o].size();
    core_reset(LINKS_RESET_LENGTH, LINKS_FALL_DELAY, LINKS_FALL_DELAY);
    $display("reset links: core_rst_n fell %.2f ns after core edge %0d", LINKS_FALL_DELAY, core_fall_cycle);
    ready_off_from = start + 4 * core_edge_period;
    enter_time = start + CORE_RESET_ENTER * core_edge_period;
    leave_time = start + (LINKS_RESET_LENGTH + LEAVE_AFTER_RISE) * core_edge_period;
    for (int p = 0; p < PORTS; p++) wait_link_up(p);
    wait_cycles(200);
    settle("core reset of every link");
    transfer_watch = 0;

    // links
    after_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      realtime last;
      realtime first;
      realtime phase;
      int off_edge;
      int on_edge;
      bit near;
      last = -1.0;
      first = -1.0;
      foreach (transfer_times[p][i]) begin
        realtime at;
        at = transfer_times[p][i];
        if (at >= enter_time - EDGE_SLACK && at <= leave_time + EDGE_SLACK)
          fail($sformatf("link %0d took a descriptor %.3f ns after the fall, with the core logic in reset from %.3f ns",
                         p, at - start - LINKS_FALL_DELAY, enter_time - start - LINKS_FALL_DELAY));
        if (at <= leave_time + EDGE_SLACK) last = at;
        else begin
          if (first < 0) first = at;
          after_count++;
        end
      end
      if (last < 0 || first < 0) begin
        fail($sformatf("link %0d took nothing before or nothing after the reset", p));
        continue;
      end

      // ing_ready is low from the 3rd pipe edge after C4, the 4th when C4 lies within 200 ps of a pipe edge
      phase = phase_after(last, ready_off_from, pipe_period);
      near = phase < CROSSING_CLEAR || phase > pipe_period - CROSSING_CLEAR;
      off_edge = pipe_edge_index(ready_off_from, last);
      on_edge = pipe_edge_index(leave_time, first);
      $display("reset links: link %0d last %.3f ns (pipe edge %0d after C4), first %.3f ns (ing_ready up at edge %0d after C%0d)",
               p, last - start - LINKS_FALL_DELAY, off_edge, first - start - LINKS_FALL_DELAY, on_edge - 1,
               LINKS_RESET_LENGTH + LEAVE_AFTER_RISE);
      if (off_edge > READY_OFF_EDGE + near)
        fail($sformatf("link %0d took a descriptor at pipe edge %0d after C4, ing_ready low from the %0d expected", p,
                       off_edge, READY_OFF_EDGE + near));
      if (on_edge - 1 > READY_ON_CYCLES)
        fail($sformatf("ing_ready_%0d rose %0d pipe cycles after the core logic left reset, %0d allowed", p, on_edge - 1,
                       READY_ON_CYCLES));
    end

    // egress runs until C11 and is low from C12, with every output disabled after the reset
    late_rises = 0;
    last_rise = -NEVER;
    released_after = 0;
    for (int o = 0; o < PORTS; o++) begin
      for (int i = first_mark[o]; i < release_marks[o].size(); i++) begin
        int rise;
        rise = release_marks[o][i] - core_fall_cycle;
        if (rise >= CORE_RESET_EGRESS) begin
          fail($sformatf("egr_valid_%0d rose at core edge %0d after the fall", o, rise));
          released_after++;
        end else begin
          if (rise >= LATE_RELEASE_EDGE) late_rises++;
          if (rise > last_rise) last_rise = rise;
        end
      end
    end
    $display("reset links: %0d releases at core edges %0d to %0d after the fall, the last at edge %0d", late_rises,
             LATE_RELEASE_EDGE, CORE_RESET_ENTER, last_rise);
    if (late_rises == 0)
      fail($sformatf("no output released at core edges %0d to %0d after the fall, the last at edge %0d",
                     LATE_RELEASE_EDGE, CORE_RESET_ENTER, last_rise));

    // conservation from the core logic leaving reset on
    $display("reset links: %0d transfers after the reset, %0d released and %0d counted", after_count, released_after,
             settled_drops);
    if (released_after + settled_drops != after_count)
      fail($sformatf("%0d transfers after the core reset, but %0d released and %0d counted", after_count, released_after,
                     settled_drops));
  endtask

  // response pending at a register file reset
  // axi_bvalid and axi_rvalid must be low a few ps after cfg_rst_n falls, without waiting for a cfg_clk
  // edge, and stay low until the reset ends. cfg_rst_n falls 0.43 ns after edge K for a write and after
  // K+4 for a read, with the ready low, and is held for 9 cfg cycles.
  localparam int RESPONSE_WATCH = 13;

  task automatic expect_no_response(input string when);
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail($sformatf("axi_bvalid %b and axi_rvalid %b %s", axi_bvalid, axi_rvalid, when));
  endtask

  task automatic response_at_cfg_reset(input bit read, input logic [15:0] address, input logic [31:0] value);
    int waited;
    string kind;
    kind = read ? "read" : "write";
    @(negedge cfg_clk);
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    if (read) begin
      axi_araddr <= address;
      axi_arvalid <= 1'b1;
    end else begin
      axi_awaddr <= address;
      axi_wdata <= value;
      axi_wstrb <= 4'hF;
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
    end
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while ((read ? axi_arready : axi_awready) !== 1'b1 && waited < AXI_WAIT);
    axi_handshake = cycle;
    if (waited >= AXI_WAIT) fail($sformatf("%s of %h not taken", kind, address));
    else if (!read) model.write(address, value, axi_handshake, axi_handshake + WRITE_LANDS);
    if (read) begin
      #0.1;
      axi_arvalid <= 1'b0;
      repeat (4) @(posedge cfg_clk);
    end

    fork
      cfg_reset(9);
      begin
        #0.1;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        #0.32;
        if ((read ? axi_rvalid : axi_bvalid) !== 1'b1)
          fail($sformatf("no %s response pending 10 ps before cfg_rst_n fell", kind));
        #0.015;
        expect_no_response($sformatf("5 ps after cfg_rst_n fell with a %s response pending", kind));
        #(2 * core_edge_period - 0.445);
        for (int n = 1; n <= RESPONSE_WATCH; n++) begin
          expect_no_response($sformatf("10 ps before cfg_clk edge %0d after the fall, %s pending", n, kind));
          @(posedge cfg_clk);
          #0.01;
          expect_no_response($sformatf("10 ps after cfg_clk edge %0d after the fall, %s pending", n, kind));
          #(2 * core_edge_period - 0.02);
        end
      end
    join
  endtask

  // calendar
  task automatic run_calendar();
    kudu_entry first;
    kudu_entry later;
    kudu_entry earlier;
    logic [31:0] data;
    int classes[$];
    classes = '{0, 1, 2, 3, 4, 5, 6, 7};

    // expiry, filing and release meeting on one bucket, time stepping every cycle
    for (int k = 0; k < 2; k++) begin
      if (k == 0) set_budgets(classes, '{12, 18, 24, 30, 36, 40, 44, 50});
      else set_budgets(classes, '{120, 170, 220, 236, 244, 252, 262, 300});
      set_output(1, 1, k == 0 ? 0 : 3, 48);
      time_step = 1;
      for (int p = 0; p < 4; p++) traffic(p, 15, '{1}, classes);
      wait_cycles(1500);
      settle(k == 0 ? "calendar at bucket_shift 0" : "calendar at bucket_shift 3");
    end

    // the largest budget that keeps the horizon rule, and one beyond it
    set_output(4, 1, 8, 32);
    set_budget(6, 0, 31 * 256 - 11);
    set_budget(6, 1, 32 * 256 + 10);
    time_step = 2;
    traffic(6, 100, '{4}, '{0, 1}, 24, 40);
    wait_cycles(1400);
    settle("horizon at bucket_shift 8");

    // a filing into an earlier bucket withdraws the entry chosen for release
    time_step = 0;
    set_output(2, 1, 4, 640);
    set_budget(1, 0, 20);
    set_budget(1, 1, 300);
    set_budget(2, 2, 60);
    send(1, 2, 0, first);
    expect_released(first, IDLE_LATENCY, "first release");
    send(1, 2, 1, later);
    wait_cycles(20);
    send(2, 2, 2, earlier);
    wait_cycles(80);
    if (!earlier.released || !later.released || later.release_cycle < earlier.release_cycle)
      fail("the entry chosen for release left ahead of an earlier bucket");

    // a full bucket drops with an overflow count
    set_output(5, 1, 2, 4095);
    set_budget(3, 4, 40);
    traffic(3, 100, '{5}, '{4}, 12, 8);
    wait_cycles(200);
    read_status(5, data);
    if (data[12:4] != 8) fail($sformatf("a full bucket holds %0d entries", data[12:4]));
    read_expect(output_address(5, REG_OVERFLOW), 3);
    settle("calendar directed");
    // bucket order across every bucket index. the fill moves time by about 24 buckets, so the releases
    // start near bucket 1 and then near bucket 5, and every bucket from 4 on is passed by the search
    // from below once
    set_budgets('{5}, '{110});
    drain_in_order("bucket order", 10);
    drain_in_order("bucket order, second round", 14);
    calendar_start_phase();
  endtask

  // incast
  task automatic run_incast();
    int classes[$];
    int lost;
    int delivered;
    set_budgets('{0, 1, 2}, '{60, 600, 300});
    set_output(0, 1, 5, 32);
    set_output(1, 1, 5, 32);
    $display("incast: release_gap 32 on outputs 0 and 1");
    time_step = 1;
    for (int p = 1; p < PORTS; p++) traffic(p, 100, '{0}, '{0, 1});
    // the bystander's own offers come every other transfer, so only the incast can hold it back
    traffic(0, 100, '{0, 1}, '{0, 1, 2}, -1, 0, 1);
    wait_cycles(20);
    admit_measure[0] = 1;
    wait_cycles(3000);
    admit_measure[0] = 0;
    stop_traffic();
    wait_links_idle();
    wait_cycles(300);
    lost = 0;
    delivered = 0;
    foreach (model.flow[0][1][i]) begin
      if (model.flow[0][1][i].released) delivered++;
      else lost++;
    end
    $display("incast: bystander flow delivered %0d, lost %0d, link 0 admitted %0d per 1000 pipe cycles", delivered, lost,
             admits_figure());
    if (lost != 0) fail($sformatf("incast slowed the bystander flow, %0d descriptors lost", lost));
    if (admits_figure() < 1000) fail("incast slowed admission");
    $display("incast: inversion on output 0 reached %0d ticks, bound %0d", model.inversion[0],
             model.budget_max[0] - model.budget_min[0] + 32);
    settle("incast");
    // merge order between two saturating links, and the send rotation of one link
    merge_pairs(0, 1);
    merge_pairs(1, 1);
    merge_pairs(0, 0);
    merge_pairs(1, 0);
    send_rotation();
    merge_idle_ties(0, 0);
    merge_idle_ties(0, 2);
    merge_idle_ties(1, 0);
    merge_idle_ties(1, 2);
  endtask

  // configuration
  task automatic run_config();
    kudu_entry entry;
    kudu_entry filed [$];
    logic [31:0] data;
    int classes[$];
    int handshake;
    int answer;
    int low;
    int high;
    int filed_count;

    // a budget written to a gated partition is used by its next descriptor
    time_step = 0;
    set_output(0, 1, 6, 32);
    wait_cycles(300);
    set_budget(5, 7, 1234);
    wait_cycles(10);
    send(5, 0, 7, entry);
    expect_released(entry, IDLE_LATENCY, "budget write to a gated partition");
    if (entry.released && entry.deadline != time_abs + 1234) fail("descriptor after a budget write used another budget");
    settle("budget write");

    // counter clear while a bucket expires every cycle
    set_output(7, 1, 0, 4095);
    for (int c = 1; c <= 30; c++) begin
      set_budget(4, c, c + 1);
      classes.push_back(c);
    end
    traffic(4, 100, '{7}, classes, 30, 3);
    wait_cycles(200);
    read_expect(output_address(7, REG_LATE), 0);
    time_step = 1;
    wait_cycles(14);
    write_register(output_address(7, REG_LATE), 0);
    handshake = axi_handshake;
    answer = axi_answer;
    wait_cycles(360);
    time_step = 0;
    foreach (model.flow[4][7][i]) begin
      model.find_window(model.flow[4][7][i], cycle);
      if (!model.flow[4][7][i].released) filed.push_back(model.flow[4][7][i]);
    end
    filed.sort() with (item.deadline_low);
    low = 0;
    high = 0;
    for (int i = 0; i < filed.size(); i++) begin
      int expiry;
      expiry = model.edge_of_time(filed[i].deadline_low + 1, filed[i].accept_cycle);
      if (expiry > answer) low++;
      if (expiry + NOW_LAG + 2 >= handshake) high++;
    end
    // the entry chosen for release is counted at its paced release, which may still be ahead
    if (low > 0) low--;
    read_register(output_address(7, REG_LATE), data);
    $display("config: late counter after a clear during expiry reads %0d, expected %0d to %0d", data, low, high);
    if (int'(data) < low || int'(data) > high) fail($sformatf("late counter reads %0d after a clear, expected %0d to %0d",
                                                              data, low, high));
    write_register(output_address(7, REG_LATE), 0);
    read_expect(output_address(7, REG_OVERFLOW), 0);
    read_expect(output_address(7, REG_DISABLED), 0);
    read_expect(staging_address(4), 0);
    model.close_phase();

    // bucket_shift held pending while entries are filed
    set_output(3, 1, 3, 4095);
    classes.delete();
    for (int c = 0; c < 10; c++) begin
      set_budget(2, c, 80 + 16 * c);
      classes.push_back(c);
    end
    for (int c = 0; c < 10; c++) begin
      send(2, 3, c, entry);
      wait_cycles(6);
    end
    wait_cycles(300);
    write_register(output_address(3, REG_SHIFT), 0);
    read_expect(output_address(3, REG_SHIFT), 3);
    read_status(3, data, 1);
    read_expect(output_address(3, REG_LATE), 0);
    enable_output(3, 0);
    filed_count = 0;
    foreach (model.flow[2][3][i]) if (!model.flow[2][3][i].released) filed_count++;
    read_status(3, data, 1);
    if (data[12:4] != filed_count)
      fail($sformatf("disabled output holds %0d entries, %0d expected", data[12:4], filed_count));
    read_expect(output_address(3, REG_LATE), 0);
    time_step = 1;
    wait_cycles(400);
    read_status(3, data, 0);
    read_expect(output_address(3, REG_SHIFT), 0);
    read_expect(output_address(3, REG_LATE), filed_count);
    model.shift_in_use(3, 0);
    time_step = 0;
    enable_output(3, 1);
    set_budget(2, 1, 20);
    send(2, 3, 0, entry);
    send(2, 3, 1, entry);
    expect_released(entry, IDLE_LATENCY, "release after a bucket_shift change");
    wait_cycles(100);
    read_expect(output_address(3, REG_OVERFLOW), 1);
    settle("bucket_shift change");

    // an output disabled under traffic for more than 2^15 ticks
    set_budgets('{5, 6}, '{5000, 300});
    set_output(6, 1, 10, 4095);
    set_output(2, 1, 5, 32);
    time_step = 1;
    traffic(0, 100, '{6}, '{5}, 6, 20);
    wait_cycles(300);
    enable_output(6, 0);
    traffic(0, 3, '{6}, '{5});
    traffic(1, 3, '{2}, '{6});
    wait_cycles(33500);
    enable_output(6, 1);
    traffic(0, 10, '{6}, '{6});
    wait_cycles(600);
    settle("output disabled for 2^15 ticks");

    // deadlines more than 2^15 apart never stall an arbiter
    time_step = 1;
    for (int o = 0; o < 3; o++) set_output(o, 1, 10, 32);
    set_output(5, 1, 10, 32);
    set_output(4, 1, 5, 32);
    for (int o = 0; o < 3; o++) model.lax[o] = 1;
    model.lax[5] = 1;
    set_budget(0, 9, 0);
    set_budget(1, 9, 21845);
    set_budget(2, 9, 43690);
    set_budget(3, 9, 300);
    set_budget(7, 10, 0);
    set_budget(7, 11, 21845);
    set_budget(7, 12, 43690);
    for (int p = 0; p < 3; p++) traffic(p, 100, '{5}, '{9});
    traffic(3, 30, '{4}, '{9});
    traffic(7, 100, '{0, 1, 2}, '{10, 11, 12});
    wait_cycles(800);
    settle("far-apart deadlines");
    // the sampling edge of a read, against a counter step placed by time
    read_sampling_edge();
  endtask

  // pacing
  task automatic run_pacing();
    kudu_entry entry;
    kudu_entry next;
    int first;
    int count;
    real mean;
    set_budgets('{0}, '{600});
    set_output(2, 1, 5, 101);
    set_output(3, 1, 5, 5);
    time_step = 1;
    traffic(0, 100, '{2}, '{0}, -1, 4);
    traffic(1, 100, '{3}, '{0});
    wait_cycles(7200);
    stop_traffic();
    count = release_marks[2].size();
    if (count < 1050) fail($sformatf("only %0d releases at a gap of 6.3125 cycles", count));
    else begin
      first = count - 1001;
      mean = real'(release_marks[2][first + 1000] - release_marks[2][first]) / 1000.0;
      $display("pacing: mean spacing %0.4f cycles over 1000 releases at release_gap 101", mean);
      if (mean < 6.3125 * 0.99 || mean > 6.3125 * 1.01) fail($sformatf("mean release spacing %0.4f", mean));
    end
    count = release_marks[3].size();
    mean = real'(release_marks[3][count - 1] - release_marks[3][count - 501]) / 500.0;
    $display("pacing: mean spacing %0.4f cycles over 500 releases at release_gap 5", mean);
    if (mean > 2.0 * 1.01) fail($sformatf("mean release spacing %0.4f at release_gap 5", mean));
    settle("pacing");

    // an idle output releases at once and never bursts
    time_step = 0;
    set_output(4, 1, 5, 640);
    send(2, 4, 0, entry);
    expect_released(entry, IDLE_LATENCY, "idle output");
    wait_cycles(200);
    send(2, 4, 0, entry);
    expect_released(entry, IDLE_LATENCY, "idle output after a long gap");
    wait_cycles(10);
    send(2, 4, 0, next);
    expect_released(next, 60, "paced release");
    if (next.release_cycle > entry.release_cycle + 40 + 3)
      fail($sformatf("paced release came %0d cycles after the previous", next.release_cycle - entry.release_cycle));
    wait_cycles(100);
    traffic(2, 100, '{4}, '{0}, 4);
    wait_cycles(400);
    settle("idle pacing");
    // exact pacing under a backlog on every output
    paced_backlog('{40, 101, 57, 75, 44, 90, 48, 122}, 0);
    paced_backlog('{40, 101, 57, 75, 44, 90, 48, 122}, 3);
    reset_pacing();
  endtask

  function automatic int reset_series(input int count);
    return (RESET_GAP * count + 15) / 16;
  endfunction

  // releases of an output from index first on, up to the given cycle
  function automatic void marks_until(input int port, input int first, input int last, output int marks[$]);
    marks.delete();
    for (int i = first; i < release_marks[port].size() && release_marks[port][i] <= last; i++)
      marks.push_back(release_marks[port][i]);
  endfunction

  function automatic int max_window(input int marks[$], input int width);
    int best;
    int high;
    best = 0;
    high = 0;
    foreach (marks[low]) begin
      while (high < marks.size() && marks[high] < marks[low] + width) high++;
      if (high - low > best) best = high - low;
    end
    return best;
  endfunction

  // backlog from the core reset on, with no release_gap write on outputs 0 to 6. output 6 gets 32
  // under its backlog and output 7 gets 32 before it is enabled
  task automatic reset_pacing();
    int first [PORTS];
    int handshake;
    int stop;
    string spacings;
    core_reset(12);
    for (int p = 0; p < PORTS; p++) wait_link_up(p);
    for (int o = 0; o < PORTS; o++) begin
      expect_reset_gap(o, "the core reset of the pacing run");
      model.shift_in_use(o, 0);
    end
    time_step = 0;
    set_budgets('{10, 11}, '{8, 16});
    set_gap(7, 32);
    for (int o = 0; o < PORTS; o++) begin
      enable_output(o, 1);
      first[o] = release_marks[o].size();
    end
    $display("pacing: outputs 0 to 6 at the reset release_gap %0d, output 7 at 32 written before it is enabled",
             RESET_GAP);
    for (int p = 0; p < PORTS; p++) traffic(p, 100, '{p}, '{10, 11});
    wait_cycles(200);
    set_gap(6, 32);
    handshake = axi_handshake;
    $display("pacing: output 6 at release_gap 32 from cycle %0d", handshake);
    wait_cycles(1100);
    stop = cycle;
    stop_traffic();

    for (int o = 0; o < PORTS; o++) begin
      int marks[$];
      int most;
      marks_until(o, first[o], stop, marks);
      if (marks.size() < 170) begin
        fail($sformatf("output %0d released %0d times under a backlog after the core reset", o, marks.size()));
        continue;
      end
      if (model.flow[o][o].size() == 0 || marks[0] - model.flow[o][o][0].accept_cycle > IDLE_LATENCY)
        fail($sformatf("output %0d held its first release after the core reset", o));

      // release n after the first at ceil(101 n / 16), on output 6 until the write lands. a release
      // within WRITE_LANDS of the handshake may still be paced by the old value
      if (o < 7) begin
        for (int n = 1; n < marks.size(); n++) begin
          bit series;
          series = marks[n] - marks[0] == reset_series(n);
          if (o == 6 && marks[n - 1] >= handshake) begin
            if (marks[n] - marks[n - 1] != 2 && (marks[n - 1] > handshake + WRITE_LANDS || !series)) begin
              fail($sformatf("output 6 released %0d cycles after the previous at cycle %0d, 2 expected at release_gap 32",
                             marks[n] - marks[n - 1], marks[n - 1]));
              break;
            end
          end else if (!series) begin
            fail($sformatf("output %0d at release_gap %0d: release %0d came %0d cycles after the first, %0d expected", o,
                           RESET_GAP, n, marks[n] - marks[0], reset_series(n)));
            break;
          end
        end
        if (marks[16] - marks[0] != 101)
          fail($sformatf("output %0d made its 17th release since the core reset %0d cycles after the first, 101 expected",
                         o, marks[16] - marks[0]));
      end else begin
        for (int n = 1; n < marks.size(); n++) begin
          if (marks[n] - marks[n - 1] != 2) begin
            fail($sformatf("output 7, enabled after a write of 32, released %0d cycles after the previous, 2 expected",
                           marks[n] - marks[n - 1]));
            break;
          end
        end
      end

      // releases in 1000 cycles
      if (o < 6) begin
        most = max_window(marks, 1000);
        if (marks[marks.size() - 1] - marks[0] < 1000)
          fail($sformatf("output %0d held a backlog for only %0d cycles after the core reset", o,
                         marks[marks.size() - 1] - marks[0]));
        else if (most > 159)
          fail($sformatf("output %0d released %0d times in 1000 cycles at the reset release_gap, 159 allowed", o,
                         most));
        if (o == 0) begin
          spacings = "";
          for (int n = 1; n <= 16; n++) spacings = {spacings, $sformatf(" %0d", marks[n] - marks[n - 1])};
          $display("pacing: output 0 after the core reset, spacings%s, release 17 at %0d cycles, %0d in 1000 cycles",
                   spacings, marks[16] - marks[0], most);
        end
      end
    end
    settle("pacing after a core reset");
  endtask

  // clock gates
  task automatic run_idle_gates();
    kudu_entry entry;
    kudu_entry next;
    int before_count;
    logic [31:0] data;
    set_budgets('{0}, '{400});
    set_output(1, 1, 4, 32);
    time_step = 8;

    // one descriptor through an idle output
    wait_cycles(200);
    before_count = releases[1];
    send(0, 1, 0, entry);
    expect_released(entry, IDLE_LATENCY, "single descriptor");
    wait_cycles(300);
    if (releases[1] != before_count + 1) fail($sformatf("one descriptor gave %0d releases", releases[1] - before_count));

    // drain an output to empty
    before_count = releases[1];
    traffic(0, 100, '{1}, '{0}, 100, 2);
    wait_cycles(600);
    if (releases[1] != before_count + 100) fail($sformatf("100 descriptors gave %0d releases", releases[1] - before_count));
    read_status(1, data);
    if (data !== 32'd1) fail("output not empty after draining");

    // pipe reset of an idle partition
    wait_cycles(300);
    pipe_reset(6, 10);
    wait_link_up(6);
    send(6, 1, 0, entry);
    expect_released(entry, IDLE_LATENCY, "idle partition after its pipe reset");

    // the release gap keeps running while the calendar gate is closed
    set_gap(1, 1600);
    wait_cycles(150);
    send(3, 1, 0, entry);
    expect_released(entry, IDLE_LATENCY, "release before a long gap");
    wait_cycles(50);
    send(3, 1, 0, next);
    expect_released(next, 120, "paced release after the gate closed");
    if (next.release_cycle > entry.release_cycle + 100 + 3)
      fail($sformatf("paced release came %0d cycles after the previous", next.release_cycle - entry.release_cycle));
    settle("idle gates");

    // every link to every output alone, with time stepping once a cycle so that the intake to calendar
    // latency of each is measured, after short and long idle periods
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 4, 32);
    time_step = 1;
    wait_cycles(8);
    for (int k = 0; k < PORTS; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, (p + k) % PORTS, 0, entry);
        expect_released(entry, IDLE_LATENCY, "alone on its path");
        wait_cycles(k % 2 == 0 ? 2 : 80);
      end
    end
    settle("every link to every output");

    // intake crossing into gated and clocked partitions
    phase_watch = 1;
    for (int p = 0; p < PORTS; p++) gated_intake(p);
    phase_watch = 0;
    settle("intake crossing");
  endtask

  // random settings and traffic within the software rules
  task automatic run_random();
    int classes[$];
    int budgets[$];
    for (int phase = 0; phase < 4; phase++) begin
      int shift_min;
      shift_min = 10;
      for (int o = 0; o < PORTS; o++) begin
        int shift_value;
        shift_value = pick(2, 7);
        if (shift_value < shift_min) shift_min = shift_value;
        set_output(o, pick(0, 7) != 0, shift_value, pick(20, 400));
      end
      classes.delete();
      budgets.delete();
      for (int c = 0; c < 6; c++) begin
        classes.push_back(pick(0, 31));
        budgets.push_back(pick(0, 31 * (1 << shift_min) - 12));
      end
      set_budgets(classes, budgets);
      time_step = pick(0, 3);
      for (int p = 0; p < PORTS; p++) begin
        int ports[$];
        for (int o = 0; o < PORTS; o++) if (pick(0, 2) == 0) ports.push_back(o);
        if (ports.size() == 0) ports.push_back(p);
        traffic(p, pick(5, 60), ports, classes);
      end
      wait_cycles(800);
      enable_output(pick(0, 7), pick(0, 1));
      wait_cycles(800);
      settle($sformatf("random phase %0d", phase));
    end
  endtask

  // directed checks
  task automatic wait_quotas();
    int waited;
    waited = 0;
    while (waited < 4000) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < PORTS; p++) if (link_quota[p] > 0 || directed[p].size() > 0) busy = 1;
      if (!busy) break;
      wait_cycles(1);
      waited++;
    end
    wait_links_idle();
  endtask

  // one link per output files a descriptor every 3.6 ticks or so, so with bucket_shift 2 every bucket
  // from a few ahead of the current one to 27 ahead holds an entry
  task automatic fill_calendars(input int class_index);
    time_step = 1;
    for (int p = 0; p < PORTS; p++) traffic(p, 100, '{p}, '{class_index}, 26, 2);
    wait_quotas();
    time_step = 0;
    wait_cycles(40);
  endtask

  function automatic int current_bucket(input int shift_value);
    return int'((time_abs >> shift_value) % NUM_BUCKETS);
  endfunction

  task automatic advance_to_bucket(input int shift_value, input int bucket);
    time_step = 1;
    while (current_bucket(shift_value) != bucket) wait_cycles(1);
    time_step = 0;
  endtask

  function automatic logic [15:0] counter_address(input int column, input int index);
    case (index)
      0: return staging_address(column);
      1: return staging_address(column + 4);
      2: return output_address(2 * column, REG_LATE);
      3: return output_address(2 * column, REG_OVERFLOW);
      4: return output_address(2 * column, REG_DISABLED);
      5: return output_address(2 * column + 1, REG_LATE);
      6: return output_address(2 * column + 1, REG_OVERFLOW);
      default: return output_address(2 * column + 1, REG_DISABLED);
    endcase
  endfunction

  // releases of two links on one output within a window, in release order
  function automatic void window_releases(input int port, input int first_link, input int second_link, input int from,
                                          input int to, output kudu_entry seen [$]);
    seen.delete();
    foreach (model.flow[first_link][port][i])
      if (model.flow[first_link][port][i].released && model.flow[first_link][port][i].release_cycle >= from &&
          model.flow[first_link][port][i].release_cycle <= to) seen.push_back(model.flow[first_link][port][i]);
    foreach (model.flow[second_link][port][i])
      if (model.flow[second_link][port][i].released && model.flow[second_link][port][i].release_cycle >= from &&
          model.flow[second_link][port][i].release_cycle <= to) seen.push_back(model.flow[second_link][port][i]);
    seen.sort() with (item.release_cycle);
  endfunction

  // two saturating links per output, in pairs (2k, 2k+1) or (2k+1, 2k+2). with equal deadlines the merge
  // alternates between them, otherwise the earlier link keeps its crosspoint full and takes every grant
  task automatic merge_pairs(input bit second, input bit equal);
    int link_a [4];
    int link_b [4];
    int port [4];
    int start;
    int stop;
    time_step = 0;
    for (int k = 0; k < 4; k++) begin
      int base;
      int early;
      int late;
      link_a[k] = second ? 2 * k + 1 : 2 * k;
      link_b[k] = second ? (2 * k + 2) % PORTS : 2 * k + 1;
      port[k] = second ? 2 * k : (2 * k + 3) % PORTS;
      early = second ? link_b[k] : link_a[k];
      late = second ? link_a[k] : link_b[k];
      // the earlier deadline sits at a different place within its 32-tick bucket for every pair
      base = 64 + int'((longint'(8 * k + 16 * second) - time_abs) & 31);
      set_output(port[k], 1, 5, 32);
      set_budget(early, 8, base);
      set_budget(late, 8, equal ? base : base + 5);
    end
    start = cycle;
    for (int k = 0; k < 4; k++) begin
      traffic(link_a[k], 100, '{port[k]}, '{8});
      traffic(link_b[k], 100, '{port[k]}, '{8});
    end
    wait_cycles(450);
    stop = cycle;
    stop_traffic();
    wait_links_idle();
    wait_cycles(200);
    for (int k = 0; k < 4; k++) begin
      kudu_entry seen [$];
      int run;
      int longest;
      int count_a;
      int count_b;
      window_releases(port[k], link_a[k], link_b[k], start + 150, stop, seen);
      run = 0;
      longest = 0;
      count_a = 0;
      count_b = 0;
      foreach (seen[i]) begin
        if (seen[i].partition == link_a[k]) count_a++;
        else count_b++;
        if (i > 0 && seen[i].partition == seen[i - 1].partition) run++;
        else run = 1;
        if (run > longest) longest = run;
      end
      if (trace)
        $display("merge output %0d links %0d and %0d: %0d and %0d released, longest run %0d", port[k], link_a[k],
                 link_b[k], count_a, count_b, longest);
      if (seen.size() < 100) fail($sformatf("output %0d released only %0d descriptors of links %0d and %0d", port[k],
                                            seen.size(), link_a[k], link_b[k]));
      else if (equal && longest > 2)
        fail($sformatf("output %0d granted link %0d %0d times in a row on equal deadlines", port[k],
                       seen[0].partition, longest));
      else if (!equal && (second ? count_a : count_b) != 0)
        fail($sformatf("output %0d released %0d descriptors of link %0d while link %0d held earlier deadlines", port[k],
                       second ? count_a : count_b, second ? link_a[k] : link_b[k], second ? link_b[k] : link_a[k]));
    end
    settle(equal ? "merge ties" : "merge earliest");
  endtask

  // after an idle gap, equal deadlines from two links still go to the one granted least recently. two
  // pairs of links as in merge_pairs, each output held by two more links with earlier deadlines until
  // both of the pair's descriptors wait in the crosspoints
  task automatic merge_idle_ties(input bit second, input int first_pair);
    int link_a [2];
    int link_b [2];
    int port [2];
    int holder [4];
    for (int k = 0; k < 2; k++) begin
      int pair;
      pair = first_pair + k;
      link_a[k] = second ? 2 * pair + 1 : 2 * pair;
      link_b[k] = second ? (2 * pair + 2) % PORTS : 2 * pair + 1;
      port[k] = second ? 2 * pair : (2 * pair + 3) % PORTS;
      set_output(port[k], 1, 5, 32);
    end
    begin
      int h;
      h = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (p != link_a[0] && p != link_b[0] && p != link_a[1] && p != link_b[1]) begin
          holder[h] = p;
          h++;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      set_budget(p, STARVE_CLASS, 0);
      set_budget(p, FILL_CLASS, 300);
    end
    time_step = 1;

    // link a alone is granted last
    for (int k = 0; k < 2; k++) directed[link_a[k]].push_back(make_descriptor(link_a[k], port[k], FILL_CLASS));
    wait_cycles(80);
    for (int h = 0; h < 4; h++) traffic(holder[h], 100, '{port[h % 2]}, '{STARVE_CLASS});
    wait_cycles(40);

    // one descriptor each from links a and b at one time, so with one deadline
    while (time_abs % 32 != 31) wait_cycles(1);
    time_step = 0;
    for (int k = 0; k < 2; k++) begin
      directed[link_a[k]].push_back(make_descriptor(link_a[k], port[k], FILL_CLASS));
      directed[link_b[k]].push_back(make_descriptor(link_b[k], port[k], FILL_CLASS));
    end
    for (int k = 0; k < 2; k++) while (directed[link_a[k]].size() > 0 || directed[link_b[k]].size() > 0) wait_cycles(1);
    wait_cycles(16);
    time_step = 1;
    wait_cycles(8);
    for (int h = 0; h < 4; h++) link_quota[holder[h]] = 0;
    wait_cycles(100);
    for (int k = 0; k < 2; k++) begin
      kudu_entry from_a;
      kudu_entry from_b;
      from_a = model.flow[link_a[k]][port[k]][model.flow[link_a[k]][port[k]].size() - 1];
      from_b = model.flow[link_b[k]][port[k]][model.flow[link_b[k]][port[k]].size() - 1];
      if (!from_a.released || !from_b.released)
        fail($sformatf("output %0d kept a tied descriptor of link %0d or %0d", port[k], link_a[k], link_b[k]));
      else if (from_a.release_cycle < from_b.release_cycle)
        fail($sformatf("output %0d released link %0d ahead of link %0d on equal deadlines, granted it more recently",
                       port[k], link_a[k], link_b[k]));
    end
    settle("merge ties after an idle gap");
  endtask

  // link 7 holds six entries for each of outputs 2 to 7 behind links with earlier deadlines. once those
  // drain it sends in rotation, and the six outputs finish close together
  task automatic send_rotation();
    int finish [PORTS];
    int earliest;
    int latest;
    time_step = 0;
    for (int o = 2; o < PORTS; o++) set_output(o, 1, 5, 32);
    for (int q = 0; q < 6; q++) set_budget(q, 9, 40);
    set_budget(7, 9, 300);
    for (int q = 0; q < 6; q++) traffic(q, 100, '{q + 2}, '{9});
    wait_cycles(100);
    for (int n = 0; n < 8; n++)
      for (int o = 2; o < PORTS; o++) directed[7].push_back(make_descriptor(7, o, 9));
    while (directed[7].size() > 0) wait_cycles(1);
    wait_cycles(60);
    stop_traffic();
    wait_links_idle();
    wait_cycles(400);
    earliest = NEVER;
    latest = -NEVER;
    for (int o = 2; o < PORTS; o++) begin
      finish[o] = -NEVER;
      foreach (model.flow[7][o][i]) begin
        if (!model.flow[7][o][i].released) fail($sformatf("output %0d never released %h", o, model.flow[7][o][i].offered));
        else if (model.flow[7][o][i].release_cycle > finish[o]) finish[o] = model.flow[7][o][i].release_cycle;
      end
      if (finish[o] < earliest) earliest = finish[o];
      if (finish[o] > latest) latest = finish[o];
    end
    $display("incast: link 7 drained outputs 2 to 7 within %0d cycles of each other at release_gap 32",
             latest - earliest);
    if (latest - earliest > 16) fail($sformatf("link 7 finished outputs 2 to 7 %0d cycles apart", latest - earliest));
    settle("send rotation");
  endtask

  // each output drains its calendar in bucket order once the pacing allows
  task automatic drain_in_order(input string label, input int fill_bucket);
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 2, 4095);
    advance_to_bucket(2, fill_bucket);
    fill_calendars(5);
    if (trace) $display("%s: releases start from bucket %0d", label, current_bucket(2));
    for (int o = 0; o < PORTS; o++) set_gap(o, 32);
    wait_cycles(400);
    for (int o = 0; o < PORTS; o++) begin
      int previous;
      previous = -NEVER;
      foreach (model.flow[o][o][i]) begin
        kudu_entry entry;
        entry = model.flow[o][o][i];
        if (!entry.released) fail($sformatf("%s: output %0d kept %h", label, o, entry.offered));
        else if (entry.release_cycle <= previous) fail($sformatf("%s: output %0d released %h out of order", label, o,
                                                               entry.offered));
        else previous = entry.release_cycle;
      end
    end
    settle(label);
  endtask

  // paced releases on every output while each holds a backlog, with a near deadline filed now and then
  // ahead of the entry chosen for release
  task automatic paced_backlog(input int gaps[$], input int rotation);
    int first;
    int last;
    string listed;
    time_step = 0;
    set_budgets('{10, 11}, '{400, 40});
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 5, gaps[(o + rotation) % PORTS]);
    listed = "";
    for (int o = 0; o < PORTS; o++) listed = {listed, $sformatf(" %0d", gaps[(o + rotation) % PORTS])};
    $display("pacing: backlog on outputs 0 to 7 at release_gap%s", listed);
    for (int p = 0; p < PORTS; p++) traffic(p, 100, '{p}, '{10, 10, 10, 10, 10, 10, 10, 11});
    wait_cycles(300);
    first = cycle;
    wait_cycles(1200);
    last = cycle;
    stop_traffic();
    for (int o = 0; o < PORTS; o++) begin
      int gap_value;
      int low;
      int high;
      int marks[$];
      real span;
      real expected;
      gap_value = gaps[(o + rotation) % PORTS];
      low = gap_value / 16;
      high = (gap_value + 15) / 16;
      foreach (release_marks[o][i]) if (release_marks[o][i] >= first && release_marks[o][i] <= last) marks.push_back(release_marks[o][i]);
      if (marks.size() < 100) begin
        fail($sformatf("output %0d released %0d times at release_gap %0d under a backlog", o, marks.size(), gap_value));
        continue;
      end
      for (int i = 1; i < marks.size(); i++) begin
        if (marks[i] - marks[i - 1] > high) begin
          fail($sformatf("output %0d released %0d cycles after the previous at release_gap %0d under a backlog", o,
                         marks[i] - marks[i - 1], gap_value));
          break;
        end
      end
      span = real'(marks[marks.size() - 1] - marks[0]);
      expected = real'(marks.size() - 1) * real'(gap_value) / 16.0;
      if (span < expected - 1.0 || span > expected + 1.0)
        fail($sformatf("output %0d spent %0.1f cycles on %0d releases at release_gap %0d, %0.1f expected", o, span,
                       marks.size() - 1, gap_value, expected));
    end
    settle("paced backlog");
  endtask

  // read a late drop counter while a bucket of that output expires. the time step is placed so that the
  // counter changes one edge before the sampling edge (lead 1) or at it (lead 0)
  task automatic read_at_expiry(input int port, input int lead, output logic [31:0] data);
    int waited;
    data = 'x;
    @(negedge cfg_clk);
    axi_araddr <= output_address(port, REG_LATE);
    axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      #0.05;
      waited++;
    end while (axi_arready !== 1'b1 && waited < 2 * AXI_WAIT);
    if (lead == 0) begin
      @(posedge core_clk);
      #0.05;
    end
    time_abs++;
    @(posedge cfg_clk);
    axi_handshake = cycle;
    @(negedge cfg_clk);
    axi_arvalid <= 1'b0;
    waited = 0;
    forever begin
      axi_rready <= 1'b1;
      @(posedge cfg_clk);
      if (axi_rvalid === 1'b1) break;
      if (++waited >= AXI_WAIT) begin
        fail("read at an expiry not answered");
        break;
      end
    end
    if (axi_rresp !== OKAY) fail($sformatf("read at an expiry answered %b", axi_rresp));
    data = axi_rdata;
    @(negedge cfg_clk);
    axi_rready <= 1'b0;
  endtask

  task automatic read_sampling_edge();
    kudu_entry entry;
    logic [31:0] data;
    time_step = 0;
    for (int o = 0; o < PORTS; o++) begin
      set_output(o, 1, 0, 4095);
      set_budget(o, 12, 30);
      set_budget(o, 13, 2 * o);
      set_budget(o, 14, 2 * o + 1);
    end
    for (int o = 0; o < PORTS; o++) directed[o].push_back(make_descriptor(o, o, 12));
    wait_cycles(50);
    for (int o = 0; o < PORTS; o++) begin
      directed[o].push_back(make_descriptor(o, o, 13));
      directed[o].push_back(make_descriptor(o, o, 14));
    end
    wait_cycles(30);
    for (int o = 0; o < PORTS; o++) enable_output(o, 0);
    wait_cycles(10);
    for (int o = 0; o < PORTS; o++) begin
      read_at_expiry(o, 1, data);
      if (data !== 32'd1) fail($sformatf("late drop counter %0d read %h with its expiry before the sampling edge", o, data));
      read_at_expiry(o, 0, data);
      if (data !== 32'd1) fail($sformatf("late drop counter %0d read %h with its expiry at the sampling edge", o, data));
      read_expect(output_address(o, REG_LATE), 2);
    end
    settle("read sampling edge");
  endtask

  // a read response held across a core reset keeps its value
  task automatic read_held_across_core_reset(input logic [15:0] address, input logic [31:0] expected);
    int waited;
    @(negedge cfg_clk);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < AXI_WAIT);
    @(negedge cfg_clk);
    axi_arvalid <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < AXI_WAIT);
    repeat (2) @(posedge cfg_clk);
    core_reset(12);
    wait_cycles(10);
    @(negedge cfg_clk);
    axi_rready <= 1'b1;
    @(posedge cfg_clk);
    if (axi_rvalid !== 1'b1 || axi_rresp !== OKAY || axi_rdata !== expected)
      fail($sformatf("read held across a core reset gave %b %b %h, expected OKAY %h", axi_rvalid, axi_rresp, axi_rdata,
                     expected));
    @(negedge cfg_clk);
    axi_rready <= 1'b0;
  endtask

  // send arbiter
  localparam int STARVE_CLASS = 16;
  localparam int FILL_CLASS = 17;
  localparam int ORDER_CLASS = 18;
  localparam int EARLIEST_MARGIN = 8;
  localparam int TIED_SPREAD = 8;

  // other links keep the merges of the given outputs busy with deadlines ahead of the link's own, so
  // the link's first two descriptors per output wait in the crosspoints and the rest in its staging
  // FIFOs. their budget of 0 makes them late at filing, which leaves the calendars empty
  task automatic hold_link(input int link, input int ports[$], input int staged, output int first [PORTS],
                           output int holders[$], input bit tied = 0);
    int others[$];
    int share;
    holders.delete();
    for (int p = 0; p < PORTS; p++) if (p != link) others.push_back(p);
    share = others.size() / ports.size();
    if (share > 2) share = 2;
    foreach (ports[k]) begin
      for (int s = 0; s < share; s++) begin
        traffic(others[k * share + s], 100, '{ports[k]}, '{STARVE_CLASS});
        holders.push_back(others[k * share + s]);
      end
    end
    wait_cycles(40);

    // tied deadlines need one time for the whole burst. time stops in the last tick of a bucket at
    // bucket_shift 5, so what the other links file meanwhile expires at the next tick
    if (tied) begin
      while (time_abs % 32 != 31) wait_cycles(1);
      time_step = 0;
    end
    foreach (ports[k]) first[ports[k]] = model.flow[link][ports[k]].size();
    for (int n = 0; n < 2; n++)
      foreach (ports[k]) directed[link].push_back(make_descriptor(link, ports[k], FILL_CLASS));
    for (int n = 0; n < staged; n++)
      foreach (ports[k]) directed[link].push_back(make_descriptor(link, ports[k], ORDER_CLASS + k));
    while (directed[link].size() > 0) wait_cycles(1);
    wait_cycles(16);
    time_step = 1;
    wait_cycles(8);
  endtask

  function automatic void release_holders(input int holders[$]);
    foreach (holders[i]) link_quota[holders[i]] = 0;
  endfunction

  // last release of the staged descriptors, NEVER if one was not released
  function automatic int last_release(input int link, input int port, input int first);
    int latest;
    latest = -NEVER;
    for (int i = first; i < model.flow[link][port].size(); i++) begin
      kudu_entry entry;
      entry = model.flow[link][port][i];
      if (entry.class_index == FILL_CLASS) continue;
      if (!entry.released) return NEVER;
      if (entry.release_cycle > latest) latest = entry.release_cycle;
    end
    return latest;
  endfunction

  // a link with eight descriptors staged for each of three outputs sends those of the two earlier
  // deadlines first, one every two cycles each as the credits allow, and the latest one after them
  task automatic earliest_first(input int early, input int middle, input int late);
    int ports[$];
    int first [PORTS];
    int holders[$];
    int finish [3];
    ports = '{early, middle, late};
    hold_link(0, ports, 8, first, holders);
    release_holders(holders);
    wait_cycles(150);
    foreach (ports[k]) finish[k] = last_release(0, ports[k], first[ports[k]]);
    if (trace)
      $display("earliest first: outputs %0d %0d %0d finished at %0d %0d %0d", early, middle, late, finish[0], finish[1],
               finish[2]);
    if (finish[0] == NEVER || finish[1] == NEVER || finish[2] == NEVER)
      fail($sformatf("link 0 left staged descriptors for outputs %0d, %0d and %0d unreleased", early, middle, late));
    else if (finish[2] < finish[0] + EARLIEST_MARGIN || finish[2] <= finish[1])
      fail($sformatf("link 0 finished output %0d at cycle %0d, with later deadlines than outputs %0d and %0d (%0d, %0d)",
                     late, finish[2], early, middle, finish[0], finish[1]));
  endtask

  // three staged heads whose deadlines are a third of the range apart each come before one other head,
  // so none compares earliest and the rotation picks one at a time
  task automatic far_apart(input int a, input int b, input int c);
    int ports[$];
    int first [PORTS];
    int holders[$];
    ports = '{a, b, c};
    foreach (ports[k]) model.lax[ports[k]] = 1;
    hold_link(0, ports, 8, first, holders);
    release_holders(holders);
    wait_cycles(120);
  endtask

  // equal deadlines on three outputs are sent in rotation, so their staged descriptors finish together
  task automatic tied_rotation(input int a, input int b, input int c);
    int ports[$];
    int first [PORTS];
    int holders[$];
    int earliest;
    int latest;
    ports = '{a, b, c};
    hold_link(0, ports, 8, first, holders, 1);
    release_holders(holders);
    wait_cycles(150);
    earliest = NEVER;
    latest = -NEVER;
    foreach (ports[k]) begin
      int finish;
      finish = last_release(0, ports[k], first[ports[k]]);
      if (finish < earliest) earliest = finish;
      if (finish > latest) latest = finish;
    end
    if (trace) $display("tied rotation: outputs %0d %0d %0d finished within %0d cycles", a, b, c, latest - earliest);
    if (latest == NEVER) fail($sformatf("link 0 left staged descriptors for outputs %0d, %0d and %0d unreleased", a, b, c));
    else if (latest - earliest > TIED_SPREAD)
      fail($sformatf("link 0 finished outputs %0d, %0d and %0d with equal deadlines %0d cycles apart", a, b, c,
                     latest - earliest));
  endtask

  // staging FIFOs of a held link take eight descriptors each and drop the rest with a count
  task automatic staging_depth(input int link);
    int ports[$];
    int first [PORTS];
    int holders[$];
    logic [31:0] counted;
    for (int o = 0; o < PORTS; o++) if (o != link) ports.push_back(o);
    read_register(staging_address(link), counted);
    hold_link(link, ports, STAGE_DEPTH + 2, first, holders);
    read_expect(staging_address(link), counted + 2 * ports.size());
    release_holders(holders);
    wait_cycles(200);
    foreach (ports[k]) begin
      int released;
      released = 0;
      for (int i = first[ports[k]]; i < model.flow[link][ports[k]].size(); i++)
        if (model.flow[link][ports[k]][i].class_index != FILL_CLASS && model.flow[link][ports[k]][i].released) released++;
      if (released != STAGE_DEPTH)
        fail($sformatf("link %0d released %0d staged descriptors for output %0d", link, released, ports[k]));
    end
    settle($sformatf("staging depth of link %0d", link));
  endtask

  // triples of outputs in which every output can be followed in the rotation by every other, as far
  // as three outputs allow
  task automatic rotation_triples(input bit tied);
    bit covered [PORTS][PORTS];
    for (int a = 0; a < PORTS; a++)
      for (int b = 0; b < PORTS; b++) covered[a][b] = 0;
    for (int a = 0; a < PORTS; a++)
      for (int b = a + 1; b < PORTS; b++)
        for (int c = b + 1; c < PORTS; c++)
          if (!covered[a][b] || !covered[b][c] || !covered[c][a]) begin
            if (tied) tied_rotation(a, b, c);
            else far_apart(a, b, c);
            covered[a][b] = 1;
            covered[b][c] = 1;
            covered[c][a] = 1;
          end
  endtask

  task automatic run_send_order();
    for (int o = 0; o < PORTS; o++) set_output(o, 1, 5, 32);
    for (int p = 0; p < PORTS; p++) begin
      set_budget(p, STARVE_CLASS, 0);
      set_budget(p, FILL_CLASS, 850);
    end
    for (int k = 0; k < PORTS - 1; k++) begin
      set_budget(0, ORDER_CLASS + k, 600);
      set_budget(7, ORDER_CLASS + k, 600);
    end
    time_step = 1;
    staging_depth(0);
    staging_depth(7);

    // every pair of outputs, the higher-numbered one earlier
    set_budget(0, ORDER_CLASS, 400);
    set_budget(0, ORDER_CLASS + 1, 550);
    set_budget(0, ORDER_CLASS + 2, 700);
    for (int low = 0; low < PORTS; low++)
      for (int high = low + 1; high < PORTS; high++)
        earliest_first(high, (high + 1) % PORTS == low ? (high + 2) % PORTS : (high + 1) % PORTS, low);
    settle("earliest deadline first");

    // every two outputs that can follow each other in the rotation among three, first with equal
    // deadlines and then with deadlines a third of the range apart
    for (int k = 0; k < 3; k++) set_budget(0, ORDER_CLASS + k, 500);
    rotation_triples(1);
    settle("equal deadlines in the send rotation");
    set_budget(0, ORDER_CLASS, 0);
    set_budget(0, ORDER_CLASS + 1, 21845);
    set_budget(0, ORDER_CLASS + 2, 43690);
    rotation_triples(0);
    settle("far-apart deadlines in the send rotation");
  endtask

  // reset control
  task automatic initial_reset();
    core_reset_held = 1;
    cfg_reset_held = 1;
    pipe_reset_held = '1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    pipe_rst_n = '0;
    core_fall_cycle = 0;
    wait_cycles(12);
    egress_armed = 1;
    wait_cycles(8);
    axi_armed = 1;
    @(negedge core_clk);
    pipe_rst_n = '1;
    pipe_reset_held = '0;
    wait_cycles(3);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_reset_held = 0;
    wait_cycles(2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_held = 0;
    wait_cycles(40);
  endtask

  task automatic finish_run();
    $display("intake to calendar: %0d descriptors measured, at most %0d cycles", calendar_count, calendar_worst);
    if (calendar_count > 0) $display("FIGURE intake_to_calendar_cycles %0d", calendar_worst);
    $display("run %s: %0d core cycles, %0d errors", test_name, cycle, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    model = new();
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("intake_to_calendar=%d", calendar_limit)) calendar_limit = INTAKE_TO_CALENDAR;
    calendar_worst = 0;
    calendar_count = 0;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    watchdog_ns = 300000;
    time_abs = 64'h1_0000 - 2000 + longint'(next_random() % 1000);
    time_step = 0;
    time_count = 0;
    time_now = 16'(time_abs);
    egress_armed = 0;
    axi_armed = 0;
    axi_abandon = 0;
    axi_outstanding = 0;
    axi_read_latency = -1;
    axi_quiet_edges = 0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      ing_valid[p] = 1'b0;
      ing_desc[p] = '0;
      offer_percent[p] = 0;
      link_spacing[p] = 0;
      link_quota[p] = 0;
      link_in_turn[p] = 0;
      link_turn[p] = 0;
      serial[p] = 0;
      pipe_cycle[p] = 0;
      idle_count[p] = 0;
      taken[p] = 0;
      link_state[p] = LINK_ENTER;
      link_timer[p] = 0;
      link_reset_seen[p] = 1;
      link_core_reset[p] = 1;
      transfers[p] = 0;
      admit_measure[p] = 0;
      egress_hold[p] = 0;
      releases[p] = 0;
    end
    case (test_name)
      "workload": watchdog_ns = 40000;
      default: ;
    endcase
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "resets": run_resets();
      "reset_links": run_reset_links();
      "calendar": run_calendar();
      "incast": run_incast();
      "config": run_config();
      "pacing": run_pacing();
      "idle_gates": run_idle_gates();
      "random": run_random();
      "send_order": run_send_order();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog expired after %0d ns in cycle %0d", watchdog_ns, cycle));
    finish_run();
  end

endmodule
