// ============================================================================
// rce_handshake_receiver.sv  Repeating four-phase receiver
// ============================================================================

module rce_handshake_receiver (
  input  logic clk,
  input  logic request,
  output logic acknowledge,
  output logic strobe
);

  logic request_sync;

  rce_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The acknowledge has no reset. It only follows the request, so a reset
  // on this side never breaks a transfer, and the sender keeps its pace.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign strobe = request_sync != acknowledge;

endmodule
