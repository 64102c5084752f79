// ============================================================================
// vtd_cordic.sv : iterative vectoring CORDIC for prompt phase
// ============================================================================
module vtd_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [16:0] in_i,
  input  logic signed [16:0] in_q,
  output logic               done,
  output logic        [15:0] phase
);

  localparam int ITERATIONS = 14;

  // The gain of 1.647 keeps x below 2^18 for any 17-bit input pair, so
  // 20-bit x and y never wrap.
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic        [3:0]  step;
  logic               running;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic        [15:0] angle;

  // Arctangent table
  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x       <= '0;
      y       <= '0;
      phase   <= '0;
      step    <= '0;
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        // Left half plane: rotate by half a cycle first
        if (in_i < 0) begin
          x     <= -20'(in_i);
          y     <= -20'(in_q);
          phase <= 16'h8000;
        end else begin
          x     <= 20'(in_i);
          y     <= 20'(in_q);
          phase <= 16'h0000;
        end
        step    <= '0;
        running <= 1'b1;
      end else if (running) begin
        if (y >= 0) begin
          x     <= x + y_shifted;
          y     <= y - x_shifted;
          phase <= phase + angle;
        end else begin
          x     <= x - y_shifted;
          y     <= y + x_shifted;
          phase <= phase - angle;
        end
        step <= step + 4'd1;
        if (step == 4'(ITERATIONS - 1)) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
