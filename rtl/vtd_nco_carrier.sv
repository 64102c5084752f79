// ============================================================================
// vtd_nco_carrier.sv : carrier phase accumulator
// ============================================================================
module vtd_nco_carrier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        load,
  input  logic [31:0] rate_pending,
  output logic [3:0]  phase_index
);

  logic [31:0] rate;
  logic [31:0] phase;
  logic        rate_clk;

  // Rate word, loaded at the strobes that carry a whole set of words
  vtd_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 32'd0;
    end else begin
      rate <= rate_pending;
    end
  end

  // The rate loaded with the first sample of an epoch moves the phase
  // from the second sample on, because the phase runs one stage behind
  // the strobe that loads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else begin
      phase <= phase + rate;
    end
  end

  assign phase_index = phase[31:28];

endmodule
