// ============================================================================
// rce_op_table.sv      Per-operation state flops
// ============================================================================

module rce_op_table
  import rce_pkg::*;
#(
  parameter int CLEARS   = 5,
  parameter int WRITERS  = 6,
  parameter int STARTERS = 5,
  parameter int BREAKERS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Setup
  input  logic                             arm_valid,
  input  logic [OPS-1:0]                   setup_target,
  input  logic [LINE_W-1:0]                arm_lines,
  input  logic                             arm_fp,
  input  logic [RANK_W-1:0]                arm_expected,
  input  logic [RANK_W:0]                  arm_count,
  input  logic                             disarm_valid,
  output logic                             disarm_lost,
  input  logic                             disarm_done_valid,
  input  logic [OP_W-1:0]                  disarm_done_op,
  input  logic                             drain_done_valid,
  input  logic [OP_W-1:0]                  drain_done_op,

  // Packet starts and ends
  input  logic [STARTERS-1:0]              start_valid,
  input  logic [STARTERS-1:0][OP_W-1:0]    start_op,
  input  logic [STARTERS-1:0]              start_lock,
  input  logic [STARTERS-1:0]              unlock_valid,
  input  logic [STARTERS-1:0][OP_W-1:0]    unlock_op,
  input  logic [WRITERS-1:0]               expected_valid,
  input  logic [WRITERS-1:0][OP_W-1:0]     expected_op,
  input  logic [WRITERS-1:0][RANK_W-1:0]   expected_rank,
  input  logic [BREAKERS-1:0]              fix_valid,
  input  logic [BREAKERS-1:0][OP_W-1:0]    fix_op,
  input  logic [BREAKERS-1:0]              fix_check_valid,
  input  logic [BREAKERS-1:0][RANK_W-1:0]  fix_check_rank,
  input  logic                             fix_done_valid,
  input  logic [OP_W-1:0]                  fix_done_op,
  input  logic [BREAKERS-1:0]              fail_valid,
  input  logic [BREAKERS-1:0][OP_W-1:0]    fail_op,

  // Rank clears
  input  logic [CLEARS-1:0]                clear_valid,
  input  logic [CLEARS-1:0][OP_W-1:0]      clear_op,
  output logic [CLEARS-1:0]                complete_valid,
  output logic [CLEARS-1:0][OP_W-1:0]      complete_op,
  output logic [CLEARS-1:0]                pending_valid,
  output logic [CLEARS-1:0][OP_W-1:0]      pending_op,
  output logic [STARTERS-1:0]              pending_start_valid,
  output logic [STARTERS-1:0][OP_W-1:0]    pending_start_op,
  output logic                             pending_fixup_valid,
  output logic [OP_W-1:0]                  pending_fixup_op,

  // State
  output logic [OPS-1:0][1:0]              op_state,
  output logic [OPS-1:0]                   op_fp,
  output logic [OPS-1:0][LINE_W-1:0]       op_lines,
  output logic [OPS-1:0][RANK_W-1:0]       op_expected,
  output logic [OPS-1:0][RANK_W:0]         op_remaining,
  output logic [OPS-1:0]                   op_final,
  output logic [OPS-1:0]                   op_lock,
  output logic [OPS-1:0]                   op_fix,
  output logic [OPS-1:0]                   op_failed,
  output logic [OPS-1:0]                   op_first
);

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_ARMED     = 2'd1;
  localparam logic [1:0] STATE_DRAINING  = 2'd2;
  localparam logic [1:0] STATE_DISARMING = 2'd3;

  // ==========================================================================
  // Rank clears, applied one cycle late
  // ==========================================================================
  // The clears of a cycle depend on the slice grants, so they are registered
  // before they count down the remaining ranks. Completion events for the
  // drain follow one cycle after that.
  logic [OPS-1:0]                 complete_hit_q;
  logic [CLEARS-1:0]              clear_valid_q;
  logic [CLEARS-1:0][OP_W-1:0]    clear_op_q;
  logic [CLEARS-1:0]              clear_valid_q2;
  logic [CLEARS-1:0][OP_W-1:0]    clear_op_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid_q  <= '0;
      clear_valid_q2 <= '0;
    end else begin
      clear_valid_q  <= clear_valid;
      clear_valid_q2 <= clear_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    clear_op_q  <= clear_op;
    clear_op_q2 <= clear_op_q;
  end

  // The operation of a clear is known early in the cycle and its valid
  // late, so the operation is decoded before the register and the valid
  // is applied after it.
  logic [CLEARS-1:0][OPS-1:0]     clear_row_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLEARS; k++) begin
      clear_row_q[k] <= OPS'(1) << clear_op[k];
    end
  end

  assign pending_valid = clear_valid_q;
  assign pending_op    = clear_op_q;

  always_comb begin
    for (int k = 0; k < CLEARS; k++) begin
      logic first;
      first = 1'b1;
      for (int j = 0; j < k; j++) begin
        if (clear_valid_q2[j] && clear_op_q2[j] == clear_op_q2[k]) begin
          first = 1'b0;
        end
      end
      complete_valid[k] = clear_valid_q2[k] && first && complete_hit_q[clear_op_q2[k]];
      complete_op[k]    = clear_op_q2[k];
    end
  end

  // ==========================================================================
  // Packet events, applied one cycle late
  // ==========================================================================
  // Starts, ends, breaks and expected ranks follow the slice grants, so they
  // are registered before they reach the 64 rows. Readers of the table see
  // the pending events and treat an operation that has one as changing. A
  // parked packet that breaks sets fix when its rank is the expected rank
  // at the time the event is applied, as the rank was when it broke.
  logic [STARTERS-1:0]            start_valid_q;
  logic [STARTERS-1:0][OP_W-1:0]  start_op_q;
  logic [STARTERS-1:0]            start_lock_q;
  logic [STARTERS-1:0]            unlock_valid_q;
  logic [STARTERS-1:0][OP_W-1:0]  unlock_op_q;
  logic [WRITERS-1:0]             expected_valid_q;
  logic [WRITERS-1:0][OP_W-1:0]   expected_op_q;
  logic [WRITERS-1:0][RANK_W-1:0] expected_rank_q;
  logic [BREAKERS-1:0]            fix_valid_q;
  logic [BREAKERS-1:0][OP_W-1:0]  fix_op_q;
  logic [BREAKERS-1:0]            fix_check_valid_q;
  logic [BREAKERS-1:0][RANK_W-1:0] fix_check_rank_q;
  logic [BREAKERS-1:0]            fail_valid_q;
  logic [BREAKERS-1:0][OP_W-1:0]  fail_op_q;
  logic                           fix_done_valid_q;
  logic [OP_W-1:0]                fix_done_op_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid_q     <= '0;
      unlock_valid_q    <= '0;
      expected_valid_q  <= '0;
      fix_valid_q       <= '0;
      fix_check_valid_q <= '0;
      fail_valid_q      <= '0;
      fix_done_valid_q  <= 1'b0;
    end else begin
      start_valid_q     <= start_valid;
      unlock_valid_q    <= unlock_valid;
      expected_valid_q  <= expected_valid;
      fix_valid_q       <= fix_valid;
      fix_check_valid_q <= fix_check_valid;
      fail_valid_q      <= fail_valid;
      fix_done_valid_q  <= fix_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_op_q       <= start_op;
    start_lock_q     <= start_lock;
    unlock_op_q      <= unlock_op;
    expected_op_q    <= expected_op;
    expected_rank_q  <= expected_rank;
    fix_op_q         <= fix_op;
    fix_check_rank_q <= fix_check_rank;
    fail_op_q        <= fail_op;
    fix_done_op_q    <= fix_done_op;
  end

  assign pending_start_valid = start_valid_q;
  assign pending_start_op    = start_op_q;
  assign pending_fixup_valid = fix_done_valid_q;
  assign pending_fixup_op    = fix_done_op_q;

  // ==========================================================================
  // Per-operation update
  // ==========================================================================
  // A DISARM that meets the clear completing its operation loses to it, so
  // that the result of a packet already summed is sent and the DISARM is
  // refused. A failed flag is set whatever the DISARM does.
  logic [OPS-1:0] completing;

  assign disarm_lost = (completing & setup_target) != '0;

  for (genvar i = 0; i < OPS; i++) begin : g_op
    logic            arm_hit;
    logic            disarm_hit;
    logic            complete_hit;
    logic            idle_hit;
    logic            lock_set;
    logic            lock_clear;
    logic            fix_set;
    logic            fix_clear;
    logic            fail_set;
    logic            first_clear;
    logic            expected_hit;
    logic [RANK_W-1:0] expected_next;
    logic [RANK_W:0] decrement;

    logic [RANK_W:0] remaining_next;
    logic            final_next;

    always_comb begin
      arm_hit      = arm_valid && setup_target[i];
      idle_hit     = (disarm_done_valid && disarm_done_op == OP_W'(i))
                  || (drain_done_valid && drain_done_op == OP_W'(i));

      lock_set    = 1'b0;
      first_clear = 1'b0;
      lock_clear  = 1'b0;
      for (int k = 0; k < STARTERS; k++) begin
        if (start_valid_q[k] && start_op_q[k] == OP_W'(i)) begin
          lock_set    = lock_set | start_lock_q[k];
          first_clear = 1'b1;
        end
        lock_clear = lock_clear | (unlock_valid_q[k] && unlock_op_q[k] == OP_W'(i));
      end

      fix_set  = 1'b0;
      fail_set = 1'b0;
      for (int k = 0; k < BREAKERS; k++) begin
        if (fix_op_q[k] == OP_W'(i)) begin
          fix_set = fix_set | fix_valid_q[k]
                  | (fix_check_valid_q[k] && fix_check_rank_q[k] == op_expected[i]);
        end
        fail_set = fail_set | (fail_valid_q[k] && fail_op_q[k] == OP_W'(i));
      end
      fix_clear = fix_done_valid_q && fix_done_op_q == OP_W'(i);

      expected_hit  = 1'b0;
      expected_next = op_expected[i];
      for (int k = 0; k < WRITERS; k++) begin
        if (expected_valid_q[k] && expected_op_q[k] == OP_W'(i)) begin
          expected_hit  = 1'b1;
          expected_next = expected_rank_q[k];
        end
      end

      decrement = '0;
      for (int k = 0; k < CLEARS; k++) begin
        decrement = decrement + (RANK_W+1)'(clear_valid_q[k] && clear_row_q[k][i]);
      end
      remaining_next = op_remaining[i];
      final_next     = op_final[i];
      for (int n = 1; n <= CLEARS; n++) begin
        if (decrement == (RANK_W+1)'(n)) begin
          remaining_next = op_remaining[i] - (RANK_W+1)'(n);
          final_next     = op_remaining[i] == (RANK_W+1)'(n + 1);
        end
      end
      complete_hit = decrement != '0 && op_remaining[i] == decrement
                  && op_state[i] == STATE_ARMED;
      disarm_hit   = disarm_valid && setup_target[i] && op_state[i] == STATE_ARMED && !complete_hit;
    end

    assign completing[i] = complete_hit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_state[i]     <= STATE_IDLE;
        op_lock[i]      <= 1'b0;
        op_fix[i]       <= 1'b0;
        op_failed[i]    <= 1'b0;
        op_first[i]     <= 1'b0;
        op_expected[i]  <= '0;
        op_remaining[i] <= '0;
        op_final[i]     <= 1'b0;
        op_lines[i]     <= '0;
        op_fp[i]        <= 1'b0;
      end else if (arm_hit) begin
        op_state[i]     <= STATE_ARMED;
        op_lock[i]      <= 1'b0;
        op_fix[i]       <= 1'b0;
        op_failed[i]    <= 1'b0;
        op_first[i]     <= 1'b1;
        op_expected[i]  <= arm_expected;
        op_remaining[i] <= arm_count;
        op_final[i]     <= arm_count == (RANK_W+1)'(1);
        op_lines[i]     <= arm_lines;
        op_fp[i]        <= arm_fp;
      end else if (disarm_hit) begin
        op_state[i]     <= STATE_DISARMING;
        op_lock[i]      <= 1'b0;
        op_fix[i]       <= 1'b0;
        op_remaining[i] <= '0;
        op_final[i]     <= 1'b0;
        if (fail_set) begin
          op_failed[i] <= 1'b1;
        end
      end else begin
        if (complete_hit) begin
          op_state[i] <= STATE_DRAINING;
        end else if (idle_hit) begin
          op_state[i] <= STATE_IDLE;
        end
        if (lock_set) begin
          op_lock[i] <= 1'b1;
        end else if (lock_clear) begin
          op_lock[i] <= 1'b0;
        end
        if (fix_set) begin
          op_fix[i] <= 1'b1;
        end else if (fix_clear) begin
          op_fix[i] <= 1'b0;
        end
        if (fail_set) begin
          op_failed[i] <= 1'b1;
        end
        if (first_clear) begin
          op_first[i] <= 1'b0;
        end
        if (expected_hit) begin
          op_expected[i] <= expected_next;
        end
        if (op_state[i] == STATE_ARMED) begin
          op_remaining[i] <= remaining_next;
          op_final[i]     <= final_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete_hit_q[i] <= 1'b0;
      end else begin
        complete_hit_q[i] <= complete_hit;
      end
    end
  end

`ifndef SYNTHESIS
  for (genvar k = 0; k < CLEARS; k++) begin : g_check
    assert_clear_armed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      clear_valid_q[k] |-> op_state[clear_op_q[k]] == STATE_ARMED && op_remaining[clear_op_q[k]] != '0);
  end
`endif

endmodule
