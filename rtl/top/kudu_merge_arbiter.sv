module kudu_merge_arbiter
  import kudu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 allow,
  input  logic [NUM_PORTS-1:0]                 head_valid,
  input  logic [NUM_PORTS-1:0][DESC_WIDTH-1:0] head_desc,
  output logic [NUM_PORTS-1:0]                 grant,
  output logic                                 merged_valid,
  output logic [DESC_WIDTH-1:0]                merged_desc
);

  logic [NUM_PORTS-1:0][TIME_WIDTH-1:0] deadline;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  ahead;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  beats;
  logic [NUM_PORTS-1:0]                 winner;
  logic [NUM_PORTS-1:0]                 fallback;
  logic [DESC_WIDTH-1:0]                selected;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_deadline
    assign deadline[p] = head_desc[p][DEADLINE_MSB:DEADLINE_LSB];
  end

  // p wins a tie against q while ahead[p][q] is set, which goes to the one granted least recently
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_row
    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_column
      if (p < q) begin : g_pair
        logic p_first;
        logic p_wins;

        always_ff @(posedge clk) begin
          if (reset) begin
            p_first <= 1'b1;
          end else if (grant[p]) begin
            p_first <= 1'b0;
          end else if (grant[q]) begin
            p_first <= 1'b1;
          end
        end

        assign ahead[p][q] = p_first;
        assign ahead[q][p] = !p_first;
        assign p_wins = deadline_before(deadline[p], deadline[q]) | ((deadline[p] == deadline[q]) & p_first);
        assign beats[p][q] = p_wins;
        assign beats[q][p] = !p_wins;
      end else if (p == q) begin : g_self
        assign ahead[p][q] = 1'b1;
        assign beats[p][q] = 1'b1;
      end
    end
  end

  // deadlines more than half the range apart can form a cycle with no winner. the least recently
  // granted head is taken then, so the arbiter never stalls.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_pick
    assign winner[p] = head_valid[p] & (&(beats[p] | ~head_valid));
    assign fallback[p] = head_valid[p] & (&(ahead[p] | ~head_valid));
  end

  assign grant = !allow ? '0 : (|winner) ? winner : fallback;

  always_comb begin
    selected = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      selected = selected | (head_desc[p] & {DESC_WIDTH{grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      merged_desc <= selected;
    end
  end

endmodule
