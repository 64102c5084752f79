// ============================================================================
// vtd_filter_sequencer.sv : filter run, update order and status
// ============================================================================
module vtd_filter_sequencer #(
  parameter int CHANNELS   = 12,
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  epoch_strobe,
  input  logic [15:0]           epoch_count,
  input  logic                  filter_enable,
  input  logic                  broadcast_request,
  input  logic                  meas_done,

  // memory window
  input  logic                  mw_valid,
  input  logic                  mw_write,
  input  logic                  mw_table,
  output logic                  mw_cov_read,
  output logic                  mw_cov_write,
  output logic                  mw_table_read,
  output logic                  mw_table_write,
  output logic                  mw_finish,

  // covariance controller
  output logic                  band_load,
  output logic                  band_store,
  output logic [3:0]            band,
  output logic                  peek,
  output logic                  gather,
  output logic                  column_add,
  output logic                  column_copy,
  output logic                  gain,
  output logic                  sweep,
  output logic [INDEX_BITS-1:0] column,
  output logic                  column_carrier,
  output logic                  column_valid,
  input  logic                  cov_done,
  input  logic                  columns_ready,

  // predict operations
  output logic                  predict_start,
  input  logic                  predict_done,

  // scalar unit
  output logic                  run_predict,
  output logic                  run_prepare,
  output logic                  run_state,
  output logic                  run_closure,
  output logic                  run_next,
  output logic                  column_landed,
  output logic                  broadcast_mode,
  output logic [4:0]            prepare_measurement,
  output logic                  epoch_parity,
  output logic [15:0]           beat_epoch_index,
  output logic [CHANNELS-1:0]   skipped_code,
  output logic [CHANNELS-1:0]   skipped_carrier,
  input  logic                  scalar_done,
  input  logic                  scalar_skip,
  input  logic                  weight_ready,

  // covariance writes, for the run length
  input  logic                  cov_write,

  // status
  output logic                  busy,
  output logic                  broadcast_active,
  output logic                  armed,
  output logic                  set_skipped,
  output logic [3:0]            skip_channel,
  output logic                  skip_kind,
  output logic                  set_overrun,
  output logic [15:0]           filter_cycles,

  // channel rate and setup loads, turnaround word, discriminator values
  output logic                  rate_load,
  output logic                  turn_load,
  output logic                  meas_accept,
  output logic                  pass_taken
);

  localparam int MEASUREMENTS = 2 * CHANNELS;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  typedef enum logic [4:0] {
    IDLE,
    MEMORY,
    START,
    BAND_LOAD,
    BAND_COMPUTE,
    BAND_STORE,
    PEEK,
    PREDICT_END,
    GATHER,
    PREPARE,
    UPDATE,
    COLUMN,
    GAIN,
    SWEEP,
    ADVANCE,
    CLOSURE,
    BROADCAST
  } state_t;

  typedef enum logic [1:0] {
    SCALAR_START,
    SCALAR_RUNNING,
    SCALAR_FINISHED
  } scalar_step_t;

  state_t        state;
  scalar_step_t  scalar_step;
  logic          scalar_predict_done;
  logic          sweep_finished;
  logic          columns_seen;
  logic          scalar_running;
  logic          weight_seen;
  logic          column_finished;
  logic          record_skip;
  logic          first_peeked;
  logic          first_started;
  logic          first_done;
  logic          first_used;
  logic          meas_ready;
  logic          broadcast_pending;
  logic          start_pending;
  logic [15:0]   epoch_k;
  logic [15:0]   cycle_count;
  logic [15:0]   last_write_cycle;
  logic [4:0]    next_measurement;
  logic          last_measurement;
  logic          mw_table_wait;
  logic [1:0]    mw_table_count;
  logic          publish_cycles;
  logic          skip_after_column;
  logic [4:0]    measurement;

  assign next_measurement = measurement + 5'd1;
  assign last_measurement = (measurement == 5'(MEASUREMENTS - 1));
  assign epoch_parity = epoch_k[0];
  assign beat_epoch_index = epoch_k - 16'd1;
  assign busy = (state != IDLE && state != MEMORY) || start_pending || broadcast_pending;
  assign column_landed = columns_seen | columns_ready;
  assign broadcast_active = broadcast_pending || state == BROADCAST;

  // column of a measurement: 3c for code, 3c+1 for carrier
  function automatic logic [INDEX_BITS-1:0] column_of(input logic [4:0] m);
    return INDEX_BITS'(3 * m[4:1]) + INDEX_BITS'(m[0]);
  endfunction

  // --------------------------------------------------------------------------
  // Strobe, start rule and status
  // --------------------------------------------------------------------------
  // The channels load their pending words only at a strobe that finds the
  // last broadcast or loop closure finished, so that every channel changes
  // rate on the same sample. The last word leaves the scalar unit at least
  // a cycle before done, and crosses the broadcast rows before the channels
  // see the strobe three cycles later.
  //
  // The strobe that loads a broadcast's words arms the filter, one that
  // finds the filter disabled or busy disarms it, and an armed filter runs
  // at every strobe until it is disabled. A broadcast request disarms it at
  // once, ahead of a strobe in the same cycle, and is never lost: one made
  // during a broadcast runs another broadcast after it.
  logic run_idle;
  logic run_start;
  logic words_complete;
  logic words_broadcast;
  logic broadcast_words;

  assign run_idle = (state == IDLE || state == MEMORY) && !start_pending && !broadcast_pending;
  assign run_start = epoch_strobe && filter_enable && run_idle && armed && !broadcast_request;
  assign rate_load = epoch_strobe && words_complete;

  // The turnaround word goes only with the words of a run's loop closure
  assign turn_load = rate_load && !words_broadcast;

  // Once a run has its measurements, a later pass must not replace them,
  // nor the lock counts that its beats carry.
  assign meas_accept = run_idle || !meas_ready;
  assign pass_taken = meas_done && meas_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      words_complete <= 1'b0;
      words_broadcast <= 1'b0;
      broadcast_words <= 1'b0;
      start_pending <= 1'b0;
      broadcast_pending <= 1'b0;
      set_overrun <= 1'b0;
      meas_ready <= 1'b0;
    end else begin
      set_overrun <= 1'b0;
      if (meas_done) begin
        meas_ready <= 1'b1;
      end
      if (epoch_strobe) begin
        if (words_complete && broadcast_words) begin
          broadcast_words <= 1'b0;
          armed <= 1'b1;
        end else if (!filter_enable || !run_idle) begin
          armed <= 1'b0;
        end
        if (filter_enable && !run_idle) begin
          set_overrun <= 1'b1;
        end
      end
      if (run_start) begin
        start_pending <= 1'b1;
        meas_ready <= 1'b0;
      end
      if (state == START) begin
        start_pending <= 1'b0;
      end
      if (run_closure) begin
        words_complete <= 1'b0;
      end
      if ((state == CLOSURE || state == BROADCAST) && scalar_done) begin
        words_complete <= 1'b1;
        words_broadcast <= state == BROADCAST;
        broadcast_words <= state == BROADCAST;
      end
      if (state == IDLE && !start_pending && broadcast_pending) begin
        broadcast_pending <= 1'b0;
      end
      if (broadcast_request) begin
        broadcast_pending <= 1'b1;
        broadcast_words <= 1'b0;
        armed <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run length
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      last_write_cycle <= '0;
      filter_cycles <= '0;
    end else begin
      if (run_start) begin
        cycle_count <= 16'd1;
        last_write_cycle <= '0;
      end else if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      // cov_write is high in the cycle that ends with the bank write
      if (cov_write && state != IDLE && state != MEMORY) begin
        last_write_cycle <= cycle_count + 16'd1;
      end
      if (publish_cycles) begin
        filter_cycles <= last_write_cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run steps
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scalar_step <= SCALAR_START;
      band_load <= 1'b0;
      band_store <= 1'b0;
      band <= '0;
      peek <= 1'b0;
      gather <= 1'b0;
      column_add <= 1'b0;
      column_copy <= 1'b0;
      gain <= 1'b0;
      sweep <= 1'b0;
      column <= '0;
      column_carrier <= 1'b0;
      column_valid <= 1'b0;
      predict_start <= 1'b0;
      run_predict <= 1'b0;
      run_prepare <= 1'b0;
      run_state <= 1'b0;
      run_closure <= 1'b0;
      run_next <= 1'b0;
      broadcast_mode <= 1'b0;
      measurement <= '0;
      prepare_measurement <= '0;
      epoch_k <= '0;
      skipped_code <= '0;
      skipped_carrier <= '0;
      set_skipped <= 1'b0;
      skip_channel <= '0;
      skip_kind <= 1'b0;
      scalar_predict_done <= 1'b0;
      sweep_finished <= 1'b0;
      columns_seen <= 1'b0;
      scalar_running <= 1'b0;
      weight_seen <= 1'b0;
      column_finished <= 1'b0;
      record_skip <= 1'b0;
      first_peeked <= 1'b0;
      first_started <= 1'b0;
      first_done <= 1'b0;
      first_used <= 1'b0;
      publish_cycles <= 1'b0;
      skip_after_column <= 1'b0;
      mw_cov_read <= 1'b0;
      mw_cov_write <= 1'b0;
      mw_table_read <= 1'b0;
      mw_table_write <= 1'b0;
      mw_finish <= 1'b0;
      mw_table_wait <= 1'b0;
      mw_table_count <= '0;
    end else begin
      band_load <= 1'b0;
      band_store <= 1'b0;
      peek <= 1'b0;
      gather <= 1'b0;
      column_add <= 1'b0;
      column_copy <= 1'b0;
      gain <= 1'b0;
      sweep <= 1'b0;
      predict_start <= 1'b0;
      run_predict <= 1'b0;
      run_prepare <= 1'b0;
      run_state <= 1'b0;
      run_closure <= 1'b0;
      run_next <= 1'b0;
      set_skipped <= 1'b0;
      publish_cycles <= 1'b0;
      mw_cov_read <= 1'b0;
      mw_cov_write <= 1'b0;
      mw_table_read <= 1'b0;
      mw_table_write <= 1'b0;
      mw_finish <= 1'b0;
      if (columns_ready) begin
        columns_seen <= 1'b1;
      end
      if (scalar_done) begin
        scalar_running <= 1'b0;
      end
      if (weight_ready || scalar_done) begin
        weight_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_pending) begin
            state <= START;
          end else if (broadcast_pending) begin
            state <= BROADCAST;
            broadcast_mode <= 1'b1;
            epoch_k <= epoch_count[15:0];
            run_closure <= 1'b1;
          end else if (mw_valid && !mw_finish) begin
            // the request stays up until the cycle after mw_done
            state <= MEMORY;
            mw_table_wait <= mw_table;
            mw_table_count <= 2'd0;
            mw_table_read <= mw_table & !mw_write;
            mw_table_write <= mw_table & mw_write;
            mw_cov_read <= !mw_table & !mw_write;
            mw_cov_write <= !mw_table & mw_write;
          end
        end

        // the window access completes before anything else starts
        MEMORY: begin
          if (mw_table_wait) begin
            mw_table_count <= mw_table_count + 2'd1;
            if (mw_table_count == 2'd2) begin
              mw_finish <= 1'b1;
              state <= IDLE;
            end
          end else if (cov_done) begin
            mw_finish <= 1'b1;
            state <= IDLE;
          end
        end

        START: begin
          epoch_k <= epoch_count[15:0];
          broadcast_mode <= 1'b0;
          skipped_code <= '0;
          skipped_carrier <= '0;
          scalar_predict_done <= 1'b0;
          first_peeked <= 1'b0;
          first_started <= 1'b0;
          first_done <= 1'b0;
          first_used <= 1'b0;
          measurement <= '0;
          column <= column_of(5'd0);
          column_carrier <= 1'b0;
          column_valid <= 1'b1;
          run_predict <= 1'b1;
          band <= '0;
          band_load <= 1'b1;
          state <= BAND_LOAD;
        end

        // Predict, one band of three rows at a time. The scalar unit loads the
        // model constants in its first 14 cycles, well before the first band
        // (at least 45 entries) has loaded.
        BAND_LOAD: begin
          if (cov_done) begin
            predict_start <= 1'b1;
            state <= BAND_COMPUTE;
          end
        end

        // a band's store carries the next band's load alongside
        BAND_COMPUTE: begin
          if (predict_done) begin
            band_store <= 1'b1;
            band_load <= (band != 4'(CHANNELS - 1));
            state <= BAND_STORE;
          end
        end

        // Row 0 is final once the first band is stored, so its diagonal is
        // read back for the first update's S and reciprocal, which then run
        // on the scalar unit beside the remaining bands.
        BAND_STORE: begin
          if (cov_done) begin
            if (band == 4'(CHANNELS - 1)) begin
              state <= PREDICT_END;
            end else if (band == 4'd0 && !first_peeked) begin
              band <= band + 4'd1;
              peek <= 1'b1;
              state <= PEEK;
            end else begin
              band <= band + 4'd1;
              predict_start <= 1'b1;
              state <= BAND_COMPUTE;
            end
          end
        end

        PEEK: begin
          if (cov_done) begin
            first_peeked <= 1'b1;
            predict_start <= 1'b1;
            state <= BAND_COMPUTE;
          end
        end

        PREDICT_END: begin
          if (scalar_predict_done || scalar_done) begin
            measurement <= '0;
            column <= column_of(5'd0);
            column_carrier <= 1'b0;
            column_valid <= 1'b1;
            gather <= 1'b1;
            state <= GATHER;
          end
        end

        // the first update, and any after a skipped one, gathers its column
        GATHER: begin
          if (cov_done) begin
            state <= (first_started && !first_used) ? UPDATE : PREPARE;
          end
        end

        PREPARE: begin
          if (meas_ready) begin
            run_prepare <= 1'b1;
            prepare_measurement <= measurement;
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (scalar_done || (first_done && !first_used)) begin
            first_used <= 1'b1;
            skip_after_column <= scalar_skip;
            record_skip <= 1'b0;
            column_finished <= 1'b0;
            if (scalar_skip) begin
              set_skipped <= 1'b1;
              skip_channel <= measurement[4:1];
              skip_kind <= measurement[0];
              skipped_code[CHANNEL_BITS'(measurement[4:1])] <= skipped_code[CHANNEL_BITS'(measurement[4:1])] | !measurement[0];
              skipped_carrier[CHANNEL_BITS'(measurement[4:1])] <= skipped_carrier[CHANNEL_BITS'(measurement[4:1])] | measurement[0];
            end
            if (scalar_skip && !measurement[0]) begin
              state <= ADVANCE;
            end else if (measurement[0]) begin
              column_add <= 1'b1;
              state <= COLUMN;
            end else begin
              column_copy <= 1'b1;
              state <= COLUMN;
            end
          end
        end

        // The column step starts when the sweep ends, while the scalar unit
        // may still be forming W. A skipped carrier update still adds its
        // columns, whose operations count for the saturation bit.
        COLUMN: begin
          if (cov_done || !measurement[0]) begin
            column_finished <= 1'b1;
          end
          if ((column_finished || cov_done || !measurement[0]) && weight_seen) begin
            if (record_skip) begin
              skip_after_column <= scalar_skip;
              record_skip <= 1'b0;
              if (scalar_skip) begin
                set_skipped <= 1'b1;
                skip_channel <= measurement[4:1];
                skip_kind <= measurement[0];
                skipped_code[CHANNEL_BITS'(measurement[4:1])] <= skipped_code[CHANNEL_BITS'(measurement[4:1])] | !measurement[0];
                skipped_carrier[CHANNEL_BITS'(measurement[4:1])] <= skipped_carrier[CHANNEL_BITS'(measurement[4:1])] | measurement[0];
              end
            end
            if ((record_skip && scalar_skip) || (!record_skip && skip_after_column)) begin
              state <= ADVANCE;
            end else begin
              gain <= 1'b1;
              column <= column_of(next_measurement);
              column_carrier <= next_measurement[0];
              column_valid <= !last_measurement;
              state <= GAIN;
            end
          end
        end

        GAIN: begin
          if (cov_done) begin
            sweep <= 1'b1;
            column <= column_of(next_measurement);
            column_carrier <= next_measurement[0];
            column_valid <= !last_measurement;
            columns_seen <= 1'b0;
            sweep_finished <= 1'b0;
            scalar_step <= SCALAR_START;
            state <= SWEEP;
          end
        end

        // The state update, and the next measurement's S and reciprocal, run
        // on the scalar unit beside the sweep. The scalar unit may still be
        // forming the current y when the sweep starts.
        SWEEP: begin
          if (cov_done) begin
            sweep_finished <= 1'b1;
          end
          case (scalar_step)
            SCALAR_START: begin
              if (!scalar_running && !scalar_done && (last_measurement || meas_ready)) begin
                if (last_measurement) begin
                  run_state <= 1'b1;
                end else begin
                  run_next <= 1'b1;
                  prepare_measurement <= next_measurement;
                end
                weight_seen <= 1'b0;
                scalar_step <= SCALAR_RUNNING;
              end
            end
            SCALAR_RUNNING: begin
              if (last_measurement ? scalar_done : (weight_ready || scalar_done)) begin
                scalar_step <= SCALAR_FINISHED;
              end
            end
            default: begin
            end
          endcase
          if ((sweep_finished || cov_done) && scalar_step != SCALAR_START) begin
            if (last_measurement) begin
              if (scalar_step == SCALAR_FINISHED) begin
                publish_cycles <= 1'b1;
                run_closure <= 1'b1;
                state <= CLOSURE;
              end
            end else begin
              measurement <= next_measurement;
              record_skip <= 1'b1;
              column_finished <= 1'b0;
              if (next_measurement[0]) begin
                column_add <= 1'b1;
              end else begin
                column_copy <= 1'b1;
              end
              state <= COLUMN;
            end
          end
        end

        // after a skipped update
        ADVANCE: begin
          if (last_measurement) begin
            publish_cycles <= 1'b1;
            run_closure <= 1'b1;
            state <= CLOSURE;
          end else begin
            measurement <= next_measurement;
            column <= column_of(next_measurement);
            column_carrier <= next_measurement[0];
            column_valid <= 1'b1;
            gather <= 1'b1;
            state <= GATHER;
          end
        end

        CLOSURE: begin
          if (scalar_done) begin
            state <= IDLE;
          end
        end

        BROADCAST: begin
          if (scalar_done) begin
            broadcast_mode <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (scalar_done && (state == BAND_LOAD || state == BAND_COMPUTE || state == BAND_STORE)) begin
        scalar_predict_done <= 1'b1;
      end
      if ((state == BAND_LOAD || state == BAND_COMPUTE || state == BAND_STORE || state == PEEK ||
           state == PREDICT_END) && first_peeked && !first_started && scalar_predict_done &&
          !scalar_running && !scalar_done && meas_ready) begin
        run_prepare <= 1'b1;
        prepare_measurement <= '0;
        first_started <= 1'b1;
      end
      if (first_started && scalar_done) begin
        first_done <= 1'b1;
      end
      if (run_predict || run_prepare || run_state || run_closure || run_next) begin
        scalar_running <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The skip flags are indexed by the measurement's channel.
  assert property (@(posedge clk) disable iff (!rst_n)
                   measurement < 5'(2 * CHANNELS))
    else $error("update index past the last update");

endmodule
