module kudu_time_pipe (
  input  logic             clk,
  input  logic [15:0]      time_in,
  output logic [3:0][15:0] column_time,
  output logic [7:0][15:0] slice_time
);

  logic [15:0] west_time;

  // west edge, then one register per column
  always_ff @(posedge clk) begin
    west_time <= time_in;
    column_time <= {4{west_time}};
  end

  // third stage to match the register inside each partition
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      slice_time[o] <= column_time[o / 2];
    end
  end

endmodule
