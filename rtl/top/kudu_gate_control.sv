module kudu_gate_control (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_early,
  input  logic [3:0]  reset_port,
  input  logic [3:0]  reset_top,
  input  logic [7:0]  port_busy,
  input  logic [7:0]  port_wake,
  input  logic [7:0]  cal_busy,
  input  logic [15:0] config_hold,
  output logic [7:0]  port_clk,
  output logic [7:0]  cal_clk
);

  logic [7:0] wake_sync;
  logic [7:0] port_enable;
  logic [7:0] cal_enable;

  // partition gates
  for (genvar p = 0; p < 8; p++) begin : g_port

    kudu_sync #(
      .WIDTH(1),
      .STAGES(2)
    ) u_wake_sync (
      .clk(clk),
      .d(port_wake[p]),
      .q(wake_sync[p])
    );

    // a term registered at edge n opens the gate at edge n + 1. A term that wakes a unit must lead it by a cycle.
    always_ff @(posedge clk) begin
      port_enable[p] <= port_busy[p] | wake_sync[p] | config_hold[p] | reset_early | reset_port[p % 4];
    end

    kudu_clock_gate u_gate (
      .clk(clk),
      .enable(port_enable[p]),
      .test_enable(scan_en),
      .gated_clk(port_clk[p])
    );

  end

  // calendar gates
  for (genvar o = 0; o < 8; o++) begin : g_cal

    always_ff @(posedge clk) begin
      cal_enable[o] <= cal_busy[o] | config_hold[8 + o] | reset_early | reset_port[o / 2] | reset_top[o / 2];
    end

    kudu_clock_gate u_gate (
      .clk(clk),
      .enable(cal_enable[o]),
      .test_enable(scan_en),
      .gated_clk(cal_clk[o])
    );

  end

endmodule
