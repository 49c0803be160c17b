module kudu_slice_config
  import kudu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [3:0]  late_amount,
  input  logic        overflow_drop,
  input  logic        disabled_drop,
  input  logic        calendar_empty,
  input  logic [8:0]  filed_count,
  output logic        enabled,
  output logic [3:0]  bucket_shift,
  output logic [3:0]  shift_next,
  output logic [11:0] release_gap,
  output logic        busy
);

  localparam logic [2:0] ADDR_CONTROL = 3'd0;
  localparam logic [2:0] ADDR_BUCKET_SHIFT = 3'd1;
  localparam logic [2:0] ADDR_RELEASE_GAP = 3'd2;
  localparam logic [2:0] ADDR_LATE_DROPS = 3'd3;
  localparam logic [2:0] ADDR_OVERFLOW_DROPS = 3'd4;
  localparam logic [2:0] ADDR_DISABLED_DROPS = 3'd5;
  localparam logic [2:0] ADDR_STATUS = 3'd6;

  logic        write_strobe;
  logic        read_strobe;
  logic        clear_late;
  logic        clear_overflow;
  logic        clear_disabled;
  logic [3:0]  shift_written;
  logic        shift_idle;
  logic        shift_pending;
  logic        shift_apply;
  logic [3:0]  pending_shift;
  logic [3:0]  late_step;
  logic        overflow_step;
  logic        disabled_step;
  logic [31:0] late_drops;
  logic [31:0] overflow_drops;
  logic [31:0] disabled_drops;

  assign write_strobe = cfg_valid & cfg_write;
  assign read_strobe = cfg_valid & !cfg_write;
  assign shift_written = (cfg_wdata[3:0] > 4'(MAX_BUCKET_SHIFT)) ? 4'(MAX_BUCKET_SHIFT) : cfg_wdata[3:0];
  assign shift_idle = !enabled & calendar_empty;

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + {29'd0, step};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // settings
  always_ff @(posedge clk) begin
    if (reset) begin
      enabled <= 1'b0;
      release_gap <= 12'd101;
    end else if (write_strobe && cfg_addr == ADDR_CONTROL) begin
      enabled <= cfg_wdata[0];
    end else if (write_strobe && cfg_addr == ADDR_RELEASE_GAP) begin
      release_gap <= cfg_wdata[11:0];
    end
  end

  // a new bucket_shift would move every filed entry to another bucket, so it waits until the output
  // is disabled and its calendar is empty. every write goes through the pending value, even to an
  // idle output, to keep the write data off the calendar's next-bucket path.
  assign shift_apply = shift_pending & shift_idle;
  assign shift_next = shift_apply ? pending_shift : bucket_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      bucket_shift <= '0;
      shift_pending <= 1'b0;
      pending_shift <= '0;
    end else if (write_strobe && cfg_addr == ADDR_BUCKET_SHIFT) begin
      bucket_shift <= shift_next;
      shift_pending <= 1'b1;
      pending_shift <= shift_written;
    end else begin
      bucket_shift <= shift_next;
      shift_pending <= shift_pending & !shift_idle;
    end
  end

  // drop counters take their events one edge late, and a clear one edge late too, so an event at
  // the edge of the clear request is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      late_step <= '0;
      overflow_step <= 1'b0;
      disabled_step <= 1'b0;
      clear_late <= 1'b0;
      clear_overflow <= 1'b0;
      clear_disabled <= 1'b0;
    end else begin
      late_step <= late_amount;
      overflow_step <= overflow_drop;
      disabled_step <= disabled_drop;
      clear_late <= write_strobe && cfg_addr == ADDR_LATE_DROPS && cfg_wdata == '0;
      clear_overflow <= write_strobe && cfg_addr == ADDR_OVERFLOW_DROPS && cfg_wdata == '0;
      clear_disabled <= write_strobe && cfg_addr == ADDR_DISABLED_DROPS && cfg_wdata == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      late_drops <= '0;
    end else if (clear_late) begin
      late_drops <= {28'd0, late_step};
    end else if (late_step != '0) begin
      late_drops <= saturating_add(late_drops, late_step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_drops <= '0;
    end else if (clear_overflow) begin
      overflow_drops <= {31'd0, overflow_step};
    end else if (overflow_step) begin
      overflow_drops <= saturating_add(overflow_drops, 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      disabled_drops <= '0;
    end else if (clear_disabled) begin
      disabled_drops <= {31'd0, disabled_step};
    end else if (disabled_step) begin
      disabled_drops <= saturating_add(disabled_drops, 4'd1);
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else if (read_strobe) begin
      case (cfg_addr)
        ADDR_CONTROL: cfg_rdata <= {31'd0, enabled};
        ADDR_BUCKET_SHIFT: cfg_rdata <= {28'd0, bucket_shift};
        ADDR_RELEASE_GAP: cfg_rdata <= {20'd0, release_gap};
        ADDR_LATE_DROPS: cfg_rdata <= late_drops;
        ADDR_OVERFLOW_DROPS: cfg_rdata <= overflow_drops;
        ADDR_DISABLED_DROPS: cfg_rdata <= disabled_drops;
        ADDR_STATUS: cfg_rdata <= {19'd0, filed_count, 2'd0, shift_pending, calendar_empty};
        default: cfg_rdata <= '0;
      endcase
    end
  end

  assign busy = (late_step != '0) | overflow_step | disabled_step | clear_late | clear_overflow | clear_disabled |
                (shift_pending & !enabled);

endmodule
