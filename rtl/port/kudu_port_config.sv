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
  logic [3:1]  drop_carry;
  logic [3:1]  drop_byte_full;
  logic        drop_low_byte_last;
  logic        drop_saturated;
  logic        drop_step;
  logic [31:0] read_data;

  // request register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  // loaded in every cycle, because request_valid qualifies them and cfg_valid arrives late
  always_ff @(posedge core_clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  assign budget_address = request_address < 6'(NUM_CLASSES);
  assign drop_count_address = request_address == DROP_COUNT_ADDRESS;

  // budgets
  assign budget_write = request_valid & request_write & budget_address;
  assign budget_class = request_address[$clog2(NUM_CLASSES)-1:0];
  assign budget_value = request_data[TIME_WIDTH-1:0];

  // staging drop counter
  assign drop_clear = request_valid & request_write & drop_count_address & (request_data == '0);

  // the counter steps a byte at a time. the carry into each byte and the saturation are kept in flags
  // that are set one step ahead, so that no wide compare or carry chain sits in front of the load enables
  assign drop_step = drop & !drop_saturated;

  always_comb begin
    for (int b = 1; b < 4; b++) begin
      drop_byte_full[b] = drop_count[8*b +: 8] == 8'hff;
    end
    drop_low_byte_last = drop_count[7:0] == 8'hfe;
  end

  // a drop in the cycle of a clear is kept
  always_ff @(posedge core_clk) begin
    if (reset) begin
      drop_count <= '0;
      drop_carry <= '0;
      drop_saturated <= 1'b0;
    end else if (drop_clear) begin
      drop_count <= {31'b0, drop};
      drop_carry <= '0;
      drop_saturated <= 1'b0;
    end else if (drop_step) begin
      drop_count[7:0] <= drop_count[7:0] + 1'b1;
      for (int b = 1; b < 4; b++) begin
        if (drop_carry[b]) begin
          drop_count[8*b +: 8] <= drop_count[8*b +: 8] + 1'b1;
        end
      end
      drop_carry[1] <= drop_low_byte_last;
      drop_carry[2] <= drop_low_byte_last & drop_byte_full[1];
      drop_carry[3] <= drop_low_byte_last & drop_byte_full[1] & drop_byte_full[2];
      drop_saturated <= drop_low_byte_last & drop_byte_full[1] & drop_byte_full[2] & drop_byte_full[3];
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
