module kudu_budget_table
  import kudu_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           reset,
  input  logic                           write,
  input  logic [$clog2(NUM_CLASSES)-1:0] write_class,
  input  logic [TIME_WIDTH-1:0]          write_value,
  input  logic [NUM_CLASSES-1:0]         lookup_select,
  output logic [TIME_WIDTH-1:0]          lookup_value,
  input  logic [$clog2(NUM_CLASSES)-1:0] read_class,
  output logic [TIME_WIDTH-1:0]          read_value
);

  localparam int CLASS_WIDTH = $clog2(NUM_CLASSES);

  logic [TIME_WIDTH-1:0] budget [NUM_CLASSES];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (reset) begin
        budget[c] <= '0;
      end else if (write && write_class == CLASS_WIDTH'(c)) begin
        budget[c] <= write_value;
      end
    end
  end

  // the lookup select is one-hot
  always_comb begin
    lookup_value = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      lookup_value = lookup_value | ({TIME_WIDTH{lookup_select[c]}} & budget[c]);
    end
  end

  assign read_value = budget[read_class];

endmodule
