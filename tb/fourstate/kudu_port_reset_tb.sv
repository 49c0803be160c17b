`timescale 1ns/1ps

module kudu_port_reset_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CHECKED_CYCLES = 400;

  logic core_clk = 1'b0;
  logic pipe_clk = 1'b0;
  logic core_reset;
  logic pipe_rst_n;
  logic [15:0] time_now;

  // control outputs, taken from the port table by the check
  `include "control_outputs.svh"

  always #0.53335 core_clk = ~core_clk;

  initial begin
    #0.07;
    forever #0.64 pipe_clk = ~pipe_clk;
  end

  kudu_port dut (
    .core_clk(core_clk),
    .pipe_clk(pipe_clk),
    .core_reset(core_reset),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .ing_valid(1'b0),
    .ing_ready(ing_ready),
    .ing_desc(64'd0),
    .xbar_valid(xbar_valid),
    .xbar_desc(),
    .xbar_credit(8'd0),
    .time_now(time_now),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .busy(busy),
    .wake(wake)
  );

  // the time bus runs on while every other input is idle
  always @(posedge core_clk) time_now <= time_now + 16'd1;

  // core cycles counted from the release of the core reset
  int cycle = -RESET_CYCLES;
  always @(posedge core_clk) cycle <= cycle + 1;

  bit checking;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int known_from [OUTPUTS];
  bit known [OUTPUTS];

  always @(negedge core_clk or negedge pipe_clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control[index])) begin
        known[index] = 0;
        if (checking) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end else if (!known[index]) begin
        known[index] = 1;
        known_from[index] = cycle;
      end
    end
  end

  initial begin
    int failed;
    time_now = '0;
    core_reset = 1'b1;
    pipe_rst_n = 1'b0;
    wait (cycle == -5);
    @(negedge pipe_clk);
    pipe_rst_n = 1'b1;
    wait (cycle == 0);
    @(negedge core_clk);
    core_reset = 1'b0;
    checking = 1;
    wait (cycle == CHECKED_CYCLES);
    @(negedge core_clk);
    checking = 0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("%s known from core cycle %0d", names[index], known_from[index]);
      end else begin
        failed++;
        $error("%s unknown at %0d samples after reset, first at core cycle %0d", names[index], unknown[index],
               first_unknown[index]);
      end
    end
    $display("four-state: %0d passed, %0d failed", OUTPUTS - failed, failed);
    $finish;
  end

endmodule
