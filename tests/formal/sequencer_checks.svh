// ============================================================================
// sequencer_checks.svh : band numbers of the filter sequencer
// ============================================================================

  logic checks_started = 1'b0;

  always_ff @(posedge clk) begin
    checks_started <= 1'b1;
  end

  always_comb begin
    if (!checks_started) begin
      assume (!rst_n);
    end
    if (checks_started) begin
      assert (band <= 4'(CHANNELS - 1));
      if (band_load && band_store) begin
        assert (band < 4'(CHANNELS - 1));
      end
    end
  end
