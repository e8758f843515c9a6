// Drives a pseudo-random pattern into scan chains and checks each scan output.
module scan_check #(
  parameter int CHAINS = 3,
  parameter int CYCLES_LIMIT = 16384
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned state [CHAINS];
  logic [CHAINS-1:0] history [CYCLES_LIMIT];
  int unsigned seed;
  int unsigned longest;
  int unsigned cycles;
  int unsigned value;
  int failures;
  logic expected;

  initial begin
    scan_in = '0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // CHAIN TABLE
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = seed * 32'h9e37_79b9 + chain * 32'h85eb_ca6b + 1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // Every chain gets more checked bits than its length.
    cycles = 2 * longest + 64;
    if (cycles > CYCLES_LIMIT) begin
      $fatal(1, "scan: %0d cycles exceed the history of %0d", cycles, CYCLES_LIMIT);
    end

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = history[cycle - length[chain]][chain] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan: chain %0d cycle %0d out %b expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        history[cycle][chain] = state[chain][0];
      end
      scan_in = history[cycle];
    end

    // REPORT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d inverted %0d checked %0d mismatches %0d",
        chain, length[chain], inverted[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failures++;
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0) begin
      $fatal(1, "scan: FAIL");
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
