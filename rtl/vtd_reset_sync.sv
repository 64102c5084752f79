// ============================================================================
// vtd_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module vtd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic clear_n;

  // Scan shift must never be disturbed by a reset, so test mode holds
  // both the raw and the synchronized reset inactive.
  assign clear_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2 | test_mode;

endmodule
