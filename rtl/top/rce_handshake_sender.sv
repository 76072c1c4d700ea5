// ============================================================================
// rce_handshake_sender.sv  Repeating four-phase sender with held data
// ============================================================================

module rce_handshake_sender #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_sync_n,
  input  logic [WIDTH-1:0] data,
  output logic             request,
  output logic [WIDTH-1:0] held_data,
  input  logic             acknowledge
);

  logic acknowledge_sync;

  rce_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Each phase of the request carries a new word. Reset parks the request
  // low only between transfers, because pulling back a request could change
  // held_data while the receiver samples it.
  // The test is written this way round so that an unknown request at
  // power-up takes the second branch, and the reset, in four-state simulation.
  always_ff @(posedge clk) begin
    if (request != acknowledge_sync) begin
      held_data <= held_data;
    end else begin
      request   <= reset_sync_n && !request;
      held_data <= data;
    end
  end

endmodule
