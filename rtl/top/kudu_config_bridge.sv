module kudu_config_bridge (
  input  logic              clk,
  input  logic              reset,
  input  logic              cfg_toggle,

  input  logic              req_valid,
  input  logic [15:0]       req_target,
  input  logic              req_write,
  input  logic [5:0]        req_addr,
  input  logic [31:0]       req_wdata,

  output logic [15:0]       unit_valid,
  output logic [3:0]        column_write,
  output logic [3:0][5:0]   column_addr,
  output logic [3:0][31:0]  column_wdata,
  input  logic [15:0][31:0] unit_rdata,
  output logic [3:0][31:0]  column_rdata,
  output logic [15:0]       gate_hold
);

  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic phase;
  logic phase_delayed;
  logic take;

  // phase only moves on the core edge between two cfg_clk edges
  always_ff @(posedge clk) begin
    phase <= cfg_toggle;
    phase_delayed <= phase;
  end

  // high in the core cycle that ends on a cfg_clk edge
  assign take = phase ^ phase_delayed;

  // column c holds partitions c and c + 4 and slices 2c and 2c + 1
  for (genvar c = 0; c < 4; c++) begin : g_column

    logic [3:0] select;
    logic       column_take;
    logic       request;
    logic [3:0] target;
    logic [3:0] pulse;
    logic [1:0] hold_count;
    logic [2:0] read_pipe;
    logic       holding;
    logic [31:0] read_mux;

    assign select = {req_target[9 + 2 * c], req_target[8 + 2 * c], req_target[c + 4], req_target[c]};
    assign column_take = take & req_valid & (select != 4'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        request <= 1'b0;
        pulse <= 4'd0;
        hold_count <= 2'd0;
        read_pipe <= 3'd0;
      end else begin
        request <= column_take;
        pulse <= request ? target : 4'd0;
        read_pipe <= {read_pipe[1:0], request & ~column_write[c]};

        if (column_take) begin
          hold_count <= HOLD_CYCLES;
        end else if (hold_count != 2'd0) begin
          hold_count <= hold_count - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (column_take) begin
        target <= select;
        column_write[c] <= req_write;
        column_addr[c] <= req_addr;
        column_wdata[c] <= req_wdata;
      end
    end

    // unit order within the column
    assign unit_valid[c] = pulse[0];
    assign unit_valid[c + 4] = pulse[1];
    assign unit_valid[8 + 2 * c] = pulse[2];
    assign unit_valid[9 + 2 * c] = pulse[3];

    // gate open from the take through the unit's read data load
    assign holding = hold_count != 2'd0;
    assign gate_hold[c] = holding & target[0];
    assign gate_hold[c + 4] = holding & target[1];
    assign gate_hold[8 + 2 * c] = holding & target[2];
    assign gate_hold[9 + 2 * c] = holding & target[3];

    // read data
    assign read_mux = (unit_rdata[c] & {32{target[0]}})
                    | (unit_rdata[c + 4] & {32{target[1]}})
                    | (unit_rdata[8 + 2 * c] & {32{target[2]}})
                    | (unit_rdata[9 + 2 * c] & {32{target[3]}});

    always_ff @(posedge clk) begin
      if (read_pipe[2]) begin
        column_rdata[c] <= read_mux;
      end
    end

  end

endmodule
