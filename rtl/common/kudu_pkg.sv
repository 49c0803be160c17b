package kudu_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int DESC_WIDTH = 64;
  localparam int TIME_WIDTH = 16;
  localparam int NUM_CLASSES = 32;
  localparam int STAGE_DEPTH = 8;
  localparam int INTAKE_DEPTH = 16;
  localparam int NUM_BUCKETS = 32;
  localparam int BUCKET_SLOTS = 8;
  localparam int MAX_BUCKET_SHIFT = 10;
  localparam int PORT_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 84;

  // core logic enters reset this many cycles after the links start to close, which takes the
  // slowest pipe_clk four of its cycles
  localparam int RESET_LEAD = 6;

  // descriptor fields
  localparam int DEADLINE_MSB = 63;
  localparam int DEADLINE_LSB = 48;
  localparam int CLASS_MSB = 47;
  localparam int CLASS_LSB = 43;
  localparam int EGRESS_MSB = 42;
  localparam int EGRESS_LSB = 40;

  // a is earlier than b when a - b is negative modulo 2^16
  function automatic logic deadline_before(input logic [TIME_WIDTH-1:0] a, input logic [TIME_WIDTH-1:0] b);
    logic [TIME_WIDTH-1:0] difference;
    difference = a - b;
    return difference[TIME_WIDTH-1];
  endfunction

endpackage
