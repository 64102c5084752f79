// ============================================================================
// top_tb.sv : discriminator passes through the assembled top level
// ============================================================================
`timescale 1ns/1ps

module top_tb #(
  parameter int CHANNELS = 12
);

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h010;
  localparam logic [11:0] ADDR_EPOCH_LEN = 12'h01C;
  localparam logic [11:0] ADDR_MEM_BANK  = 12'h030;
  localparam logic [11:0] ADDR_MEM_ADDR  = 12'h034;
  localparam logic [11:0] ADDR_MEM_DATA  = 12'h038;
  localparam logic [11:0] ADDR_LOCK      = 12'h044;

  localparam int PASSES = 16;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #3.225 clk = ~clk;
  always #12.5 pclk = ~pclk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [15:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic [63:0] turn_rate;
  logic        turn_valid;
  logic [95:0] meas_data;
  logic        meas_valid;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [15:0] scan_out;

  potteryl_vtd #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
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
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  always @(posedge clk) begin
    sample_data  <= 16'($urandom);
    sample_valid <= $urandom_range(9) != 0;
  end

  always @(negedge clk) begin
    if (rst_n && (turn_valid !== 1'b0 || meas_valid !== 1'b0 || scan_out !== 16'd0)) begin
      $error("output active with the filter disabled");
      errors++;
    end
  end

  // ==========================================================================
  // Discriminator results, taken inside the top level
  // ==========================================================================

  logic [31:0] results [PASSES * 64];
  int          pass_count = 0;

  always @(posedge clk) begin
    if (dut.meas_write && pass_count < PASSES) begin
      results[pass_count * 64 + int'(dut.meas_index)] <= dut.meas_value;
    end
    if (dut.meas_done && pass_count < PASSES) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        results[pass_count * 64 + 32 + channel] <= 32'(dut.lock_count[4*channel +: 4]);
      end
      pass_count <= pass_count + 1;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waited = 0;
    #1;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_ready) begin
        rdata = apb_rdata;
        if (apb_slverr) begin
          $error("slverr at %03x", address);
          errors++;
        end
        @(posedge pclk);
        break;
      end
      @(posedge pclk);
      waited++;
      if (waited > 5000) begin
        $fatal(1, "TEST FAIL: APB access to %03x never completed", address);
      end
    end
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    apb(1'b1, address, wdata, rdata);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string       out_dir;
    int          handle;
    logic [31:0] rdata;

    if (!$value$plusargs("out=%s", out_dir)) begin
      $fatal(1, "no +out");
    end
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (5) @(posedge pclk);

    apb(1'b0, ADDR_ID, 32'd0, rdata);
    if (rdata !== {24'h565444, 8'(CHANNELS)}) begin
      $error("ID %08x", rdata);
      errors++;
    end

    // Table: zero state and scales, nominal rates, every channel enabled
    register_write(ADDR_MEM_BANK, 32'd20);
    register_write(ADDR_MEM_ADDR, 32'd0);
    for (int word = 0; word < 256; word++) begin
      if (word >= 'h70 && word < 'h70 + CHANNELS) begin
        register_write(ADDR_MEM_DATA, 32'h400 | 32'(37 * word + 5) & 32'h3FF);
      end else if (word == 'h41) begin
        register_write(ADDR_MEM_DATA, 32'h0123_4567);
      end else if (word == 'h42) begin
        register_write(ADDR_MEM_DATA, 32'h2000_0000);
      end else begin
        register_write(ADDR_MEM_DATA, 32'd0);
      end
    end
    register_write(ADDR_EPOCH_LEN, 32'd1024);
    register_write(ADDR_CTRL, 32'd2);
    do begin
      apb(1'b0, ADDR_CTRL, 32'd0, rdata);
    end while (rdata[1]);

    // Long epoch once the passes are in, then read every dump used
    wait (pass_count == PASSES - 1);
    register_write(ADDR_EPOCH_LEN, 32'hFFFFF);
    wait (pass_count == PASSES);
    handle = $fopen({out_dir, "/top_dumps.hex"}, "w");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      register_write(ADDR_MEM_BANK, 32'(channel));
      register_write(ADDR_MEM_ADDR, 32'd0);
      for (int word = 0; word < 10 * PASSES; word++) begin
        apb(1'b0, ADDR_MEM_DATA, 32'd0, rdata);
        $fdisplay(handle, "%08x", rdata);
      end
    end
    $fclose(handle);
    handle = $fopen({out_dir, "/top_results.hex"}, "w");
    for (int index = 0; index < PASSES * 64; index++) begin
      $fdisplay(handle, "%08x", results[index]);
    end
    $fclose(handle);
    apb(1'b0, ADDR_LOCK, 32'd0, rdata);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (rdata[channel] !== dut.lock_count[4*channel+3]) begin
        $error("LOCK bit %0d", channel);
        errors++;
      end
    end

    $display("top: channels %0d: %0d passes recorded", CHANNELS, pass_count);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL: %0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
