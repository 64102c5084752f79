// ============================================================================
// prepare_checks.svh : measurement index given with each scalar start
// ============================================================================

  logic checks_started = 1'b0;

  always_ff @(posedge clk) begin
    checks_started <= 1'b1;
  end

  always_comb begin
    if (!checks_started) begin
      assume (!rst_n);
    end
    if (checks_started && (run_prepare || run_next)) begin
      assert (prepare_mutant == prepare_measurement);
    end
  end
