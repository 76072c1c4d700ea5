// ============================================================================
// rce_lane_add.sv      Lane S3: add and leading zero count
// ============================================================================

module rce_lane_add (
  input  logic [31:0] operand_x,
  input  logic [31:0] operand_y,
  input  logic        subtract,
  input  logic [7:0]  exponent,
  input  logic        sign,

  output logic [31:0] sum,
  output logic [4:0]  shift,
  output logic        result_sign
);

  // ==========================================================================
  // Adder
  // ==========================================================================
  // The y operand of a subtraction arrives inverted
  rce_prefix_adder #(
    .WIDTH (32)
  ) u_adder (
    .a        (operand_x),
    .b        (operand_y),
    .carry_in (subtract),
    .sum      (sum)
  );

  // ==========================================================================
  // Normalization shift
  // ==========================================================================
  // A marker bit at 27 - exponent caps the left shift, so that a result
  // below the normal range stops at exponent 1 and comes out subnormal.
  logic [27:0] limit;
  logic [4:0]  leading;

  always_comb begin
    for (int i = 0; i < 28; i++) begin
      limit[i] = (exponent == 8'(27 - i));
    end
  end

  rce_leading_zeros u_leading (
    .value (sum[27:0] | limit),
    .count (leading)
  );

  assign shift = leading;

  // ==========================================================================
  // Sign of an exact zero
  // ==========================================================================
  assign result_sign = (sum[27:0] == 28'd0) ? (sign & ~subtract) : sign;

endmodule
