module kudu_dequeue_select
  import kudu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [NUM_BUCKETS-1:0][3:0] count,
  input  logic [NUM_BUCKETS-1:0][2:0] head,
  input  logic [4:0]                  current_bucket,
  input  logic                        expire,
  input  logic                        buffer_valid,
  input  logic [4:0]                  buffer_bucket,
  input  logic                        filed_valid,
  input  logic [4:0]                  filed_bucket,
  input  logic [2:0]                  filed_slot,
  input  logic                        issue_edge,
  input  logic                        issue_allowed,
  input  logic                        claim_drop,
  input  logic                        refill,
  input  logic [4:0]                  reread_bucket,
  input  logic [2:0]                  reread_slot,
  output logic                        take_filed,
  output logic                        claim_valid,
  output logic [4:0]                  claim_bucket,
  output logic [2:0]                  claim_slot,
  output logic                        read_request,
  output logic [7:0]                  read_address
);

  logic [NUM_BUCKETS-1:0][1:0] claimed;
  logic [NUM_BUCKETS-1:0]      available;
  logic [NUM_BUCKETS-1:0]      upper;
  logic [NUM_BUCKETS-1:0]      pick;
  logic [NUM_BUCKETS-1:0]      pick_q;
  logic                        found_q;
  logic [NUM_BUCKETS-1:0]      expiring;
  logic [NUM_BUCKETS-1:0]      ahead;
  logic [NUM_BUCKETS-1:0]      passed;
  logic [NUM_BUCKETS-1:0]      passed_q;
  logic [4:0]                  pick_bucket;
  logic [2:0]                  pick_slot;
  logic [4:0]                  search_bucket;
  logic [2:0]                  search_slot;
  logic                        search_expiring;
  logic [4:0]                  read_bucket;
  logic [2:0]                  read_slot;

  // bit i is set when any bit at or below i is set
  function automatic logic [NUM_BUCKETS-1:0] prefix_or(input logic [NUM_BUCKETS-1:0] bits);
    logic [NUM_BUCKETS-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < NUM_BUCKETS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

  // entries of each bucket already held by the release buffer or by the read in progress
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_claimed
    assign claimed[b] = 2'(buffer_valid & (buffer_bucket == 5'(b))) + 2'(claim_valid & (claim_bucket == 5'(b)));
    assign expiring[b] = expire & (current_bucket == 5'(b));
    assign available[b] = (count[b] > {2'd0, claimed[b]}) & !expiring[b];
  end

  // first stage: earliest bucket with an unclaimed entry, at or after the current bucket
  assign ahead = {NUM_BUCKETS{1'b1}} << current_bucket;
  assign upper = available & ahead;
  assign pick = (|upper) ? (upper & ~(prefix_or(upper) << 1)) : (available & ~(prefix_or(available) << 1));

  // the buckets that the search passed over before its pick, counted from the bucket that is current
  // after this edge. a filing into one of them is earlier than the pick.
  assign passed = ((|upper) ? (ahead & ~prefix_or(upper)) : (ahead | ~prefix_or(available))) & ~expiring;

  always_ff @(posedge clk) begin
    if (reset) begin
      found_q <= 1'b0;
      pick_q <= '0;
      passed_q <= '0;
    end else begin
      found_q <= |available;
      pick_q <= pick;
      passed_q <= passed;
    end
  end

  // second stage: slot of that entry, or the entry filed at the coming edge if it is earlier
  always_comb begin
    pick_bucket = '0;
    pick_slot = '0;
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      if (pick_q[b]) begin
        pick_bucket = pick_bucket | 5'(b);
        pick_slot = pick_slot | (head[b] + 3'(claimed[b]));
      end
    end
  end

  assign take_filed = filed_valid & (!found_q | passed_q[filed_bucket]);
  assign search_bucket = take_filed ? filed_bucket : pick_bucket;
  assign search_slot = take_filed ? filed_slot : pick_slot;
  assign search_expiring = expire & (search_bucket == current_bucket);

  // after a refill the slot reads the entry that the filing displaced, which never expires here
  assign read_bucket = refill ? reread_bucket : search_bucket;
  assign read_slot = refill ? reread_slot : search_slot;
  assign read_request = issue_edge & issue_allowed & (refill | ((found_q | filed_valid) & !search_expiring));
  assign read_address = {read_bucket, read_slot};

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid <= 1'b0;
    end else if (issue_edge) begin
      claim_valid <= read_request;
    end else begin
      claim_valid <= claim_valid & !claim_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      claim_bucket <= read_bucket;
      claim_slot <= read_slot;
    end
  end

endmodule
