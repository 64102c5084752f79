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

    // The sequencer's own proof bounds the band below CHANNELS, and below
    // the last band where a store carries the next band's load. The control
    // task leaves these bounds out and must fail.
`ifndef BAND_UNBOUNDED
    if (band_load || band_store) begin
      assume (band <= 4'(CHANNELS - 1));
    end
    if (band_load && band_store) begin
      assume (band < 4'(CHANNELS - 1));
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

      // Load walkers beside a band store. Every STORE cycle takes one cycle
      // off the remaining work of both the store and the load, so the load
      // ends at most one cycle after the store, and the store's walkers
      // overrun their band by at most that cycle.
      for (int L = 0; L < 2; L++) begin
        if (next_active[L]) begin
          assert (step == STORE);
          assert (next_delay[L] <= 3'd4);
          assert (next_p[L] <= next_last[L]);
          assert (next_last[L] <= PB'((ENTRIES - 1) / 2));
          assert (walk_last[L] + PB'(2) <= PB'((ENTRIES - 1) / 2));
          assert (int'(next_delay[L]) + int'(next_last[L]) - int'(next_p[L]) <=
                  int'(walk_last[L]) - int'(walk_p[L]) + 1);
          assert (next_j[L] < INDEX_BITS'(32));
          assert (2 * int'(next_p[L]) + L == triangle_entry(next_i[L], next_j[L]));
          assert (next_i[L] <= next_j[L]);
          assert (next_j[L] <= INDEX_BITS'(OSC));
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
