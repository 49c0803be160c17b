module kudu_crosspoint
  import kudu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  push,
  input  logic [DESC_WIDTH-1:0] push_desc,
  input  logic                  pop,
  input  logic                  scan_en,
  output logic                  head_valid,
  output logic [DESC_WIDTH-1:0] head_desc
);

  logic                  second_valid;
  logic [DESC_WIDTH-1:0] second_desc;
  logic                  popped;
  logic                  head_load;
  logic                  second_clk;
  logic                  head_clk;

  assign popped = pop & head_valid;
  assign head_load = popped | (push & !head_valid);

  // local gates of the two entries
  // The slice's crosspoints sit on the ungated column clock, and synthesis infers no gate for them
  // there, so each entry gets its own gate on its load enable.
  kudu_clock_gate u_second_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  kudu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // credits keep a third descriptor away, so the second entry is written on every push
  always_ff @(posedge second_clk) begin
    second_desc <= push_desc;
  end

  always_ff @(posedge head_clk) begin
    head_desc <= (popped & second_valid) ? second_desc : push_desc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (popped) begin
      head_valid <= second_valid | push;
      second_valid <= second_valid & push;
    end else if (head_valid) begin
      second_valid <= second_valid | push;
    end else begin
      head_valid <= push;
    end
  end

endmodule
