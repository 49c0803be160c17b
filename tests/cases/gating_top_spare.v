// gating_top.v with a spare flop whose clock is tied low: the gating figure leaves it out
module kudu_edf (core_clk, scan_clk, scan_mode, scan_en, pipe_clk_0, pipe_clk_1, enable, d, q);
 input core_clk;
 input scan_clk;
 input scan_mode;
 input scan_en;
 input pipe_clk_0;
 input pipe_clk_1;
 input enable;
 input d;
 output [11:0] q;

 wire select_n;
 wire root_clk;
 wire port_clk_0;
 wire port_clk_1;
 wire calendar_clk;
 wire branch_clk;
 wire spare_low;
 wire spare_qn;

 INVx1_ASAP7_75t_R u_select_inv (.A(scan_mode),
    .Y(select_n));
 AO22x2_ASAP7_75t_R u_core_mux (.A1(core_clk),
    .A2(select_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(root_clk));
 ICGx4_ASAP7_75t_R port_gate_0 (.ENA(enable),
    .GCLK(port_clk_0),
    .SE(scan_en),
    .CLK(root_clk));
 ICGx4_ASAP7_75t_R port_gate_1 (.ENA(enable),
    .GCLK(port_clk_1),
    .SE(scan_en),
    .CLK(root_clk));
 ICGx1_ASAP7_75t_R calendar_gate (.ENA(enable),
    .GCLK(calendar_clk),
    .SE(scan_en),
    .CLK(root_clk));
 BUFx4_ASAP7_75t_R branch_buffer (.A(root_clk),
    .Y(branch_clk));
 SDFHx1_ASAP7_75t_R calendar_flop (.CLK(calendar_clk),
    .QN(q[10]),
    .D(d),
    .SE(scan_en),
    .SI(d));
 SDFHx1_ASAP7_75t_R time_flop (.CLK(branch_clk),
    .QN(q[11]),
    .D(d),
    .SE(scan_en),
    .SI(d));
 TIELOx1_ASAP7_75t_R spare_r0c0_tie_lo (.L(spare_low));
 DFFHQNx1_ASAP7_75t_R spare_r0c0_dff_core (.CLK(spare_low),
    .D(spare_low),
    .QN(spare_qn));
 kudu_port u_port_0 (.core_clk(port_clk_0),
    .pipe_clk(pipe_clk_0),
    .scan_en(scan_en),
    .enable(enable),
    .d(d),
    .q({q[4], q[3], q[2], q[1], q[0]}));
 kudu_port u_port_1 (.core_clk(port_clk_1),
    .pipe_clk(pipe_clk_1),
    .scan_en(scan_en),
    .enable(enable),
    .d(d),
    .q({q[9], q[8], q[7], q[6], q[5]}));
endmodule
