module kudu_crosspoint
  import kudu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  push,
  input  logic [DESC_WIDTH-1:0] push_desc,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [DESC_WIDTH-1:0] head_desc
);

  logic                  second_valid;
  logic [DESC_WIDTH-1:0] second_desc;
  logic                  popped;
  logic                  head_load;

  assign popped = pop & head_valid;
  assign head_load = popped | (push & !head_valid);

  // credits keep a third descriptor away, so the second entry is written on every push
  always_ff @(posedge clk) begin
    if (push) begin
      second_desc <= push_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_desc <= (popped & second_valid) ? second_desc : push_desc;
    end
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
