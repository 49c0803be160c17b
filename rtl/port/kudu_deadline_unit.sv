module kudu_deadline_unit
  import kudu_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           reset,
  input  logic [TIME_WIDTH-1:0]          time_now,
  input  logic                           in_valid,
  input  logic [DEADLINE_LSB-1:0]        in_desc,
  input  logic                           budget_write,
  input  logic [$clog2(NUM_CLASSES)-1:0] budget_class,
  input  logic [TIME_WIDTH-1:0]          budget_value,
  output logic [TIME_WIDTH-1:0]          budget_read,
  output logic                           pending,
  output logic                           out_valid,
  output logic [DESC_WIDTH-1:0]          out_desc
);

  logic                    lookup_valid;
  logic [DEADLINE_LSB-1:0] lookup_desc;
  logic [TIME_WIDTH-1:0]   lookup_budget;
  logic [TIME_WIDTH-1:0]   budget;

  kudu_budget_table u_budget (
    .core_clk(core_clk),
    .reset(reset),
    .write(budget_write),
    .write_class(budget_class),
    .write_value(budget_value),
    .lookup_class(in_desc[CLASS_MSB:CLASS_LSB]),
    .lookup_value(budget),
    .read_class(budget_class),
    .read_value(budget_read)
  );

  // budget lookup
  always_ff @(posedge core_clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      lookup_desc <= in_desc;
      lookup_budget <= budget;
    end
  end

  // deadline
  always_ff @(posedge core_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lookup_valid) begin
      out_desc <= {time_now + lookup_budget, lookup_desc};
    end
  end

  assign pending = lookup_valid | out_valid;

endmodule
