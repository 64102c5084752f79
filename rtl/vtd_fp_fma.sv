// ============================================================================
// vtd_fp_fma.sv : pipelined binary32 fused multiply-add
// ============================================================================
module vtd_fp_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        store,
  input  logic [31:0] store_data,
  output logic [31:0] result,
  output logic        result_valid,
  output logic        saturated
);

  // The product a x b takes three stages and does not need c, so c is
  // presented three cycles after issue, when the product register holds.
  // Stage A aligns, B adds, C normalizes and D rounds into the result
  // register. In the lanes that register is the covariance write-back
  // register, which takes store_data for plain stores.

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic        operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
  end

  // --------------------------------------------------------------------------
  // Unpack a and b
  // --------------------------------------------------------------------------
  logic [7:0]  a_field;
  logic [7:0]  b_field;
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;

  assign a_field = operand_a[30:23];
  assign b_field = operand_b[30:23];
  assign a_zero = (a_field == 8'd0);
  assign b_zero = (b_field == 8'd0);
  assign a_special = (a_field == 8'hFF);
  assign b_special = (b_field == 8'hFF);

  // subnormals read as zero, infinities and NaNs as the largest finite value
  assign a_mantissa = a_zero ? 24'd0 : (a_special ? 24'hFFFFFF : {1'b1, operand_a[22:0]});
  assign b_mantissa = b_zero ? 24'd0 : (b_special ? 24'hFFFFFF : {1'b1, operand_b[22:0]});
  assign a_exponent = a_special ? 8'd254 : a_field;
  assign b_exponent = b_special ? 8'd254 : b_field;

  logic        unpack_valid;
  logic [23:0] unpack_a;
  logic [23:0] unpack_b;
  logic [8:0]  unpack_exponent;
  logic        unpack_sign;
  logic        unpack_zero;
  logic        unpack_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    unpack_a <= a_mantissa;
    unpack_b <= b_mantissa;
    unpack_exponent <= {1'b0, a_exponent} + {1'b0, b_exponent};
    unpack_sign <= operand_a[31] ^ operand_b[31];
    unpack_zero <= a_zero | b_zero;
    unpack_saturated <= a_special | b_special;
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  logic        partial_valid;
  logic [35:0] partial_low;
  logic [35:0] partial_high;
  logic [8:0]  partial_exponent;
  logic        partial_sign;
  logic        partial_zero;
  logic        partial_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= unpack_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_low <= unpack_a * unpack_b[11:0];
    partial_high <= unpack_a * unpack_b[23:12];
    partial_exponent <= unpack_exponent;
    partial_sign <= unpack_sign;
    partial_zero <= unpack_zero;
    partial_saturated <= unpack_saturated;
  end

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------
  logic        product_valid;
  logic [47:0] product_mantissa;
  logic [10:0] product_shift_base;
  logic [10:0] product_shift_far;
  logic [10:0] product_frame;
  logic        product_sign;
  logic        product_zero;
  logic        product_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  // The shift of c is exponent(a) + exponent(b) - 100 - exponent(c) in
  // biased fields, which places c with no shift 51 bits above the product's
  // least significant bit. The far base is the same less 77, whose sign
  // tells a shift beyond the 76 bits of the frame.
  always_ff @(posedge clk) begin
    product_mantissa <= {12'd0, partial_low} + {partial_high, 12'd0};
    product_shift_base <= {2'b00, partial_exponent} - 11'd100;
    product_shift_far <= {2'b00, partial_exponent} - 11'd177;
    product_frame <= {2'b00, partial_exponent} - 11'd99;
    product_sign <= partial_sign;
    product_zero <= partial_zero;
    product_saturated <= partial_saturated;
  end

  // --------------------------------------------------------------------------
  // Stage A: unpack c and shift it into the product's frame
  // --------------------------------------------------------------------------
  logic [7:0]  c_field;
  logic        c_zero;
  logic        c_special;
  logic [7:0]  c_exponent;
  logic [23:0] c_raw;
  logic [6:0]  amount_field;
  logic [6:0]  amount_special;
  logic        negative_field;
  logic        negative_special;
  logic        far_field;
  logic        far_special;
  logic [74:0] shifted_field;
  logic [74:0] shifted_special;
  logic        sticky_field;
  logic        sticky_special;
  logic        c_above;
  logic [48:0] p_aligned;
  logic [10:0] frame_exponent;

  assign c_field = c[30:23];
  assign c_zero = (c_field == 8'd0);
  assign c_special = (c_field == 8'hFF);
  assign c_exponent = c_special ? 8'd254 : c_field;
  assign c_raw = {1'b1, c[22:0]};

  // A normal c and an infinite or NaN c (all-ones mantissa at exponent 254)
  // are shifted side by side, so the shifter starts from the fraction and
  // the low bits of the exponent difference while the field decode, sign
  // and range are still forming.
  assign amount_field = product_shift_base[6:0] - c_field[6:0];
  assign amount_special = product_shift_base[6:0] - 7'd126;
  assign negative_field = $signed(product_shift_base) < $signed({3'b000, c_field});
  assign negative_special = $signed(product_shift_base) < 11'sd254;
  assign far_field = $signed(product_shift_far) >= $signed({3'b000, c_field});
  assign far_special = $signed(product_shift_far) >= 11'sd254;

  assign shifted_field = {c_raw, 51'd0} >> amount_field;
  assign shifted_special = {24'hFFFFFF, 51'd0} >> amount_special;

  // mantissa bit i falls below the kept bits for shifts of 52 + i or more
  always_comb begin
    sticky_field = 1'b0;
    sticky_special = 1'b0;
    for (int i = 0; i < 24; i++) begin
      sticky_field = sticky_field | (c_raw[i] & (amount_field >= 7'(52 + i)));
      sticky_special = sticky_special | (amount_special >= 7'(52 + i));
    end
  end

  // c far above the product, or a zero product: c keeps its place and the
  // product shrinks to a sticky bit two places below the last bit of c
  assign c_above = product_zero | (!c_zero & (c_special ? negative_special : negative_field));
  assign p_aligned = c_above ? {48'd0, ~product_zero} : {product_mantissa, 1'b0};
  assign frame_exponent = c_above ? ({3'b000, c_exponent} + 11'd1) : product_frame;

  logic        align_valid;
  logic [74:0] align_shifted;
  logic [23:0] align_mantissa;
  logic        align_keep;
  logic        align_far;
  logic        align_c_zero;
  logic [48:0] align_p;
  logic [10:0] align_exponent;
  logic        align_subtract;
  logic        align_product_sign;
  logic        align_c_sign;
  logic        align_zero_sign;
  logic        align_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= product_valid;
    end
  end

  // The choice between the shifted c, c in place and c below the frame is
  // registered as flags and made at the head of stage B, which has the
  // time to spare.
  always_ff @(posedge clk) begin
    if (c_special) begin
      align_shifted <= {shifted_special[74:1], shifted_special[0] | sticky_special};
      align_mantissa <= 24'hFFFFFF;
      align_keep <= product_zero | negative_special;
      align_far <= far_special;
    end else begin
      align_shifted <= {shifted_field[74:1], shifted_field[0] | sticky_field};
      align_mantissa <= c_raw;
      align_keep <= product_zero | negative_field;
      align_far <= far_field;
    end
    align_c_zero <= c_zero;
    align_p <= p_aligned;
    align_exponent <= frame_exponent;
    align_subtract <= product_sign ^ c[31];
    align_product_sign <= product_sign;
    align_c_sign <= c[31];
    align_zero_sign <= product_zero & c_zero & product_sign & c[31];
    align_saturated <= product_saturated | c_special;
  end

  // --------------------------------------------------------------------------
  // Stage B: add or subtract magnitudes
  // --------------------------------------------------------------------------
  logic [74:0] align_c;
  logic [75:0] sum_add;
  logic [76:0] difference_cp;
  logic [75:0] difference_pc;
  logic        c_smaller;
  logic [75:0] sum_magnitude;
  logic        sum_sign_next;

  always_comb begin
    if (align_c_zero) begin
      align_c = 75'd0;
    end else if (align_keep) begin
      align_c = {align_mantissa, 51'd0};
    end else if (align_far) begin
      align_c = 75'd1;
    end else begin
      align_c = align_shifted;
    end
  end

  assign sum_add = {1'b0, align_c} + {27'd0, align_p};
  assign difference_cp = {2'b00, align_c} - {28'd0, align_p};
  assign difference_pc = {27'd0, align_p} - {1'b0, align_c};
  assign c_smaller = difference_cp[76];
  assign sum_magnitude = !align_subtract ? sum_add : (c_smaller ? difference_pc : difference_cp[75:0]);
  assign sum_sign_next = (align_subtract & c_smaller) ? align_product_sign : align_c_sign;

  logic        sum_valid;
  logic [75:0] sum_mantissa;
  logic [10:0] sum_exponent;
  logic        sum_sign;
  logic        sum_zero_sign;
  logic        sum_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_mantissa <= sum_magnitude;
    sum_exponent <= align_exponent;
    sum_sign <= sum_sign_next;
    sum_zero_sign <= align_zero_sign;
    sum_saturated <= align_saturated;
  end

  // --------------------------------------------------------------------------
  // Stage C: normalize
  // --------------------------------------------------------------------------
  logic [6:0]  leading_zeros;
  logic [75:0] normalized;

  always_comb begin
    leading_zeros = 7'd76;
    for (int i = 0; i < 76; i++) begin
      if (sum_mantissa[i]) begin
        leading_zeros = 7'(75 - i);
      end
    end
  end

  assign normalized = sum_mantissa << leading_zeros;

  logic [10:0] exponent_next;
  logic [10:0] exponent_carried;

  // Both exponents that rounding can give, with their flush and saturate
  // decisions, are formed here so that the write-back stage only selects.
  assign exponent_next = sum_exponent - {4'd0, leading_zeros};
  assign exponent_carried = exponent_next + 11'd1;

  logic        normal_valid;
  logic [23:0] normal_mantissa;
  logic        normal_round;
  logic        normal_sticky;
  logic [7:0]  normal_field;
  logic [7:0]  carried_field;
  logic        normal_underflow;
  logic        carried_underflow;
  logic        normal_overflow;
  logic        carried_overflow;
  logic        normal_zero;
  logic        normal_sign;
  logic        normal_zero_sign;
  logic        normal_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal_mantissa <= normalized[75:52];
    normal_round <= normalized[51];
    normal_sticky <= |normalized[50:0];
    normal_field <= exponent_next[7:0];
    carried_field <= exponent_carried[7:0];
    normal_underflow <= exponent_next[10] | (exponent_next == 11'd0);
    carried_underflow <= exponent_carried[10] | (exponent_carried == 11'd0);
    normal_overflow <= !exponent_next[10] & (exponent_next >= 11'd255);
    carried_overflow <= !exponent_carried[10] & (exponent_carried >= 11'd255);
    normal_zero <= (leading_zeros == 7'd76);
    normal_sign <= sum_sign;
    normal_zero_sign <= sum_zero_sign;
    normal_saturated <= sum_saturated;
  end

  // --------------------------------------------------------------------------
  // Stage D: round, flush and saturate
  // --------------------------------------------------------------------------
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [7:0]  final_field;
  logic        underflow;
  logic        overflow;
  logic [31:0] result_next;

  assign round_up = normal_round & (normal_sticky | normal_mantissa[0]);
  assign round_carry = round_up & (&normal_mantissa);
  assign rounded = normal_mantissa[22:0] + {22'd0, round_up};
  assign final_field = round_carry ? carried_field : normal_field;
  assign underflow = round_carry ? carried_underflow : normal_underflow;
  assign overflow = round_carry ? carried_overflow : normal_overflow;

  always_comb begin
    if (normal_zero) begin
      result_next = {normal_zero_sign, 31'd0};
    end else if (underflow) begin
      result_next = {normal_sign, 31'd0};
    end else if (overflow) begin
      result_next = {normal_sign, 31'h7F7FFFFF};
    end else begin
      result_next = {normal_sign, final_field, rounded};
    end
  end

  logic result_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_saturated <= 1'b0;
    end else begin
      result_valid <= normal_valid;
      result_saturated <= normal_valid & (normal_saturated | (overflow & !normal_zero));
    end
  end

  // the result register drives SRAM data pins in the lanes, so it has no reset
  always_ff @(posedge clk) begin
    result <= store ? store_data : result_next;
  end

  assign saturated = result_saturated;

endmodule
