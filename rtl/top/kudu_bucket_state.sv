module kudu_bucket_state
  import kudu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             expire,
  input  logic [4:0]                       expire_bucket,
  input  logic                             file_valid,
  input  logic [4:0]                       file_bucket,
  input  logic                             release_valid,
  input  logic [4:0]                       release_bucket,
  output logic [NUM_BUCKETS-1:0][3:0]      count,
  output logic [NUM_BUCKETS-1:0][2:0]      head,
  output logic [8:0]                       filed_total,
  output logic [3:0]                       expired_amount,
  output logic                             release_expiring
);

  logic file_expiring;
  logic release_kept;

  // expiry, filing and release meet in one update per bucket. a bucket that expires drops its count,
  // including an entry filed into it or released from it at the same edge, and keeps its head.
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_bucket
    logic       expiring;
    logic       filing;
    logic       releasing;
    logic [3:0] entries;
    logic [2:0] oldest;

    assign expiring = expire & (expire_bucket == 5'(b));
    assign filing = file_valid & (file_bucket == 5'(b));
    assign releasing = release_valid & (release_bucket == 5'(b));

    always_ff @(posedge clk) begin
      if (reset) begin
        entries <= '0;
      end else if (expiring) begin
        entries <= '0;
      end else begin
        entries <= entries + 4'(filing) - 4'(releasing);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        oldest <= '0;
      end else if (releasing) begin
        oldest <= oldest + 3'd1;
      end
    end

    assign count[b] = entries;
    assign head[b] = oldest;
  end

  assign file_expiring = file_valid & (file_bucket == expire_bucket);
  assign expired_amount = expire ? (count[expire_bucket] + 4'(file_expiring)) : 4'd0;
  assign release_expiring = release_valid & expire & (release_bucket == expire_bucket);
  assign release_kept = release_valid & !release_expiring;

  always_ff @(posedge clk) begin
    if (reset) begin
      filed_total <= '0;
    end else begin
      filed_total <= filed_total + 9'(file_valid) - 9'(release_kept) - 9'(expired_amount);
    end
  end

endmodule
