// ============================================================================
// rce_lane.sv          One FP32/INT32 accumulator lane, S2 to S4
// ============================================================================

module rce_lane (
  input  logic        clk,
  input  logic        fp,
  input  logic [1:0]  kind,
  input  logic [31:0] stored,
  input  logic [31:0] data,
  output logic [31:0] result
);

  // ==========================================================================
  // S2 align
  // ==========================================================================
  logic [31:0] align_x;
  logic [31:0] align_y;
  logic        align_subtract;
  logic        align_float;
  logic [7:0]  align_exponent;
  logic        align_sign;
  logic        align_nan;
  logic        align_infinite;
  logic        align_infinite_sign;

  rce_lane_align u_align (
    .fp            (fp),
    .kind          (kind),
    .stored        (stored),
    .data          (data),
    .operand_x     (align_x),
    .operand_y     (align_y),
    .subtract      (align_subtract),
    .float_add     (align_float),
    .exponent      (align_exponent),
    .sign          (align_sign),
    .not_a_number  (align_nan),
    .infinite      (align_infinite),
    .infinite_sign (align_infinite_sign)
  );

  logic [31:0] s2_x;
  logic [31:0] s2_y;
  logic        s2_subtract;
  logic        s2_float;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_infinite_sign;

  always_ff @(posedge clk) begin
    s2_x             <= align_x;
    s2_y             <= align_y;
    s2_subtract      <= align_subtract;
    s2_float         <= align_float;
    s2_exponent      <= align_exponent;
    s2_sign          <= align_sign;
    s2_nan           <= align_nan;
    s2_infinite      <= align_infinite;
    s2_infinite_sign <= align_infinite_sign;
  end

  // ==========================================================================
  // S3 add
  // ==========================================================================
  logic [31:0] add_sum;
  logic [4:0]  add_shift;
  logic        add_sign;

  rce_lane_add u_add (
    .operand_x   (s2_x),
    .operand_y   (s2_y),
    .subtract    (s2_subtract),
    .exponent    (s2_exponent),
    .sign        (s2_sign),
    .sum         (add_sum),
    .shift       (add_shift),
    .result_sign (add_sign)
  );

  logic [31:0] s3_sum;
  logic [4:0]  s3_shift;
  logic [7:0]  s3_exponent;
  logic        s3_sign;
  logic        s3_float;
  logic        s3_nan;
  logic        s3_infinite;
  logic        s3_infinite_sign;

  always_ff @(posedge clk) begin
    s3_sum           <= add_sum;
    s3_shift         <= add_shift;
    s3_exponent      <= s2_exponent;
    s3_sign          <= add_sign;
    s3_float         <= s2_float;
    s3_nan           <= s2_nan;
    s3_infinite      <= s2_infinite;
    s3_infinite_sign <= s2_infinite_sign;
  end

  // ==========================================================================
  // S4 round
  // ==========================================================================
  rce_lane_round u_round (
    .sum           (s3_sum),
    .shift         (s3_shift),
    .exponent      (s3_exponent),
    .sign          (s3_sign),
    .float_add     (s3_float),
    .not_a_number  (s3_nan),
    .infinite      (s3_infinite),
    .infinite_sign (s3_infinite_sign),
    .result        (result)
  );

endmodule
