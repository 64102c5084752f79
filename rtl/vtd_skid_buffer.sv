// ============================================================================
// vtd_skid_buffer.sv : two-entry output buffer with credit return
// ============================================================================
module vtd_skid_buffer #(
  parameter int WIDTH = 91
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             credit
);

  // The sender holds two credits, one for each entry, so a beat never
  // arrives while both entries are full and in_valid needs no ready.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;

  assign take    = out_valid & out_ready;
  assign advance = take | ~out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
      credit      <= 1'b0;
    end else begin
      credit <= take;
      if (advance) begin
        if (spare_valid) begin
          out_valid   <= 1'b1;
          out_data    <= spare_data;
          spare_valid <= in_valid;
          if (in_valid) begin
            spare_data <= in_data;
          end
        end else begin
          out_valid <= in_valid;
          if (in_valid) begin
            out_data <= in_data;
          end
        end
      end else if (in_valid) begin
        spare_valid <= 1'b1;
        spare_data  <= in_data;
      end
    end
  end

endmodule
