// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH  = 8192;
  localparam real PERIOD_NS = 40.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire  [63:0] turn_rate;
  wire         turn_valid;
  wire  [95:0] meas_data;
  wire         meas_valid;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  // Both resets stay asserted: test_mode must hold them off while shifting
  potteryl_vtd dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .pclk         (pclk),
    .presetn      (1'b0),
    .sample_data  (16'h0000),
    .sample_valid (1'b0),
    .turn_rate    (turn_rate),
    .turn_valid   (turn_valid),
    .meas_data    (meas_data),
    .meas_valid   (meas_valid),
    .meas_ready   (1'b0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'h000),
    .apb_wdata    (32'h0000_0000),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // pclk runs a quarter period behind clk, so the domains never share an edge
  always #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Chains from the netlist trace
  // --------------------------------------------------------------------------
  int  length   [CHAINS];
  bit  inverted [CHAINS];
  bit  on_pclk  [CHAINS];
  int  cycles;
  bit  x_start;
  bit  pattern  [CHAINS][DEPTH];
  int  first_known [CHAINS];
  int  mismatches  [CHAINS];
  int  early       [CHAINS];
  int  finished;

  initial begin
    int value;
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value[0];
      value = 0;
      void'($value$plusargs($sformatf("pclk%0d=%%d", chain), value));
      on_pclk[chain] = value[0];
      value = 0;
    end
    x_start = $test$plusargs("x_start");

    // Pseudo-random bits, a different sequence in each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int bit_index = 0; bit_index < DEPTH; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Bit k enters at edge k and leaves the last flop at edge k + length - 1,
  // where it is seen before the next edge.
  task automatic shift(input int chain);
    logic observed;
    first_known[chain] = -1;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      scan_in[chain] = pattern[chain][edge_index];
      if (on_pclk[chain]) @(posedge pclk); else @(posedge clk);
      if (on_pclk[chain]) @(negedge pclk); else @(negedge clk);
      observed = scan_out[chain];
      if (first_known[chain] < 0 && !$isunknown(observed)) first_known[chain] = edge_index + 1;
      if (edge_index + 1 < length[chain]) begin
        if (x_start && !$isunknown(observed)) early[chain]++;
      end else if (observed !== (pattern[chain][edge_index + 1 - length[chain]] ^ inverted[chain])) begin
        mismatches[chain]++;
      end
    end
    finished++;
  endtask

  initial begin
    int longest;
    int failures;
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + 256;
    if (cycles > DEPTH) begin
      $error("chains of %0d flops exceed the pattern depth", longest);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait (finished == CHAINS);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d %4s length %5d first known after %5d edges, %5d bits compared, %0d mismatches%s",
               chain, on_pclk[chain] ? "pclk" : "clk", length[chain], first_known[chain],
               cycles - length[chain] + 1, mismatches[chain],
               early[chain] ? $sformatf(", %0d known bits before the length", early[chain]) : "");
      if (mismatches[chain] != 0 || early[chain] != 0 || (x_start && first_known[chain] != length[chain]))
        failures++;
    end
    if (failures != 0) begin
      $error("%0d of %0d chains fail the shift", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
