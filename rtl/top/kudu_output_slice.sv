module kudu_output_slice
  import kudu_pkg::*;
(
  input  logic                                 clk_free,
  input  logic                                 clk_cal,
  input  logic                                 reset,
  input  logic [TIME_WIDTH-1:0]                time_next,
  input  logic [2:0]                           output_index,
  input  logic [NUM_PORTS-1:0]                 link_valid,
  input  logic [NUM_PORTS-1:0][DESC_WIDTH-1:0] link_desc,
  output logic [NUM_PORTS-1:0]                 credit,
  input  logic                                 cfg_valid,
  input  logic                                 cfg_write,
  input  logic [2:0]                           cfg_addr,
  input  logic [31:0]                          cfg_wdata,
  output logic [31:0]                          cfg_rdata,
  output logic                                 cal_busy,
  output logic                                 egr_valid,
  output logic [DESC_WIDTH-1:0]                egr_desc,
  input  logic                                 scan_en
);

  logic [NUM_PORTS-1:0]                 head_valid;
  logic [NUM_PORTS-1:0][DESC_WIDTH-1:0] head_desc;
  logic [NUM_PORTS-1:0]                 grant;
  logic                                 merged_valid;
  logic [DESC_WIDTH-1:0]                merged_desc;
  logic                                 write_edge;
  logic                                 calendar_clock_on;
  logic                                 release_valid;
  logic [DESC_WIDTH-1:0]                release_desc;
  logic                                 calendar_active;

  // crosspoints, popped one edge after the merge by the credit pulse
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_crosspoint
    logic push;

    assign push = link_valid[p] & (link_desc[p][EGRESS_MSB:EGRESS_LSB] == output_index);

    kudu_crosspoint u_crosspoint (
      .clk(clk_free),
      .reset(reset),
      .push(push),
      .push_desc(link_desc[p]),
      .pop(credit[p]),
      .scan_en(scan_en),
      .head_valid(head_valid[p]),
      .head_desc(head_desc[p])
    );
  end

  // the regional gate passes an edge when cal_busy was set two edges before it, or for a
  // configuration access. this copy of that enable lets the merge pop a crosspoint only at an edge
  // that the calendar clock is known to receive.
  always_ff @(posedge clk_free) begin
    calendar_clock_on <= cal_busy;
  end

  kudu_merge_arbiter u_merge_arbiter (
    .clk(clk_cal),
    .reset(reset),
    .allow(write_edge & calendar_clock_on),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .grant(grant),
    .merged_valid(merged_valid),
    .merged_desc(merged_desc)
  );

  always_ff @(posedge clk_free) begin
    if (reset) begin
      credit <= '0;
    end else begin
      credit <= grant;
    end
  end

  kudu_calendar u_calendar (
    .clk(clk_cal),
    .clk_free(clk_free),
    .reset(reset),
    .advance(cal_busy),
    .time_next(time_next),
    .merged_valid(merged_valid),
    .merged_desc(merged_desc),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .write_edge(write_edge),
    .release_valid(release_valid),
    .release_desc(release_desc),
    .active(calendar_active)
  );

  assign cal_busy = reset | (|head_valid) | calendar_active;

  // egress register
  always_ff @(posedge clk_free) begin
    if (reset) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= release_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    if (release_valid) begin
      egr_desc <= release_desc;
    end
  end

endmodule
