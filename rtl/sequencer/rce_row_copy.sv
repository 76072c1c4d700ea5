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
  output logic [OP_W-1:0]               row_op_next,
  output logic [SOURCES-1:0]            row_stored,
  output logic [SOURCES-1:0]            early_mask
);

  logic [SOURCES-1:0] row_q;
  logic               row_valid_q;
  logic [OP_W-1:0]    row_op_q;
  logic               pending_q;
  logic [OP_W-1:0]    pending_op_q;
  logic               pending_stale_q;
  // ==========================================================================
  // Clears seen this cycle
  // ==========================================================================
  // Clears of a cycle come in two kinds. Breaks are known early in the
  // cycle, ends of packets only after the slice grant. The next expected
  // rank sees the early ones of this cycle.
  always_comb begin
    early_mask = '0;
    for (int k = 0; k < CLEARS; k++) begin
      if (bus_clear_early[k] && bus_clear_op[k] == row_op_q) begin
        early_mask[bus_clear_rank[k]] = 1'b1;
      end
    end
  end

  // All clears reach the copy from a register, one cycle late, because the
  // clear bus settles too late for the 64 bits of every copy. The stored
  // row applies the clears of the last cycle on the way out. Their
  // operations are compared with the next row operation before the edge.
  logic [CLEARS-1:0]             late_valid_q;
  logic [CLEARS-1:0]             late_match_q;
  logic [CLEARS-1:0][RANK_W-1:0] late_rank_q;
  logic [SOURCES-1:0]            late_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid_q <= '0;
    end else begin
      late_valid_q <= bus_clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLEARS; k++) begin
      late_match_q[k] <= bus_clear_op[k] == row_op_next;
    end
    late_rank_q <= bus_clear_rank;
  end

  always_comb begin
    late_mask = '0;
    for (int k = 0; k < CLEARS; k++) begin
      if (late_valid_q[k] && late_match_q[k]) begin
        late_mask[late_rank_q[k]] = 1'b1;
      end
    end
  end

  assign row_stored = row_q & ~late_mask;

  // ==========================================================================
  // Copy
  // ==========================================================================
  // A setup of the operation while its read is in flight makes the returned
  // row stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q     <= 1'b0;
      pending_q       <= 1'b0;
      pending_stale_q <= 1'b0;
      row_op_q        <= '0;
      pending_op_q    <= '0;
    end else begin
      if (row_grant) begin
        pending_q       <= 1'b1;
        pending_op_q    <= request_op;
        pending_stale_q <= setup_valid && setup_op == request_op;
      end else if (row_return) begin
        pending_q <= 1'b0;
      end else if (setup_valid && setup_op == pending_op_q) begin
        pending_stale_q <= 1'b1;
      end
      if (row_return) begin
        row_valid_q <= !(setup_valid && setup_op == pending_op_q) && !pending_stale_q;
        row_op_q    <= pending_op_q;
      end else if (setup_valid && setup_op == row_op_q) begin
        row_valid_q <= 1'b0;
      end
    end
  end

  // A returned row lacks the clears of its return cycle, which the late
  // mask removes in the next cycle, once row_op_q names its operation.
  always_ff @(posedge clk) begin
    if (row_return) begin
      row_q <= row_data;
    end else begin
      row_q <= row_stored;
    end
  end

  assign pending   = pending_q;
  assign row_valid = row_valid_q;
  assign row_op    = row_op_q;

  assign row_op_next = !rst_n ? '0 : row_return ? pending_op_q : row_op_q;

`ifndef SYNTHESIS
  assert_one_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    row_grant |-> !pending_q);
`endif

endmodule
