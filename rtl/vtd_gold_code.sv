// ============================================================================
// vtd_gold_code.sv : Gold-code generator and five-tap delay line
// ============================================================================
module vtd_gold_code (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       chip_step,
  input  logic       half_tick,
  input  logic       restart,
  input  logic [9:0] g2_start,
  output logic [4:0] taps
);

  // Bit i of g1 and g2 is register bit i + 1, so the output is bit 9
  logic [9:0] g1;
  logic [9:0] g2;
  logic       g1_feedback;
  logic       g2_feedback;
  logic       chip_next;

  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];

  // Chip after this transition's chip step
  assign chip_next = chip_step ? (g1[8] ^ g2[8]) : (g1[9] ^ g2[9]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1   <= 10'h3FF;
      g2   <= 10'h3FF;
      taps <= 5'd0;
    end else if (restart) begin
      g1   <= 10'h3FF;
      g2   <= g2_start;
      taps <= 5'd0;
    end else begin
      if (chip_step) begin
        g1 <= {g1[8:0], g1_feedback};
        g2 <= {g2[8:0], g2_feedback};
      end
      if (half_tick) begin
        taps <= {taps[3:0], chip_next};
      end
    end
  end

endmodule
