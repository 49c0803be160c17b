module kudu_stage_fifo
  import kudu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  write,
  input  logic [DESC_WIDTH-1:0] write_desc,
  input  logic                  pop,
  output logic                  full,
  output logic                  head_valid,
  output logic [DESC_WIDTH-1:0] head_desc
);

  // the head sits in its own register for the send arbiter, so the ring holds one entry less
  localparam int RING_DEPTH = STAGE_DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(RING_DEPTH);
  localparam int COUNT_WIDTH = $clog2(RING_DEPTH + 1);

  logic [DESC_WIDTH-1:0] ring [RING_DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic ring_empty;
  logic ring_write;
  logic ring_add;
  logic ring_take;
  logic head_load;

  assign ring_empty = count == '0;
  assign full = head_valid & (count == COUNT_WIDTH'(RING_DEPTH));

  // write the ring whenever the head is occupied, without looking at pop, to keep the late grant off the
  // ring's load enables. when the same edge pops an only head, the descriptor also goes to the head and
  // the ring copy is left unclaimed
  assign ring_write = write & head_valid;
  assign ring_add = ring_write & !(pop & ring_empty);
  assign ring_take = pop & !ring_empty;
  assign head_load = pop | (write & !head_valid);

  always_ff @(posedge core_clk) begin
    if (ring_write) begin
      ring[write_index] <= write_desc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_desc <= ring_empty ? write_desc : ring[read_index];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      head_valid <= write | !ring_empty | (head_valid & !pop);
      count <= count + COUNT_WIDTH'(ring_add) - COUNT_WIDTH'(ring_take);
      if (ring_add) begin
        write_index <= (write_index == INDEX_WIDTH'(RING_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (ring_take) begin
        read_index <= (read_index == INDEX_WIDTH'(RING_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

endmodule
