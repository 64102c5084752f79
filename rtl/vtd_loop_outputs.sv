// ============================================================================
// vtd_loop_outputs.sv : rate broadcast, turnaround word, measurement stream
// ============================================================================
module vtd_loop_outputs #(
  parameter int CHANNELS = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rate_load,
  input  logic                       turn_load,
  input  logic                       lock_take,
  input  logic                       lc_valid,
  input  logic [3:0]                 lc_channel,
  input  logic [1:0]                 lc_select,
  input  logic [31:0]                lc_data,
  input  logic                       lc_turn_valid,
  input  logic [63:0]                lc_turn_word,
  input  logic                       beat_valid,
  input  logic                       beat_first,
  input  logic [3:0]                 beat_channel,
  input  logic [31:0]                beat_range,
  input  logic [31:0]                beat_rate,
  input  logic [15:0]                beat_epoch,
  input  logic                       beat_skip_code,
  input  logic                       beat_skip_carrier,
  input  logic [4*CHANNELS-1:0]      lock_count,
  input  logic [CHANNELS-1:0]        lock_flags,
  input  logic                       overflow_clear,
  output logic [CHANNELS-1:0]        bc_valid,
  output logic [CHANNELS-1:0][3:0]   bc_channel,
  output logic [CHANNELS-1:0][1:0]   bc_select,
  output logic [CHANNELS-1:0][31:0]  bc_data,
  output logic [63:0]                turn_rate,
  output logic                       turn_valid,
  output logic [95:0]                meas_data,
  output logic                       meas_valid,
  input  logic                       meas_ready,
  output logic [15:0]                overflow_count
);

  localparam int ROWS = (CHANNELS + 3) / 4;

  // ==========================================================================
  // Broadcast bus
  // ==========================================================================

  // One register stage per tile row of four channels. Rows are numbered
  // from the south, so the bus enters at the top row, next to the filter
  // band, and steps south one row per cycle.
  logic [ROWS-1:0]       row_valid;
  logic [ROWS-1:0][3:0]  row_channel;
  logic [ROWS-1:0][1:0]  row_select;
  logic [ROWS-1:0][31:0] row_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid   <= '0;
      row_channel <= '0;
      row_select  <= '0;
      row_data    <= '0;
    end else begin
      row_valid[ROWS-1]   <= lc_valid;
      row_channel[ROWS-1] <= lc_channel;
      row_select[ROWS-1]  <= lc_select;
      row_data[ROWS-1]    <= lc_data;
      for (int row = 0; row < ROWS - 1; row++) begin
        row_valid[row]   <= row_valid[row+1];
        row_channel[row] <= row_channel[row+1];
        row_select[row]  <= row_select[row+1];
        row_data[row]    <= row_data[row+1];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign bc_valid[c]   = row_valid[c/4];
    assign bc_channel[c] = row_channel[c/4];
    assign bc_select[c]  = row_select[c/4];
    assign bc_data[c]    = row_data[c/4];
  end

  // ==========================================================================
  // Turnaround word
  // ==========================================================================

  // The loading strobe is delayed by two registers so that turn_valid
  // changes right after edge S + 3, when the channels load the rates. A
  // strobe that loads a broadcast's words sends nothing and drops the word
  // of a run whose rates the broadcast replaced.
  logic        strobe_delayed_1;
  logic        strobe_delayed_2;
  logic        turn_delayed_1;
  logic        turn_delayed_2;
  logic        turn_pending;
  logic [63:0] turn_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delayed_1 <= 1'b0;
      strobe_delayed_2 <= 1'b0;
      turn_delayed_1   <= 1'b0;
      turn_delayed_2   <= 1'b0;
      turn_pending     <= 1'b0;
      turn_word        <= '0;
      turn_valid       <= 1'b0;
      turn_rate        <= '0;
    end else begin
      strobe_delayed_1 <= rate_load;
      strobe_delayed_2 <= strobe_delayed_1;
      turn_delayed_1   <= turn_load;
      turn_delayed_2   <= turn_delayed_1;
      turn_valid       <= turn_delayed_2 & turn_pending;
      if (turn_delayed_2 && turn_pending) begin
        turn_rate <= turn_word;
      end
      if (lc_turn_valid) begin
        turn_pending <= 1'b1;
        turn_word    <= lc_turn_word;
      end else if (strobe_delayed_2) begin
        turn_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Measurement stream
  // ==========================================================================

  logic        link_valid;
  logic [90:0] link_data;
  logic        credit;
  logic [90:0] beat_out;

  // Lock counts of the pass whose values the filter run used
  logic [4*CHANNELS-1:0] lock_count_taken;
  logic [CHANNELS-1:0]   lock_flags_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count_taken <= '0;
      lock_flags_taken <= '0;
    end else if (lock_take) begin
      lock_count_taken <= lock_count;
      lock_flags_taken <= lock_flags;
    end
  end

  vtd_meas_fifo #(
    .CHANNELS (CHANNELS)
  ) u_fifo (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_channel      (beat_channel),
    .beat_range        (beat_range),
    .beat_rate         (beat_rate),
    .beat_epoch        (beat_epoch),
    .beat_skip_code    (beat_skip_code),
    .beat_skip_carrier (beat_skip_carrier),
    .lock_count        (lock_count_taken),
    .lock_flags        (lock_flags_taken),
    .overflow_clear    (overflow_clear),
    .link_valid        (link_valid),
    .link_data         (link_data),
    .credit_return     (credit),
    .overflow_count    (overflow_count)
  );

  vtd_skid_buffer #(
    .WIDTH (91)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (link_valid),
    .in_data   (link_data),
    .out_valid (meas_valid),
    .out_data  (beat_out),
    .out_ready (meas_ready),
    .credit    (credit)
  );

  assign meas_data = {beat_out, 5'd0};

endmodule
