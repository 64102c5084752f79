// ============================================================================
// vtd_correlator_bank.sv : carrier wipe-off and ten complex accumulators
// ============================================================================
module vtd_correlator_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [15:0]      sample,
  input  logic             sample_valid,
  input  logic             channel_enable,
  input  logic [3:0]       phase_index,
  input  logic [4:0]       taps,
  input  logic             epoch_start,
  output logic [9:0][23:0] acc_i,
  output logic [9:0][23:0] acc_q
);

  // ----------------------------------------------------------------------------
  // Wipe-off
  // ----------------------------------------------------------------------------

  // round(7 cos) and round(7 sin) of the phase index
  logic signed [3:0] cosine;
  logic signed [3:0] sine;

  always_comb begin
    case (phase_index)
      4'd0:    begin cosine =  4'sd7; sine =  4'sd0; end
      4'd1:    begin cosine =  4'sd6; sine =  4'sd3; end
      4'd2:    begin cosine =  4'sd5; sine =  4'sd5; end
      4'd3:    begin cosine =  4'sd3; sine =  4'sd6; end
      4'd4:    begin cosine =  4'sd0; sine =  4'sd7; end
      4'd5:    begin cosine = -4'sd3; sine =  4'sd6; end
      4'd6:    begin cosine = -4'sd5; sine =  4'sd5; end
      4'd7:    begin cosine = -4'sd6; sine =  4'sd3; end
      4'd8:    begin cosine = -4'sd7; sine =  4'sd0; end
      4'd9:    begin cosine = -4'sd6; sine = -4'sd3; end
      4'd10:   begin cosine = -4'sd5; sine = -4'sd5; end
      4'd11:   begin cosine = -4'sd3; sine = -4'sd6; end
      4'd12:   begin cosine =  4'sd0; sine = -4'sd7; end
      4'd13:   begin cosine =  4'sd3; sine = -4'sd6; end
      4'd14:   begin cosine =  4'sd5; sine = -4'sd5; end
      default: begin cosine =  4'sd6; sine = -4'sd3; end
    endcase
  end

  // Products stay within +/-80, so eight bits hold every wiped value
  logic               accumulate_next;
  logic signed [7:0]  cosine_wide;
  logic signed [7:0]  sine_wide;
  logic signed [7:0]  in_i [2];
  logic signed [7:0]  in_q [2];
  logic signed [7:0]  wiped_i [2];
  logic signed [7:0]  wiped_q [2];

  assign accumulate_next = sample_valid & channel_enable;
  assign cosine_wide     = 8'(cosine);
  assign sine_wide       = 8'(sine);

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_wipe
    assign in_i[antenna]    = 8'(signed'(sample[8*antenna +: 4]));
    assign in_q[antenna]    = 8'(signed'(sample[8*antenna+4 +: 4]));
    assign wiped_i[antenna] = in_i[antenna] * cosine_wide + in_q[antenna] * sine_wide;
    assign wiped_q[antenna] = in_q[antenna] * cosine_wide - in_i[antenna] * sine_wide;
  end

  // Zeroed when the sample is not accumulated
  logic             accumulate;
  logic [1:0][7:0]  wipe_i;
  logic [1:0][7:0]  wipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      wipe_i     <= '0;
      wipe_q     <= '0;
    end else begin
      accumulate <= accumulate_next;
      for (int antenna = 0; antenna < 2; antenna++) begin
        wipe_i[antenna] <= accumulate_next ? wiped_i[antenna] : 8'd0;
        wipe_q[antenna] <= accumulate_next ? wiped_q[antenna] : 8'd0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------------------

  // Clocked only for accumulated samples and for the restart at the epoch
  // start, so a disabled channel holds zero with its clock stopped.
  logic acc_clk;

  vtd_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accumulate | epoch_start),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  // Word w = 5a + j holds tap j of antenna a; a chip bit of 1 subtracts
  logic [9:0][23:0] addend_i;
  logic [9:0][23:0] addend_q;
  logic [9:0]       negate;

  for (genvar word = 0; word < 10; word++) begin : g_addend
    assign negate[word]   = taps[word % 5];
    assign addend_i[word] = {{16{wipe_i[word / 5][7]}}, wipe_i[word / 5]} ^ {24{negate[word]}};
    assign addend_q[word] = {{16{wipe_q[word / 5][7]}}, wipe_q[word / 5]} ^ {24{negate[word]}};
  end

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      for (int word = 0; word < 10; word++) begin
        acc_i[word] <= (epoch_start ? 24'd0 : acc_i[word]) + addend_i[word] + 24'(negate[word]);
        acc_q[word] <= (epoch_start ? 24'd0 : acc_q[word]) + addend_q[word] + 24'(negate[word]);
      end
    end
  end

endmodule
