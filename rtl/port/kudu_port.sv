module kudu_port
  import kudu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        pipe_clk,
  input  logic        pipe_rst_n,
  input  logic        ing_valid,
  output logic        ing_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ing_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic        xbar_valid,
  output logic [63:0] xbar_desc,
  input  logic [7:0]  xbar_credit,
  input  logic [15:0] time_now,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        busy,
  output logic        wake,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic                  core_reset_q;
  logic [RESET_LEAD-1:0] reset_lead;
  logic                  logic_reset;
  logic [TIME_WIDTH-1:0] time_q;

  logic                    intake_valid;
  logic [DEADLINE_LSB-1:0] intake_desc;
  logic                    intake_pending;

  logic                  deadline_pending;
  logic                  stamped_valid;
  logic [DESC_WIDTH-1:0] stamped_desc;
  logic [EGRESS_MSB-EGRESS_LSB:0] stamped_port;
  logic                  stamped_drop;

  logic                           request_valid;
  logic                           budget_write;
  logic [$clog2(NUM_CLASSES)-1:0] budget_class;
  logic [TIME_WIDTH-1:0]          budget_value;
  logic [TIME_WIDTH-1:0]          budget_read;

  logic [NUM_PORTS-1:0]                 stage_write;
  logic [NUM_PORTS-1:0]                 stage_full;
  logic [NUM_PORTS-1:0]                 head_valid;
  logic [NUM_PORTS-1:0][DESC_WIDTH-1:0] head_desc;
  logic [NUM_PORTS-1:0]                 grant;
  logic [NUM_PORTS-1:0]                 credit_available;
  logic [NUM_PORTS-1:0]                 credit_outstanding;

  // the links close from core_reset, and the logic enters reset RESET_LEAD cycles later, after every
  // link has stopped taking descriptors. the top's logic reset has the same delay, so both levels enter
  // and leave reset together, and the release is not delayed
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
    reset_lead <= {reset_lead[RESET_LEAD-2:0], core_reset_q} & {RESET_LEAD{core_reset}};
    time_q <= time_now;
  end

  assign logic_reset = reset_lead[RESET_LEAD-1];

  // intake
  // the ingress deadline field is ignored and never stored, because the deadline unit overwrites it
  kudu_intake_fifo u_intake (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_desc(ing_desc[DEADLINE_LSB-1:0]),
    .wake(wake),
    .core_clk(core_clk),
    .core_close(core_reset),
    .core_reset_q(logic_reset),
    .read_valid(intake_valid),
    .read_desc(intake_desc),
    .read_pending(intake_pending)
  );

  // deadline
  kudu_deadline_unit u_deadline (
    .core_clk(core_clk),
    .reset(logic_reset),
    .time_now(time_q),
    .in_valid(intake_valid),
    .in_desc(intake_desc),
    .budget_write(budget_write),
    .budget_class(budget_class),
    .budget_value(budget_value),
    .budget_read(budget_read),
    .pending(deadline_pending),
    .out_valid(stamped_valid),
    .out_desc(stamped_desc)
  );

  // staging
  assign stamped_port = stamped_desc[EGRESS_MSB:EGRESS_LSB];
  assign stamped_drop = stamped_valid & stage_full[stamped_port];

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    assign stage_write[o] = stamped_valid & (stamped_port == o) & !stage_full[o];

    kudu_stage_fifo u_stage (
      .core_clk(core_clk),
      .reset(logic_reset),
      .write(stage_write[o]),
      .write_desc(stamped_desc),
      .pop(grant[o]),
      .full(stage_full[o]),
      .head_valid(head_valid[o]),
      .head_desc(head_desc[o])
    );

    kudu_credit_counter u_credit (
      .core_clk(core_clk),
      .reset(logic_reset),
      .credit(xbar_credit[o]),
      .take(grant[o]),
      .available(credit_available[o]),
      .outstanding(credit_outstanding[o])
    );
  end

  // send
  kudu_send_arbiter u_send (
    .core_clk(core_clk),
    .reset(logic_reset),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .credit_available(credit_available),
    .grant(grant),
    .xbar_valid(xbar_valid),
    .xbar_desc(xbar_desc)
  );

  // configuration
  kudu_port_config u_config (
    .core_clk(core_clk),
    .reset(logic_reset),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .request_valid(request_valid),
    .budget_write(budget_write),
    .budget_class(budget_class),
    .budget_value(budget_value),
    .budget_read(budget_read),
    .drop(stamped_drop)
  );

  // gate status
  always_ff @(posedge core_clk) begin
    busy <= core_reset | core_reset_q | logic_reset | intake_pending | deadline_pending | (head_valid != '0)
          | xbar_valid | (credit_outstanding != '0) | cfg_valid | request_valid;
  end

  assign scan_out = '0;

endmodule
