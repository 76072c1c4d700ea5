// ============================================================================
// rce_sync.sv          Two-flop synchronizer without reset
// ============================================================================

// Used for resets too, so that assertion reaches the domain on a clock edge.
// The stages have no reset and settle two edges after their input does.

module rce_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
