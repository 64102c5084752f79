// ============================================================================
// vtd_filter_engine.sv : Kalman filter engine with its memories
// ============================================================================
module vtd_filter_engine #(
  parameter int CHANNELS = 12
) (
  input  logic        clk,
  // The bank enables take the synchronized reset as data on a clock edge,
  // beside the asynchronous resets of the other registers.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,
  input  logic        test_enable,

  input  logic        epoch_strobe,
  input  logic [31:0] epoch_count,
  input  logic        filter_enable,
  input  logic        broadcast_request,
  input  logic [3:0]  uplink,

  input  logic        meas_write,
  input  logic [4:0]  meas_index,
  input  logic [31:0] meas_value,
  input  logic        meas_done,

  input  logic        mw_valid,
  input  logic        mw_write,
  input  logic [2:0]  mw_bank,
  input  logic [7:0]  mw_address,
  input  logic [31:0] mw_wdata,
  output logic        mw_done,
  output logic [31:0] mw_rdata,

  output logic        busy,
  output logic        broadcast_active,
  output logic        armed,
  output logic        set_saturated,
  output logic        set_skipped,
  output logic [3:0]  skip_channel,
  output logic        skip_kind,
  output logic        set_overrun,
  output logic        set_diagonal,
  output logic [15:0] filter_cycles,
  output logic        rate_load,
  output logic        turn_load,
  output logic        pass_taken,

  output logic        lc_valid,
  output logic [3:0]  lc_channel,
  output logic [1:0]  lc_select,
  output logic [31:0] lc_data,
  output logic        lc_turn_valid,
  output logic [63:0] lc_turn_word,

  output logic        beat_valid,
  output logic        beat_first,
  output logic [3:0]  beat_channel,
  output logic [31:0] beat_range,
  output logic [31:0] beat_rate,
  output logic [15:0] beat_epoch,
  output logic        beat_skip_code,
  output logic        beat_skip_carrier
);

  localparam int N = 3 * CHANNELS + 1;
  localparam int IB = 6;
  localparam int OSC = N - 1;

  // Runs count 16 bits of epochs
  logic [15:0] unused_epoch_high;

  assign unused_epoch_high = epoch_count[31:16];

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic                mw_cov_read;
  logic                meas_accept;
  logic                meas_taken;
  logic                mw_cov_write;
  logic                mw_table_read;
  logic                mw_table_write;
  logic                mw_finish;
  logic                band_load;
  logic                band_store;
  logic [3:0]          band;
  logic                peek;
  logic                gather;
  logic                column_add;
  logic                column_copy;
  logic                gain;
  logic                sweep;
  logic [IB-1:0]       column;
  logic                column_carrier;
  logic                column_valid;
  logic                cov_done;
  logic                columns_ready;
  logic                predict_start;
  logic                predict_done;
  logic                run_predict;
  logic                run_prepare;
  logic                run_state;
  logic                run_closure;
  logic                run_next;
  logic                column_landed;
  logic                weight_ready;
  logic                broadcast_mode;
  logic [4:0]          measurement;
  logic                epoch_parity;
  logic [15:0]         beat_epoch_index;
  logic [CHANNELS-1:0] skipped_code;
  logic [CHANNELS-1:0] skipped_carrier;
  logic                scalar_done;
  logic                scalar_skip;
  logic [1:0]          lane_bank_write;

  vtd_filter_sequencer #(
    .CHANNELS   (CHANNELS),
    .INDEX_BITS (IB)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .epoch_strobe      (epoch_strobe),
    .epoch_count       (epoch_count[15:0]),
    .filter_enable     (filter_enable),
    .broadcast_request (broadcast_request),
    .meas_done         (meas_done),
    .mw_valid          (mw_valid & !mw_done),
    .mw_write          (mw_write),
    .mw_table          (mw_bank[2]),
    .mw_cov_read       (mw_cov_read),
    .mw_cov_write      (mw_cov_write),
    .mw_table_read     (mw_table_read),
    .mw_table_write    (mw_table_write),
    .mw_finish         (mw_finish),
    .band_load         (band_load),
    .band_store        (band_store),
    .band              (band),
    .peek              (peek),
    .gather            (gather),
    .column_add        (column_add),
    .column_copy       (column_copy),
    .gain              (gain),
    .sweep             (sweep),
    .column            (column),
    .column_carrier    (column_carrier),
    .column_valid      (column_valid),
    .cov_done          (cov_done),
    .columns_ready     (columns_ready),
    .predict_start     (predict_start),
    .predict_done      (predict_done),
    .run_predict       (run_predict),
    .run_prepare       (run_prepare),
    .run_state         (run_state),
    .run_closure       (run_closure),
    .run_next          (run_next),
    .column_landed     (column_landed),
    .broadcast_mode    (broadcast_mode),
    .prepare_measurement (measurement),
    .epoch_parity      (epoch_parity),
    .beat_epoch_index  (beat_epoch_index),
    .skipped_code      (skipped_code),
    .skipped_carrier   (skipped_carrier),
    .scalar_done       (scalar_done),
    .scalar_skip       (scalar_skip),
    .weight_ready      (weight_ready),
    .cov_write         (|lane_bank_write),
    .busy              (busy),
    .broadcast_active  (broadcast_active),
    .armed             (armed),
    .set_skipped       (set_skipped),
    .skip_channel      (skip_channel),
    .skip_kind         (skip_kind),
    .set_overrun       (set_overrun),
    .filter_cycles     (filter_cycles),
    .rate_load         (rate_load),
    .turn_load         (turn_load),
    .meas_accept       (meas_accept),
    .pass_taken        (pass_taken)
  );

  // A pass started by a strobe that found the filter busy leaves the values
  // of the run in progress, which processes the dumps of the epoch before.
  assign meas_taken = meas_write && meas_accept;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // The register files load only on a bus word or a column copy, and their
  // gate opens on exactly those cycles. The covariance controller and the
  // predict work during a run, a broadcast or a memory window access, and the
  // scalar unit also takes every discriminator value. Those two gates stay
  // open for DRAIN cycles after the last request, so that every pipeline has
  // emptied before the clock stops. The lanes stay on the free clock because
  // their bank read paths have too little setup margin for a gate's skew.
  localparam int DRAIN = 16;

  logic [1:0] bus_valid;
  logic       file_enable;
  logic       datapath_request;
  logic       scalar_request;
  logic [4:0] datapath_drain;
  logic [4:0] scalar_drain;
  logic       datapath_enable;
  logic       scalar_enable;
  logic       file_clk;
  logic       datapath_clk;
  logic       scalar_clk;

  assign file_enable = column_copy | (|bus_valid);
  assign datapath_request = busy | broadcast_active | mw_valid;
  assign scalar_request = datapath_request | meas_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_drain <= '0;
      scalar_drain <= '0;
    end else begin
      if (datapath_request) begin
        datapath_drain <= 5'(DRAIN);
      end else if (datapath_drain != 5'd0) begin
        datapath_drain <= datapath_drain - 5'd1;
      end
      if (scalar_request) begin
        scalar_drain <= 5'(DRAIN);
      end else if (scalar_drain != 5'd0) begin
        scalar_drain <= scalar_drain - 5'd1;
      end
    end
  end

  // The gates are open throughout a core reset, so that registers without a
  // reset of their own settle as they would on a free clock.
  assign datapath_enable = !rst_n | datapath_request | (datapath_drain != 5'd0);
  assign scalar_enable = !rst_n | scalar_request | (scalar_drain != 5'd0);

  vtd_clock_gate u_file_gate (
    .clk         (clk),
    .enable      (file_enable),
    .test_enable (test_enable),
    .gated_clk   (file_clk)
  );

  vtd_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  vtd_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (scalar_enable),
    .test_enable (test_enable),
    .gated_clk   (scalar_clk)
  );

  // --------------------------------------------------------------------------
  // Predict operations
  // --------------------------------------------------------------------------
  logic [1:0][3:0]     bus_targets;
  logic [1:0][IB-1:0]  bus_index_a;
  logic [1:0][IB-1:0]  bus_index_b;
  logic [1:0][31:0]    bus_data;
  logic [1:0]          predict_issue;
  logic [1:0][3:0]     predict_constant;
  logic [1:0][1:0]     predict_b_source;
  logic [1:0][IB-1:0]  predict_b_index;
  logic [1:0][1:0]     predict_c_source;
  logic [1:0][IB-1:0]  predict_c_index;
  logic [1:0][1:0]     predict_target;
  logic [1:0][IB-1:0]  predict_target_index;

  vtd_filter_predict #(
    .CHANNELS   (CHANNELS),
    .INDEX_BITS (IB)
  ) u_predict (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .start        (predict_start),
    .band         (band),
    .done         (predict_done),
    .bus_valid    (bus_valid),
    .bus_targets  (bus_targets),
    .bus_index_a  (bus_index_a),
    .bus_index_b  (bus_index_b),
    .issue        (predict_issue),
    .constant     (predict_constant),
    .b_source     (predict_b_source),
    .b_index      (predict_b_index),
    .c_source     (predict_c_source),
    .c_index      (predict_c_index),
    .target       (predict_target),
    .target_index (predict_target_index)
  );

  // --------------------------------------------------------------------------
  // Register files: PH', K, and the next measurement's two columns
  // --------------------------------------------------------------------------
  logic [1:0][IB-1:0]  index_p;
  logic [1:0][IB-1:0]  index_k;
  logic [1:0][IB-1:0]  index_na;
  logic [1:0][IB-1:0]  index_nb;
  logic [1:0][31:0]    data_p;
  logic [1:0][31:0]    data_na;
  logic [1:0][31:0]    data_nb;
  logic [2:0][IB-1:0]  index_k_all;
  logic [2:0][31:0]    data_k_all;
  logic [1:0][31:0]    data_k;
  logic [IB-1:0]       gain_index;
  logic [N-1:0][31:0]  words_na;
  logic [N-1:0][31:0]  unused_words_p;
  logic [N-1:0][31:0]  unused_words_k;
  logic [N-1:0][31:0]  unused_words_nb;

  assign index_k_all = {gain_index, index_k[1], index_k[0]};
  assign data_k = data_k_all[1:0];

  vtd_vector_regfile #(
    .WORDS      (N),
    .READ_PORTS (2),
    .INDEX_BITS (IB)
  ) u_file_p (
    .clk          (file_clk),
    .write0       (bus_valid[0] & bus_targets[0][0]),
    .write0_index (bus_index_a[0]),
    .write0_data  (bus_data[0]),
    .write1       (bus_valid[1] & bus_targets[1][0]),
    .write1_index (bus_index_a[1]),
    .write1_data  (bus_data[1]),
    .load_all     (column_copy),
    .load_words   (words_na),
    .read_index   (index_p),
    .read_data    (data_p),
    .words        (unused_words_p)
  );

  vtd_vector_regfile #(
    .WORDS      (N),
    .READ_PORTS (3),
    .INDEX_BITS (IB)
  ) u_file_k (
    .clk          (file_clk),
    .write0       (bus_valid[0] & bus_targets[0][1]),
    .write0_index (bus_index_a[0]),
    .write0_data  (bus_data[0]),
    .write1       (bus_valid[1] & bus_targets[1][1]),
    .write1_index (bus_index_a[1]),
    .write1_data  (bus_data[1]),
    .load_all     (1'b0),
    .load_words   ('0),
    .read_index   (index_k_all),
    .read_data    (data_k_all),
    .words        (unused_words_k)
  );

  vtd_vector_regfile #(
    .WORDS      (N),
    .READ_PORTS (2),
    .INDEX_BITS (IB)
  ) u_file_na (
    .clk          (file_clk),
    .write0       (bus_valid[0] & bus_targets[0][2]),
    .write0_index (bus_index_a[0]),
    .write0_data  (bus_data[0]),
    .write1       (bus_valid[1] & bus_targets[1][2]),
    .write1_index (bus_index_a[1]),
    .write1_data  (bus_data[1]),
    .load_all     (1'b0),
    .load_words   ('0),
    .read_index   (index_na),
    .read_data    (data_na),
    .words        (words_na)
  );

  vtd_vector_regfile #(
    .WORDS      (N),
    .READ_PORTS (2),
    .INDEX_BITS (IB)
  ) u_file_nb (
    .clk          (file_clk),
    .write0       (bus_valid[0] & bus_targets[0][3]),
    .write0_index (bus_index_b[0]),
    .write0_data  (bus_data[0]),
    .write1       (bus_valid[1] & bus_targets[1][3]),
    .write1_index (bus_index_b[1]),
    .write1_data  (bus_data[1]),
    .load_all     (1'b0),
    .load_words   ('0),
    .read_index   (index_nb),
    .read_data    (data_nb),
    .words        (unused_words_nb)
  );

  // --------------------------------------------------------------------------
  // Entries of the next column that S needs, taken from the buses
  // --------------------------------------------------------------------------
  logic [31:0] column_diagonal;
  logic [31:0] column_cross;
  logic [31:0] column_oscillator;

  always_ff @(posedge file_clk) begin
    for (int L = 0; L < 2; L++) begin
      if (bus_valid[L] && bus_targets[L][2] && bus_index_a[L] == column) begin
        column_diagonal <= bus_data[L];
      end
      if (bus_valid[L] && bus_targets[L][3] && bus_index_b[L] == column) begin
        column_cross <= bus_data[L];
      end
      if (bus_valid[L] && bus_targets[L][3] && bus_index_b[L] == IB'(OSC)) begin
        column_oscillator <= bus_data[L];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scalar unit
  // --------------------------------------------------------------------------
  logic [31:0]      gain_w;
  logic [9:0][31:0] constants;
  logic             scalar_table_read;
  logic             scalar_table_write;
  logic [7:0]       scalar_table_address;
  logic [31:0]      scalar_table_wdata;
  logic [31:0]      table_rdata;
  logic             scalar_saturated;

  vtd_filter_scalar #(
    .CHANNELS   (CHANNELS),
    .INDEX_BITS (IB)
  ) u_scalar (
    .clk               (scalar_clk),
    .rst_n             (rst_n),
    .run_predict       (run_predict),
    .run_prepare       (run_prepare),
    .run_state         (run_state),
    .run_closure       (run_closure),
    .run_next          (run_next),
    .broadcast         (broadcast_mode),
    .measurement       (measurement),
    .epoch_parity      (epoch_parity),
    .beat_epoch_index  (beat_epoch_index),
    .uplink            (uplink),
    .skipped_code      (skipped_code),
    .skipped_carrier   (skipped_carrier),
    .done              (scalar_done),
    .skip              (scalar_skip),
    .weight_ready      (weight_ready),
    .column_landed     (column_landed),
    .column_diagonal   (column_diagonal),
    .column_cross      (column_cross),
    .column_oscillator (column_oscillator),
    .gain_index        (gain_index),
    .gain_data         (data_k_all[2]),
    .gain_w            (gain_w),
    .constants         (constants),
    .meas_write        (meas_taken),
    .meas_index        (meas_index),
    .meas_value        (meas_value),
    .table_read        (scalar_table_read),
    .table_write       (scalar_table_write),
    .table_address     (scalar_table_address),
    .table_wdata       (scalar_table_wdata),
    .table_rdata       (table_rdata),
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
    .saturated         (scalar_saturated)
  );

  // --------------------------------------------------------------------------
  // Table bank
  // --------------------------------------------------------------------------
  vtd_table_controller u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (scalar_table_read | mw_table_read),
    .write      (scalar_table_write | mw_table_write),
    .address    ((mw_table_read | mw_table_write) ? mw_address : scalar_table_address),
    .write_data (mw_table_write ? mw_wdata : scalar_table_wdata),
    .read_data  (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Covariance controller and lanes
  // --------------------------------------------------------------------------
  logic [1:0]          issue;
  logic [1:0][31:0]    operand_a;
  logic [1:0][31:0]    operand_b;
  logic [1:0][31:0]    operand_c;
  logic [1:0]          c_from_bank;
  logic [1:0]          issue_bank;
  logic [1:0]          issue_write;
  logic [1:0][7:0]     issue_address;
  logic [1:0]          issue_diagonal;
  logic [1:0][3:0]     issue_targets;
  logic [1:0][IB-1:0]  issue_index_a;
  logic [1:0][IB-1:0]  issue_index_b;
  logic [1:0]          read;
  logic [1:0]          read_bank;
  logic [1:0][7:0]     read_address;
  logic [1:0][3:0]     read_targets;
  logic [1:0][IB-1:0]  read_index_a;
  logic [1:0][IB-1:0]  read_index_b;
  logic [1:0]          store;
  logic [1:0]          store_bank;
  logic [1:0][7:0]     store_address;
  logic [1:0][31:0]    store_data;
  logic [1:0]          store_diagonal;
  logic [1:0][31:0]    bank_a_data;
  logic [1:0][31:0]    bank_b_data;
  logic [1:0]          lane_saturated;
  logic [1:0]          lane_diagonal_low;

  vtd_cov_controller #(
    .CHANNELS   (CHANNELS),
    .INDEX_BITS (IB)
  ) u_cov (
    .clk                  (datapath_clk),
    .rst_n                (rst_n),
    .band_load            (band_load),
    .band_store           (band_store),
    .band                 (band),
    .peek                 (peek),
    .gather               (gather),
    .column_add           (column_add),
    .gain                 (gain),
    .sweep                (sweep),
    .column               (column),
    .column_carrier       (column_carrier),
    .column_valid         (column_valid),
    .mw_read              (mw_cov_read),
    .mw_write             (mw_cov_write),
    .mw_bank              (mw_bank[1:0]),
    .mw_address           (mw_address),
    .mw_wdata             (mw_wdata),
    .done                 (cov_done),
    .columns_ready        (columns_ready),
    .predict_issue        (predict_issue),
    .predict_constant     (predict_constant),
    .predict_b_source     (predict_b_source),
    .predict_b_index      (predict_b_index),
    .predict_c_source     (predict_c_source),
    .predict_c_index      (predict_c_index),
    .predict_target       (predict_target),
    .predict_target_index (predict_target_index),
    .index_p              (index_p),
    .index_k              (index_k),
    .index_na             (index_na),
    .index_nb             (index_nb),
    .data_p               (data_p),
    .data_k               (data_k),
    .data_na              (data_na),
    .data_nb              (data_nb),
    .gain_w               (gain_w),
    .constants            (constants),
    .issue                (issue),
    .a                    (operand_a),
    .b                    (operand_b),
    .c                    (operand_c),
    .c_from_bank          (c_from_bank),
    .issue_bank           (issue_bank),
    .issue_write          (issue_write),
    .issue_address        (issue_address),
    .issue_diagonal       (issue_diagonal),
    .issue_targets        (issue_targets),
    .issue_index_a        (issue_index_a),
    .issue_index_b        (issue_index_b),
    .read                 (read),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .read_targets         (read_targets),
    .read_index_a         (read_index_a),
    .read_index_b         (read_index_b),
    .store                (store),
    .store_bank           (store_bank),
    .store_address        (store_address),
    .store_data           (store_data),
    .store_diagonal       (store_diagonal)
  );

  for (genvar L = 0; L < 2; L++) begin : g_lane
    vtd_fma_lane #(
      .INDEX_BITS (IB)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .issue          (issue[L]),
      .a              (operand_a[L]),
      .b              (operand_b[L]),
      .c              (operand_c[L]),
      .c_from_bank    (c_from_bank[L]),
      .issue_bank     (issue_bank[L]),
      .issue_write    (issue_write[L]),
      .issue_address  (issue_address[L]),
      .issue_diagonal (issue_diagonal[L]),
      .issue_targets  (issue_targets[L]),
      .issue_index_a  (issue_index_a[L]),
      .issue_index_b  (issue_index_b[L]),
      .read           (read[L]),
      .read_bank      (read_bank[L]),
      .read_address   (read_address[L]),
      .read_targets   (read_targets[L]),
      .read_index_a   (read_index_a[L]),
      .read_index_b   (read_index_b[L]),
      .store          (store[L]),
      .store_bank     (store_bank[L]),
      .store_address  (store_address[L]),
      .store_data     (store_data[L]),
      .store_diagonal (store_diagonal[L]),
      .bus_valid      (bus_valid[L]),
      .bus_targets    (bus_targets[L]),
      .bus_index_a    (bus_index_a[L]),
      .bus_index_b    (bus_index_b[L]),
      .bus_data       (bus_data[L]),
      .bank_a_data    (bank_a_data[L]),
      .bank_b_data    (bank_b_data[L]),
      .bank_write     (lane_bank_write[L]),
      .saturated      (lane_saturated[L]),
      .diagonal_low   (lane_diagonal_low[L])
    );
  end

  // --------------------------------------------------------------------------
  // Memory window completion and status pulses
  // --------------------------------------------------------------------------
  logic [31:0] window_data;

  always_comb begin
    case (mw_bank)
      3'd0:    window_data = bank_a_data[0];
      3'd1:    window_data = bank_b_data[0];
      3'd2:    window_data = bank_a_data[1];
      3'd3:    window_data = bank_b_data[1];
      default: window_data = table_rdata;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mw_done <= 1'b0;
      set_saturated <= 1'b0;
      set_diagonal <= 1'b0;
    end else begin
      mw_done <= mw_finish;
      set_saturated <= (|lane_saturated) | scalar_saturated;
      set_diagonal <= |lane_diagonal_low;
    end
  end

  always_ff @(posedge clk) begin
    if (mw_finish) begin
      mw_rdata <= window_data;
    end
  end

endmodule
