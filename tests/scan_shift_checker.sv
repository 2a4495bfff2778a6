`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int CHAINS = 10,
  parameter int MAX_LENGTH = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH];
  int pattern_length;
  int longest;
  int errors;

  // CHAIN TABLE
  task automatic read_chains();
    string path;
    int file, index, chain_length, parity, count;
    string line;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("pattern_length=%d", pattern_length)) $fatal(1, "no +pattern_length=N");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", index, chain_length, parity) != 3) continue;
      if (index < 0 || index >= CHAINS) $fatal(1, "chain %0d out of range", index);
      length[index] = chain_length;
      inverted[index] = parity[0];
      if (chain_length > longest) longest = chain_length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "%0d chains in %s, expected %0d", count, path, CHAINS);
    if (pattern_length <= longest || pattern_length > MAX_LENGTH)
      $fatal(1, "pattern of %0d bits for a longest chain of %0d", pattern_length, longest);
  endtask

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge. After t rising edges the end of
  // a chain of n flops holds the bit shifted in t - n edges earlier, inverted once for every
  // flop and inverter on the way.
  task automatic shift(string name);
    int mismatches = 0;
    bit expected;
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < pattern_length) begin
          expected = pattern[chain][bit_index] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches < 20)
              $display("mismatch %s chain %0d bit %0d: scan_out %b, expected %b", name, chain, bit_index,
                       scan_out[chain], expected);
            mismatches++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'($urandom);
    end
    $display("%s pattern: %0d bits a chain, %0d mismatches", name, pattern_length, mismatches);
    errors += mismatches;
  endtask

  initial begin
    scan_in = '0;
    read_chains();

    // Walking one, a different start on each chain
    for (int chain = 0; chain < CHAINS; chain++)
      for (int i = 0; i < pattern_length; i++)
        pattern[chain][i] = (i % 64) == (chain % 64);
    shift("walking");

    for (int chain = 0; chain < CHAINS; chain++)
      for (int i = 0; i < pattern_length; i++)
        pattern[chain][i] = 1'($urandom);
    shift("random");

    if (errors != 0) $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    else $display("SCAN SHIFT PASS: %0d chains, longest %0d flops", CHAINS, longest);
    $finish;
  end

endmodule
