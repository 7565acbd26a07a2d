// One FP32 sum plus widened BF16 value, over three pipeline stages.
module cxe_fp32_add (
  input  logic        clk,
  input  logic [1:0]  mode,     // add, copy value, keep sum, zero
  input  logic [31:0] base,
  input  logic [15:0] addend,
  output logic [31:0] result
);

  localparam logic [1:0] MODE_ADD = 2'd0;
  localparam logic [1:0] MODE_COPY = 2'd1;
  localparam logic [1:0] MODE_KEEP = 2'd2;
  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // Kogge-Stone adder, so that no carry chain ripples; bit 32 is the carry out.
  function automatic logic [32:0] prefix_add(input logic [31:0] left, input logic [31:0] right, input logic carry_in);
    logic [31:0] propagate;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    propagate = left ^ right;
    group_generate = left & right;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int level = 0; level < 5; level++) begin
      for (int i = 31; i >= (1 << level); i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
      end
    end
    return {group_generate[31], propagate ^ {group_generate[30:0], carry_in}};
  endfunction

  // Binary search for the first one from the top, in five halving steps.
  function automatic logic [4:0] leading_zeros32(input logic [31:0] value);
    logic [31:0] window;
    window = value;
    leading_zeros32[4] = window[31:16] == 16'd0;
    window = leading_zeros32[4] ? window << 16 : window;
    leading_zeros32[3] = window[31:24] == 8'd0;
    window = leading_zeros32[3] ? window << 8 : window;
    leading_zeros32[2] = window[31:28] == 4'd0;
    window = leading_zeros32[2] ? window << 4 : window;
    leading_zeros32[1] = window[31:30] == 2'd0;
    window = leading_zeros32[1] ? window << 2 : window;
    leading_zeros32[0] = ~window[31];
  endfunction

  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    logic [31:0] reversed;
    for (int i = 0; i < 24; i++) begin
      reversed[31-i] = value[i];
    end
    reversed[7:0] = 8'h80;
    return leading_zeros32(reversed);
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [26:0] value);
    return leading_zeros32({value, 5'b10000});
  endfunction

  // STAGE A1: UNPACK, ORDER AND ALIGN
  logic [31:0] wide_addend;
  logic [7:0]  base_exponent;
  logic [7:0]  addend_exponent;
  logic        base_zero;
  logic        addend_zero;
  logic        base_special;
  logic        addend_special;
  logic        base_nan;
  logic        addend_nan;
  logic        base_inf;
  logic        addend_inf;
  logic [23:0] base_significand;
  logic [23:0] addend_significand;
  logic [4:0]  base_trailing;
  logic [4:0]  addend_trailing;
  logic        base_larger;
  logic        effective_subtract;
  logic [7:0]  shift;
  logic [4:0]  shift_clamped;
  logic [23:0] smaller_significand;
  logic [4:0]  smaller_trailing;
  logic        smaller_zero;
  logic [25:0] aligned;
  logic        sticky;
  logic        use_override;
  logic [31:0] override_value;

  assign wide_addend = {addend, 16'h0000};
  assign base_exponent = base[30:23];
  assign addend_exponent = addend[14:7];
  assign base_zero = base_exponent == 8'h00;
  assign addend_zero = addend_exponent == 8'h00;
  assign base_special = base_exponent == 8'hFF;
  assign addend_special = addend_exponent == 8'hFF;
  assign base_nan = base_special & (base[22:0] != 23'd0);
  assign addend_nan = addend_special & (addend[6:0] != 7'd0);
  assign base_inf = base_special & (base[22:0] == 23'd0);
  assign addend_inf = addend_special & (addend[6:0] == 7'd0);

  // Subnormal operands are read as zero of the same sign.
  assign base_significand = base_zero ? 24'd0 : {1'b1, base[22:0]};
  assign addend_significand = addend_zero ? 24'd0 : {1'b1, addend[6:0], 16'd0};
  assign base_trailing = trailing_zeros(base_significand);
  assign addend_trailing = trailing_zeros(addend_significand);

  logic [32:0] magnitude_difference;
  logic [8:0]  exponent_difference;
  logic        exponent_ge;
  logic        swap_equal;
  logic [23:0] kept_significand;
  logic [7:0]  reverse_difference;
  logic [4:0]  forward_clamped;
  logic [4:0]  reverse_clamped;

  // The shifter is steered by the exponents alone. With equal exponents no shift
  // is needed, and the full magnitude compare only decides which operand is larger.
  assign magnitude_difference = prefix_add({1'b0, base_exponent, base_significand[22:0]},
                                           ~{1'b0, addend_exponent, addend_significand[22:0]}, 1'b1);
  assign base_larger = magnitude_difference[32];
  assign exponent_difference = {1'b0, base_exponent} - {1'b0, addend_exponent};
  assign exponent_ge = ~exponent_difference[8];
  assign swap_equal = (base_exponent == addend_exponent) & ~base_larger;
  assign effective_subtract = base[31] ^ addend[15];
  assign reverse_difference = addend_exponent - base_exponent;
  assign shift = exponent_ge ? exponent_difference[7:0] : reverse_difference;

  // Both differences are clamped before the select, to keep the compare off the shifter path.
  assign forward_clamped = (exponent_difference[7:0] > 8'd26) ? 5'd26 : exponent_difference[4:0];
  assign reverse_clamped = (reverse_difference > 8'd26) ? 5'd26 : reverse_difference[4:0];
  assign shift_clamped = exponent_ge ? forward_clamped : reverse_clamped;
  assign smaller_significand = exponent_ge ? addend_significand : base_significand;
  assign kept_significand = exponent_ge ? base_significand : addend_significand;
  assign smaller_trailing = exponent_ge ? addend_trailing : base_trailing;
  assign smaller_zero = exponent_ge ? addend_zero : base_zero;

  // Sticky is set when a one lands below the round bit, found from the trailing zeros.
  assign aligned = {smaller_significand, 2'b00} >> shift_clamped;
  assign sticky = ~smaller_zero & ({3'd0, smaller_trailing} + 8'd3 <= shift);

  always_comb begin
    use_override = (mode != MODE_ADD) | base_special | addend_special;
    if (mode == MODE_COPY) begin
      override_value = wide_addend;
    end else if (mode == MODE_KEEP) begin
      override_value = base;
    end else if (mode != MODE_ADD) begin
      override_value = 32'd0;
    end else if (base_nan | addend_nan | (base_inf & addend_inf & effective_subtract)) begin
      override_value = QUIET_NAN;
    end else if (base_inf) begin
      override_value = base;
    end else begin
      override_value = wide_addend;
    end
  end

  logic        add2_override;
  logic [31:0] add2_override_value;
  logic        add2_sign;
  logic        add2_subtract;
  logic [7:0]  add2_exponent;
  logic [23:0] add2_larger;
  logic [26:0] add2_smaller;

  always_ff @(posedge clk) begin
    add2_override <= use_override;
    add2_override_value <= override_value;
    add2_sign <= base_larger ? base[31] : addend[15];
    add2_subtract <= effective_subtract;
    add2_exponent <= exponent_ge ? base_exponent : addend_exponent;
    add2_larger <= swap_equal ? addend_significand : kept_significand;
    add2_smaller <= swap_equal ? {base_significand, 3'b000} : {aligned, sticky};
  end

  // STAGE A2: ADD AND COUNT LEADING ZEROS
  logic [27:0] larger_extended;
  logic [27:0] smaller_extended;
  logic [27:0] total;

  assign larger_extended = {1'b0, add2_larger, 3'b000};
  assign smaller_extended = {1'b0, add2_smaller};
  logic [32:0] total_wide;

  assign total_wide = prefix_add({4'd0, larger_extended}, {4'd0, smaller_extended} ^ {32{add2_subtract}}, add2_subtract);
  assign total = total_wide[27:0];

  logic        add3_override;
  logic [31:0] add3_override_value;
  logic        add3_sign;
  logic        add3_subtract;
  logic [7:0]  add3_exponent;
  logic [27:0] add3_total;
  logic [4:0]  add3_leading;
  logic        add3_no_shift;
  logic        add3_one_shift;

  always_ff @(posedge clk) begin
    add3_override <= add2_override;
    add3_override_value <= add2_override_value;
    add3_sign <= add2_sign;
    add3_subtract <= add2_subtract;
    add3_exponent <= add2_exponent;
    add3_total <= total;
    add3_leading <= leading_zeros(total[26:0]);
    add3_no_shift <= ~total[27] & total[26];
    add3_one_shift <= ~total[27] & ~total[26] & total[25];
  end

  // STAGE A3: NORMALIZE, ROUND AND PACK
  // Rounding is only needed after a carry out or a shift of 0 or 1. A longer shift
  // follows a cancellation with exact operands, so those three windows are rounded
  // in parallel with the normalizing shifter.
  logic        carry_out;
  logic        no_shift;
  logic        one_shift;
  logic        near;
  logic [23:0] near_significand;
  logic        near_guard;
  logic        near_rest;
  logic [26:0] far_normalized;
  logic signed [9:0] exponent_normalized;
  logic signed [9:0] exponent_incremented;
  logic        round_up;
  logic [32:0] rounded_wide;
  logic [24:0] rounded;
  logic [7:0]  exponent_rounded;
  logic        overflow;
  logic [31:0] packed_sum;

  assign carry_out = add3_total[27];
  assign no_shift = add3_no_shift;
  assign one_shift = add3_one_shift;
  assign near = carry_out | no_shift | one_shift;

  always_comb begin
    if (carry_out) begin
      near_significand = add3_total[27:4];
      near_guard = add3_total[3];
      near_rest = |add3_total[2:0];
      exponent_normalized = $signed({2'b00, add3_exponent}) + 10'sd1;
    end else if (no_shift) begin
      near_significand = add3_total[26:3];
      near_guard = add3_total[2];
      near_rest = |add3_total[1:0];
      exponent_normalized = $signed({2'b00, add3_exponent});
    end else begin
      near_significand = add3_total[25:2];
      near_guard = add3_total[1];
      near_rest = add3_total[0];
      exponent_normalized = $signed({2'b00, add3_exponent}) - $signed({5'd0, add3_leading});
    end
  end

  assign round_up = near_guard & (near_rest | near_significand[0]);
  assign rounded_wide = prefix_add({8'd0, near_significand}, 32'd0, round_up);
  assign far_normalized = add3_total[26:0] << add3_leading;
  assign rounded = near ? rounded_wide[24:0] : {1'b0, far_normalized[26:3]};

  // The exponent increment and overflow test run beside the rounding, so the
  // rounding carry only selects.
  assign exponent_incremented = exponent_normalized + 10'sd1;
  assign exponent_rounded = rounded[24] ? exponent_incremented[7:0] : exponent_normalized[7:0];
  assign overflow = rounded[24] ? (exponent_incremented >= 10'sd255) : (exponent_normalized >= 10'sd255);

  // A result below the normal range is written as zero of its sign. Exact cancellation gives +0.
  always_comb begin
    if (add3_override) begin
      packed_sum = add3_override_value;
    end else if (add3_total == 28'd0) begin
      packed_sum = {add3_sign & ~add3_subtract, 31'd0};
    end else if (exponent_normalized <= 10'sd0) begin
      packed_sum = {add3_sign, 31'd0};
    end else if (overflow) begin
      packed_sum = {add3_sign, 8'hFF, 23'd0};
    end else begin
      packed_sum = {add3_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_sum;
  end

endmodule
