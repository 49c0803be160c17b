module kudu_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_early,
  output logic [3:0] reset_port,
  output logic [3:0] reset_top
);

  kudu_reset_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset_early)
  );

  // the partitions register reset_port once more, and reset_top matches that delay
  always_ff @(posedge clk) begin
    reset_port <= {4{reset_early}};
    reset_top <= reset_port;
  end

endmodule
