// ============================================================================
// rce_row_copy.sv      Local copy of one bitmap row
// ============================================================================

module rce_row_copy
  import rce_pkg::*;
#(
  parameter int CLEARS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [OP_W-1:0]               request_op,
  input  logic                          row_grant,
  input  logic                          row_return,
  input  logic [SOURCES-1:0]            row_data,

  input  logic [CLEARS-1:0]             bus_clear_valid,
  input  logic [CLEARS-1:0][OP_W-1:0]   bus_clear_op,
  input  logic [CLEARS-1:0][RANK_W-1:0] bus_clear_rank,
  input  logic [CLEARS-1:0]             bus_clear_early,
  input  logic                          setup_valid,
  input  logic [OP_W-1:0]               setup_op,

  output logic                          pending,
  output logic                          row_valid,
  output logic [OP_W-1:0]               row_op,
  output logic [SOURCES-1:0]            row_stored,
  output logic [SOURCES-1:0]            early_mask
);

  logic [SOURCES-1:0] row_q;
  logic               row_valid_q;
  logic [OP_W-1:0]    row_op_q;
  logic               pending_q;
  logic [OP_W-1:0]    pending_op_q;
  logic [SOURCES-1:0] broadcast_mask;
  logic [SOURCES-1:0] return_mask;

  // ==========================================================================
  // Clears seen this cycle
  // ==========================================================================
  always_comb begin
    broadcast_mask = '0;
    return_mask    = '0;
    early_mask     = '0;
    for (int k = 0; k < CLEARS; k++) begin
      if (bus_clear_valid[k] && bus_clear_op[k] == row_op_q) begin
        broadcast_mask[bus_clear_rank[k]] = 1'b1;
      end
      if (bus_clear_early[k] && bus_clear_op[k] == row_op_q) begin
        early_mask[bus_clear_rank[k]] = 1'b1;
      end
      if (bus_clear_valid[k] && bus_clear_op[k] == pending_op_q) begin
        return_mask[bus_clear_rank[k]] = 1'b1;
      end
    end
  end

  // Clears of a cycle come in two kinds. Breaks are known early in the
  // cycle, ends of packets only after the slice grant. The next expected
  // rank sees the early ones, and the copy all of them.
  logic [SOURCES-1:0] row_live;

  assign row_live   = row_q & ~broadcast_mask;
  assign row_stored = row_q;

  // ==========================================================================
  // Copy
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q  <= 1'b0;
      pending_q    <= 1'b0;
      row_op_q     <= '0;
      pending_op_q <= '0;
    end else begin
      if (row_grant) begin
        pending_q    <= 1'b1;
        pending_op_q <= request_op;
      end else if (row_return) begin
        pending_q <= 1'b0;
      end
      if (row_return) begin
        row_valid_q <= !(setup_valid && setup_op == pending_op_q);
        row_op_q    <= pending_op_q;
      end else if (setup_valid && setup_op == row_op_q) begin
        row_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_return) begin
      row_q <= row_data & ~return_mask;
    end else begin
      row_q <= row_live;
    end
  end

  assign pending   = pending_q;
  assign row_valid = row_valid_q;
  assign row_op    = row_op_q;

`ifndef SYNTHESIS
  assert_one_read : assert property (@(posedge clk) disable iff (!rst_n)
    row_grant |-> !pending_q);
`endif

endmodule
