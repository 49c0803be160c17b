`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int EXTRA = 160
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];
  bit parities [CHAINS];
  bit listed [CHAINS];
  int longest;

  // expected chains
  task automatic read_chains();
    string path;
    int file;
    int index;
    int length;
    int parity;
    int count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain list %s", path);
    count = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", index, length, parity) == 3) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "chain %0d is outside 0 to %0d", index, CHAINS - 1);
      if (listed[index]) $fatal(1, "chain %0d is listed twice", index);
      if (length < 1) $fatal(1, "chain %0d has length %0d", index, length);
      listed[index] = 1;
      lengths[index] = length;
      parities[index] = parity[0];
      if (length > longest) longest = length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "the chain list holds %0d chains, the design has %0d", count, CHAINS);
  endtask

  // xorshift, one stream a chain
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int shifts;
    int unsigned streams [CHAINS];
    logic [CHAINS-1:0] history [];
    int first_known [CHAINS];
    int misses [CHAINS];
    int first_miss [CHAINS];
    logic seen_value [CHAINS];
    logic expected_value [CHAINS];
    int failed;

    scan_in = 'x;
    read_chains();
    shifts = longest + EXTRA;
    history = new[shifts + 2];
    for (int chain = 0; chain < CHAINS; chain++) begin
      streams[chain] = 32'h9E37_79B9 * (chain + 1) ^ 32'h2545_F491;
      first_known[chain] = -1;
      misses[chain] = 0;
      first_miss[chain] = -1;
    end

    // edges ahead of the first negative one capture X like the start state, and edge n captures history[n]
    for (int shift = 0; shift <= shifts; shift++) begin
      @(negedge clock);
      if (shift > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic expected;
          int length;
          length = lengths[chain];

          // A chain of L flops that starts from X shows X until edge L, then the bit captured at edge
          // n - L + 1, inverted once for each inverting stage.
          if (shift < length) expected = 1'bx;
          else expected = history[shift - length + 1][chain] ^ parities[chain];
          if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = shift;
          if (scan_out[chain] !== expected) begin
            if (misses[chain] == 0) begin
              first_miss[chain] = shift;
              seen_value[chain] = scan_out[chain];
              expected_value[chain] = expected;
            end
            misses[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        streams[chain] = next_random(streams[chain]);
        scan_in[chain] = streams[chain][16];
      end
      history[shift + 1] = scan_in;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0) begin
        $display("chain %0d: %0d flops, parity %0d, known from edge %0d", chain, lengths[chain], parities[chain],
                 first_known[chain]);
      end else begin
        failed++;
        $error("chain %0d fails: %0d of %0d edges wrong, first %0d (%b for %b), %s for %0d flops", chain,
               misses[chain], shifts, first_miss[chain], seen_value[chain], expected_value[chain],
               first_known[chain] < 0 ? "never known" : $sformatf("known from edge %0d", first_known[chain]),
               lengths[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
