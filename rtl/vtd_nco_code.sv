// ============================================================================
// vtd_nco_code.sv : code phase accumulator with chip events
// ============================================================================
module vtd_nco_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        load,
  input  logic        restart,
  input  logic [31:0] rate_pending,
  output logic        chip_step,
  output logic        half_tick,
  output logic        restarted
);

  logic [31:0] rate;
  logic [31:0] phase;
  logic [31:0] next_phase;
  logic        carry;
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

  assign {carry, next_phase} = {1'b0, phase} + {1'b0, rate};

  // Phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else begin
      phase <= restart ? 32'd0 : next_phase;
    end
  end

  // Events of the step into the next phase, one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_step <= 1'b0;
      half_tick <= 1'b0;
      restarted <= 1'b0;
    end else begin
      chip_step <= carry;
      half_tick <= phase[31] ^ next_phase[31];
      restarted <= restart;
    end
  end

endmodule
