// deliberately wrong: most partition cells are SLVT, 12 of 22 cells over both levels
module kudu_port (core_clk, pipe_clk, scan_en, enable, d, q);
 input core_clk;
 input pipe_clk;
 input scan_en;
 input enable;
 input d;
 output [4:0] q;

 wire local_clk;
 wire leaf_clk;

 ICGx1_ASAP7_75t_SL local_gate (.ENA(enable),
    .GCLK(local_clk),
    .SE(scan_en),
    .CLK(core_clk));
 BUFx2_ASAP7_75t_SL leaf_buffer (.A(local_clk),
    .Y(leaf_clk));
 SDFHx1_ASAP7_75t_SL gated_0 (.CLK(leaf_clk),
    .QN(q[0]),
    .D(d),
    .SE(scan_en),
    .SI(d));
 SDFHx1_ASAP7_75t_SL gated_1 (.CLK(local_clk),
    .QN(q[1]),
    .D(d),
    .SE(scan_en),
    .SI(d));
 SDFHx1_ASAP7_75t_SL free_0 (.CLK(core_clk),
    .QN(q[2]),
    .D(d),
    .SE(scan_en),
    .SI(d));
 DFFHQNx1_ASAP7_75t_R free_1 (.CLK(core_clk),
    .QN(q[3]),
    .D(d));
 SDFHx1_ASAP7_75t_SL intake (.CLK(pipe_clk),
    .QN(q[4]),
    .D(d),
    .SE(scan_en),
    .SI(d));
endmodule
