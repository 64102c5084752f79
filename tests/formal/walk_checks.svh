// ============================================================================
// walk_checks.svh : bounds of the covariance lane walkers
// ============================================================================

  logic checks_started = 1'b0;

  always_ff @(posedge clk) begin
    checks_started <= 1'b1;
  end

  // position of entry (i, j) in the row-major upper triangle
  function automatic int unsigned triangle_entry(input int unsigned i, input int unsigned j);
    return i * N - (i * (i - 1)) / 2 + j - i;
  endfunction

  logic walking;

  assign walking = (step == LOAD) || (step == STORE) || (step == PHASE1) || (step == PHASE2);

  always_comb begin
    if (!checks_started) begin
      assume (!rst_n);
    end

    // The sequencer's own proof bounds the band at CHANNELS. The control
    // task leaves this bound out and must fail.
`ifndef BAND_UNBOUNDED
    if (band_load || band_store) begin
      assume (band <= 4'(CHANNELS));
    end
`endif

    if (checks_started) begin
      for (int L = 0; L < 2; L++) begin
        assert (walk_j[L] < INDEX_BITS'(32));
        assert (walk_last[L] <= PB'((ENTRIES - 1) / 2));
        assert (walk_p[L] <= PB'((ENTRIES - 1) / 2 + 2));

        // Inside the triangle the walker stands on entry 2p + L. Past its
        // end, which only a lane that has finished before the other reaches,
        // every step moves one row down.
        if (walk_i[L] <= INDEX_BITS'(OSC)) begin
          assert (2 * int'(walk_p[L]) + L == triangle_entry(walk_i[L], walk_j[L]));
          assert (walk_i[L] <= walk_j[L]);
          assert (walk_j[L] <= INDEX_BITS'(OSC) ||
                  (walk_i[L] == INDEX_BITS'(OSC) && walk_j[L] == INDEX_BITS'(N)));
        end else begin
          assert (walk_j[L] == walk_i[L] + INDEX_BITS'(1));
          assert (2 * int'(walk_p[L]) + L >= ENTRIES + 1 + 2 * (int'(walk_i[L]) - N));
        end
      end

      // walk in progress
      if (walking) begin
        assert (walk_p[0] == walk_p[1] || walk_p[0] == walk_p[1] + PB'(1));
        for (int L = 0; L < 2; L++) begin
          if (walk_active[L]) begin
            assert (walk_p[L] <= walk_last[L]);
          end
          if (walk_active == 2'b00) begin
            assert (walk_p[L] <= PB'((ENTRIES + 1) / 2));
          end
        end
      end
    end
  end
