// Scan shift driver and checker
module scan_shift_driver #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;
  int switch_cycle;
  int cycles;
  int failed_chains;

  // Alternate the bits, then invert them from switch_cycle on
  // The phase break marks the data, so a chain that is longer or shorter by
  // any number of flops shows mismatches around it.
  function automatic logic pattern(input int cycle);
    return logic'((cycle + (cycle >= switch_cycle ? 1 : 0)) % 2);
  endfunction

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k]) || lengths[k] <= 0) begin
        $fatal(1, "scan: no length given for chain %0d", k);
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
      errors[k] = 0;
      checked[k] = 0;
    end
    switch_cycle = longest + 3;
    cycles = 3 * longest + 8;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift, checking each chain once it is full
    for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern(0);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= lengths[k]) begin
          checked[k]++;
          if (scan_out[k] !== pattern(cycle - lengths[k])) begin
            if (errors[k] < 5) begin
              $display("scan: chain %0d cycle %0d: scan_out is %b, expected %b", k, cycle, scan_out[k],
                       pattern(cycle - lengths[k]));
            end
            errors[k]++;
          end
        end
        scan_in[k] = pattern(cycle);
      end
      if (cycle % 1000 == 0) $display("scan: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d mismatches", k, lengths[k], checked[k], errors[k]);
      if (errors[k] > 0) failed_chains++;
    end
    if (failed_chains > 0) $fatal(1, "scan: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
