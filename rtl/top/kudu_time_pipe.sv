module kudu_time_pipe (
  input  logic             clk,
  input  logic [15:0]      time_in,
  output logic [3:0][15:0] column_time
);

  logic [15:0] west_time;

  // west edge, then one register per column. each partition and each slice adds its own third stage.
  always_ff @(posedge clk) begin
    west_time <= time_in;
    column_time <= {4{west_time}};
  end

endmodule
