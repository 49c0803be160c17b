module kudu_send_arbiter
  import kudu_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 reset,
  input  logic [NUM_PORTS-1:0]                 head_valid,
  input  logic [NUM_PORTS-1:0][DESC_WIDTH-1:0] head_desc,
  input  logic [NUM_PORTS-1:0]                 credit_available,
  output logic [NUM_PORTS-1:0]                 grant,
  output logic                                 xbar_valid,
  output logic [DESC_WIDTH-1:0]                xbar_desc
);

  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] rotation_mask;
  logic [NUM_PORTS-1:0] rotation_mask_next;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] beats;
  logic [NUM_PORTS-1:0] winner;
  logic [NUM_PORTS-1:0] rotating;
  logic [DESC_WIDTH-1:0] selected;

  assign eligible = head_valid & credit_available;

  // pairwise order
  // only the upper triangle is compared and the lower one is its complement. two deadlines exactly 2^15
  // apart are each before the other, and the complement keeps the grant one-hot
  always_comb begin
    ahead = '0;
    beats = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int j = i + 1; j < NUM_PORTS; j++) begin
        ahead[i][j] = rotation_mask[i] | !rotation_mask[j];
        beats[i][j] = deadline_before(head_desc[i][DEADLINE_MSB:DEADLINE_LSB], head_desc[j][DEADLINE_MSB:DEADLINE_LSB])
                    | ((head_desc[i][DEADLINE_MSB:DEADLINE_LSB] == head_desc[j][DEADLINE_MSB:DEADLINE_LSB]) & ahead[i][j]);
        ahead[j][i] = !ahead[i][j];
        beats[j][i] = !beats[i][j];
      end
    end
  end

  // earliest deadline and rotating pick
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      winner[i] = eligible[i];
      rotating[i] = eligible[i];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j != i) begin
          winner[i] = winner[i] & (!eligible[j] | beats[i][j]);
          rotating[i] = rotating[i] & (!eligible[j] | ahead[i][j]);
        end
      end
    end
  end

  // deadlines more than 2^15 apart can form a cycle with no winner, and the rotating pick is taken then
  assign grant = (winner != '0) ? winner : rotating;

  always_comb begin
    selected = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      selected = selected | ({DESC_WIDTH{grant[i]}} & head_desc[i]);
    end
  end

  // the granted port goes to the back of the rotation
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      rotation_mask_next[i] = 1'b0;
      for (int m = 0; m < i; m++) begin
        rotation_mask_next[i] = rotation_mask_next[i] | grant[m];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      xbar_valid <= 1'b0;
      rotation_mask <= '1;
    end else begin
      xbar_valid <= eligible != '0;
      if (eligible != '0) begin
        rotation_mask <= rotation_mask_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (eligible != '0) begin
      xbar_desc <= selected;
    end
  end

endmodule
