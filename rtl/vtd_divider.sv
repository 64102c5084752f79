// ============================================================================
// vtd_divider.sv : iterative code discriminator quotient
// ============================================================================
module vtd_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [33:0] numerator,
  input  logic        [33:0] denominator,
  output logic               done,
  output logic signed [15:0] quotient
);

  localparam int QUOTIENT_BITS = 16;

  logic        [33:0] remainder;
  logic        [33:0] divisor;
  logic        [15:0] bits;
  logic        [4:0]  count;
  logic               negative;
  logic               running;
  logic               finish;
  logic        [33:0] magnitude;
  // A remainder that fits is below the divisor, at most 2^33, so the
  // difference never uses its bit 33
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [34:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               fits;
  logic        [15:0] limited;

  // Operand load
  assign magnitude = numerator[33] ? 34'(-numerator) : 34'(numerator);

  // Restoring step
  assign difference = {1'b0, remainder} - {1'b0, divisor};
  assign fits       = ~difference[34];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor   <= '0;
      bits      <= '0;
      count     <= '0;
      negative  <= 1'b0;
      running   <= 1'b0;
      finish    <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (start) begin
        remainder <= magnitude;
        divisor   <= denominator;
        bits      <= '0;
        count     <= 5'(QUOTIENT_BITS);
        negative  <= numerator[33];
        running   <= 1'b1;
      end else if (running) begin
        if (fits) begin
          remainder <= {difference[32:0], 1'b0};
        end else begin
          remainder <= {remainder[32:0], 1'b0};
        end
        bits  <= {bits[14:0], fits};
        count <= count - 5'd1;
        if (count == 5'd1) begin
          running <= 1'b0;
          finish  <= 1'b1;
        end
      end
    end
  end

  // Limit, sign and zero divisor
  // Only num = +-den gives 32768, which the limit takes to 32767.
  assign limited = bits[15] ? 16'd32767 : bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
      done     <= 1'b0;
    end else begin
      done <= finish;
      if (finish) begin
        if (divisor == '0) begin
          quotient <= '0;
        end else if (negative) begin
          quotient <= -$signed(limited);
        end else begin
          quotient <= $signed(limited);
        end
      end
    end
  end

endmodule
