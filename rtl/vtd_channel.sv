// ============================================================================
// vtd_channel.sv : tracking channel, correlators and history bank
// ============================================================================
module vtd_channel #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_en,

  input  logic [15:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_strobe,
  input  logic        rate_load,
  input  logic [3:0]  dump_shift,

  input  logic        bc_valid,
  input  logic [3:0]  bc_channel,
  input  logic [1:0]  bc_select,
  // verilator lint_off UNUSEDSIGNAL
  // Setup words use bits [10:0] only
  input  logic [31:0] bc_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        req_in_valid,
  input  logic        req_in_write,
  input  logic [3:0]  req_in_bank,
  input  logic [7:0]  req_in_address,
  input  logic [31:0] req_in_wdata,
  input  logic        req_in_tag,
  output logic        req_out_valid,
  output logic        req_out_write,
  output logic [3:0]  req_out_bank,
  output logic [7:0]  req_out_address,
  output logic [31:0] req_out_wdata,
  output logic        req_out_tag,

  input  logic        ret_in_valid,
  input  logic [3:0]  ret_in_bank,
  input  logic        ret_in_tag,
  input  logic [31:0] ret_in_data,
  output logic        ret_out_valid,
  output logic [3:0]  ret_out_bank,
  output logic        ret_out_tag,
  output logic [31:0] ret_out_data
);

  localparam logic [1:0] SELECT_CARRIER = 2'd0;
  localparam logic [1:0] SELECT_CODE    = 2'd1;
  localparam logic [1:0] SELECT_SETUP   = 2'd2;

  // ----------------------------------------------------------------------------
  // Broadcast words
  // ----------------------------------------------------------------------------

  logic        bc_hit;
  logic [2:0]  bc_write;
  logic [2:0]  pending_clk;
  logic [31:0] carrier_pending;
  logic [31:0] code_pending;
  logic [10:0] setup_pending;
  logic        setup_waiting;
  logic        setup_load;

  assign bc_hit      = bc_valid && (bc_channel == 4'(INDEX));
  assign bc_write[0] = bc_hit && (bc_select == SELECT_CARRIER);
  assign bc_write[1] = bc_hit && (bc_select == SELECT_CODE);
  assign bc_write[2] = bc_hit && (bc_select == SELECT_SETUP);
  assign setup_load  = rate_load && setup_waiting;

  for (genvar word = 0; word < 3; word++) begin : g_pending_gate
    vtd_clock_gate u_gate (
      .clk         (clk),
      .enable      (bc_write[word]),
      .test_enable (test_enable),
      .gated_clk   (pending_clk[word])
    );
  end

  // Pending words
  always_ff @(posedge pending_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_pending <= 32'd0;
    end else begin
      carrier_pending <= bc_data;
    end
  end

  always_ff @(posedge pending_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      code_pending <= 32'd0;
    end else begin
      code_pending <= bc_data;
    end
  end

  always_ff @(posedge pending_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      setup_pending <= 11'd0;
    end else begin
      setup_pending <= bc_data[10:0];
    end
  end

  // Pending words load only at a strobe that carries rate_load, which the
  // sequencer gives once every word of a broadcast or closure has arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_waiting <= 1'b0;
    end else if (bc_write[2]) begin
      setup_waiting <= 1'b1;
    end else if (rate_load) begin
      setup_waiting <= 1'b0;
    end
  end

  // Active setup. The channel comes out of reset disabled, with its
  // accumulators held at zero until its first setup word.
  logic       channel_enable;
  logic [9:0] g2_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 1'b0;
      g2_start       <= 10'h3FF;
    end else if (setup_load) begin
      channel_enable <= setup_pending[10];
      g2_start       <= setup_pending[9:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Sample stages
  // ----------------------------------------------------------------------------

  logic [15:0] sample_hold;
  logic        valid_hold;
  logic        strobe_hold;
  logic        epoch_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_hold <= 16'd0;
      valid_hold  <= 1'b0;
      strobe_hold <= 1'b0;
      epoch_start <= 1'b0;
    end else begin
      sample_hold <= sample_data;
      valid_hold  <= sample_valid;
      strobe_hold <= sample_strobe;
      epoch_start <= strobe_hold;
    end
  end

  // ----------------------------------------------------------------------------
  // NCOs and code
  // ----------------------------------------------------------------------------

  logic [3:0] phase_index;
  logic       chip_step;
  logic       half_tick;
  logic       restarted;
  logic [4:0] taps;

  vtd_nco_carrier u_carrier (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .load         (rate_load),
    .rate_pending (carrier_pending),
    .phase_index  (phase_index)
  );

  vtd_nco_code u_code (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .load         (rate_load),
    .restart      (setup_load),
    .rate_pending (code_pending),
    .chip_step    (chip_step),
    .half_tick    (half_tick),
    .restarted    (restarted)
  );

  vtd_gold_code u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .chip_step (chip_step),
    .half_tick (half_tick),
    .restart   (restarted),
    .g2_start  (g2_start),
    .taps      (taps)
  );

  // ----------------------------------------------------------------------------
  // Correlators, packer and bank
  // ----------------------------------------------------------------------------

  logic [9:0][23:0] acc_i;
  logic [9:0][23:0] acc_q;
  logic             write_valid;
  logic [7:0]       write_address;
  logic [31:0]      write_data;

  vtd_correlator_bank u_correlators (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .sample         (sample_hold),
    .sample_valid   (valid_hold),
    .channel_enable (channel_enable),
    .phase_index    (phase_index),
    .taps           (taps),
    .epoch_start    (epoch_start),
    .acc_i          (acc_i),
    .acc_q          (acc_q)
  );

  vtd_dump_packer #(
    .INDEX (INDEX)
  ) u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .capture       (epoch_start),
    .dump_shift    (dump_shift),
    .acc_i         (acc_i),
    .acc_q         (acc_q),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  vtd_history_port #(
    .INDEX (INDEX)
  ) u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .req_in_valid    (req_in_valid),
    .req_in_write    (req_in_write),
    .req_in_bank     (req_in_bank),
    .req_in_address  (req_in_address),
    .req_in_wdata    (req_in_wdata),
    .req_in_tag      (req_in_tag),
    .req_out_valid   (req_out_valid),
    .req_out_write   (req_out_write),
    .req_out_bank    (req_out_bank),
    .req_out_address (req_out_address),
    .req_out_wdata   (req_out_wdata),
    .req_out_tag     (req_out_tag),
    .ret_in_valid    (ret_in_valid),
    .ret_in_bank     (ret_in_bank),
    .ret_in_tag      (ret_in_tag),
    .ret_in_data     (ret_in_data),
    .ret_out_valid   (ret_out_valid),
    .ret_out_bank    (ret_out_bank),
    .ret_out_tag     (ret_out_tag),
    .ret_out_data    (ret_out_data)
  );

endmodule
