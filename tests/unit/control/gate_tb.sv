// ============================================================================
// gate_tb.sv : clock gates under test_mode and scan_en
// ============================================================================
`timescale 1ns/1ps

// Bound into every clock gate: a gated clock that pulsed in a clk cycle
// where the bench expects the opposite is an error.
module gate_monitor (
  input logic clk,
  input logic gated_clk
);

  bit pulsed = 1'b0;

  initial begin
    gate_tb.gates++;
  end

  always @(posedge gated_clk) begin
    pulsed = 1'b1;
  end

  always @(negedge clk) begin
    if (gate_tb.checking && pulsed != gate_tb.expect_open) begin
      $display("%m: gate %s in a cycle of test_mode %b, scan_en %b",
               pulsed ? "open" : "closed", gate_tb.test_mode, gate_tb.scan_en);
      gate_tb.errors++;
    end
    pulsed = 1'b0;
  end

endmodule

bind vtd_clock_gate gate_monitor u_monitor (
  .clk       (clk),
  .gated_clk (gated_clk)
);

module gate_tb #(
  parameter int CHANNELS = 5
);

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #3.225 clk = ~clk;
  always #12.5 pclk = ~pclk;

  int gates = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit expect_open = 1'b0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [63:0] turn_rate;
  logic        turn_valid;
  logic [95:0] meas_data;
  logic        meas_valid;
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
    .sample_data  (16'h5A3C),
    .sample_valid (1'b0),
    .turn_rate    (turn_rate),
    .turn_valid   (turn_valid),
    .meas_data    (meas_data),
    .meas_valid   (meas_valid),
    .meas_ready   (1'b1),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // With no samples, no broadcast and no access, every functional enable
  // stays low until the first strobe, so only the test inputs open a gate.
  task automatic phase(input logic test_value, input logic scan_value);
    @(negedge clk);
    checking    = 1'b0;
    test_mode   = test_value;
    scan_en     = scan_value;
    expect_open = test_value | scan_value;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (32) @(negedge clk);
  endtask

  initial begin
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (10) @(negedge clk);

    phase(1'b0, 1'b0);
    phase(1'b1, 1'b0);
    phase(1'b0, 1'b1);
    phase(1'b1, 1'b1);
    phase(1'b0, 1'b0);
    @(negedge clk);
    checking = 1'b0;

    $display("gates: %0d clock gates, %0d channels, %0d errors", gates, CHANNELS, errors);
    if (gates < CHANNELS || errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
