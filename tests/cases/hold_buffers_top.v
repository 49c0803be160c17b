// Small top for the hold buffer report: a chain of two hold buffers from a flop to the next flop's scan
// input, one hold buffer from an input port to a partition input, and a buffer that is not a hold buffer.
// The report must give 2 buffers in 1 chain flop -> flop SI and 1 buffer input port -> partition input, and
// one scan hop, held, between flops on one leaf net.
module kudu_edf (core_clk, scan_en, d, q);
 input core_clk;
 input scan_en;
 input d;
 output q;

 wire first_qn;
 wire hold_net_0;
 wire hold_net_1;
 wire port_d;
 wire repair_d;

 SDFHx1_ASAP7_75t_R first (.CLK(core_clk),
    .QN(first_qn),
    .D(d),
    .SE(scan_en),
    .SI(d));
 BUFx2_ASAP7_75t_R hold1 (.A(first_qn),
    .Y(hold_net_0));
 BUFx4_ASAP7_75t_R hold2 (.A(hold_net_0),
    .Y(hold_net_1));
 SDFHx1_ASAP7_75t_R second (.CLK(core_clk),
    .QN(q),
    .D(first_qn),
    .SE(scan_en),
    .SI(hold_net_1));
 BUFx2_ASAP7_75t_R hold3 (.A(d),
    .Y(port_d));
 BUFx2_ASAP7_75t_R rebuffer4 (.A(port_d),
    .Y(repair_d));
 kudu_port u_port_0 (.core_clk(core_clk),
    .pipe_clk(core_clk),
    .scan_en(scan_en),
    .enable(d),
    .d(repair_d),
    .q());
endmodule
