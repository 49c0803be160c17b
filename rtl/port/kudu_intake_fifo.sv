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
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;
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

  always_comb begin
    if (write_clear) begin
      write_pointer_next = '0;
    end else begin
      write_pointer_next = write_pointer + POINTER_WIDTH'(push);
    end
  end

  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
  assign full_gray = {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_synced[POINTER_WIDTH-3:0]};

  always_ff @(posedge pipe_clk) begin
    write_pointer <= write_pointer_next;
    write_gray <= write_gray_next;
    ing_ready <= write_open & (write_gray_next != full_gray);
    wake <= !write_open | (write_gray_next != read_gray_synced);
  end

  always_ff @(posedge pipe_clk) begin
    if (push) begin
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
