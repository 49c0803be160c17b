`timescale 1ns/1ps

module kudu_edf_reset_tb;

  localparam int PORTS = 8;
  localparam int RESET_CYCLES = 20;
  localparam int CHECKED_CYCLES = 400;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [PORTS-1:0] pipe_clk = '0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [PORTS-1:0] pipe_rst_n;
  logic [15:0] time_now;

  // control outputs, taken from the port table by the check
  `include "control_outputs.svh"

  // cfg_clk runs at half the core rate and rises with every other core edge
  always begin
    #0.53335 core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.53335 core_clk = 1'b0;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_pipe_clock
    initial begin
      #(0.07 + 0.149 * port);
      forever #0.64 pipe_clk[port] = ~pipe_clk[port];
    end
  end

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
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(84'd0),
    .scan_out(),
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
    .ing_valid_0(1'b0),
    .ing_valid_1(1'b0),
    .ing_valid_2(1'b0),
    .ing_valid_3(1'b0),
    .ing_valid_4(1'b0),
    .ing_valid_5(1'b0),
    .ing_valid_6(1'b0),
    .ing_valid_7(1'b0),
    .ing_ready_0(ing_ready_0),
    .ing_ready_1(ing_ready_1),
    .ing_ready_2(ing_ready_2),
    .ing_ready_3(ing_ready_3),
    .ing_ready_4(ing_ready_4),
    .ing_ready_5(ing_ready_5),
    .ing_ready_6(ing_ready_6),
    .ing_ready_7(ing_ready_7),
    .ing_desc_0(64'd0),
    .ing_desc_1(64'd0),
    .ing_desc_2(64'd0),
    .ing_desc_3(64'd0),
    .ing_desc_4(64'd0),
    .ing_desc_5(64'd0),
    .ing_desc_6(64'd0),
    .ing_desc_7(64'd0),
    .egr_valid_0(egr_valid_0),
    .egr_valid_1(egr_valid_1),
    .egr_valid_2(egr_valid_2),
    .egr_valid_3(egr_valid_3),
    .egr_valid_4(egr_valid_4),
    .egr_valid_5(egr_valid_5),
    .egr_valid_6(egr_valid_6),
    .egr_valid_7(egr_valid_7),
    .egr_desc_0(),
    .egr_desc_1(),
    .egr_desc_2(),
    .egr_desc_3(),
    .egr_desc_4(),
    .egr_desc_5(),
    .egr_desc_6(),
    .egr_desc_7(),
    .time_now(time_now),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(16'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(16'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rresp(axi_rresp),
    .axi_rdata()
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

  always @(negedge core_clk) begin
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
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    pipe_rst_n = '0;
    wait (cycle == -5);
    @(negedge core_clk);
    pipe_rst_n = '1;
    wait (cycle == -2);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait (cycle == 0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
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
