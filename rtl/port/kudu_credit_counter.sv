module kudu_credit_counter (
  input  logic core_clk,
  input  logic reset,
  input  logic credit,
  input  logic take,
  output logic available,
  output logic outstanding
);

  logic       credit_q;
  logic [1:0] count;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      count <= 2'd2;
    end else begin
      credit_q <= credit;
      count <= count + {1'b0, credit_q} - {1'b0, take};
    end
  end

  // a returned credit can be spent in the cycle after the pulse, one edge before it reaches the count
  assign available = (count != 2'd0) | credit_q;
  assign outstanding = count != 2'd2;

endmodule
