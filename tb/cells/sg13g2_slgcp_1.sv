// ============================================================================
// sg13g2_slgcp_1.sv : clock gate cell model for standalone simulation
// ============================================================================
// The sign-off flow builds its own cell models from Liberty; this model is
// only for the project's own simulator and Verilator runs.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
