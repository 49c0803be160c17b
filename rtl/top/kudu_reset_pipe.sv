module kudu_reset_pipe
  import kudu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_early,
  output logic [3:0] reset_port,
  output logic [3:0] reset_top
);

  logic                  reset_port_q;
  logic [RESET_LEAD-2:0] reset_lead;

  kudu_reset_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset_early)
  );

  // reset_port closes the partitions' links. the partitions register it once more and delay their
  // logic's reset by RESET_LEAD cycles, and reset_top matches that delay
  always_ff @(posedge clk) begin
    reset_port <= {4{reset_early}};
    reset_port_q <= reset_port[0];
    reset_lead <= {reset_lead[RESET_LEAD-3:0], reset_port_q} & {(RESET_LEAD-1){reset_port[0]}};
    reset_top <= {4{reset_lead[RESET_LEAD-2] & reset_port[0]}};
  end

endmodule
