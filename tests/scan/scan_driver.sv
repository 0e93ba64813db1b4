`timescale 1ns/1ps

module scan_driver #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // chain i enters at scan_in[in_bit[i]] and leaves at scan_out[out_bit[i]]
  int in_bit    [CHAINS];
  int out_bit   [CHAINS];
  int length    [CHAINS];
  bit inverting [CHAINS];
  int compared  [CHAINS];
  int errors    [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      fields = $fscanf(file, "%d %d %d %d\n", in_bit[chain], out_bit[chain], length[chain], inverted);
      if (fields != 4) $fatal(1, "%s: chain %0d is not given", path, chain);
      inverting[chain] = inverted[0];
    end
    $fclose(file);
  endtask

  // Drive scan_in after the falling edge and read scan_out just before it, so
  // that the value read in cycle t left scan_in in cycle t - length.
  task automatic shift_and_compare(input int seed);
    int longest;
    int cycles;
    bit stream [CHAINS][];

    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    cycles = 2 * longest + 16;

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) stream[chain][cycle] = 1'($urandom);
    end

    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          logic seen;
          expected = stream[chain][cycle - length[chain]] ^ inverting[chain];
          seen = scan_out[out_bit[chain]];
          compared[chain]++;
          if (seen !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("error: chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b", chain, cycle,
                       out_bit[chain], seen, expected);
          end
        end
        scan_in[in_bit[chain]] = stream[chain][cycle];
      end
    end
  endtask

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d errors", chain, length[chain], compared[chain],
               errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0) failed++;
    end
    if (failed != 0) $display("FAIL: %0d of %0d chains", failed, CHAINS);
    else             $display("PASS");
  endtask

  initial begin
    string path;
    int seed;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(path);
    repeat (4) @(negedge clk);
    shift_and_compare(seed);
    report();
    $finish;
  end

endmodule
