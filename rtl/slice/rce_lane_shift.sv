// ============================================================================
// rce_lane_shift.sv    Right shift of a significand with sticky bit
// ============================================================================

module rce_lane_shift (
  input  logic [23:0] significand,
  input  logic        invert,
  input  logic [8:0]  distance,
  output logic [26:0] aligned
);

  // Guard and round bits follow the significand, and every bit shifted out
  // of the frame is ORed into the lowest bit. For a subtraction the result
  // comes out inverted. The frame is inverted ahead of the shifter, off the
  // distance path, and ones are shifted in.
  logic [26:0] frame;
  logic [26:0] shifted;
  logic [26:0] fill_mask;

  assign frame     = {significand, 3'b000};
  assign fill_mask = ~({27{1'b1}} >> distance[4:0]);
  assign shifted   = ((frame ^ {27{invert}}) >> distance[4:0]) | (fill_mask & {27{invert}});

  // ==========================================================================
  // Sticky bit
  // ==========================================================================
  // A one is lost when the distance reaches its position plus the three low
  // bits of the frame. Comparing the distance with the trailing zero count,
  // which is ready early, is faster than masking the shifted-out bits.
  logic [27:0] reversed;
  logic [4:0]  trailing;
  logic        sticky;
  logic        lowest;

  always_comb begin
    reversed = '0;
    for (int i = 0; i < 24; i++) begin
      reversed[27-i] = significand[i];
    end
  end

  rce_leading_zeros u_trailing (
    .value (reversed),
    .count (trailing)
  );

  assign sticky = (|significand) & (distance >= 9'(trailing) + 9'd4);
  assign lowest = invert ? (shifted[0] & ~sticky) : (shifted[0] | sticky);

  // ==========================================================================
  // Far shift
  // ==========================================================================
  // A distance of 32 or more leaves only the sticky bit
  logic far;

  assign far = |distance[8:5];

  always_comb begin
    if (far) begin
      aligned = {{26{invert}}, invert ^ (|significand)};
    end else begin
      aligned = {shifted[26:1], lowest};
    end
  end

endmodule
