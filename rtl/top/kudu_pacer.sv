module kudu_pacer (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] release_gap,
  input  logic        fire,
  output logic        ready,
  output logic        ready_soon,
  output logic        running
);

  // pace counts sixteenths of a cycle, as a 13-bit two's complement value. a release is allowed while
  // it is not negative. it holds at its last value once it is not negative and nothing is released,
  // so an idle output releases at once but never twice in a row.
  logic [12:0] pace;
  logic [12:0] pace_next;
  logic [11:0] gap;

  assign gap = (release_gap < 12'd32) ? 12'd32 : release_gap;

  always_comb begin
    if (fire) begin
      pace_next = pace + 13'd16 - {1'b0, gap};
    end else if (pace[12]) begin
      pace_next = pace + 13'd16;
    end else begin
      pace_next = pace;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pace <= '0;
    end else begin
      pace <= pace_next;
    end
  end

  assign ready = !pace[12];
  assign running = pace[12];

  // allowed again within two edges, at -16 or more after this edge
  assign ready_soon = !pace_next[12] | (&pace_next[12:4]);

endmodule
