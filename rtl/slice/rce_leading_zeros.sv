// ============================================================================
// rce_leading_zeros.sv Leading zero count of a 28-bit word
// ============================================================================

module rce_leading_zeros (
  input  logic [27:0] value,
  output logic [4:0]  count
);

  // The tree works on 32 bits. A one below the value stops an all-zero count
  // at 28, and the lowest node of each level needs no zero flag.
  logic [31:1]      padded;
  logic [15:1]      zero_1;
  logic [15:0]      count_1;
  logic [7:1]       zero_2;
  logic [7:0][1:0]  count_2;
  logic [3:1]       zero_3;
  logic [3:0][2:0]  count_3;
  logic             zero_upper;
  logic [1:0][3:0]  count_4;

  // ==========================================================================
  // Pairs
  // ==========================================================================
  assign padded = {value, 3'b100};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_1[i] = ~padded[2*i+1];
    end
    for (int i = 1; i < 16; i++) begin
      zero_1[i] = ~padded[2*i+1] & ~padded[2*i];
    end
  end

  // ==========================================================================
  // Merge tree
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_2[i] = zero_1[2*i+1] ? {1'b1, count_1[2*i]} : {1'b0, count_1[2*i+1]};
    end
    for (int i = 1; i < 8; i++) begin
      zero_2[i] = zero_1[2*i+1] & zero_1[2*i];
    end

    for (int i = 0; i < 4; i++) begin
      count_3[i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    end
    for (int i = 1; i < 4; i++) begin
      zero_3[i] = zero_2[2*i+1] & zero_2[2*i];
    end

    for (int i = 0; i < 2; i++) begin
      count_4[i] = zero_3[2*i+1] ? {1'b1, count_3[2*i]} : {1'b0, count_3[2*i+1]};
    end
  end

  assign zero_upper = zero_3[3] & zero_3[2];
  assign count      = zero_upper ? {1'b1, count_4[0]} : {1'b0, count_4[1]};

endmodule
