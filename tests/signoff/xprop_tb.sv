// ============================================================================
// xprop_tb.sv : control outputs known after reset from an X start
// ============================================================================
`timescale 1ns/1ps
module xprop_tb;

  localparam real CLK_PERIOD_NS  = 6.45;
  localparam real PCLK_PERIOD_NS = 25.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam int  FIRST_EPOCH_READ  = 31500;
  localparam int  RUN_CYCLES        = 45000;
  localparam int  EPOCH_LENGTH      = 4096;
  localparam int  CHANNELS          = 5;
  localparam int  TABLE_WORDS       = 8'hB5;
  localparam int  COVARIANCE_WORDS  = 34;
  localparam logic [31:0] ONE       = 32'h3F80_0000;
  localparam int  APB_TIMEOUT       = 20000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

  wire  [63:0] turn_rate;
  wire         turn_valid;
  wire  [95:0] meas_data;
  wire         meas_valid;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire  [15:0] scan_out;

  potteryl_vtd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sample_data  (16'h0000),
    .sample_valid (1'b0),
    .turn_rate    (turn_rate),
    .turn_valid   (turn_valid),
    .meas_data    (meas_data),
    .meas_valid   (meas_valid),
    .meas_ready   (1'b1),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Checks after both resets
  // --------------------------------------------------------------------------
  bit checking;
  int clk_checked;
  int pclk_checked;
  int unknown_meas_valid;
  int unknown_turn_valid;
  int unknown_meas_data;
  int unknown_turn_rate;
  int unknown_apb_ready;
  int unknown_apb_slverr;
  int unknown_apb_rdata;
  int wrong_data;
  int meas_beats;
  int turn_words;

  // Outputs are sampled half a period after the edge that launches them
  always @(negedge clk) begin
    if (checking) begin
      clk_checked++;
      if ($isunknown(meas_valid)) unknown_meas_valid++;
      if ($isunknown(turn_valid)) unknown_turn_valid++;
      if (meas_valid === 1'b1) begin
        meas_beats++;
        if ($isunknown(meas_data)) unknown_meas_data++;
      end
      if (turn_valid === 1'b1) begin
        turn_words++;
        if ($isunknown(turn_rate)) unknown_turn_rate++;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_checked++;
      if ($isunknown(apb_ready)) unknown_apb_ready++;
      if ($isunknown(apb_slverr)) unknown_apb_slverr++;
      if (apb_sel && apb_enable && !apb_write && apb_ready === 1'b1 && $isunknown(apb_rdata))
        unknown_apb_rdata++;
    end
  end

  // --------------------------------------------------------------------------
  // APB transfers
  // --------------------------------------------------------------------------
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    apb_sel   <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr  <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_TIMEOUT);
    if (waited >= APB_TIMEOUT) $error("APB transfer at 0x%03h never completed", address);
    read_data = apb_rdata;
    error = apb_slverr;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0 || (data & mask) !== (expected & mask)) begin
      wrong_data++;
      $display("XPROP read 0x%03h gave 0x%08h, error %b, expected 0x%08h under mask 0x%08h",
               address, data, error, expected, mask);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      wrong_data++;
      $display("XPROP write 0x%03h ended with error %b", address, error);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    logic error;
    int failures;

    // Minimum reset lengths, released on no particular edge
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1.3 rst_n = 1'b1;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #3.1 presetn = 1'b1;
    checking = 1'b1;

    // APB-domain registers, an address outside the map, core registers
    repeat (8) @(posedge pclk);
    expect_read(12'h000, 32'h5654_4405, 32'hFFFF_FFFF);
    write(12'h004, 32'hA5C3_5A3C);
    expect_read(12'h004, 32'hA5C3_5A3C, 32'hFFFF_FFFF);
    expect_read(12'h008, 32'h0000_0000, 32'h0000_0001);
    transfer(1'b0, 12'h00C, 32'h0, data, error);
    if (error !== 1'b1) begin
      wrong_data++;
      $display("XPROP read outside the map ended with error %b", error);
    end
    write(12'h01C, EPOCH_LENGTH);
    expect_read(12'h01C, EPOCH_LENGTH, 32'h000F_FFFF);
    expect_read(12'h010, 32'h0000_0000, 32'h0000_0003);
    expect_read(12'h014, 32'h0000_0000, 32'h0000_0001);

    // Known words in every table and covariance word that a run reads: unit
    // covariance entries and measurement noise, zeros elsewhere
    write(12'h030, 32'd20);
    write(12'h034, 32'd0);
    for (int address = 0; address < TABLE_WORDS; address++) begin
      write(12'h038, (address inside {[8'h50:8'h5F], [8'h60:8'h6F]}) ? ONE : 32'h0);
    end
    for (int bank = 16; bank < 20; bank++) begin
      write(12'h030, bank);
      write(12'h034, 32'd0);
      for (int address = 0; address < COVARIANCE_WORDS; address++) write(12'h038, ONE);
    end

    // The first strobe, then the first dump of history bank 0, which a
    // disabled channel writes as zeros
    while (clk_checked < FIRST_EPOCH_READ) @(posedge clk);
    expect_read(12'h020, 32'h0000_0001, 32'hFFFF_FFFF);
    write(12'h030, 32'd0);
    write(12'h034, 32'd0);
    expect_read(12'h038, 32'h0000_0000, 32'hFFFF_FFFF);

    // Broadcast and filter enable in epoch 1: the run at strobe 3 gives the
    // beats, and strobe 4 sends its turnaround word
    write(12'h010, 32'd3);
    while (clk_checked < RUN_CYCLES) @(posedge clk);
    checking = 1'b0;
    if (meas_beats < CHANNELS || turn_words < 1) begin
      wrong_data++;
      $display("XPROP only %0d beats and %0d turnaround words were sent", meas_beats, turn_words);
    end

    failures = unknown_meas_valid + unknown_turn_valid + unknown_meas_data + unknown_turn_rate
             + unknown_apb_ready + unknown_apb_slverr + unknown_apb_rdata + wrong_data;
    $display("XPROP checked %0d clk and %0d pclk cycles after both resets", clk_checked, pclk_checked);
    $display("XPROP unknown cycles: meas_valid %0d, turn_valid %0d, apb_ready %0d, apb_slverr %0d",
             unknown_meas_valid, unknown_turn_valid, unknown_apb_ready, unknown_apb_slverr);
    $display("XPROP unknown data while valid: meas_data %0d of %0d beats, turn_rate %0d of %0d words, apb_rdata %0d",
             unknown_meas_data, meas_beats, unknown_turn_rate, turn_words, unknown_apb_rdata);
    $display("XPROP wrong read data or responses: %0d", wrong_data);
    if (failures != 0) begin
      $error("%0d unknown or wrong observations", failures);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
