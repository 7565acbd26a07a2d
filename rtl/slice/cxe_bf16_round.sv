// FP32 to BF16 rounding, nearest with ties to even.
module cxe_bf16_round (
  input  logic [31:0] sum,
  output logic [15:0] value,
  output logic        zero   // rounded value is +0 or -0
);

  logic is_nan;
  logic round_up;
  logic [15:0] rounded;

  assign is_nan = (&sum[30:23]) & (|sum[22:0]);
  assign round_up = sum[15] & ((|sum[14:0]) | sum[16]);
  assign rounded = sum[31:16] + {15'd0, round_up};

  assign value = is_nan ? 16'h7FC0 : rounded;

  // Only a magnitude field of zero without a round-up gives zero. An all-ones field
  // that rounds up is a NaN, so the zero test needs no carry.
  assign zero = (sum[30:16] == 15'd0) & ~round_up;

endmodule
