// ============================================================================
// outputs_tb.sv : broadcast, turnaround and measurement stream checks
// ============================================================================
`timescale 1ns/1ps

module outputs_tb #(
  parameter int CHANNELS = 12
);

  localparam int ROWS    = (CHANNELS + 3) / 4;
  localparam int HISTORY = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                      epoch_strobe = 1'b0;
  logic                      lc_valid = 1'b0;
  logic [3:0]                lc_channel = '0;
  logic [1:0]                lc_select = '0;
  logic [31:0]               lc_data = '0;
  logic                      lc_turn_valid = 1'b0;
  logic [63:0]               lc_turn_word = '0;
  logic                      beat_valid = 1'b0;
  logic                      beat_first = 1'b0;
  logic [3:0]                beat_channel = '0;
  logic [31:0]               beat_range = '0;
  logic [31:0]               beat_rate = '0;
  logic [15:0]               beat_epoch = '0;
  logic                      beat_skip_code = 1'b0;
  logic                      beat_skip_carrier = 1'b0;
  logic [4*CHANNELS-1:0]     lock_count = '0;
  logic [CHANNELS-1:0]       lock_flags;
  logic                      lock_take = 1'b0;
  logic [4*CHANNELS-1:0]     lock_taken = '0;
  logic                      overflow_clear = 1'b0;
  logic [CHANNELS-1:0]       bc_valid;
  logic [CHANNELS-1:0][3:0]  bc_channel;
  logic [CHANNELS-1:0][1:0]  bc_select;
  logic [CHANNELS-1:0][31:0] bc_data;
  logic [63:0]               turn_rate;
  logic                      turn_valid;
  logic [95:0]               meas_data;
  logic                      meas_valid;
  logic                      meas_ready = 1'b0;
  logic [15:0]               overflow_count;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_flag
    assign lock_flags[c] = lock_count[4*c+3];
  end

  vtd_loop_outputs #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rate_load         (epoch_strobe),
    .turn_load         (epoch_strobe),
    .lock_take         (lock_take),
    .lc_valid          (lc_valid),
    .lc_channel        (lc_channel),
    .lc_select         (lc_select),
    .lc_data           (lc_data),
    .lc_turn_valid     (lc_turn_valid),
    .lc_turn_word      (lc_turn_word),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_channel      (beat_channel),
    .beat_range        (beat_range),
    .beat_rate         (beat_rate),
    .beat_epoch        (beat_epoch),
    .beat_skip_code    (beat_skip_code),
    .beat_skip_carrier (beat_skip_carrier),
    .lock_count        (lock_count),
    .lock_flags        (lock_flags),
    .overflow_clear    (overflow_clear),
    .bc_valid          (bc_valid),
    .bc_channel        (bc_channel),
    .bc_select         (bc_select),
    .bc_data           (bc_data),
    .turn_rate         (turn_rate),
    .turn_valid        (turn_valid),
    .meas_data         (meas_data),
    .meas_valid        (meas_valid),
    .meas_ready        (meas_ready),
    .overflow_count    (overflow_count)
  );

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  int  errors = 0;
  int  edge_number = 0;
  bit  traffic_on = 1'b0;
  int  ready_percent = 100;
  int  strobe_period = 150;

  task automatic fail(string message);
    $error("edge %0d: %s", edge_number, message);
    errors++;
  endtask

  // Random lock counters move all the time, and beats carry the counts
  // taken at the last lock_take
  always @(posedge clk) begin
    if ($urandom_range(9) == 0) begin
      lock_count <= {$urandom, $urandom};
    end
    lock_take <= $urandom_range(19) == 0;
    if (!rst_n) begin
      lock_taken <= '0;
    end else if (lock_take) begin
      lock_taken <= lock_count;
    end
    meas_ready <= $urandom_range(99) < ready_percent;
  end

  // Broadcast words
  always @(posedge clk) begin
    lc_valid   <= traffic_on && $urandom_range(3) == 0;
    lc_channel <= 4'($urandom);
    lc_select  <= 2'($urandom);
    lc_data    <= $urandom;
  end

  // ==========================================================================
  // Broadcast check: channel c sees the word ROWS - c/4 edges later
  // ==========================================================================

  logic        history_valid   [HISTORY];
  logic [3:0]  history_channel [HISTORY];
  logic [1:0]  history_select  [HISTORY];
  logic [31:0] history_data    [HISTORY];
  int          broadcast_words = 0;
  int          reset_edge = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      history_valid[edge_number % HISTORY]   <= lc_valid;
      history_channel[edge_number % HISTORY] <= lc_channel;
      history_select[edge_number % HISTORY]  <= lc_select;
      history_data[edge_number % HISTORY]    <= lc_data;
      if (lc_valid) begin
        broadcast_words++;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int delay = ROWS - c / 4;
        automatic int past  = (edge_number - delay) % HISTORY;
        if (edge_number - delay > reset_edge) begin
          if (bc_valid[c] !== history_valid[past]) begin
            fail($sformatf("channel %0d broadcast valid %0b", c, bc_valid[c]));
          end else if (bc_valid[c] && (bc_channel[c] !== history_channel[past]
                       || bc_select[c] !== history_select[past] || bc_data[c] !== history_data[past])) begin
            fail($sformatf("channel %0d broadcast word", c));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Strobes and turnaround words
  // ==========================================================================

  int          last_strobe_edge = -1000;
  bit          expect_pending = 1'b0;
  logic [63:0] expect_word;
  logic [63:0] expect_rate = '0;
  logic [63:0] next_rate;
  int          turn_edge = -1;
  int          turn_words = 0;
  int          turn_words_sent = 0;
  int          strobe_count = 0;

  always @(posedge clk) begin
    automatic int since = edge_number - last_strobe_edge;
    epoch_strobe  <= 1'b0;
    lc_turn_valid <= 1'b0;
    if (traffic_on && since >= strobe_period) begin
      epoch_strobe     <= 1'b1;
      last_strobe_edge <= edge_number;
      strobe_count++;
    end else if (traffic_on && since > 10 && since < strobe_period - 10 && $urandom_range(199) == 0) begin
      lc_turn_valid <= 1'b1;
      lc_turn_word  <= {$urandom, $urandom};
    end
  end

  // Reference: a word given in an epoch is sent with the next strobe, and
  // turn_valid is first seen high at edge S + 4.
  always @(posedge clk) begin
    if (!rst_n) begin
      expect_pending = 1'b0;
      turn_edge      = -1;
    end else begin
      if (edge_number == turn_edge) begin
        expect_rate = next_rate;
        if (turn_valid !== 1'b1) begin
          fail("turn_valid missing four edges after the strobe");
        end
        if (turn_rate !== expect_rate) begin
          fail($sformatf("turn_rate %016x, expected %016x", turn_rate, expect_rate));
        end
        turn_words_sent++;
      end else begin
        if (turn_valid !== 1'b0) begin
          fail("turn_valid out of place");
        end
        if (turn_rate !== expect_rate) begin
          fail("turn_rate changed without turn_valid");
        end
      end
      if (epoch_strobe && expect_pending) begin
        turn_edge      = edge_number + 3;
        next_rate      = expect_word;
        expect_pending = 1'b0;
      end
      if (lc_turn_valid) begin
        expect_pending = 1'b1;
        expect_word    = lc_turn_word;
        turn_words++;
      end
    end
  end

  // ==========================================================================
  // Measurement runs
  // ==========================================================================

  task automatic send_run(int gap_limit);
    automatic logic [15:0] epoch = 16'($urandom);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!traffic_on) begin
        break;
      end
      beat_valid        <= 1'b1;
      beat_first        <= channel == 0;
      beat_channel      <= 4'(channel);
      beat_range        <= $urandom;
      beat_rate         <= $urandom;
      beat_epoch        <= epoch;
      beat_skip_code    <= 1'($urandom);
      beat_skip_carrier <= 1'($urandom);
      @(posedge clk);
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      repeat ($urandom_range(gap_limit)) @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Stream reference
  // ==========================================================================

  logic [95:0] expect_queue [$];
  int          pushed = 0;
  int          transferred = 0;
  int          runs_accepted = 0;
  int          runs_dropped = 0;
  int          runs_either = 0;
  int          reference_overflow = 0;
  bit          run_open = 1'b0;
  bit          run_accepted = 1'b0;
  bit          decision_pending = 1'b0;
  logic [95:0] pending_beat;
  int          overflow_before = 0;
  bit          held_valid = 1'b0;
  logic [95:0] held_data;

  function automatic logic [95:0] beat_word();
    return {beat_range, beat_rate, beat_epoch, beat_channel, lock_taken[4*beat_channel +: 4],
            lock_taken[4*beat_channel+3], beat_skip_code, beat_skip_carrier, 5'd0};
  endfunction

  function automatic void apply_drop(bit clear);
    if (clear) begin
      reference_overflow = 1;
    end else if (reference_overflow != 16'hFFFF) begin
      reference_overflow++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_queue.delete();
      pushed             = 0;
      transferred        = 0;
      reference_overflow = 0;
      run_open           = 1'b0;
      decision_pending   = 1'b0;
      held_valid         = 1'b0;
    end else begin
      // Overflow register
      if (decision_pending) begin
        run_accepted     = overflow_count == 16'(overflow_before);
        decision_pending = 1'b0;
        if (run_accepted) begin
          expect_queue.push_back(pending_beat);
          pushed++;
          runs_accepted++;
        end else begin
          apply_drop(1'b0);
          runs_dropped++;
        end
      end
      if (overflow_count !== 16'(reference_overflow)) begin
        fail($sformatf("OVERFLOW %0d, expected %0d", overflow_count, reference_overflow));
        reference_overflow = int'(overflow_count);
      end
      if (overflow_clear && !(beat_valid && beat_first)) begin
        reference_overflow = 0;
      end

      // Output register hold
      if (held_valid) begin
        if (meas_valid !== 1'b1 || meas_data !== held_data) begin
          fail("meas_data or meas_valid changed while meas_ready was low");
        end
      end
      held_valid = meas_valid && !meas_ready;
      held_data  = meas_data;

      // Transfers
      if (meas_valid && meas_ready) begin
        if (expect_queue.size() == 0) begin
          fail("beat transferred with none expected");
        end else begin
          if (meas_data !== expect_queue[0]) begin
            fail($sformatf("beat %024x, expected %024x", meas_data, expect_queue[0]));
          end
          void'(expect_queue.pop_front());
        end
        transferred++;
      end

      // Beats entering
      if (beat_valid && beat_first) begin
        automatic int outstanding = pushed - (transferred - (meas_valid && meas_ready ? 1 : 0));
        run_open = 1'b1;
        if (outstanding == 0) begin
          run_accepted = 1'b1;
          runs_accepted++;
          expect_queue.push_back(beat_word());
          pushed++;
        end else if (outstanding > 2) begin
          run_accepted = 1'b0;
          runs_dropped++;
          apply_drop(overflow_clear);
        end else if (overflow_clear) begin
          fail("test drives a clear against an undecided run");
        end else begin
          decision_pending = 1'b1;
          pending_beat     = beat_word();
          overflow_before  = reference_overflow;
          runs_either++;
        end
      end else if (beat_valid && run_open) begin
        if (run_accepted) begin
          expect_queue.push_back(beat_word());
          pushed++;
        end
      end
    end
  end

  // Reset checks: both outputs low while the core is in reset
  always @(negedge clk) begin
    if (!rst_n && (meas_valid !== 1'b0 || turn_valid !== 1'b0)) begin
      fail("meas_valid or turn_valid high in reset");
    end
  end

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_traffic(int runs, int gap_limit, int pause_limit);
    for (int run = 0; run < runs; run++) begin
      send_run(gap_limit);
      repeat ($urandom_range(pause_limit)) @(posedge clk);
    end
  endtask

  task automatic drain();
    ready_percent = 100;
    repeat (4 * CHANNELS + 20) @(posedge clk);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d beats never came out", expect_queue.size()));
    end
  endtask

  task automatic core_reset(int cycles);
    #1.1;
    rst_n      = 1'b0;
    traffic_on = 1'b0;
    repeat (cycles) @(posedge clk);
    #1.7;
    rst_n      = 1'b1;
    reset_edge = edge_number + 1;
    expect_rate = '0;
    last_strobe_edge = edge_number;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    reset_edge = edge_number + 1;
    last_strobe_edge = edge_number;
    @(posedge clk);
    traffic_on = 1'b1;

    // Free flow, then random backpressure
    ready_percent = 100;
    run_traffic(30, 0, 200);
    ready_percent = 60;
    run_traffic(60, 3, 120);
    ready_percent = 10;
    run_traffic(60, 1, 40);
    drain();

    // Framer stalled: every later run drops whole
    ready_percent = 0;
    run_traffic(20, 2, 30);
    if (runs_dropped < 15) begin
      fail($sformatf("only %0d runs dropped with meas_ready held low", runs_dropped));
    end
    drain();

    // Reset while the FIFO and skid buffer are full
    ready_percent = 0;
    run_traffic(3, 0, 5);
    fork
      send_run(0);
      begin
        repeat (CHANNELS / 2) @(posedge clk);
        core_reset(5);
      end
    join
    ready_percent = 80;
    @(posedge clk);
    traffic_on = 1'b1;
    run_traffic(40, 2, 100);
    drain();

    // Saturating counter, and a clear meeting a drop
    ready_percent = 0;
    strobe_period = 1000000;
    run_traffic(2, 0, 0);
    for (int run = 0; run < 65540; run++) begin
      send_run(0);
    end
    if (overflow_count !== 16'hFFFF) begin
      fail($sformatf("OVERFLOW %0d after 65,000 drops, expected 65535", overflow_count));
    end
    @(posedge clk);
    overflow_clear <= 1'b1;
    @(posedge clk);
    overflow_clear <= 1'b0;
    repeat (2) @(posedge clk);
    if (overflow_count !== 16'd0) begin
      fail("OVERFLOW not cleared");
    end
    beat_valid     <= 1'b1;
    beat_first     <= 1'b1;
    beat_channel   <= 4'd0;
    overflow_clear <= 1'b1;
    @(posedge clk);
    beat_valid     <= 1'b0;
    beat_first     <= 1'b0;
    overflow_clear <= 1'b0;
    repeat (2) @(posedge clk);
    if (overflow_count !== 16'd1) begin
      fail($sformatf("OVERFLOW %0d after a clear meeting a drop, expected 1", overflow_count));
    end
    run_open = 1'b0;
    drain();

    traffic_on = 1'b0;
    repeat (20) @(posedge clk);
    $display("outputs: channels %0d: %0d runs accepted, %0d dropped, %0d free to drop, %0d beats out, %0d broadcast words, %0d of %0d turnaround words sent, %0d strobes",
             CHANNELS, runs_accepted, runs_dropped, runs_either, transferred, broadcast_words,
             turn_words_sent, turn_words, strobe_count);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL: %0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
