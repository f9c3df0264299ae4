module hae_fp32_add (
  input  logic        clk,
  input  logic        store,
  input  logic [31:0] acc,
  input  logic [31:0] opd,
  output logic [31:0] sum,
  output logic        sum_of_finite
);

  // a1: classify, order by magnitude, exponent difference
  logic [7:0]  acc_exp;
  logic [7:0]  opd_exp;
  logic        acc_zero;
  logic        opd_zero;
  logic        acc_nan;
  logic        opd_nan;
  logic        acc_inf;
  logic        opd_inf;
  logic        acc_larger;
  logic        acc_exp_larger;
  logic        take_acc;
  logic [7:0]  acc_minus_opd;
  logic [7:0]  opd_minus_acc;
  logic [7:0]  exp_diff;
  logic [4:0]  align_shift;
  logic        smaller_normal;
  logic [31:0] larger;
  logic [30:0] smaller;

  assign acc_exp = acc[30:23];
  assign opd_exp = opd[30:23];
  assign acc_zero = acc_exp == 8'h00;
  assign opd_zero = opd_exp == 8'h00;
  assign acc_nan = (acc_exp == 8'hff) && (acc[22:0] != 23'h0);
  assign opd_nan = (opd_exp == 8'hff) && (opd[22:0] != 23'h0);
  assign acc_inf = (acc_exp == 8'hff) && (acc[22:0] == 23'h0);
  assign opd_inf = (opd_exp == 8'hff) && (opd[22:0] == 23'h0);

  assign acc_larger = acc[30:0] >= opd[30:0];
  assign take_acc = acc_larger && !store;
  assign larger = take_acc ? acc : opd;
  assign smaller = take_acc ? opd[30:0] : acc[30:0];

  assign acc_minus_opd = acc_exp - opd_exp;
  assign opd_minus_acc = opd_exp - acc_exp;
  assign acc_exp_larger = acc_exp >= opd_exp;
  assign exp_diff = acc_exp_larger ? acc_minus_opd : opd_minus_acc;
  assign align_shift = (exp_diff[7:5] != 3'b000) ? 5'd31 : exp_diff[4:0];

  // the stored operand passes through as the larger operand against a zero; the shift is forced to 0 as
  // well, so that an unknown accumulator in simulation does not reach the stored value
  assign smaller_normal = (smaller[30:23] != 8'h00) && !store;

  logic        a1_pass;
  logic        a1_nan;
  logic        a1_inf;
  logic        a1_zero;
  logic        a1_special_sign;
  logic        a1_sign;
  logic        a1_subtract;
  logic [7:0]  a1_exp;
  logic [22:0] a1_larger_frac;
  logic [23:0] a1_smaller_man;
  logic [4:0]  a1_shift;

  always_ff @(posedge clk) begin
    a1_pass <= store;
    a1_nan <= !store && (acc_nan || opd_nan || (acc_inf && opd_inf && (acc[31] != opd[31])));
    a1_inf <= !store && (acc_inf || opd_inf);
    a1_zero <= !store && acc_zero && opd_zero;
    a1_special_sign <= (acc_inf || opd_inf) ? (acc_inf ? acc[31] : opd[31]) : (acc[31] && opd[31]);
    a1_sign <= larger[31];
    a1_subtract <= (acc[31] != opd[31]) && !store;
    a1_exp <= larger[30:23];
    a1_larger_frac <= larger[22:0];
    a1_smaller_man <= smaller_normal ? {1'b1, smaller[22:0]} : 24'h0;
    a1_shift <= store ? 5'd0 : align_shift;
  end

  // a2: align the smaller operand and add
  logic [26:0] smaller_frame;
  logic [26:0] smaller_shifted;
  logic [26:0] lost_mask;
  logic        lost;
  logic [26:0] aligned;
  logic [27:0] larger_frame;
  logic [27:0] addend;
  logic [27:0] raw_sum;

  assign smaller_frame = {a1_smaller_man, 3'b000};
  assign smaller_shifted = smaller_frame >> a1_shift;
  assign lost_mask = ~(27'h7ffffff << a1_shift);
  assign lost = (smaller_frame & lost_mask) != 27'h0;
  assign aligned = {smaller_shifted[26:1], smaller_shifted[0] || lost};
  assign larger_frame = {2'b01, a1_larger_frac, 3'b000};
  assign addend = {1'b0, aligned} ^ {28{a1_subtract}};
  assign raw_sum = larger_frame + addend + {27'h0, a1_subtract};

  logic        a2_pass;
  logic        a2_nan;
  logic        a2_inf;
  logic        a2_zero;
  logic        a2_special_sign;
  logic        a2_sign;
  logic [7:0]  a2_exp;
  logic [27:0] a2_sum;

  always_ff @(posedge clk) begin
    a2_pass <= a1_pass;
    a2_nan <= a1_nan;
    a2_inf <= a1_inf;
    a2_zero <= a1_zero;
    a2_special_sign <= a1_special_sign;
    a2_sign <= a1_sign;
    a2_exp <= a1_exp;
    a2_sum <= raw_sum;
  end

  // a3: a leading one at bit 27, 26 or 25 needs rounding
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_adjusted;
  logic        round_up;
  logic [23:0] rounded;
  logic        round_carry;
  logic [9:0]  exp_rounded;
  logic        round_overflow;
  logic        round_underflow;

  always_comb begin
    if (a2_sum[27]) begin
      mantissa = a2_sum[27:4];
      guard = a2_sum[3];
      sticky = a2_sum[2:0] != 3'b000;
      exp_adjusted = {2'b00, a2_exp} + 10'd1;
    end else if (a2_sum[26]) begin
      mantissa = a2_sum[26:3];
      guard = a2_sum[2];
      sticky = a2_sum[1:0] != 2'b00;
      exp_adjusted = {2'b00, a2_exp};
    end else begin
      mantissa = a2_sum[25:2];
      guard = a2_sum[1];
      sticky = a2_sum[0];
      exp_adjusted = {2'b00, a2_exp} - 10'd1;
    end
  end

  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = mantissa + {23'h0, round_up};
  assign round_carry = rounded == 24'h0;
  assign exp_rounded = exp_adjusted + {9'h000, round_carry};
  assign round_overflow = exp_rounded >= 10'd255;
  assign round_underflow = exp_rounded == 10'd0;

  // a3: deeper cancellation only happens for exponents one apart or equal, and is exact
  logic [4:0]  leading_zeros;
  logic [23:0] normalized;
  logic [9:0]  exp_normalized;
  logic        cancel_underflow;
  logic        sum_zero;
  logic        round_path;
  logic [31:0] result;

  always_comb begin
    leading_zeros = 5'd24;
    for (int i = 1; i < 25; i++) begin
      if (a2_sum[i]) begin
        leading_zeros = 5'(24 - i);
      end
    end
  end

  assign normalized = a2_sum[24:1] << leading_zeros;
  assign exp_normalized = {2'b00, a2_exp} - 10'd2 - {5'h00, leading_zeros};
  assign cancel_underflow = exp_normalized[9] || (exp_normalized == 10'd0);
  assign sum_zero = !normalized[23];
  assign round_path = a2_sum[27:25] != 3'b000;

  always_comb begin
    if (a2_pass) begin
      result = {a2_sign, a2_exp, a2_sum[25:3]};
    end else if (a2_nan) begin
      result = 32'h7fc00000;
    end else if (a2_inf) begin
      result = {a2_special_sign, 8'hff, 23'h0};
    end else if (a2_zero) begin
      result = {a2_special_sign, 31'h0};
    end else if (round_path) begin
      if (round_overflow) begin
        result = {a2_sign, 8'hff, 23'h0};
      end else if (round_underflow) begin
        result = {a2_sign, 31'h0};
      end else begin
        result = {a2_sign, exp_rounded[7:0], rounded[22:0]};
      end
    end else if (sum_zero) begin
      result = 32'h00000000;
    end else if (cancel_underflow) begin
      result = {a2_sign, 31'h0};
    end else begin
      result = {a2_sign, exp_normalized[7:0], normalized[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

  // an add of two finite operands, for the overflow flags; with it, an exponent field of all ones in the sum
  // can only be an infinity from rounding
  always_ff @(posedge clk) begin
    sum_of_finite <= !a2_pass && !a2_nan && !a2_inf;
  end

endmodule
