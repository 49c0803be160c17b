module kudu_axi_regfile (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset,
  input  logic                core_reset,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  output logic                cfg_toggle,
  output logic                req_valid,
  output logic [15:0]         req_target,
  output logic                req_write,
  output logic [5:0]          req_addr,
  output logic [31:0]         req_wdata,
  input  logic [3:0][31:0]    column_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [2:0] READ_LATENCY = 3'd4;

  logic        write_ready;
  logic        write_response;
  logic        read_response;
  logic        read_ready;
  logic        busy;
  logic        idle;
  logic        write_handshake;
  logic        read_handshake;
  logic [2:0]  read_wait;
  logic        read_error;
  logic        read_lost;
  logic        read_failed;
  logic [1:0]  read_column;

  logic [15:2] address;
  logic        port_mapped;
  logic        slice_space;
  logic        slice_mapped;
  logic        slice_status;
  logic        write_ok;
  logic        read_ok;
  logic [15:0] target;
  logic [5:0]  local_address;
  logic [1:0]  column;

  // cfg phase for the core side
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= ~cfg_toggle;
    end
  end

  // address decode
  assign address = write_ready ? axi_awaddr[15:2] : axi_araddr[15:2];
  assign port_mapped = (address[15:11] == 5'd0) & (~address[7] | (address[6:2] == 5'd0));
  assign slice_space = address[15:8] == 8'h08;
  assign slice_mapped = slice_space & (address[4:2] != 3'd7);
  assign slice_status = address[4:2] == 3'd6;
  assign write_ok = (port_mapped | (slice_mapped & ~slice_status)) & (axi_wstrb == 4'hf);
  assign read_ok = port_mapped | slice_mapped;

  always_comb begin
    target = 16'h0;
    if (slice_space) begin
      target[{1'b1, address[7:5]}] = 1'b1;
      local_address = {3'd0, address[4:2]};
      column = address[7:6];
    end else begin
      target[{1'b0, address[10:8]}] = 1'b1;
      local_address = address[7:2];
      column = address[9:8];
    end
  end

  // handshakes
  // core_reset is taken unregistered to keep the ready flops low from the first edge that sees a reset stage.
  // a stage that rises within the ready cycle is caught at the handshake edge, and that transaction gets SLVERR
  assign idle = ~busy & ~write_ready & ~read_ready & ~core_reset;
  assign write_handshake = write_ready & axi_awvalid & axi_wvalid;
  assign read_handshake = read_ready & axi_arvalid;

  // masked in the first reset cycle, before the ready flops clear, to avoid a handshake that is then dropped
  assign axi_awready = write_ready & ~reset;
  assign axi_wready = write_ready & ~reset;
  assign axi_arready = read_ready & ~reset;

  // ready rises only after AW and W are both seen, which keeps the two channels together
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= idle & axi_awvalid & axi_wvalid;
      read_ready <= idle & axi_arvalid & ~(axi_awvalid & axi_wvalid);
    end
  end

  // transaction state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      req_valid <= 1'b0;
      read_wait <= 3'd0;
      write_response <= 1'b0;
      axi_bresp <= RESP_OKAY;
      read_response <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else begin
      req_valid <= ((write_handshake & write_ok) | (read_handshake & read_ok)) & ~core_reset;

      if (write_handshake | read_handshake) begin
        busy <= 1'b1;
      end else if ((write_response & axi_bready) | (read_response & axi_rready)) begin
        busy <= 1'b0;
      end

      if (read_handshake) begin
        read_wait <= READ_LATENCY;
      end else if (read_wait != 3'd0) begin
        read_wait <= read_wait - 3'd1;
      end

      if (write_handshake) begin
        write_response <= 1'b1;
        axi_bresp <= (write_ok & ~core_reset) ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end

      if (read_wait == 3'd1) begin
        read_response <= 1'b1;
        axi_rresp <= read_failed ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // the response valids fall with cfg_rst_n itself, as AXI asks of a slave in reset, because the
  // flops clear only at the synchronized reset two edges later. they are low when cfg_rst_n rises
  assign axi_bvalid = write_response & rst_n;
  assign axi_rvalid = read_response & rst_n;

  // request to the core side, loaded whenever a ready is up because the valids must then hold
  always_ff @(posedge clk) begin
    if (write_ready | read_ready) begin
      req_target <= target;
      req_write <= write_ready;
      req_addr <= local_address;
      read_column <= column;
      read_error <= ~read_ok;
    end
    if (write_ready) begin
      req_wdata <= axi_wdata;
    end
  end

  // a read that meets any core reset stage before its response edge gets SLVERR and 0, because the reset
  // can clear the request or the unit's read data before column_rdata is loaded
  always_ff @(posedge clk) begin
    if (read_handshake) begin
      read_lost <= core_reset;
    end else if (core_reset) begin
      read_lost <= 1'b1;
    end
  end

  assign read_failed = read_error | read_lost;

  // response
  always_ff @(posedge clk) begin
    if (read_wait == 3'd1) begin
      axi_rdata <= read_failed ? 32'd0 : column_rdata[read_column];
    end
  end

endmodule
