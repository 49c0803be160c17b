module kudu_release_buffer
  import kudu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enabled,
  input  logic                  land_edge,
  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic [4:0]            current_bucket,
  input  logic                  expire,
  input  logic                  filed_valid,
  input  logic [4:0]            filed_distance,
  input  logic                  claim_valid,
  input  logic [4:0]            claim_bucket,
  input  logic [DESC_WIDTH-1:0] read_data,
  input  logic                  ready,
  output logic                  claim_drop,
  output logic                  land_refused,
  output logic                  buffer_valid,
  output logic [4:0]            buffer_bucket,
  output logic                  buffer_next_valid,
  output logic                  fire,
  output logic                  send,
  output logic                  late_drop,
  output logic [DESC_WIDTH-1:0] release_desc
);

  logic [4:0] buffer_distance;
  logic [4:0] claim_distance;
  logic       buffer_passed;
  logic       buffer_drop;
  logic       room;
  logic       land;
  logic       late;

  // an entry is given up when an earlier entry is filed, when its bucket expires, or when the output
  // is disabled. it stays filed and the search finds it again. the expiry is left out of fire to keep
  // the time input off the release path. an entry released as its bucket expires is late, and the
  // bucket state counts it once, with the expiry.
  assign buffer_distance = buffer_bucket - current_bucket;
  assign claim_distance = claim_bucket - current_bucket;
  assign buffer_passed = filed_valid & (filed_distance < buffer_distance);
  assign buffer_drop = !enabled | buffer_passed | (expire & (buffer_bucket == current_bucket));
  assign claim_drop = !enabled |
                      (expire & (claim_bucket == current_bucket)) |
                      (filed_valid & (filed_distance < claim_distance));

  assign fire = buffer_valid & ready & enabled & !buffer_passed;
  assign room = !buffer_valid | fire | buffer_drop;
  assign land = land_edge & claim_valid & !claim_drop & room;
  assign land_refused = land_edge & claim_valid & !claim_drop & !room;
  assign buffer_next_valid = land | (buffer_valid & !fire & !buffer_drop);

  assign late = deadline_before(release_desc[DEADLINE_MSB:DEADLINE_LSB], time_now);
  assign send = fire & !late;
  assign late_drop = fire & late;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      buffer_bucket <= claim_bucket;
      release_desc <= read_data;
    end
  end

endmodule
