// ============================================================================
// rce_fixup.sv         Expected rank recovery after a broken packet
// ============================================================================

module rce_fixup
  import rce_pkg::*;
#(
  parameter int CLEARS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [OPS-1:0]                op_fix,
  input  logic [OPS-1:0][1:0]           op_state,

  output logic                          row_request,
  output logic [OP_W-1:0]               row_request_op,
  input  logic                          row_grant,
  input  logic                          row_return,
  input  logic [SOURCES-1:0]            row_data,

  input  logic [CLEARS-1:0]             bus_clear_valid,
  input  logic [CLEARS-1:0][OP_W-1:0]   bus_clear_op,
  input  logic [CLEARS-1:0][RANK_W-1:0] bus_clear_rank,
  input  logic [CLEARS-1:0]             bus_clear_early,
  input  logic                          setup_valid,
  input  logic [OP_W-1:0]               setup_op,

  output logic                          done_valid,
  output logic [OP_W-1:0]               done_op,
  output logic [RANK_W-1:0]             done_expected
);

  localparam logic [1:0] STATE_ARMED = 2'd1;

  // ==========================================================================
  // Choice of operation
  // ==========================================================================
  logic [OPS-1:0]  waiting;
  logic            any_waiting;
  logic [OP_W-1:0] first_op;
  logic            active_q;
  logic [OP_W-1:0] op_q;

  for (genvar i = 0; i < OPS; i++) begin : g_waiting
    assign waiting[i] = op_fix[i] && op_state[i] == STATE_ARMED;
  end

  assign any_waiting = waiting != '0;

  rce_first_set #(.WIDTH(OPS)) u_pick (
    .bits  (waiting),
    .index (first_op)
  );

  // ==========================================================================
  // Row copy
  // ==========================================================================
  logic               row_pending;
  logic               row_valid;
  logic [OP_W-1:0]    row_op;
  logic [OP_W-1:0]    row_op_next;
  logic [SOURCES-1:0] row_early;
  logic [SOURCES-1:0] early_mask;
  logic [SOURCES-1:0] row_stored;
  logic               row_have;

  rce_row_copy #(.CLEARS(CLEARS)) u_row (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_op      (op_q),
    .row_grant       (row_grant),
    .row_return      (row_return),
    .row_data        (row_data),
    .bus_clear_valid (bus_clear_valid),
    .bus_clear_op    (bus_clear_op),
    .bus_clear_rank  (bus_clear_rank),
    .bus_clear_early (bus_clear_early),
    .setup_valid     (setup_valid),
    .setup_op        (setup_op),
    .pending         (row_pending),
    .row_valid       (row_valid),
    .row_op          (row_op),
    .row_op_next     (row_op_next),
    .row_stored      (row_stored),
    .early_mask      (early_mask)
  );

  assign row_early = row_stored & ~early_mask;

  rce_first_set #(.WIDTH(SOURCES)) u_expected (
    .bits  (row_early),
    .index (done_expected)
  );

  // Row copy match, compared a cycle early from the next values
  logic [OP_W-1:0] op_next;
  logic            row_match_q;

  assign op_next = !rst_n ? '0 : !active_q ? first_op : op_q;

  always_ff @(posedge clk) begin
    row_match_q <= row_op_next == op_next;
  end

  assign row_have       = row_valid && row_match_q;
  assign row_request    = active_q && waiting[op_q] && !row_have && !row_pending && !row_return;
  assign row_request_op = op_q;
  assign done_valid     = active_q && waiting[op_q] && row_have;
  assign done_op        = op_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      op_q     <= '0;
    end else if (!active_q) begin
      active_q <= any_waiting;
      op_q     <= first_op;
    end else if (done_valid || (!waiting[op_q] && !row_pending)) begin
      active_q <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  assert_row_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    row_have == (row_valid && row_op == op_q));
`endif

endmodule
