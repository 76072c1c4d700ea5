// ============================================================================
// rce_lane_align.sv    Lane S2: operand select and FP32 alignment
// ============================================================================

module rce_lane_align
  import rce_pkg::*;
(
  input  logic        fp,
  input  logic [1:0]  kind,
  input  logic [31:0] stored,
  input  logic [31:0] data,

  output logic [31:0] operand_x,
  output logic [31:0] operand_y,
  output logic        subtract,
  output logic        float_add,
  output logic [7:0]  exponent,
  output logic        sign,
  output logic        not_a_number,
  output logic        infinite,
  output logic        infinite_sign
);

  // ==========================================================================
  // Unpack
  // ==========================================================================
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;

  assign {sign_a, exponent_a, fraction_a} = stored;
  assign {sign_b, exponent_b, fraction_b} = data;

  logic        normal_a;
  logic        normal_b;
  logic [7:0]  effective_a;
  logic [7:0]  effective_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign normal_a      = |exponent_a;
  assign normal_b      = |exponent_b;
  assign effective_a   = {exponent_a[7:1], exponent_a[0] | ~normal_a};
  assign effective_b   = {exponent_b[7:1], exponent_b[0] | ~normal_b};
  assign significand_a = {normal_a, fraction_a};
  assign significand_b = {normal_b, fraction_b};

  // ==========================================================================
  // Exponent compare
  // ==========================================================================
  logic [8:0] difference_ab;
  logic [8:0] difference_ba;
  logic       b_exponent_larger;
  logic       same_exponent;

  assign difference_ab     = {1'b0, effective_a} - {1'b0, effective_b};
  assign difference_ba     = {1'b0, effective_b} - {1'b0, effective_a};
  assign b_exponent_larger = difference_ab[8];
  assign same_exponent     = (effective_a == effective_b);

  // Full magnitude order, needed only to swap operands of equal exponent
  logic a_not_smaller;

  assign a_not_smaller = ({exponent_a, fraction_a} >= {exponent_b, fraction_b});

  // ==========================================================================
  // Alignment
  // ==========================================================================
  // Both significands are shifted, each by its own distance, and one is
  // picked afterwards, so that the compare is not in front of the shifter.
  // With equal exponents both distances are zero and the magnitude order
  // picks the smaller significand, so the adder result is never negative.
  // For a subtraction y comes out inverted, and the adder adds the carry.
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;
  logic        pick_a;
  logic [26:0] aligned;
  logic [23:0] significand_big;

  assign float_add = fp & (kind == KIND_ADD);
  assign subtract  = float_add & (sign_a ^ sign_b);

  rce_lane_shift u_shift_a (
    .significand (significand_a),
    .invert      (subtract),
    .distance    (difference_ba),
    .aligned     (aligned_a)
  );

  rce_lane_shift u_shift_b (
    .significand (significand_b),
    .invert      (subtract),
    .distance    (difference_ab),
    .aligned     (aligned_b)
  );

  assign pick_a          = same_exponent ? ~a_not_smaller : b_exponent_larger;
  assign aligned         = pick_a ? aligned_a : aligned_b;
  assign significand_big = a_not_smaller ? significand_a : significand_b;

  // ==========================================================================
  // Special operands
  // ==========================================================================
  logic infinite_a;
  logic infinite_b;
  logic nan_a;
  logic nan_b;

  assign infinite_a = (&exponent_a) & ~(|fraction_a);
  assign infinite_b = (&exponent_b) & ~(|fraction_b);
  assign nan_a      = (&exponent_a) & (|fraction_a);
  assign nan_b      = (&exponent_b) & (|fraction_b);

  // ==========================================================================
  // Adder operands
  // ==========================================================================
  // FIRST and KEEP go through the integer path as an add of zero, which
  // returns the kept operand bit for bit.
  always_comb begin
    if (float_add) begin
      operand_x = {5'd0, significand_big, 3'b000};
      operand_y = {{5{subtract}}, aligned};
    end else begin
      operand_x = (kind == KIND_FIRST) ? 32'd0 : stored;
      operand_y = (kind == KIND_KEEP) ? 32'd0 : data;
    end
  end

  assign exponent      = b_exponent_larger ? effective_b : effective_a;
  assign sign          = a_not_smaller ? sign_a : sign_b;
  assign not_a_number  = nan_a | nan_b | (infinite_a & infinite_b & (sign_a ^ sign_b));
  assign infinite      = infinite_a | infinite_b;
  assign infinite_sign = infinite_a ? sign_a : sign_b;

endmodule
