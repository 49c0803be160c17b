`timescale 1ns/1ps

module kudu_port_scan_tb;

  localparam int CHAINS = 8;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #5 shift_clk = ~shift_clk;

  kudu_port dut (
    .core_clk(shift_clk),
    .pipe_clk(shift_clk),
    .core_reset(1'b0),
    .pipe_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(1'b0),
    .ing_ready(),
    .ing_desc(64'd0),
    .xbar_valid(),
    .xbar_desc(),
    .xbar_credit(8'd0),
    .time_now(16'd0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .busy(),
    .wake()
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clock(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
