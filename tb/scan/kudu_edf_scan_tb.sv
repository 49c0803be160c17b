`timescale 1ns/1ps

module kudu_edf_scan_tb;

  localparam int CHAINS = 84;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #5 shift_clk = ~shift_clk;

  // functional clocks stay low, since the muxes take scan_clk in scan mode
  kudu_edf dut (
    .scan_clk(shift_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_clk(1'b0),
    .cfg_clk(1'b0),
    .pipe_clk_0(1'b0),
    .pipe_clk_1(1'b0),
    .pipe_clk_2(1'b0),
    .pipe_clk_3(1'b0),
    .pipe_clk_4(1'b0),
    .pipe_clk_5(1'b0),
    .pipe_clk_6(1'b0),
    .pipe_clk_7(1'b0),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .pipe_rst_n_0(1'b1),
    .pipe_rst_n_1(1'b1),
    .pipe_rst_n_2(1'b1),
    .pipe_rst_n_3(1'b1),
    .pipe_rst_n_4(1'b1),
    .pipe_rst_n_5(1'b1),
    .pipe_rst_n_6(1'b1),
    .pipe_rst_n_7(1'b1),
    .ing_valid_0(1'b0),
    .ing_valid_1(1'b0),
    .ing_valid_2(1'b0),
    .ing_valid_3(1'b0),
    .ing_valid_4(1'b0),
    .ing_valid_5(1'b0),
    .ing_valid_6(1'b0),
    .ing_valid_7(1'b0),
    .ing_desc_0(64'd0),
    .ing_desc_1(64'd0),
    .ing_desc_2(64'd0),
    .ing_desc_3(64'd0),
    .ing_desc_4(64'd0),
    .ing_desc_5(64'd0),
    .ing_desc_6(64'd0),
    .ing_desc_7(64'd0),
    .time_now(16'd0),
    .axi_awvalid(1'b0),
    .axi_awaddr(16'd0),
    .axi_wvalid(1'b0),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bready(1'b0),
    .axi_arvalid(1'b0),
    .axi_araddr(16'd0),
    .axi_rready(1'b0)
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clock(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
