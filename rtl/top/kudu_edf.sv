module kudu_edf
  import kudu_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        pipe_clk_0,
  input  logic        pipe_clk_1,
  input  logic        pipe_clk_2,
  input  logic        pipe_clk_3,
  input  logic        pipe_clk_4,
  input  logic        pipe_clk_5,
  input  logic        pipe_clk_6,
  input  logic        pipe_clk_7,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        pipe_rst_n_0,
  input  logic        pipe_rst_n_1,
  input  logic        pipe_rst_n_2,
  input  logic        pipe_rst_n_3,
  input  logic        pipe_rst_n_4,
  input  logic        pipe_rst_n_5,
  input  logic        pipe_rst_n_6,
  input  logic        pipe_rst_n_7,
  input  logic        ing_valid_0,
  output logic        ing_ready_0,
  input  logic [63:0] ing_desc_0,
  input  logic        ing_valid_1,
  output logic        ing_ready_1,
  input  logic [63:0] ing_desc_1,
  input  logic        ing_valid_2,
  output logic        ing_ready_2,
  input  logic [63:0] ing_desc_2,
  input  logic        ing_valid_3,
  output logic        ing_ready_3,
  input  logic [63:0] ing_desc_3,
  input  logic        ing_valid_4,
  output logic        ing_ready_4,
  input  logic [63:0] ing_desc_4,
  input  logic        ing_valid_5,
  output logic        ing_ready_5,
  input  logic [63:0] ing_desc_5,
  input  logic        ing_valid_6,
  output logic        ing_ready_6,
  input  logic [63:0] ing_desc_6,
  input  logic        ing_valid_7,
  output logic        ing_ready_7,
  input  logic [63:0] ing_desc_7,
  output logic        egr_valid_0,
  output logic [63:0] egr_desc_0,
  output logic        egr_valid_1,
  output logic [63:0] egr_desc_1,
  output logic        egr_valid_2,
  output logic [63:0] egr_desc_2,
  output logic        egr_valid_3,
  output logic [63:0] egr_desc_3,
  output logic        egr_valid_4,
  output logic [63:0] egr_desc_4,
  output logic        egr_valid_5,
  output logic [63:0] egr_desc_5,
  output logic        egr_valid_6,
  output logic [63:0] egr_desc_6,
  output logic        egr_valid_7,
  output logic [63:0] egr_desc_7,
  input  logic [15:0] time_now,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic                  core_root;
  logic                  cfg_root;
  logic [7:0]            pipe_root;
  logic                  cfg_reset;
  logic                  reset_early;
  logic [3:0]            reset_port;
  logic [3:0]            reset_top;
  logic [7:0]            port_clk;
  logic [7:0]            cal_clk;

  logic [7:0]            xbar_valid;
  logic [7:0][63:0]      xbar_desc;
  logic [7:0][7:0]       slice_credit;
  logic [7:0][7:0]       port_credit;
  logic [3:0][15:0]      column_time;
  logic [7:0]            port_busy;
  logic [7:0]            port_wake;
  logic [7:0]            cal_busy;

  logic                  cfg_toggle;
  logic                  req_valid;
  logic [15:0]           req_target;
  logic                  req_write;
  logic [5:0]            req_addr;
  logic [31:0]           req_wdata;
  logic [15:0]           unit_valid;
  logic [3:0]            column_write;
  logic [3:0][5:0]       column_addr;
  logic [3:0][31:0]      column_wdata;
  logic [15:0][31:0]     unit_rdata;
  logic [3:0][31:0]      column_rdata;
  logic [15:0]           gate_hold;

  logic [7:0]            slice_egr_valid;
  logic [7:0][63:0]      slice_egr_desc;
  logic [7:0]            egress_valid;
  logic [7:0][63:0]      egress_desc;

  // scan clock muxes
  // The pipe clock muxes take scan_clk from the core root, which carries it in shift mode, so that the
  // pipe chains are clocked from the trunk's column taps at the same time as the core chains.
  kudu_clock_mux u_core_mux (
    .clk0(core_clk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(core_root)
  );

  kudu_clock_mux u_cfg_mux (
    .clk0(cfg_clk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(cfg_root)
  );

  kudu_clock_mux u_pipe_mux_0 (
    .clk0(pipe_clk_0),
    .clk1(core_root),
    .select(scan_mode),
    .clk(pipe_root[0])
  );

  kudu_clock_mux u_pipe_mux_1 (
    .clk0(pipe_clk_1),
    .clk1(core_root),
    .select(scan_mode),
    .clk(pipe_root[1])
  );

  kudu_clock_mux u_pipe_mux_2 (
    .clk0(pipe_clk_2),
    .clk1(core_root),
    .select(scan_mode),
    .clk(pipe_root[2])
  );

  kudu_clock_mux u_pipe_mux_3 (
    .clk0(pipe_clk_3),
    .clk1(core_root),
    .select(scan_mode),
    .clk(pipe_root[3])
  );

  kudu_clock_mux u_pipe_mux_4 (
    .clk0(pipe_clk_4),
    .clk1(core_root),
    .select(scan_mode),
    .clk(pipe_root[4])
  );

  kudu_clock_mux u_pipe_mux_5 (
    .clk0(pipe_clk_5),
    .clk1(core_root),
    .select(scan_mode),
    .clk(pipe_root[5])
  );

  kudu_clock_mux u_pipe_mux_6 (
    .clk0(pipe_clk_6),
    .clk1(core_root),
    .select(scan_mode),
    .clk(pipe_root[6])
  );

  kudu_clock_mux u_pipe_mux_7 (
    .clk0(pipe_clk_7),
    .clk1(core_root),
    .select(scan_mode),
    .clk(pipe_root[7])
  );

  // resets
  kudu_reset_sync u_cfg_reset_sync (
    .clk(cfg_root),
    .rst_n(cfg_rst_n),
    .reset(cfg_reset)
  );

  kudu_reset_pipe u_reset_pipe (
    .clk(core_root),
    .rst_n(core_rst_n),
    .reset_early(reset_early),
    .reset_port(reset_port),
    .reset_top(reset_top)
  );

  kudu_time_pipe u_time_pipe (
    .clk(core_root),
    .time_in(time_now),
    .column_time(column_time)
  );

  kudu_gate_control u_gate_control (
    .clk(core_root),
    .scan_en(scan_en),
    .reset_early(reset_early),
    .reset_port(reset_port),
    .reset_top(reset_top),
    .port_busy(port_busy),
    .port_wake(port_wake),
    .cal_busy(cal_busy),
    .config_hold(gate_hold),
    .port_clk(port_clk),
    .cal_clk(cal_clk)
  );

  // configuration
  kudu_axi_regfile u_regfile (
    .clk(cfg_root),
    .rst_n(cfg_rst_n),
    .reset(cfg_reset),
    .core_reset(reset_early | reset_port[0] | reset_top[0]),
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
    .cfg_toggle(cfg_toggle),
    .req_valid(req_valid),
    .req_target(req_target),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .column_rdata(column_rdata)
  );

  kudu_config_bridge u_config_bridge (
    .clk(core_root),
    .reset(reset_top[0]),
    .cfg_toggle(cfg_toggle),
    .req_valid(req_valid),
    .req_target(req_target),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .unit_valid(unit_valid),
    .column_write(column_write),
    .column_addr(column_addr),
    .column_wdata(column_wdata),
    .unit_rdata(unit_rdata),
    .column_rdata(column_rdata),
    .gate_hold(gate_hold)
  );

  // credits, slice o to partition p
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int o = 0; o < 8; o++) begin
        port_credit[p][o] = slice_credit[o][p];
      end
    end
  end

  // partitions
  kudu_port u_port_0 (
    .core_clk(port_clk[0]),
    .core_reset(reset_port[0]),
    .pipe_clk(pipe_root[0]),
    .pipe_rst_n(pipe_rst_n_0),
    .ing_valid(ing_valid_0),
    .ing_ready(ing_ready_0),
    .ing_desc(ing_desc_0),
    .xbar_valid(xbar_valid[0]),
    .xbar_desc(xbar_desc[0]),
    .xbar_credit(port_credit[0]),
    .time_now(column_time[0]),
    .cfg_valid(unit_valid[0]),
    .cfg_write(column_write[0]),
    .cfg_addr(column_addr[0]),
    .cfg_wdata(column_wdata[0]),
    .cfg_rdata(unit_rdata[0]),
    .busy(port_busy[0]),
    .wake(port_wake[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  kudu_port u_port_1 (
    .core_clk(port_clk[1]),
    .core_reset(reset_port[1]),
    .pipe_clk(pipe_root[1]),
    .pipe_rst_n(pipe_rst_n_1),
    .ing_valid(ing_valid_1),
    .ing_ready(ing_ready_1),
    .ing_desc(ing_desc_1),
    .xbar_valid(xbar_valid[1]),
    .xbar_desc(xbar_desc[1]),
    .xbar_credit(port_credit[1]),
    .time_now(column_time[1]),
    .cfg_valid(unit_valid[1]),
    .cfg_write(column_write[1]),
    .cfg_addr(column_addr[1]),
    .cfg_wdata(column_wdata[1]),
    .cfg_rdata(unit_rdata[1]),
    .busy(port_busy[1]),
    .wake(port_wake[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  kudu_port u_port_2 (
    .core_clk(port_clk[2]),
    .core_reset(reset_port[2]),
    .pipe_clk(pipe_root[2]),
    .pipe_rst_n(pipe_rst_n_2),
    .ing_valid(ing_valid_2),
    .ing_ready(ing_ready_2),
    .ing_desc(ing_desc_2),
    .xbar_valid(xbar_valid[2]),
    .xbar_desc(xbar_desc[2]),
    .xbar_credit(port_credit[2]),
    .time_now(column_time[2]),
    .cfg_valid(unit_valid[2]),
    .cfg_write(column_write[2]),
    .cfg_addr(column_addr[2]),
    .cfg_wdata(column_wdata[2]),
    .cfg_rdata(unit_rdata[2]),
    .busy(port_busy[2]),
    .wake(port_wake[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  kudu_port u_port_3 (
    .core_clk(port_clk[3]),
    .core_reset(reset_port[3]),
    .pipe_clk(pipe_root[3]),
    .pipe_rst_n(pipe_rst_n_3),
    .ing_valid(ing_valid_3),
    .ing_ready(ing_ready_3),
    .ing_desc(ing_desc_3),
    .xbar_valid(xbar_valid[3]),
    .xbar_desc(xbar_desc[3]),
    .xbar_credit(port_credit[3]),
    .time_now(column_time[3]),
    .cfg_valid(unit_valid[3]),
    .cfg_write(column_write[3]),
    .cfg_addr(column_addr[3]),
    .cfg_wdata(column_wdata[3]),
    .cfg_rdata(unit_rdata[3]),
    .busy(port_busy[3]),
    .wake(port_wake[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  kudu_port u_port_4 (
    .core_clk(port_clk[4]),
    .core_reset(reset_port[0]),
    .pipe_clk(pipe_root[4]),
    .pipe_rst_n(pipe_rst_n_4),
    .ing_valid(ing_valid_4),
    .ing_ready(ing_ready_4),
    .ing_desc(ing_desc_4),
    .xbar_valid(xbar_valid[4]),
    .xbar_desc(xbar_desc[4]),
    .xbar_credit(port_credit[4]),
    .time_now(column_time[0]),
    .cfg_valid(unit_valid[4]),
    .cfg_write(column_write[0]),
    .cfg_addr(column_addr[0]),
    .cfg_wdata(column_wdata[0]),
    .cfg_rdata(unit_rdata[4]),
    .busy(port_busy[4]),
    .wake(port_wake[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  kudu_port u_port_5 (
    .core_clk(port_clk[5]),
    .core_reset(reset_port[1]),
    .pipe_clk(pipe_root[5]),
    .pipe_rst_n(pipe_rst_n_5),
    .ing_valid(ing_valid_5),
    .ing_ready(ing_ready_5),
    .ing_desc(ing_desc_5),
    .xbar_valid(xbar_valid[5]),
    .xbar_desc(xbar_desc[5]),
    .xbar_credit(port_credit[5]),
    .time_now(column_time[1]),
    .cfg_valid(unit_valid[5]),
    .cfg_write(column_write[1]),
    .cfg_addr(column_addr[1]),
    .cfg_wdata(column_wdata[1]),
    .cfg_rdata(unit_rdata[5]),
    .busy(port_busy[5]),
    .wake(port_wake[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40])
  );

  kudu_port u_port_6 (
    .core_clk(port_clk[6]),
    .core_reset(reset_port[2]),
    .pipe_clk(pipe_root[6]),
    .pipe_rst_n(pipe_rst_n_6),
    .ing_valid(ing_valid_6),
    .ing_ready(ing_ready_6),
    .ing_desc(ing_desc_6),
    .xbar_valid(xbar_valid[6]),
    .xbar_desc(xbar_desc[6]),
    .xbar_credit(port_credit[6]),
    .time_now(column_time[2]),
    .cfg_valid(unit_valid[6]),
    .cfg_write(column_write[2]),
    .cfg_addr(column_addr[2]),
    .cfg_wdata(column_wdata[2]),
    .cfg_rdata(unit_rdata[6]),
    .busy(port_busy[6]),
    .wake(port_wake[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48])
  );

  kudu_port u_port_7 (
    .core_clk(port_clk[7]),
    .core_reset(reset_port[3]),
    .pipe_clk(pipe_root[7]),
    .pipe_rst_n(pipe_rst_n_7),
    .ing_valid(ing_valid_7),
    .ing_ready(ing_ready_7),
    .ing_desc(ing_desc_7),
    .xbar_valid(xbar_valid[7]),
    .xbar_desc(xbar_desc[7]),
    .xbar_credit(port_credit[7]),
    .time_now(column_time[3]),
    .cfg_valid(unit_valid[7]),
    .cfg_write(column_write[3]),
    .cfg_addr(column_addr[3]),
    .cfg_wdata(column_wdata[3]),
    .cfg_rdata(unit_rdata[7]),
    .busy(port_busy[7]),
    .wake(port_wake[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56])
  );

  // output slices
  kudu_output_slice u_slice_0 (
    .clk_free(core_root),
    .clk_cal(cal_clk[0]),
    .reset(reset_top[0]),
    .time_next(column_time[0]),
    .output_index(3'd0),
    .link_valid(xbar_valid),
    .link_desc(xbar_desc),
    .credit(slice_credit[0]),
    .cfg_valid(unit_valid[8]),
    .cfg_write(column_write[0]),
    .cfg_addr(column_addr[0][2:0]),
    .cfg_wdata(column_wdata[0]),
    .cfg_rdata(unit_rdata[8]),
    .cal_busy(cal_busy[0]),
    .egr_valid(slice_egr_valid[0]),
    .egr_desc(slice_egr_desc[0]),
    .scan_en(scan_en)
  );

  kudu_output_slice u_slice_1 (
    .clk_free(core_root),
    .clk_cal(cal_clk[1]),
    .reset(reset_top[0]),
    .time_next(column_time[0]),
    .output_index(3'd1),
    .link_valid(xbar_valid),
    .link_desc(xbar_desc),
    .credit(slice_credit[1]),
    .cfg_valid(unit_valid[9]),
    .cfg_write(column_write[0]),
    .cfg_addr(column_addr[0][2:0]),
    .cfg_wdata(column_wdata[0]),
    .cfg_rdata(unit_rdata[9]),
    .cal_busy(cal_busy[1]),
    .egr_valid(slice_egr_valid[1]),
    .egr_desc(slice_egr_desc[1]),
    .scan_en(scan_en)
  );

  kudu_output_slice u_slice_2 (
    .clk_free(core_root),
    .clk_cal(cal_clk[2]),
    .reset(reset_top[1]),
    .time_next(column_time[1]),
    .output_index(3'd2),
    .link_valid(xbar_valid),
    .link_desc(xbar_desc),
    .credit(slice_credit[2]),
    .cfg_valid(unit_valid[10]),
    .cfg_write(column_write[1]),
    .cfg_addr(column_addr[1][2:0]),
    .cfg_wdata(column_wdata[1]),
    .cfg_rdata(unit_rdata[10]),
    .cal_busy(cal_busy[2]),
    .egr_valid(slice_egr_valid[2]),
    .egr_desc(slice_egr_desc[2]),
    .scan_en(scan_en)
  );

  kudu_output_slice u_slice_3 (
    .clk_free(core_root),
    .clk_cal(cal_clk[3]),
    .reset(reset_top[1]),
    .time_next(column_time[1]),
    .output_index(3'd3),
    .link_valid(xbar_valid),
    .link_desc(xbar_desc),
    .credit(slice_credit[3]),
    .cfg_valid(unit_valid[11]),
    .cfg_write(column_write[1]),
    .cfg_addr(column_addr[1][2:0]),
    .cfg_wdata(column_wdata[1]),
    .cfg_rdata(unit_rdata[11]),
    .cal_busy(cal_busy[3]),
    .egr_valid(slice_egr_valid[3]),
    .egr_desc(slice_egr_desc[3]),
    .scan_en(scan_en)
  );

  kudu_output_slice u_slice_4 (
    .clk_free(core_root),
    .clk_cal(cal_clk[4]),
    .reset(reset_top[2]),
    .time_next(column_time[2]),
    .output_index(3'd4),
    .link_valid(xbar_valid),
    .link_desc(xbar_desc),
    .credit(slice_credit[4]),
    .cfg_valid(unit_valid[12]),
    .cfg_write(column_write[2]),
    .cfg_addr(column_addr[2][2:0]),
    .cfg_wdata(column_wdata[2]),
    .cfg_rdata(unit_rdata[12]),
    .cal_busy(cal_busy[4]),
    .egr_valid(slice_egr_valid[4]),
    .egr_desc(slice_egr_desc[4]),
    .scan_en(scan_en)
  );

  kudu_output_slice u_slice_5 (
    .clk_free(core_root),
    .clk_cal(cal_clk[5]),
    .reset(reset_top[2]),
    .time_next(column_time[2]),
    .output_index(3'd5),
    .link_valid(xbar_valid),
    .link_desc(xbar_desc),
    .credit(slice_credit[5]),
    .cfg_valid(unit_valid[13]),
    .cfg_write(column_write[2]),
    .cfg_addr(column_addr[2][2:0]),
    .cfg_wdata(column_wdata[2]),
    .cfg_rdata(unit_rdata[13]),
    .cal_busy(cal_busy[5]),
    .egr_valid(slice_egr_valid[5]),
    .egr_desc(slice_egr_desc[5]),
    .scan_en(scan_en)
  );

  kudu_output_slice u_slice_6 (
    .clk_free(core_root),
    .clk_cal(cal_clk[6]),
    .reset(reset_top[3]),
    .time_next(column_time[3]),
    .output_index(3'd6),
    .link_valid(xbar_valid),
    .link_desc(xbar_desc),
    .credit(slice_credit[6]),
    .cfg_valid(unit_valid[14]),
    .cfg_write(column_write[3]),
    .cfg_addr(column_addr[3][2:0]),
    .cfg_wdata(column_wdata[3]),
    .cfg_rdata(unit_rdata[14]),
    .cal_busy(cal_busy[6]),
    .egr_valid(slice_egr_valid[6]),
    .egr_desc(slice_egr_desc[6]),
    .scan_en(scan_en)
  );

  kudu_output_slice u_slice_7 (
    .clk_free(core_root),
    .clk_cal(cal_clk[7]),
    .reset(reset_top[3]),
    .time_next(column_time[3]),
    .output_index(3'd7),
    .link_valid(xbar_valid),
    .link_desc(xbar_desc),
    .credit(slice_credit[7]),
    .cfg_valid(unit_valid[15]),
    .cfg_write(column_write[3]),
    .cfg_addr(column_addr[3][2:0]),
    .cfg_wdata(column_wdata[3]),
    .cfg_rdata(unit_rdata[15]),
    .cal_busy(cal_busy[7]),
    .egr_valid(slice_egr_valid[7]),
    .egr_desc(slice_egr_desc[7]),
    .scan_en(scan_en)
  );

  // top chains are stitched in the flow
  assign scan_out[TOP_SCAN_CHAINS-1:NUM_PORTS*PORT_SCAN_CHAINS] = '0;

  // east edge egress
  always_ff @(posedge core_root) begin
    for (int o = 0; o < 8; o++) begin
      if (reset_top[o / 2]) begin
        egress_valid[o] <= 1'b0;
      end else begin
        egress_valid[o] <= slice_egr_valid[o];
      end
    end
  end

  always_ff @(posedge core_root) begin
    for (int o = 0; o < 8; o++) begin
      if (slice_egr_valid[o]) begin
        egress_desc[o] <= slice_egr_desc[o];
      end
    end
  end

  assign egr_valid_0 = egress_valid[0];
  assign egr_desc_0 = egress_desc[0];
  assign egr_valid_1 = egress_valid[1];
  assign egr_desc_1 = egress_desc[1];
  assign egr_valid_2 = egress_valid[2];
  assign egr_desc_2 = egress_desc[2];
  assign egr_valid_3 = egress_valid[3];
  assign egr_desc_3 = egress_desc[3];
  assign egr_valid_4 = egress_valid[4];
  assign egr_desc_4 = egress_desc[4];
  assign egr_valid_5 = egress_valid[5];
  assign egr_desc_5 = egress_desc[5];
  assign egr_valid_6 = egress_valid[6];
  assign egr_desc_6 = egress_desc[6];
  assign egr_valid_7 = egress_valid[7];
  assign egr_desc_7 = egress_desc[7];

endmodule
