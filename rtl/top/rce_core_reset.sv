// ============================================================================
// rce_core_reset.sv    Core reset synchronizer, pipeline and port gate
// ============================================================================

module rce_core_reset #(
  parameter int PIPELINE_STAGES = 3,
  parameter int OPEN_DELAY      = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset_sync_n,
  output logic partition_rst_n,
  output logic port_open
);

  localparam int STAGES = PIPELINE_STAGES + OPEN_DELAY;

  logic [STAGES-1:0] release_q;

  rce_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  // Release pipeline
  // Every stage clears on the edge after the synchronizer output falls, so
  // the partitions enter reset and the ports close on the same edge. On
  // release, port_open follows the partition reset by OPEN_DELAY edges.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[STAGES-2:0], 1'b1};
    end
  end

  assign partition_rst_n = release_q[PIPELINE_STAGES-1];
  assign port_open       = release_q[STAGES-1];

endmodule
