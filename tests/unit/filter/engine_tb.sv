// ============================================================================
// engine_tb.sv : filter engine testbench driven by a generated case
// ============================================================================
module engine_tb;

  parameter int CHANNELS = 12;

  localparam int MEASUREMENTS = 2 * CHANNELS;
  localparam int MAX_RUNS = 16;

  logic        clk;
  logic        rst_n;
  logic        epoch_strobe;
  logic [31:0] epoch_count;
  logic        filter_enable;
  logic        broadcast_request;
  logic [3:0]  uplink;
  logic        meas_write;
  logic [4:0]  meas_index;
  logic [31:0] meas_value;
  logic        meas_done;
  logic        mw_valid;
  logic        mw_write;
  logic [2:0]  mw_bank;
  logic [7:0]  mw_address;
  logic [31:0] mw_wdata;
  logic        mw_done;
  logic [31:0] mw_rdata;
  logic        busy;
  logic        broadcast_active;
  logic        armed;
  logic        set_saturated;
  logic        set_skipped;
  logic [3:0]  skip_channel;
  logic        skip_kind;
  logic        set_overrun;
  logic        set_diagonal;
  logic [15:0] filter_cycles;
  logic        lc_valid;
  logic [3:0]  lc_channel;
  logic [1:0]  lc_select;
  logic [31:0] lc_data;
  logic        lc_turn_valid;
  logic [63:0] lc_turn_word;
  logic        beat_valid;
  logic        beat_first;
  logic [3:0]  beat_channel;
  logic [31:0] beat_range;
  logic [31:0] beat_rate;
  logic [15:0] beat_epoch;
  logic        beat_skip_code;
  logic        beat_skip_carrier;

  vtd_filter_engine #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_enable       (1'b0),
    .epoch_strobe      (epoch_strobe),
    .epoch_count       (epoch_count),
    .filter_enable     (filter_enable),
    .broadcast_request (broadcast_request),
    .uplink            (uplink),
    .meas_write        (meas_write),
    .meas_index        (meas_index),
    .meas_value        (meas_value),
    .meas_done         (meas_done),
    .mw_valid          (mw_valid),
    .mw_write          (mw_write),
    .mw_bank           (mw_bank),
    .mw_address        (mw_address),
    .mw_wdata          (mw_wdata),
    .mw_done           (mw_done),
    .mw_rdata          (mw_rdata),
    .busy              (busy),
    .broadcast_active  (broadcast_active),
    .armed             (armed),
    .set_saturated     (set_saturated),
    .set_skipped       (set_skipped),
    .skip_channel      (skip_channel),
    .skip_kind         (skip_kind),
    .set_overrun       (set_overrun),
    .set_diagonal      (set_diagonal),
    .filter_cycles     (filter_cycles),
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
    .beat_skip_carrier (beat_skip_carrier)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  logic [31:0] memory_init [5 * 256];
  logic [31:0] meas_data [MAX_RUNS * MEASUREMENTS];
  int          runs;
  int          epoch_len;
  int          out_file;
  int          cycle;
  int          current_epoch;
  int          unsigned uplink_value;
  int          scenario;
  int          window_start;
  int          window_cycles;
  int          meas_delay;
  int          meas_gap;
  string       case_path;
  string       result_path;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Observed outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (lc_valid) begin
        $fwrite(out_file, "LC %0d %0d %0d %08x\n", current_epoch, lc_channel, lc_select, lc_data);
      end
      if (lc_turn_valid) begin
        $fwrite(out_file, "TURN %0d %016x\n", current_epoch, lc_turn_word);
      end
      if (beat_valid) begin
        $fwrite(out_file, "BEAT %0d %0d %0d %08x %08x %04x %0d %0d\n", current_epoch, beat_first,
                beat_channel, beat_range, beat_rate, beat_epoch, beat_skip_code, beat_skip_carrier);
      end
      if (set_skipped) begin
        $fwrite(out_file, "SKIP %0d %0d %0d\n", current_epoch, skip_channel, skip_kind);
      end
      if (set_saturated) begin
        $fwrite(out_file, "SATURATED %0d\n", current_epoch);
      end
      if (set_diagonal) begin
        $fwrite(out_file, "DIAGONAL %0d\n", current_epoch);
      end
      if (set_overrun) begin
        $fwrite(out_file, "OVERRUN %0d\n", current_epoch);
      end
    end
  end

  // sequencer steps, printed with +trace; banks and state at each step
  // boundary, written with +dump
  logic trace;
  logic dump;
  logic [4:0] last_state;

  always_ff @(posedge clk) begin
    last_state <= 5'(dut.u_sequencer.state);
    if (trace && dut.g_lane[0].u_lane.pin_enable_a && dut.g_lane[0].u_lane.pin_write_a &&
        dut.g_lane[0].u_lane.pin_address_a == 8'd0) begin
      $display("%0d: bank 0 word 0 written with %08x", cycle, dut.g_lane[0].u_lane.result);
    end
    if (trace && 5'(dut.u_sequencer.state) != last_state) begin
      $display("%0d: sequencer %s measurement %0d band %0d", cycle, dut.u_sequencer.state.name(),
               dut.u_sequencer.measurement, dut.u_sequencer.band);
    end
    if (dump && 5'(dut.u_sequencer.state) != last_state &&
        (dut.u_sequencer.state.name() == "BAND_COMPUTE" || dut.u_sequencer.state.name() == "BAND_STORE" ||
         dut.u_sequencer.state.name() == "SWEEP")) begin
      $fwrite(out_file, "FILES %s %0d %0d %08x %08x %08x %08x %08x\n", dut.u_sequencer.state.name(), dut.u_sequencer.band,
              dut.u_sequencer.measurement, dut.u_scalar.w_value, dut.u_scalar.y_value,
              dut.column_diagonal, dut.column_cross, dut.column_oscillator);
      for (int w = 0; w < 3 * CHANNELS + 1; w++) begin
        $fwrite(out_file, "FILE %0d %08x %08x %08x %08x\n", w, dut.u_file_p.storage[w],
                dut.u_file_na.storage[w], dut.u_file_nb.storage[w], dut.u_file_k.storage[w]);
      end
    end
    if (dump && 5'(dut.u_sequencer.state) != last_state &&
        (dut.u_sequencer.state.name() == "GATHER" || dut.u_sequencer.state.name() == "START" || dut.u_sequencer.state.name() == "BROADCAST" || dut.u_sequencer.state.name() == "COLUMN" ||
         dut.u_sequencer.state.name() == "ADVANCE" || dut.u_sequencer.state.name() == "CLOSURE")) begin
      $fwrite(out_file, "STEP %s %0d\n", dut.u_sequencer.state.name(), dut.u_sequencer.measurement);
      for (int a = 0; a < 256; a++) begin
        $fwrite(out_file, "DUMP 0 %0d %08x\n", a, dut.g_lane[0].u_lane.u_bank_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
        $fwrite(out_file, "DUMP 1 %0d %08x\n", a, dut.g_lane[0].u_lane.u_bank_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
        $fwrite(out_file, "DUMP 2 %0d %08x\n", a, dut.g_lane[1].u_lane.u_bank_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
        $fwrite(out_file, "DUMP 3 %0d %08x\n", a, dut.g_lane[1].u_lane.u_bank_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
        $fwrite(out_file, "DUMP 4 %0d %08x\n", a, dut.u_table.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase counters
  // --------------------------------------------------------------------------
  // Every cycle of a run, from its start to the closure, is charged to the
  // step that holds the sequencer. In a sweep that is the lanes until they
  // drain, then whatever the scalar unit still has to finish.
  typedef enum int {
    PH_PREDICT_LOAD,
    PH_PREDICT_ISSUE,
    PH_PREDICT_WAIT,
    PH_PREDICT_STORE,
    PH_GATHER,
    PH_RECIPROCAL,
    PH_GAIN,
    PH_STATE,
    PH_SWEEP,
    PH_DRAIN,
    PH_COLUMN,
    PH_WAIT,
    PH_COUNT
  } phase_t;

  localparam string PHASE_NAME [PH_COUNT] = '{
    "predict_load", "predict_issue", "predict_wait", "predict_store", "first_gather",
    "s_and_reciprocal", "gain", "state_update", "sweep", "drain", "second_column", "waits"};

  int    phase_cycles [PH_COUNT];
  int    run_cycles;
  logic  run_counting;
  string sequencer_state;
  string cov_step;
  string scalar_state;

  always_ff @(posedge clk) begin
    sequencer_state = dut.u_sequencer.state.name();
    cov_step = dut.u_cov.step.name();
    scalar_state = dut.u_scalar.state.name();
    if (sequencer_state == "START") begin
      run_counting <= 1'b1;
      run_cycles <= 0;
      for (int p = 0; p < PH_COUNT; p++) phase_cycles[p] <= 0;
    end else if (sequencer_state == "CLOSURE" || sequencer_state == "IDLE") begin
      run_counting <= 1'b0;
    end
    if (run_counting && sequencer_state != "CLOSURE" && sequencer_state != "IDLE") begin
      run_cycles <= run_cycles + 1;
      case (sequencer_state)
        "BAND_LOAD":    phase_cycles[PH_PREDICT_LOAD] <= phase_cycles[PH_PREDICT_LOAD] + 1;
        "BAND_COMPUTE": begin
          if (dut.u_predict.issue != 2'd0) phase_cycles[PH_PREDICT_ISSUE] <= phase_cycles[PH_PREDICT_ISSUE] + 1;
          else phase_cycles[PH_PREDICT_WAIT] <= phase_cycles[PH_PREDICT_WAIT] + 1;
        end
        "BAND_STORE", "PREDICT_END", "PEEK":
                        phase_cycles[PH_PREDICT_STORE] <= phase_cycles[PH_PREDICT_STORE] + 1;
        "GATHER":       phase_cycles[PH_GATHER] <= phase_cycles[PH_GATHER] + 1;
        "PREPARE":      phase_cycles[PH_WAIT] <= phase_cycles[PH_WAIT] + 1;
        "UPDATE":       phase_cycles[PH_RECIPROCAL] <= phase_cycles[PH_RECIPROCAL] + 1;
        "GAIN":         phase_cycles[PH_GAIN] <= phase_cycles[PH_GAIN] + 1;
        "COLUMN": begin
          if (cov_step == "ADD" || cov_step == "DRAINING")
            phase_cycles[PH_COLUMN] <= phase_cycles[PH_COLUMN] + 1;
          else if (scalar_state == "STREAM")
            phase_cycles[PH_STATE] <= phase_cycles[PH_STATE] + 1;
          else if (scalar_state != "IDLE")
            phase_cycles[PH_RECIPROCAL] <= phase_cycles[PH_RECIPROCAL] + 1;
          else
            phase_cycles[PH_COLUMN] <= phase_cycles[PH_COLUMN] + 1;
        end
        "SWEEP": begin
          if (cov_step == "PHASE1" || cov_step == "PHASE2")
            phase_cycles[PH_SWEEP] <= phase_cycles[PH_SWEEP] + 1;
          else if (cov_step == "DRAINING")
            phase_cycles[PH_DRAIN] <= phase_cycles[PH_DRAIN] + 1;
          else if (scalar_state == "STREAM")
            phase_cycles[PH_STATE] <= phase_cycles[PH_STATE] + 1;
          else if (scalar_state != "IDLE")
            phase_cycles[PH_RECIPROCAL] <= phase_cycles[PH_RECIPROCAL] + 1;
          else
            phase_cycles[PH_WAIT] <= phase_cycles[PH_WAIT] + 1;
        end
        default:        phase_cycles[PH_WAIT] <= phase_cycles[PH_WAIT] + 1;
      endcase
    end
  end

  // Step trace for the cycle model, with +trace: one line per change of the
  // sequencer, covariance controller or scalar unit step, and the S and W
  // handshakes.
  logic trace_on;
  string trace_last;
  string trace_now;

  initial trace_on = $test$plusargs("trace");

  always_ff @(posedge clk) begin
    if (trace_on && run_counting) begin
      trace_now = {dut.u_sequencer.state.name(), " ", dut.u_cov.step.name(), " ", dut.u_scalar.state.name(),
                   $sformatf(" pc%0d", dut.u_scalar.pc)};
      if (trace_now != trace_last || dut.columns_ready || dut.weight_ready) begin
        $fwrite(out_file, "TRACE %0d %s %0d %0d %0d\n", run_cycles, trace_now, dut.u_sequencer.measurement,
                dut.columns_ready, dut.weight_ready);
      end
      trace_last = trace_now;
    end
  end

  task automatic report_phases(input int k);
    for (int p = 0; p < PH_COUNT; p++) begin
      $fwrite(out_file, "PHASE %0d %s %0d\n", k, PHASE_NAME[p], phase_cycles[p]);
    end
    $fwrite(out_file, "PHASE %0d total %0d\n", k, run_cycles);
  endtask

  // --------------------------------------------------------------------------
  // K words read by a sweep
  // --------------------------------------------------------------------------
  // Every K word that a sweep issue reads must have been written by the gain
  // of the same update, since the register file still holds the previous
  // update's word until then.
  logic [3*CHANNELS:0] k_ready;

  always_ff @(posedge clk) begin
    if (dut.gain) begin
      k_ready <= '0;
    end else begin
      for (int L = 0; L < 2; L++) begin
        if (dut.bus_valid[L] && dut.bus_targets[L][1]) begin
          k_ready[dut.bus_index_a[L]] <= 1'b1;
        end
      end
    end
    for (int L = 0; L < 2; L++) begin
      if (rst_n && dut.issue[L] && dut.c_from_bank[L] && !k_ready[dut.index_k[L]]) begin
        $error("sweep on lane %0d read K word %0d before the gain wrote it", L, dut.index_k[L]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory window
  // --------------------------------------------------------------------------
  task automatic window(input logic write, input int bank, input int address,
                        input logic [31:0] data, output logic [31:0] result);
    @(negedge clk);
    mw_valid = 1'b1;
    mw_write = write;
    mw_bank = 3'(bank);
    mw_address = 8'(address);
    mw_wdata = data;
    window_start = cycle;
    do begin
      @(negedge clk);
    end while (!mw_done);
    window_cycles = cycle - window_start;
    result = mw_rdata;
    mw_valid = 1'b0;
  endtask

  task automatic strobe(input int k);
    @(negedge clk);
    epoch_strobe = 1'b1;
    epoch_count = 32'(k);
    current_epoch = k;
    @(negedge clk);
    epoch_strobe = 1'b0;
  endtask

  task automatic measurements(input int run);
    repeat (meas_delay) @(negedge clk);
    for (int m = 0; m < MEASUREMENTS; m++) begin
      @(negedge clk);
      meas_write = 1'b1;
      meas_index = 5'(m);
      meas_value = meas_data[run * MEASUREMENTS + m];
      @(negedge clk);
      meas_write = 1'b0;
      repeat (meas_gap) @(negedge clk);
    end
    @(negedge clk);
    meas_done = 1'b1;
    @(negedge clk);
    meas_done = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] word;
  int          start_cycle;
  int          timeout;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case");
    if (!$value$plusargs("results=%s", result_path)) $fatal(1, "no +results");
    if (!$value$plusargs("runs=%d", runs)) $fatal(1, "no +runs");
    if (!$value$plusargs("epoch_len=%d", epoch_len)) $fatal(1, "no +epoch_len");
    if (!$value$plusargs("uplink=%d", uplink_value)) $fatal(1, "no +uplink");
    if (!$value$plusargs("meas_delay=%d", meas_delay)) meas_delay = 200;
    if (!$value$plusargs("meas_gap=%d", meas_gap)) meas_gap = 18;
    $readmemh({case_path, "/memory.hex"}, memory_init);
    $readmemh({case_path, "/meas.hex"}, meas_data, 0, runs * MEASUREMENTS - 1);
    out_file = $fopen(result_path, "w");
    trace = $test$plusargs("trace");
    dump = $test$plusargs("dump");

    cycle = 0;
    current_epoch = 0;
    rst_n = 1'b0;
    epoch_strobe = 1'b0;
    epoch_count = '0;
    filter_enable = 1'b0;
    broadcast_request = 1'b0;
    uplink = 4'(uplink_value);
    meas_write = 1'b0;
    meas_index = '0;
    meas_value = '0;
    meas_done = 1'b0;
    mw_valid = 1'b0;
    mw_write = 1'b0;
    mw_bank = '0;
    mw_address = '0;
    mw_wdata = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // memories through the window
    for (int bank = 0; bank < 5; bank++) begin
      for (int address = 0; address < 256; address++) begin
        window(1'b1, bank, address, memory_init[bank * 256 + address], word);
      end
    end

    window(1'b0, 0, 0, 32'd0, word);
    $fwrite(out_file, "WINDOW_CYCLES covariance read %0d\n", window_cycles);
    window(1'b1, 0, 0, word, word);
    $fwrite(out_file, "WINDOW_CYCLES covariance write %0d\n", window_cycles);
    window(1'b0, 4, 0, 32'd0, word);
    $fwrite(out_file, "WINDOW_CYCLES table read %0d\n", window_cycles);
    window(1'b1, 4, 0, word, word);
    $fwrite(out_file, "WINDOW_CYCLES table write %0d\n", window_cycles);

    // broadcast in epoch 0, then enable
    @(negedge clk);
    broadcast_request = 1'b1;
    @(negedge clk);
    broadcast_request = 1'b0;
    start_cycle = cycle;
    while (broadcast_active) @(negedge clk);
    $fwrite(out_file, "BROADCAST_CYCLES %0d\n", cycle - start_cycle);
    filter_enable = 1'b1;

    // strobe 1 loads the broadcast words, strobes 2 on run the filter
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    for (int k = 1; k <= runs + 1; k++) begin
      if (k >= 2 && scenario == 4) begin
        // a window access is in flight when the strobe comes
        fork
          window(1'b0, 4, 0, 32'd0, word);
          begin
            @(negedge clk);
            @(negedge clk);
            strobe(k);
          end
        join
        $fwrite(out_file, "WINDOW_AT_STROBE %0d %08x\n", k, word);
      end else begin
        strobe(k);
      end
      $fwrite(out_file, "ARMED %0d %0d\n", k, armed);
      start_cycle = cycle;
      if (k >= 2) begin
        fork
          measurements(k - 2);
          begin
            repeat (300) @(negedge clk);
            if (scenario == 1 && k == 2) begin
              // a strobe that finds the filter busy
              strobe(k + 1);
              current_epoch = k;
              $fwrite(out_file, "ARMED %0d %0d\n", k + 1, armed);
            end
            if (scenario == 2) begin
              // window accesses wait for the run and see its results
              window(1'b0, 4, 0, 32'd0, word);
              $fwrite(out_file, "WINDOW_READ %0d %0d %08x\n", k, busy, word);
              window(1'b1, 0, 5, 32'h3f800000 + 32'(k), word);
              $fwrite(out_file, "WINDOW_WRITE %0d %0d\n", k, busy);
            end
            if (scenario == 3) begin
              filter_enable = 1'b0;
            end
          end
        join
        timeout = 0;
        while (busy && timeout < epoch_len) begin
          @(negedge clk);
          timeout = timeout + 1;
        end
        if (busy) $fatal(1, "run at strobe %0d did not finish", k);
        $fwrite(out_file, "CYCLES %0d %0d\n", k, filter_cycles);
        report_phases(k);
        $fwrite(out_file, "BUSY_CYCLES %0d %0d\n", k, cycle - start_cycle);
        if (scenario == 1 && k == 2) begin
          current_epoch = k + 2;
          k = k + 2;
          strobe(k);
          $fwrite(out_file, "ARMED %0d %0d\n", k, armed);
          repeat (2000) @(negedge clk);
          $fwrite(out_file, "IDLE_AFTER %0d %0d\n", k, busy);
        end
      end else begin
        repeat (100) @(negedge clk);
      end
    end

    // read back every word
    filter_enable = 1'b0;
    repeat (10) @(negedge clk);
    for (int bank = 0; bank < 5; bank++) begin
      for (int address = 0; address < 256; address++) begin
        window(1'b0, bank, address, 32'd0, word);
        $fwrite(out_file, "MEM %0d %0d %08x\n", bank, address, word);
      end
    end
    $fclose(out_file);
    $display("engine run finished at cycle %0d", cycle);
    $finish;
  end

endmodule
