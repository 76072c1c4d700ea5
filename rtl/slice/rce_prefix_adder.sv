// ============================================================================
// rce_prefix_adder.sv  Kogge-Stone adder with carry in
// ============================================================================

module rce_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The top level's propagate and last generate bit are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0]           half_sum;

  // ==========================================================================
  // Bit generate and propagate
  // ==========================================================================
  // The carry in is folded into bit 0, so that carries need no extra level.
  assign half_sum          = a ^ b;
  assign propagate_bits[0] = half_sum;
  assign generate_bits[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};

  // ==========================================================================
  // Prefix tree
  // ==========================================================================
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level][i]  = generate_bits[level-1][i]
                                        | (propagate_bits[level-1][i] & generate_bits[level-1][i-SPAN]);
        assign propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level][i]  = generate_bits[level-1][i];
        assign propagate_bits[level][i] = propagate_bits[level-1][i];
      end
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================
  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule
