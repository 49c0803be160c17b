module kudu_intake_reset (
  input  logic pipe_clk,
  input  logic pipe_rst_n,
  input  logic read_pointer_zero,
  output logic write_clear,
  output logic write_open,
  input  logic core_clk,
  input  logic core_close,
  input  logic core_reset_q,
  input  logic write_pointer_zero,
  output logic read_clear
);

  logic pipe_reset;
  logic core_reset_held;
  logic core_reset_seen;
  logic read_acked;
  logic read_acked_seen;
  logic write_reset;
  logic request;
  logic request_seen;
  logic linked;
  logic read_hold;
  logic read_hold_next;

  // write half
  kudu_reset_sync u_pipe_reset (
    .clk(pipe_clk),
    .rst_n(pipe_rst_n),
    .reset(pipe_reset)
  );

  kudu_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(pipe_clk),
    .d(core_reset_held),
    .q(core_reset_seen)
  );

  kudu_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acked_sync (
    .clk(pipe_clk),
    .d(read_acked),
    .q(read_acked_seen)
  );

  assign write_reset = pipe_reset | core_reset_seen;
  assign write_clear = request & read_acked_seen;
  assign write_open = !write_reset & !request & (linked | (!read_acked_seen & read_pointer_zero));

  // a reset that arrives while the last acknowledge is still high raises no new request until it falls
  // the write half is already empty and closed then, and a request on a stale acknowledge could let
  // it open while the read half is entering reset again
  always_ff @(posedge pipe_clk) begin
    if (write_reset) begin
      request <= request | !read_acked_seen;
    end else begin
      request <= request & !read_acked_seen;
    end
    linked <= write_open;
  end

  // read half
  kudu_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  // the read half stays in reset until it has seen the request come and go and the write pointer reach zero
  assign read_hold_next = core_reset_q | request_seen | (read_hold & !(read_acked & write_pointer_zero));

  // the write half closes on core_close, RESET_LEAD cycles before the read half enters reset, and the
  // close is held until the write half has answered, so a short pulse is never missed
  always_ff @(posedge core_clk) begin
    core_reset_held <= core_close | (core_reset_held & !request_seen);
    read_hold <= read_hold_next;
    read_acked <= !core_reset_q & read_hold_next & (read_acked | request_seen);
  end

  assign read_clear = core_reset_q | read_hold;

endmodule
