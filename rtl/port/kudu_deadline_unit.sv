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

  logic                    class_valid;
  logic [DEADLINE_LSB-1:0] class_desc;
  logic [NUM_CLASSES-1:0]  class_select;
  logic [TIME_WIDTH-1:0]   budget;

  kudu_budget_table u_budget (
    .core_clk(core_clk),
    .reset(reset),
    .write(budget_write),
    .write_class(budget_class),
    .write_value(budget_value),
    .lookup_select(class_select),
    .lookup_value(budget),
    .read_class(budget_class),
    .read_value(budget_read)
  );

  // class decode
  always_ff @(posedge core_clk) begin
    if (reset) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      class_desc <= in_desc;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_select[c] <= in_desc[CLASS_MSB:CLASS_LSB] == $clog2(NUM_CLASSES)'(c);
      end
    end
  end

  // budget lookup and deadline
  always_ff @(posedge core_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= class_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (class_valid) begin
      out_desc <= {time_now + budget, class_desc};
    end
  end

  assign pending = class_valid | out_valid;

endmodule
