// ============================================================================
// rce_lane_round.sv    Lane S4: normalize, round and pack
// ============================================================================

module rce_lane_round (
  input  logic [31:0] sum,
  input  logic [4:0]  shift,
  input  logic [7:0]  exponent,
  input  logic        sign,
  input  logic        float_add,
  input  logic        not_a_number,
  input  logic        infinite,
  input  logic        infinite_sign,

  output logic [31:0] result
);

  // ==========================================================================
  // Normalize
  // ==========================================================================
  logic [27:0] normalized;
  logic [7:0]  exponent_shifted;
  logic [7:0]  exponent_field;
  logic        overflow;

  assign normalized       = sum[27:0] << shift;
  assign exponent_shifted = exponent + 8'd1 - {3'd0, shift};
  assign exponent_field   = normalized[27] ? exponent_shifted : 8'd0;

  // Only a carry out of the top with exponent 254 overflows before rounding
  assign overflow = (shift == 5'd0) & (exponent == 8'd254);

  // ==========================================================================
  // Round to nearest even
  // ==========================================================================
  // A carry out of the fraction moves into the exponent field, which also
  // takes a subnormal to the normal range and the largest normal to infinity.
  // The increment is formed beside the rounding decision and selected last.
  logic        round_up;
  logic [30:0] truncated;
  logic [30:0] incremented;
  logic [30:0] rounded;

  assign round_up    = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  assign truncated   = {exponent_field, normalized[26:4]};
  assign incremented = truncated + 31'd1;
  assign rounded     = round_up ? incremented : truncated;

  // ==========================================================================
  // Result select
  // ==========================================================================
  always_comb begin
    if (!float_add) begin
      result = sum;
    end else if (not_a_number) begin
      result = 32'h7FC0_0000;
    end else if (infinite) begin
      result = {infinite_sign, 8'hFF, 23'd0};
    end else if (overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, rounded};
    end
  end

endmodule
