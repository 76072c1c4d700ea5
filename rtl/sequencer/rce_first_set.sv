// ============================================================================
// rce_first_set.sv     Index of the lowest set bit
// ============================================================================

module rce_first_set #(
  parameter int WIDTH = 64,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic [INDEX_W-1:0] index
);

  // Pairs are merged level by level, so the depth grows with the log of
  // the width. WIDTH must be a power of two.
  logic [INDEX_W:0][WIDTH-1:0]              any;
  logic [INDEX_W:0][WIDTH-1:0][INDEX_W-1:0] low;

  always_comb begin
    any = '0;
    low = '0;
    for (int i = 0; i < WIDTH; i++) begin
      any[0][i] = bits[i];
    end
    for (int level = 1; level <= INDEX_W; level++) begin
      for (int i = 0; i < (WIDTH >> level); i++) begin
        any[level][i] = any[level-1][2*i] | any[level-1][2*i+1];
        if (any[level-1][2*i]) begin
          low[level][i] = low[level-1][2*i];
        end else begin
          low[level][i] = low[level-1][2*i+1] | (INDEX_W'(1) << (level - 1));
        end
      end
    end
    index = low[INDEX_W][0];
  end

endmodule
