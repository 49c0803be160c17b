module kudu_port_config
  import kudu_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           reset,
  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic [5:0]                     cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic [31:0]                    cfg_rdata,
  output logic                           request_valid,
  output logic                           budget_write,
  output logic [$clog2(NUM_CLASSES)-1:0] budget_class,
  output logic [TIME_WIDTH-1:0]          budget_value,
  input  logic [TIME_WIDTH-1:0]          budget_read,
  input  logic                           drop
);

  localparam logic [5:0] DROP_COUNT_ADDRESS = 6'd32;

  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        budget_address;
  logic        drop_count_address;
  logic        drop_clear;
  logic [31:0] drop_count;
  logic [31:0] read_data;

  // request register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  assign budget_address = request_address < 6'(NUM_CLASSES);
  assign drop_count_address = request_address == DROP_COUNT_ADDRESS;

  // budgets
  assign budget_write = request_valid & request_write & budget_address;
  assign budget_class = request_address[$clog2(NUM_CLASSES)-1:0];
  assign budget_value = request_data[TIME_WIDTH-1:0];

  // staging drop counter
  assign drop_clear = request_valid & request_write & drop_count_address & (request_data == '0);

  // a drop in the cycle of a clear is kept
  always_ff @(posedge core_clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {31'b0, drop};
    end else if (drop && drop_count != '1) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // read data
  always_comb begin
    if (budget_address) begin
      read_data = {{(32 - TIME_WIDTH){1'b0}}, budget_read};
    end else if (drop_count_address) begin
      read_data = drop_count;
    end else begin
      read_data = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else if (request_valid && !request_write) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
