// ============================================================================
// vtd_discriminator.sv : code, carrier and lock discriminators
// ============================================================================
module vtd_discriminator #(
  parameter int CHANNELS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    epoch_strobe,
  input  logic [4:0]              dump_slot,
  input  logic [31:0]             lock_threshold,
  output logic                    disc_valid,
  output logic [3:0]              disc_bank,
  output logic [7:0]              disc_address,
  input  logic                    disc_ready,
  input  logic                    disc_rvalid,
  input  logic [31:0]             disc_rdata,
  output logic                    meas_write,
  output logic [4:0]              meas_index,
  output logic [31:0]             meas_value,
  output logic                    meas_done,
  output logic [4*CHANNELS-1:0]   lock_count,
  output logic [CHANNELS-1:0]     lock_flags
);

  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);

  // Word kinds in the gather pipeline
  localparam logic [1:0] KIND_EARLY  = 2'd0;
  localparam logic [1:0] KIND_PROMPT = 2'd1;
  localparam logic [1:0] KIND_LATE   = 2'd2;
  localparam logic [1:0] KIND_SUM    = 2'd3;

  // Result sequence
  localparam logic [1:0] RESULT_IDLE    = 2'd0;
  localparam logic [1:0] RESULT_WAIT    = 2'd1;
  localparam logic [1:0] RESULT_CODE    = 2'd2;
  localparam logic [1:0] RESULT_CARRIER = 2'd3;

  // ==========================================================================
  // Pass and read requests
  // ==========================================================================

  logic        strobe_seen;
  logic        pass_active;
  logic [7:0]  slot_base;
  logic [31:0] threshold;
  logic [2:0]  issue_word;
  logic [2:0]  next_word;
  logic [7:0]  next_offset;
  logic        handoff;
  logic [3:0]  gather_channel;
  logic [7:0]  first_address;

  assign next_word     = issue_word + 3'd1;
  assign next_offset   = (next_word < 3'd3) ? 8'(next_word) + 8'd1 : 8'(next_word) + 8'd3;
  assign first_address = 8'(dump_slot) * 8'd10 + 8'd1;

  // Words 1, 2, 3, 6, 7, 8 of the slot are requested in this order, and the
  // next channel is requested only once the previous one has been handed to
  // the divider, so at most one channel is in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen     <= 1'b0;
      pass_active  <= 1'b0;
      slot_base    <= '0;
      threshold    <= '0;
      issue_word   <= '0;
      disc_valid   <= 1'b0;
      disc_bank    <= '0;
      disc_address <= '0;
    end else begin
      strobe_seen <= epoch_strobe;
      if (strobe_seen && !pass_active) begin
        pass_active  <= 1'b1;
        slot_base    <= 8'(dump_slot) * 8'd10;
        threshold    <= lock_threshold;
        issue_word   <= '0;
        disc_valid   <= 1'b1;
        disc_bank    <= '0;
        disc_address <= first_address;
      end else begin
        if (disc_valid && disc_ready) begin
          issue_word   <= next_word;
          disc_address <= slot_base + next_offset;
          if (issue_word == 3'd5) begin
            disc_valid <= 1'b0;
          end
        end
        if (handoff && gather_channel != LAST_CHANNEL) begin
          issue_word   <= '0;
          disc_valid   <= 1'b1;
          disc_bank    <= gather_channel + 4'd1;
          disc_address <= slot_base + 8'd1;
        end
        if (meas_done) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Gather pipeline: input, squares, accumulate
  // ==========================================================================

  logic               word_valid;
  logic [1:0]         word_kind;
  logic               word_last;
  logic signed [16:0] word_i;
  logic signed [16:0] word_q;
  logic [2:0]         return_word;
  logic [1:0]         return_kind;

  logic               square_valid;
  logic [1:0]         square_kind;
  logic               square_last;
  logic signed [16:0] square_raw_i;
  logic signed [16:0] square_raw_q;
  logic [32:0]        square_i;
  logic [32:0]        square_q;
  // Squares are never negative, so the top product bit is unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [33:0]        power;
  logic [32:0]        early_power;
  logic [32:0]        late_power;
  logic signed [16:0] prompt_i;
  logic signed [16:0] prompt_q;
  logic               gathered;
  logic [3:0]         lock_channel;
  logic               compute_busy;

  assign handoff = gathered && !compute_busy;

  always_comb begin
    case (return_word)
      3'd0, 3'd3: return_kind = KIND_EARLY;
      3'd1, 3'd4: return_kind = KIND_PROMPT;
      default:    return_kind = KIND_LATE;
    endcase
  end

  // Input stage
  // The summed prompt is fed through the squarers once its channel has been
  // handed off, so the lock power needs no squarers of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_kind   <= '0;
      word_last   <= 1'b0;
      word_i      <= '0;
      word_q      <= '0;
      return_word <= '0;
    end else begin
      word_valid <= handoff | disc_rvalid;
      word_last  <= 1'b0;
      if (handoff) begin
        word_kind <= KIND_SUM;
        word_i    <= prompt_i;
        word_q    <= prompt_q;
      end else if (disc_rvalid) begin
        word_kind <= return_kind;
        word_last <= (return_word == 3'd5);
        word_i    <= 17'(signed'(disc_rdata[31:16]));
        word_q    <= 17'(signed'(disc_rdata[15:0]));
        if (return_word == 3'd5) begin
          return_word <= '0;
        end else begin
          return_word <= return_word + 3'd1;
        end
      end
    end
  end

  // Square stage
  assign product_i = word_i * word_i;
  assign product_q = word_q * word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_kind  <= '0;
      square_last  <= 1'b0;
      square_raw_i <= '0;
      square_raw_q <= '0;
      square_i     <= '0;
      square_q     <= '0;
    end else begin
      square_valid <= word_valid;
      square_kind  <= word_kind;
      square_last  <= word_last;
      square_raw_i <= word_i;
      square_raw_q <= word_q;
      square_i     <= product_i[32:0];
      square_q     <= product_q[32:0];
    end
  end

  // Accumulate stage
  assign power = {1'b0, square_i} + {1'b0, square_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_power <= '0;
      late_power  <= '0;
      prompt_i    <= '0;
      prompt_q    <= '0;
      gathered    <= 1'b0;
    end else begin
      if (handoff) begin
        early_power <= '0;
        late_power  <= '0;
        prompt_i    <= '0;
        prompt_q    <= '0;
        gathered    <= 1'b0;
      end else if (square_valid) begin
        case (square_kind)
          KIND_EARLY: early_power <= early_power + power[32:0];
          KIND_LATE:  late_power  <= late_power + power[32:0];
          KIND_PROMPT: begin
            prompt_i <= prompt_i + square_raw_i;
            prompt_q <= prompt_q + square_raw_q;
          end
          default: ;
        endcase
        if (square_last) begin
          gathered <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_channel <= '0;
      lock_channel   <= '0;
    end else begin
      if (strobe_seen && !pass_active) begin
        gather_channel <= '0;
      end else if (handoff) begin
        gather_channel <= gather_channel + 4'd1;
        lock_channel   <= gather_channel;
      end
    end
  end

  // ==========================================================================
  // Lock detector
  // ==========================================================================

  logic       above_threshold;
  logic [3:0] count_now;
  logic [3:0] count_next;

  assign above_threshold = {1'b0, power[33:3]} >= threshold;

  always_comb begin
    count_now = 4'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (lock_channel == 4'(c)) begin
        count_now = lock_count[4*c +: 4];
      end
    end
  end

  always_comb begin
    if (above_threshold) begin
      count_next = (count_now == 4'd15) ? count_now : count_now + 4'd1;
    end else begin
      count_next = (count_now == 4'd0) ? count_now : count_now - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= '0;
    end else if (square_valid && square_kind == KIND_SUM) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (lock_channel == 4'(c)) begin
          lock_count[4*c +: 4] <= count_next;
        end
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_flag
    assign lock_flags[c] = lock_count[4*c+3];
  end

  // ==========================================================================
  // Divider and CORDIC
  // ==========================================================================

  logic signed [33:0] numerator;
  logic        [33:0] denominator;
  logic               divider_done;
  logic signed [15:0] quotient;
  logic               cordic_done;
  logic        [15:0] phase;

  assign numerator   = $signed({1'b0, early_power}) - $signed({1'b0, late_power});
  assign denominator = {1'b0, early_power} + {1'b0, late_power};

  vtd_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (handoff),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divider_done),
    .quotient    (quotient)
  );

  vtd_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (handoff),
    .in_i  (prompt_i),
    .in_q  (prompt_q),
    .done  (cordic_done),
    .phase (phase)
  );

  // ==========================================================================
  // Results: phase change, conversion to binary32, writes
  // ==========================================================================

  logic [1:0]         result_state;
  logic [3:0]         compute_channel;
  logic [15:0]        phase_before;
  logic               divider_ready;
  logic               cordic_ready;
  logic [15:0]        phase_previous [CHANNELS];
  logic signed [16:0] convert_value;
  logic               convert_carrier;
  logic [15:0]        phase_change;
  logic               last_write;
  logic [31:0]        converted;

  always_comb begin
    phase_before = 16'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (compute_channel == 4'(c)) begin
        phase_before = phase_previous[c];
      end
    end
  end

  // Exact conversion of qi x 2^-15 or dphi x 2^-16
  logic        [15:0] magnitude;
  // The leading one of the normalized magnitude is implied in binary32
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [15:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [3:0]  leading;
  logic        [7:0]  exponent;

  assign magnitude = convert_value[16] ? 16'(-convert_value) : 16'(convert_value);

  always_comb begin
    leading = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 4'(15 - bit_index);
      end
    end
  end

  assign normalized = magnitude << leading;
  assign exponent   = 8'd142 - 8'(leading) - (convert_carrier ? 8'd16 : 8'd15);
  assign converted  = (magnitude == 16'd0) ? 32'd0
                                           : {convert_value[16], exponent, normalized[14:0], 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state    <= RESULT_IDLE;
      compute_busy    <= 1'b0;
      compute_channel <= '0;
      divider_ready   <= 1'b0;
      cordic_ready    <= 1'b0;
      convert_value   <= '0;
      convert_carrier <= 1'b0;
      phase_change    <= '0;
      last_write      <= 1'b0;
      meas_write      <= 1'b0;
      meas_index      <= '0;
      meas_value      <= '0;
      meas_done       <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        phase_previous[c] <= '0;
      end
    end else begin
      meas_write <= 1'b0;
      meas_done  <= last_write;
      last_write <= 1'b0;
      if (divider_done) begin
        divider_ready <= 1'b1;
      end
      if (cordic_done) begin
        cordic_ready <= 1'b1;
      end
      case (result_state)
        RESULT_IDLE: begin
          if (handoff) begin
            compute_busy    <= 1'b1;
            compute_channel <= gather_channel;
            result_state    <= RESULT_WAIT;
          end
        end
        RESULT_WAIT: begin
          if (divider_ready && cordic_ready) begin
            divider_ready   <= 1'b0;
            cordic_ready    <= 1'b0;
            convert_value   <= 17'(quotient);
            convert_carrier <= 1'b0;
            phase_change    <= phase - phase_before;
            result_state    <= RESULT_CODE;
            for (int c = 0; c < CHANNELS; c++) begin
              if (compute_channel == 4'(c)) begin
                phase_previous[c] <= phase;
              end
            end
          end
        end
        RESULT_CODE: begin
          meas_write      <= 1'b1;
          meas_index      <= {compute_channel, 1'b0};
          meas_value      <= converted;
          convert_value   <= 17'(signed'(phase_change));
          convert_carrier <= 1'b1;
          result_state    <= RESULT_CARRIER;
        end
        default: begin
          meas_write   <= 1'b1;
          meas_index   <= {compute_channel, 1'b1};
          meas_value   <= converted;
          compute_busy <= 1'b0;
          last_write   <= (compute_channel == LAST_CHANNEL);
          result_state <= RESULT_IDLE;
        end
      endcase
    end
  end

endmodule
