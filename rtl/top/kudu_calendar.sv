module kudu_calendar
  import kudu_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  reset,
  input  logic                  advance,
  input  logic [TIME_WIDTH-1:0] time_next,
  input  logic                  merged_valid,
  input  logic [DESC_WIDTH-1:0] merged_desc,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [2:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  output logic                  write_edge,
  output logic                  release_valid,
  output logic [DESC_WIDTH-1:0] release_desc,
  output logic                  active
);

  logic                        enabled;
  logic [3:0]                  bucket_shift;
  logic [3:0]                  shift_next;
  logic [TIME_WIDTH-1:0]       time_now;
  logic [4:0]                  next_now;
  logic [11:0]                 release_gap;
  logic                        config_busy;
  logic [4:0]                  current_now;
  logic [4:0]                  current_bucket;
  logic                        expire;
  logic [NUM_BUCKETS-1:0][3:0] count;
  logic [NUM_BUCKETS-1:0][2:0] head;
  logic [8:0]                  filed_total;
  logic [3:0]                  expired_amount;
  logic                        calendar_empty;
  logic [TIME_WIDTH-1:0]       deadline;
  logic [TIME_WIDTH-1:0]       fine_mask;
  logic [TIME_WIDTH-1:0]       horizon_mask;
  logic [TIME_WIDTH-1:0]       ticks_ahead;
  logic [4:0]                  file_bucket;
  logic [4:0]                  file_distance;
  logic [NUM_BUCKETS-1:0][2:0] tail;
  logic [2:0]                  file_slot;
  logic                        file_expiring;
  logic                        late;
  logic                        beyond;
  logic                        full;
  logic                        accept;
  logic                        drop_late;
  logic                        drop_overflow;
  logic                        drop_disabled;
  logic                        filing_valid;
  logic [4:0]                  filing_bucket;
  logic [2:0]                  filing_slot;
  logic [4:0]                  filing_distance;
  logic                        buffer_valid;
  logic [4:0]                  buffer_bucket;
  logic                        buffer_next_valid;
  logic                        claim_valid;
  logic [4:0]                  claim_bucket;
  logic [2:0]                  claim_slot;
  logic                        take_filed;
  logic                        refill;
  logic [4:0]                  reread_bucket;
  logic [2:0]                  reread_slot;
  logic                        claim_drop;
  logic                        land_refused;
  logic                        read_request;
  logic [7:0]                  read_address;
  logic                        issue_allowed;
  logic                        fire;
  logic                        late_drop;
  logic                        ready;
  logic                        ready_soon;
  logic                        pace_running;
  logic [DESC_WIDTH-1:0]       read_data;
  logic                        sram_enable;
  logic                        sram_write;
  logic [7:0]                  sram_address;
  logic [3:0]                  late_amount;
  logic                        release_expiring;

  // SRAM writes at write edges, reads at the others
  always_ff @(posedge clk) begin
    if (reset) begin
      write_edge <= 1'b1;
    end else if (advance) begin
      write_edge <= !write_edge;
    end
  end

  // time and current bucket
  // these run on the free clock, one edge ahead from the next time and the next shift, to keep the
  // shifter and the compare off the dequeue search. the calendar is empty whenever its clock is
  // gated, so no expiry is lost then. time moves by one tick a cycle at most, so one bucket expires
  // at an edge at most.
  assign next_now = 5'(time_next >> shift_next);

  always_ff @(posedge clk_free) begin
    time_now <= time_next;
    current_now <= next_now;
    current_bucket <= current_now;
    expire <= next_now != current_now;
  end

  // enqueue checks on the merged descriptor

  assign deadline = merged_desc[DEADLINE_MSB:DEADLINE_LSB];
  assign fine_mask = ~({TIME_WIDTH{1'b1}} << bucket_shift);
  assign horizon_mask = {TIME_WIDTH{1'b1}} << (bucket_shift + 4'd5);
  assign ticks_ahead = deadline - (time_now & ~fine_mask);
  assign beyond = |(ticks_ahead & horizon_mask);
  assign late = deadline_before(deadline, time_now);
  assign file_bucket = 5'(deadline >> bucket_shift);
  assign file_distance = file_bucket - current_now;

  // the bucket that expires at this edge is the farthest one from now on, and is filed from its head
  assign file_expiring = expire & (file_bucket == current_bucket);
  // tails are summed for every bucket ahead of the lookup, which keeps the adder off the path
  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_tail
    assign tail[b] = head[b] + count[b][2:0];
  end

  assign full = count[file_bucket][3] & !file_expiring;
  assign file_slot = file_expiring ? head[file_bucket] : tail[file_bucket];

  assign drop_disabled = merged_valid & !enabled;
  assign drop_late = merged_valid & enabled & late;
  assign drop_overflow = merged_valid & enabled & !late & (beyond | full);
  assign accept = merged_valid & enabled & !late & !beyond & !full;

  // filing record, applied to the bucket state at the write edge

  always_ff @(posedge clk) begin
    if (reset) begin
      filing_valid <= 1'b0;
    end else begin
      filing_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      filing_bucket <= file_bucket;
      filing_slot <= file_slot;
      filing_distance <= file_distance;
    end
  end

  kudu_bucket_state u_bucket_state (
    .clk(clk),
    .reset(reset),
    .expire(expire),
    .expire_bucket(current_bucket),
    .file_valid(filing_valid),
    .file_bucket(filing_bucket),
    .release_valid(fire),
    .release_bucket(buffer_bucket),
    .count(count),
    .head(head),
    .filed_total(filed_total),
    .expired_amount(expired_amount),
    .release_expiring(release_expiring)
  );

  assign calendar_empty = (filed_total == '0) & !filing_valid;

  // dequeue

  // read ahead only when the entry can land, because the buffer is free after this edge or its entry
  // is released within the next two edges
  assign issue_allowed = enabled & !land_refused & (!buffer_next_valid | ready_soon);

  kudu_dequeue_select u_dequeue_select (
    .clk(clk),
    .reset(reset),
    .count(count),
    .head(head),
    .current_bucket(current_bucket),
    .expire(expire),
    .buffer_valid(buffer_valid),
    .buffer_bucket(buffer_bucket),
    .filed_valid(filing_valid),
    .filed_bucket(filing_bucket),
    .filed_slot(filing_slot),
    .issue_edge(write_edge),
    .issue_allowed(issue_allowed),
    .claim_drop(claim_drop),
    .refill(refill),
    .reread_bucket(reread_bucket),
    .reread_slot(reread_slot),
    .take_filed(take_filed),
    .claim_valid(claim_valid),
    .claim_bucket(claim_bucket),
    .claim_slot(claim_slot),
    .read_request(read_request),
    .read_address(read_address)
  );

  kudu_release_buffer u_release_buffer (
    .clk(clk),
    .reset(reset),
    .enabled(enabled),
    .land_edge(write_edge),
    .time_now(time_now),
    .current_bucket(current_bucket),
    .expire(expire),
    .filed_valid(filing_valid),
    .filed_first(take_filed),
    .filed_bucket(filing_bucket),
    .filed_slot(filing_slot),
    .filed_distance(filing_distance),
    .write_data(merged_desc),
    .claim_valid(claim_valid),
    .claim_bucket(claim_bucket),
    .claim_slot(claim_slot),
    .read_data(read_data),
    .ready(ready),
    .claim_drop(claim_drop),
    .land_refused(land_refused),
    .refill(refill),
    .reread_bucket(reread_bucket),
    .reread_slot(reread_slot),
    .buffer_valid(buffer_valid),
    .buffer_bucket(buffer_bucket),
    .buffer_next_valid(buffer_next_valid),
    .fire(fire),
    .send(release_valid),
    .late_drop(late_drop),
    .release_desc(release_desc)
  );

  kudu_pacer u_pacer (
    .clk(clk),
    .reset(reset),
    .release_gap(release_gap),
    .fire(fire),
    .ready(ready),
    .ready_soon(ready_soon),
    .running(pace_running)
  );

  // the SRAM inputs come from flops. the write data is the merged register, which holds until the
  // write edge.

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= accept | read_request;
      sram_write <= accept;
    end
  end

  // a merged descriptor and a read request never meet, so the address follows merged_valid, not accept
  always_ff @(posedge clk) begin
    if (merged_valid) begin
      sram_address <= {file_bucket, file_slot};
    end else if (read_request) begin
      sram_address <= read_address;
    end
  end

  kudu_sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(merged_desc),
    .read_data(read_data)
  );

  // settings and counters

  assign late_amount = expired_amount + 4'(drop_late) + 4'(late_drop & !release_expiring);

  kudu_slice_config u_config (
    .clk(clk),
    .reset(reset),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .late_amount(late_amount),
    .overflow_drop(drop_overflow),
    .disabled_drop(drop_disabled),
    .calendar_empty(calendar_empty),
    .filed_count(filed_total),
    .enabled(enabled),
    .bucket_shift(bucket_shift),
    .shift_next(shift_next),
    .release_gap(release_gap),
    .busy(config_busy)
  );

  assign active = !calendar_empty | merged_valid | sram_enable | claim_valid | pace_running | config_busy;

endmodule
