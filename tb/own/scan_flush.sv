module scan_flush #(
  parameter int CHAINS = 9
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int LIMIT = 8192;

  int length [CHAINS];
  string clock_name [CHAINS];
  bit pattern [CHAINS][LIMIT];
  bit seen [CHAINS][LIMIT];
  int cycles;
  int failures;

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // the first delay and polarity at which every bit that left a chain matches a pattern
  function automatic void detect(input int chain, input int source, output int delay, output int inverted);
    delay = -1;
    inverted = 0;
    for (int candidate = 0; candidate + 64 <= cycles && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        bit match = 1'b1;
        for (int t = candidate; t < cycles && match; t++) begin
          match = seen[chain][t] == (pattern[source][t - candidate] ^ polarity[0]);
        end
        if (match) begin
          delay = candidate;
          inverted = polarity;
        end
      end
    end
  endfunction

  initial begin
    int longest = 0;
    int unsigned state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        length[chain] = -1;
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name[chain])) begin
        clock_name[chain] = "-";
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // each pattern is longer than the longest chain, so a whole pattern passes through every chain
    cycles = longest > 0 ? 2 * longest + 128 : LIMIT;
    if (cycles > LIMIT) begin
      cycles = LIMIT;
    end

    // pseudo-random sequences, a different one on each chain so that crossed chains show
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][t] = state[31];
      end
    end

    // shift: record each chain's output, then drive the next input bit, between rising edges
    for (int t = 0; t < cycles; t++) begin
      if (t > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
    end

    failures = 0;
    $display("chain  clock     traced  seen  inverted  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int inverted;
      bit pass;
      detect(chain, chain, delay, inverted);
      pass = length[chain] > 0 && delay == length[chain] && inverted == length[chain] % 2;
      failures += pass ? 0 : 1;
      $display("%5d  %s  %6d  %4d  %s  %s", chain, padded(clock_name[chain], 8), length[chain], delay,
               padded(delay < 0 ? "-" : (inverted ? "yes" : "no"), 8), pass ? "PASS" : "FAIL");
      if (delay < 0) begin
        for (int source = 0; source < CHAINS; source++) begin
          int source_delay;
          int source_inverted;
          detect(chain, source, source_delay, source_inverted);
          if (source != chain && source_delay >= 0) begin
            $display("chain %0d carries the pattern of chain %0d after %0d cycles", chain, source, source_delay);
          end
        end
      end
    end
    $display("%0d chains shifted %0d cycles at 10 ns", CHAINS, cycles);
    if (failures > 0) begin
      $fatal(1, "scan flush FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("scan flush PASS");
    $finish;
  end

endmodule
