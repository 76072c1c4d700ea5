// ============================================================================
// rce_core_reset.sv    Core reset synchronizer, pipeline and port gate
// ============================================================================

module rce_core_reset #(
  parameter int PIPELINE_STAGES = 3,
  parameter int OPEN_DELAY      = 4,
  parameter int RESET_COPIES    = 5,
  parameter int OPEN_COPIES     = 6
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset_sync_n,
  output logic [RESET_COPIES-1:0] partition_rst_n,
  output logic [OPEN_COPIES-1:0]  port_open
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

  // Last stages, one copy per partition and one for the APB block
  // Each copy is placed beside its partition, so that no single register
  // drives a reset or port gate across the whole strip.
  logic [RESET_COPIES-1:0] partition_rst_q;
  logic [OPEN_COPIES-1:0]  port_open_q;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      partition_rst_q <= '0;
      port_open_q     <= '0;
    end else begin
      partition_rst_q <= {RESET_COPIES{release_q[PIPELINE_STAGES-2]}};
      port_open_q     <= {OPEN_COPIES{release_q[STAGES-2]}};
    end
  end

  assign partition_rst_n = partition_rst_q;
  assign port_open       = port_open_q;

endmodule
