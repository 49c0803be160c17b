module kudu_intake_fifo
  import kudu_pkg::*;
(
  input  logic                    pipe_clk,
  input  logic                    pipe_rst_n,
  input  logic                    ing_valid,
  output logic                    ing_ready,
  input  logic [DEADLINE_LSB-1:0] ing_desc,
  output logic                    wake,
  input  logic                    core_clk,
  input  logic                    core_close,
  input  logic                    core_reset_q,
  output logic                    read_valid,
  output logic [DEADLINE_LSB-1:0] read_desc,
  output logic                    read_pending
);

  localparam int ADDRESS_WIDTH = $clog2(INTAKE_DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [DEADLINE_LSB-1:0] entries [INTAKE_DEPTH];

  logic write_clear;
  logic write_open;
  logic read_clear;
  logic push;
  logic pop;
  logic empty;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_hold;
  logic [POINTER_WIDTH-1:0] write_pointer_step;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_hold;
  logic [POINTER_WIDTH-1:0] write_gray_step;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] full_gray;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;

  // reset handshake
  kudu_intake_reset u_reset (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .read_pointer_zero(read_gray_synced == '0),
    .write_clear(write_clear),
    .write_open(write_open),
    .core_clk(core_clk),
    .core_close(core_close),
    .core_reset_q(core_reset_q),
    .write_pointer_zero(write_gray_synced == '0),
    .read_clear(read_clear)
  );

  // write side
  kudu_sync #(
    .WIDTH(POINTER_WIDTH),
    .STAGES(2)
  ) u_read_gray_sync (
    .clk(pipe_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign push = ing_valid & ing_ready;

  // both outcomes of the cycle are prepared from flops and push only picks one, because ing_valid
  // arrives late in the cycle. a clear never meets a push, since ing_ready is low then
  assign write_pointer_hold = write_clear ? '0 : write_pointer;
  assign write_pointer_step = write_pointer + 1'b1;
  assign write_gray_hold = write_clear ? '0 : write_gray;
  assign write_gray_step = write_pointer_step ^ (write_pointer_step >> 1);
  assign full_gray = {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_synced[POINTER_WIDTH-3:0]};

  always_ff @(posedge pipe_clk) begin
    if (push) begin
      write_pointer <= write_pointer_step;
      write_gray <= write_gray_step;
      ing_ready <= write_open & (write_gray_step != full_gray);
      wake <= !write_open | (write_gray_step != read_gray_synced);
    end else begin
      write_pointer <= write_pointer_hold;
      write_gray <= write_gray_hold;
      ing_ready <= write_open & (write_gray_hold != full_gray);
      wake <= !write_open | (write_gray_hold != read_gray_synced);
    end
  end

  // the entry at the write pointer is free while ing_ready is high, so it is loaded without waiting for
  // ing_valid, which arrives late and would otherwise reach every load enable. only push moves the pointer
  always_ff @(posedge pipe_clk) begin
    if (ing_ready) begin
      entries[write_pointer[ADDRESS_WIDTH-1:0]] <= ing_desc;
    end
  end

  // read side
  kudu_sync #(
    .WIDTH(POINTER_WIDTH),
    .STAGES(2)
  ) u_write_gray_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign pop = !empty & !read_clear;

  always_comb begin
    if (read_clear) begin
      read_pointer_next = '0;
    end else begin
      read_pointer_next = read_pointer + POINTER_WIDTH'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    read_pointer <= read_pointer_next;
    read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
  end

  // the reader takes the entry in every cycle that it is offered
  assign read_valid = pop;
  assign read_desc = entries[read_pointer[ADDRESS_WIDTH-1:0]];
  assign read_pending = !empty | read_clear;

endmodule
