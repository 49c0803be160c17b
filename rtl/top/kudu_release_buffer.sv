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
  input  logic                  filed_first,
  input  logic [4:0]            filed_bucket,
  input  logic [2:0]            filed_slot,
  input  logic [4:0]            filed_distance,
  input  logic [DESC_WIDTH-1:0] write_data,
  input  logic                  claim_valid,
  input  logic [4:0]            claim_bucket,
  input  logic [2:0]            claim_slot,
  input  logic [DESC_WIDTH-1:0] read_data,
  input  logic                  ready,
  output logic                  claim_drop,
  output logic                  land_refused,
  output logic                  refill,
  output logic [4:0]            reread_bucket,
  output logic [2:0]            reread_slot,
  output logic                  buffer_valid,
  output logic [4:0]            buffer_bucket,
  output logic                  buffer_next_valid,
  output logic                  fire,
  output logic                  send,
  output logic                  late_drop,
  output logic [DESC_WIDTH-1:0] release_desc
);

  logic [2:0] buffer_slot;
  logic [4:0] buffer_distance;
  logic [4:0] claim_distance;
  logic       buffer_expiring;
  logic       claim_expiring;
  logic       filed_expiring;
  logic       buffer_passed;
  logic       claim_passed;
  logic       buffer_kept;
  logic       claim_kept;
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
  assign buffer_expiring = expire & (buffer_bucket == current_bucket);
  assign claim_expiring = expire & (claim_bucket == current_bucket);
  assign filed_expiring = expire & (filed_bucket == current_bucket);
  assign buffer_passed = filed_valid & (filed_distance < buffer_distance);
  assign claim_passed = filed_valid & (filed_distance < claim_distance);
  assign buffer_drop = !enabled | buffer_expiring | buffer_passed;
  assign claim_drop = !enabled | claim_expiring | claim_passed;

  // the held entry can still leave at the write edge of an earlier filing
  assign fire = buffer_valid & ready & enabled;

  // an earlier filing is loaded from the write data at its write edge, and the entry it displaces
  // (the held one, else the one landing) is read again in this slot. a refill through the SRAM would
  // leave the buffer empty for one release.
  assign buffer_kept = buffer_valid & !fire & enabled & !buffer_expiring;
  assign claim_kept = land_edge & claim_valid & enabled & !claim_expiring;
  assign refill = filed_first & !filed_expiring & (buffer_kept ? buffer_passed : (claim_kept & claim_passed));
  assign reread_bucket = buffer_kept ? buffer_bucket : claim_bucket;
  assign reread_slot = buffer_kept ? buffer_slot : claim_slot;

  assign room = !buffer_valid | fire | buffer_drop;
  assign land = land_edge & claim_valid & !claim_drop & room & !refill;
  assign land_refused = land_edge & claim_valid & !claim_drop & !room;
  assign buffer_next_valid = refill | land | (buffer_valid & !fire & !buffer_drop);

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
    if (refill) begin
      buffer_bucket <= filed_bucket;
      buffer_slot <= filed_slot;
      release_desc <= write_data;
    end else if (land) begin
      buffer_bucket <= claim_bucket;
      buffer_slot <= claim_slot;
      release_desc <= read_data;
    end
  end

endmodule
