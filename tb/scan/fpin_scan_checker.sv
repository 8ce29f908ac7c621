// ---------------------------------------------------------------------------
// fpin_scan_checker.sv  Shifts a pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_scan_checker #(
  parameter int CHAINS     = 4,
  parameter int MAX_CYCLES = 16384
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // =========================================================================
  // Chain table
  // =========================================================================

  int unsigned length    [CHAINS];
  bit          inverting [CHAINS];
  int unsigned longest;

  task automatic read_table(string path);
    int handle;
    int chain;
    int flops;
    int invert;
    int count;
    bit seen [CHAINS];

    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "no chain table %s", path);
    count = 0;
    while ($fscanf(handle, "%d %d %d\n", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || flops <= 0)
        $fatal(1, "chain table %s: bad row %0d %0d %0d", path, chain, flops, invert);
      seen[chain]      = 1'b1;
      length[chain]    = flops;
      inverting[chain] = invert[0];
      count++;
    end
    $fclose(handle);
    if (count != CHAINS)
      $fatal(1, "chain table %s has %0d chains, the design %0d", path, count, CHAINS);
    longest = 0;
    foreach (length[c])
      if (length[c] > longest)
        longest = length[c];
  endtask

  // =========================================================================
  // Shift
  // =========================================================================

  // Bits driven on scan_in before each edge, and seen at scan_out after it
  bit   sent     [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  int unsigned compared   = 512;
  int unsigned cycles;
  int unsigned errors     [CHAINS];
  int unsigned unknowns   [CHAINS];

  // The kit's scan flop has only QN, so each stage inverts. The chain table
  // gives whether the whole chain, buffers and inverters included, does.
  function automatic logic expected(int c, int unsigned k);
    return sent[c][k + 1 - length[c]] ^ inverting[c];
  endfunction

  // The lag at which a failing chain's output matches what went in, for the report
  function automatic string behaviour(int c);
    bit aligned;

    for (int unsigned lag = 1; lag + compared <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        aligned = 1'b1;
        for (int unsigned k = lag - 1; k < cycles && aligned; k++)
          if (observed[c][k] !== (sent[c][k + 1 - lag] ^ polarity[0]))
            aligned = 1'b0;
        if (aligned)
          return $sformatf("shifts like a chain of %0d flops, inverting %0d", lag, polarity);
      end
    end
    return "matches no chain length";
  endfunction

  task automatic shift();
    string path;
    int    failed;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    void'($value$plusargs("compared=%d", compared));
    read_table(path);
    cycles = longest + compared;
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    $display("NOTE %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    foreach (sent[c, k])
      sent[c][k] = 1'($urandom);

    // Drive at the falling edge, and read what the rising edge before it left
    for (int unsigned k = 0; k <= cycles; k++) begin
      @(negedge clk);
      if (k > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          observed[c][k - 1] = scan_out[c];
          if (k >= length[c]) begin
            if ($isunknown(scan_out[c]))
              unknowns[c]++;
            else if (scan_out[c] !== expected(c, k - 1))
              errors[c]++;
          end
        end
      end
      if (k < cycles)
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = sent[c][k];
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || unknowns[c] != 0) begin
        failed++;
        $error("chain %0d of %0d flops: %0d wrong and %0d unknown bits after the flush, %s",
               c, length[c], errors[c], unknowns[c], behaviour(c));
      end
      else begin
        $display("NOTE chain %0d: %0d flops, inverting %0d, %0d bits compared",
                 c, length[c], inverting[c], cycles - length[c] + 1);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "%0d chains failed", failed);
    end
  endtask

  initial begin
    scan_in = 'x;
    shift();
    $finish;
  end

endmodule
