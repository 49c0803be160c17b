module kudu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic asserted;

  // assertion is synchronized too, because the flops take reset through D
  assign asserted = ~rst_n;

  kudu_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d(asserted),
    .q(reset)
  );

endmodule
