// Small partition for the hold buffer report: a chain of two hold buffers on a scan hop between flops
// behind different clock gates, one hold buffer into the first stage of a pipe_clk synchronizer, and one
// from an input port to a pipe_clk flop. The report must give 2 buffers in 1 chain flop -> flop SI, 1
// flop -> synchronizer first stage D and 1 input port ing -> flop D; three scan hops, one on one leaf net,
// one behind one clock gate and one, held, between different gates; and 2 buffers in 1 chain on core_clk
// and 2 in 2 on pipe_clk.
module kudu_port (core_clk, pipe_clk, scan_en, enable, d, ing, q);
 input core_clk;
 input pipe_clk;
 input scan_en;
 input enable;
 input d;
 input ing;
 output q;

 wire clk_a;
 wire clk_b;
 wire clk_b_leaf;
 wire first_qn;
 wire second_qn;
 wire third_qn;
 wire sync_qn;
 wire hold_net_0;
 wire hold_net_1;
 wire hold_net_2;
 wire hold_net_3;

 ICGx1_ASAP7_75t_R gate_a (.ENA(enable),
    .GCLK(clk_a),
    .SE(scan_en),
    .CLK(core_clk));
 ICGx1_ASAP7_75t_R gate_b (.ENA(enable),
    .GCLK(clk_b),
    .SE(scan_en),
    .CLK(core_clk));
 BUFx2_ASAP7_75t_R leaf_buffer (.A(clk_b),
    .Y(clk_b_leaf));
 SDFHx1_ASAP7_75t_R first (.CLK(clk_a),
    .QN(first_qn),
    .D(d),
    .SE(scan_en),
    .SI(d));
 BUFx2_ASAP7_75t_R hold1 (.A(first_qn),
    .Y(hold_net_0));
 BUFx4_ASAP7_75t_R hold2 (.A(hold_net_0),
    .Y(hold_net_1));
 SDFHx1_ASAP7_75t_R second (.CLK(clk_b),
    .QN(second_qn),
    .D(first_qn),
    .SE(scan_en),
    .SI(hold_net_1));
 SDFHx1_ASAP7_75t_R third (.CLK(clk_b_leaf),
    .QN(third_qn),
    .D(second_qn),
    .SE(scan_en),
    .SI(second_qn));
 BUFx2_ASAP7_75t_R hold3 (.A(third_qn),
    .Y(hold_net_2));
 SDFHx1_ASAP7_75t_R \u_sync.stage[0] (.CLK(pipe_clk),
    .QN(sync_qn),
    .D(hold_net_2),
    .SE(scan_en),
    .SI(d));
 BUFx2_ASAP7_75t_R hold4 (.A(ing),
    .Y(hold_net_3));
 SDFHx1_ASAP7_75t_R intake (.CLK(pipe_clk),
    .QN(q),
    .D(hold_net_3),
    .SE(scan_en),
    .SI(sync_qn));
endmodule
