// ============================================================================
// potteryl_vtd.sv : vector-tracking despreader top level
// ============================================================================
module potteryl_vtd #(
  parameter int CHANNELS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] sample_data,
  input  logic        sample_valid,
  output logic [63:0] turn_rate,
  output logic        turn_valid,
  output logic [95:0] meas_data,
  output logic        meas_valid,
  input  logic        meas_ready,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        test_mode,
  // The scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets and test
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic test_enable;

  assign test_enable = test_mode | scan_en;

  vtd_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  vtd_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // ==========================================================================
  // Epoch timer and sample distribution
  // ==========================================================================

  logic [19:0] epoch_len;
  logic        epoch_strobe;
  logic        rate_load;
  logic        turn_load;
  logic        pass_taken;
  logic [31:0] epoch_count;
  logic [4:0]  dump_slot;

  logic [CHANNELS-1:0][15:0] channel_data;
  logic [CHANNELS-1:0]       channel_valid;
  logic [CHANNELS-1:0]       channel_strobe;
  logic [CHANNELS-1:0]       channel_load;

  vtd_epoch_timer u_timer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .epoch_len    (epoch_len),
    .epoch_strobe (epoch_strobe),
    .epoch_count  (epoch_count),
    .dump_slot    (dump_slot)
  );

  vtd_sample_tree #(
    .CHANNELS (CHANNELS)
  ) u_samples (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .epoch_strobe   (epoch_strobe),
    .rate_load      (rate_load),
    .channel_data   (channel_data),
    .channel_valid  (channel_valid),
    .channel_strobe (channel_strobe),
    .channel_load   (channel_load)
  );

  // ==========================================================================
  // Channels and history read chain
  // ==========================================================================

  logic [3:0] dump_shift;

  logic [CHANNELS-1:0]       bc_valid;
  logic [CHANNELS-1:0][3:0]  bc_channel;
  logic [CHANNELS-1:0][1:0]  bc_select;
  logic [CHANNELS-1:0][31:0] bc_data;

  // Link c enters channel c. The request chain ends at the last channel.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        req_valid   [CHANNELS+1];
  logic        req_write   [CHANNELS+1];
  logic [3:0]  req_bank    [CHANNELS+1];
  logic [7:0]  req_address [CHANNELS+1];
  logic [31:0] req_wdata   [CHANNELS+1];
  logic        req_tag     [CHANNELS+1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ret_valid   [CHANNELS+1];
  logic [3:0]  ret_bank    [CHANNELS+1];
  logic        ret_tag     [CHANNELS+1];
  logic [31:0] ret_data    [CHANNELS+1];

  assign ret_valid[0] = 1'b0;
  assign ret_bank[0]  = 4'd0;
  assign ret_tag[0]   = 1'b0;
  assign ret_data[0]  = 32'd0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    vtd_channel #(
      .INDEX (c)
    ) u_channel (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_enable     (test_enable),
      .scan_en         (scan_en),
      .sample_data     (channel_data[c]),
      .sample_valid    (channel_valid[c]),
      .sample_strobe   (channel_strobe[c]),
      .rate_load       (channel_load[c]),
      .dump_shift      (dump_shift),
      .bc_valid        (bc_valid[c]),
      .bc_channel      (bc_channel[c]),
      .bc_select       (bc_select[c]),
      .bc_data         (bc_data[c]),
      .req_in_valid    (req_valid[c]),
      .req_in_write    (req_write[c]),
      .req_in_bank     (req_bank[c]),
      .req_in_address  (req_address[c]),
      .req_in_wdata    (req_wdata[c]),
      .req_in_tag      (req_tag[c]),
      .req_out_valid   (req_valid[c+1]),
      .req_out_write   (req_write[c+1]),
      .req_out_bank    (req_bank[c+1]),
      .req_out_address (req_address[c+1]),
      .req_out_wdata   (req_wdata[c+1]),
      .req_out_tag     (req_tag[c+1]),
      .ret_in_valid    (ret_valid[c]),
      .ret_in_bank     (ret_bank[c]),
      .ret_in_tag      (ret_tag[c]),
      .ret_in_data     (ret_data[c]),
      .ret_out_valid   (ret_valid[c+1]),
      .ret_out_bank    (ret_bank[c+1]),
      .ret_out_tag     (ret_tag[c+1]),
      .ret_out_data    (ret_data[c+1])
    );
  end

  logic        disc_valid;
  logic [3:0]  disc_bank;
  logic [7:0]  disc_address;
  logic        disc_ready;
  logic        disc_rvalid;
  logic        sw_valid;
  logic        sw_write;
  logic [3:0]  sw_bank;
  logic [7:0]  sw_address;
  logic [31:0] sw_wdata;
  logic        sw_ready;
  logic        sw_rvalid;
  logic [31:0] history_rdata;

  vtd_read_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .epoch_strobe    (epoch_strobe),
    .disc_valid      (disc_valid),
    .disc_bank       (disc_bank),
    .disc_address    (disc_address),
    .disc_ready      (disc_ready),
    .sw_valid        (sw_valid),
    .sw_write        (sw_write),
    .sw_bank         (sw_bank),
    .sw_address      (sw_address),
    .sw_wdata        (sw_wdata),
    .sw_ready        (sw_ready),
    .req_out_valid   (req_valid[0]),
    .req_out_write   (req_write[0]),
    .req_out_bank    (req_bank[0]),
    .req_out_address (req_address[0]),
    .req_out_wdata   (req_wdata[0]),
    .req_out_tag     (req_tag[0]),
    .ret_in_valid    (ret_valid[CHANNELS]),
    .ret_in_bank     (ret_bank[CHANNELS]),
    .ret_in_tag      (ret_tag[CHANNELS]),
    .ret_in_data     (ret_data[CHANNELS]),
    .disc_rvalid     (disc_rvalid),
    .sw_rvalid       (sw_rvalid),
    .rdata           (history_rdata)
  );

  // ==========================================================================
  // Discriminator
  // ==========================================================================

  logic [31:0]           lock_threshold;
  logic                  meas_write;
  logic [4:0]            meas_index;
  logic [31:0]           meas_value;
  logic                  meas_done;
  logic [4*CHANNELS-1:0] lock_count;
  logic [CHANNELS-1:0]   lock_flags;

  vtd_discriminator #(
    .CHANNELS (CHANNELS)
  ) u_discriminator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .epoch_strobe   (epoch_strobe),
    .dump_slot      (dump_slot),
    .lock_threshold (lock_threshold),
    .disc_valid     (disc_valid),
    .disc_bank      (disc_bank),
    .disc_address   (disc_address),
    .disc_ready     (disc_ready),
    .disc_rvalid    (disc_rvalid),
    .disc_rdata     (history_rdata),
    .meas_write     (meas_write),
    .meas_index     (meas_index),
    .meas_value     (meas_value),
    .meas_done      (meas_done),
    .lock_count     (lock_count),
    .lock_flags     (lock_flags)
  );

  // ==========================================================================
  // Filter engine
  // ==========================================================================

  logic        filter_enable;
  logic        broadcast_request;
  logic [3:0]  uplink;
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
  ) u_filter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .scan_en           (scan_en),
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
    .rate_load         (rate_load),
    .turn_load         (turn_load),
    .pass_taken        (pass_taken),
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

  // ==========================================================================
  // Loop closure and outputs
  // ==========================================================================

  logic        overflow_clear;
  logic [15:0] overflow_count;

  vtd_loop_outputs #(
    .CHANNELS (CHANNELS)
  ) u_outputs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rate_load         (rate_load),
    .turn_load         (turn_load),
    .lock_take         (pass_taken),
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
  // Control
  // ==========================================================================

  vtd_control #(
    .CHANNELS (CHANNELS)
  ) u_control (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .filter_enable     (filter_enable),
    .broadcast_request (broadcast_request),
    .epoch_len         (epoch_len),
    .dump_shift        (dump_shift),
    .lock_threshold    (lock_threshold),
    .uplink            (uplink),
    .overflow_clear    (overflow_clear),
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
    .epoch_count       (epoch_count),
    .overflow_count    (overflow_count),
    .lock_flags        (lock_flags),
    .sw_valid          (sw_valid),
    .sw_write          (sw_write),
    .sw_bank           (sw_bank),
    .sw_address        (sw_address),
    .sw_wdata          (sw_wdata),
    .sw_ready          (sw_ready),
    .sw_rvalid         (sw_rvalid),
    .sw_rdata          (history_rdata),
    .mw_valid          (mw_valid),
    .mw_write          (mw_write),
    .mw_bank           (mw_bank),
    .mw_address        (mw_address),
    .mw_wdata          (mw_wdata),
    .mw_done           (mw_done),
    .mw_rdata          (mw_rdata)
  );

endmodule
