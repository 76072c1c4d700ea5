// ============================================================================
// rce_replay_context.sv  Replay of a parked packet
// ============================================================================

module rce_replay_context
  import rce_pkg::*;
#(
  parameter int CLEARS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Entry ready for replay
  input  logic                          candidate_valid,
  input  logic [4:0]                    candidate_entry,
  input  logic [OP_W-1:0]               candidate_op,
  input  logic [RANK_W-1:0]             candidate_rank,
  input  logic [1:0]                    candidate_op_state,
  input  logic                          candidate_op_fix,
  input  logic                          candidate_op_lock,
  input  logic                          candidate_op_final,
  input  logic                          candidate_op_failed,
  input  logic                          candidate_op_first,
  input  logic                          candidate_pending,

  input  logic                          admit_ok,
  output logic                          job_intent,
  input  logic                          job_ok,
  input  logic [1:0]                    job_id,

  // Header and payload reads
  input  logic                          header_busy,
  output logic                          header_read,
  output logic [4:0]                    header_addr,
  input  logic [45:0]                   header_data,
  output logic                          payload_read,
  output logic [7:0]                    payload_addr,

  output logic                          issue_request,
  output logic [1:0]                    issue_slice,
  output logic [ADDR_W-1:0]             issue_addr,
  output logic [1:0]                    stay_slice,
  output logic [ADDR_W-1:0]             stay_addr,
  output logic [1:0]                    next_slice,
  output logic [ADDR_W-1:0]             next_addr,
  output logic [1:0]                    issue_kind,
  output logic                          issue_capture,
  output logic [ENTRY_W-1:0]            issue_entry,
  output logic                          issue_fp,
  input  logic                          issue_grant,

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
  input  logic                          disarm_valid,
  input  logic [OP_W-1:0]               disarm_op,

  output logic                          busy,
  output logic [OP_W-1:0]               context_op,
  output logic [RANK_W-1:0]             context_rank,

  // Events
  output logic                          start_valid,
  output logic [OP_W-1:0]               start_op,
  output logic                          clear_valid,
  output logic [OP_W-1:0]               clear_op,
  output logic [RANK_W-1:0]             clear_rank,
  output logic                          expected_valid,
  output logic [RANK_W-1:0]             expected_rank,
  output logic                          job_take,
  output logic                          job_done,
  output logic [1:0]                    job_done_id,
  output logic                          entry_free,
  output logic [4:0]                    entry_free_index
);

  typedef enum logic [1:0] {
    REPLAY_IDLE   = 2'd0,
    REPLAY_HEADER = 2'd1,
    REPLAY_RUN    = 2'd2
  } replay_state_t;

  localparam logic [1:0] STATE_ARMED = 2'd1;

  replay_state_t     state_q;
  logic [4:0]        entry_q;
  logic [OP_W-1:0]   op_q;
  logic [RANK_W-1:0] rank_q;
  logic [LINE_W-1:0] line_q;
  logic [LINE_W-1:0] lines_q;
  logic              fp_q;
  logic [1:0]        kind_q;
  logic              capture_q;
  logic [1:0]        job_q;

  // ==========================================================================
  // Start
  // ==========================================================================
  logic candidate_capture;
  logic start;
  logic cut;
  logic target_q;

  // The DISARM operation is held before the command is valid
  always_ff @(posedge clk) begin
    target_q <= start ? disarm_op == candidate_op : disarm_op == op_q;
  end

  assign candidate_capture = candidate_op_final && !candidate_op_failed;
  assign job_intent        = state_q == REPLAY_IDLE && candidate_valid && candidate_capture;
  assign start             = state_q == REPLAY_IDLE && candidate_valid
                          && candidate_op_state == STATE_ARMED
                          && !(disarm_valid && disarm_op == candidate_op)
                          && !candidate_op_fix && !candidate_op_lock && !candidate_pending
                          && !header_busy && admit_ok && (!candidate_capture || job_ok);
  assign cut               = state_q != REPLAY_IDLE && disarm_valid && target_q;

  assign header_read = start;
  assign header_addr = candidate_entry;
  assign start_valid = start;
  assign start_op    = candidate_op;
  assign job_take    = start && candidate_capture;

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

  // Row copy match, compared a cycle early from the next values
  logic [OP_W-1:0] op_next;
  logic            row_match_q;

  assign op_next = !rst_n ? '0 : (state_q == REPLAY_IDLE && start) ? candidate_op : op_q;

  always_ff @(posedge clk) begin
    row_match_q <= row_op_next == op_next;
  end

  assign row_have       = row_valid && row_match_q;
  assign row_request    = state_q == REPLAY_RUN && !row_have && !row_pending && !row_return;
  assign row_request_op = op_q;

  // ==========================================================================
  // Beats
  // ==========================================================================
  logic last_line;
  logic finish;

  assign last_line     = line_q == lines_q;
  assign issue_request = state_q == REPLAY_RUN && !cut && (!last_line || row_have);
  assign issue_slice   = op_q[1:0] + line_q[1:0];
  assign issue_addr    = {op_q, line_q[2]};

  // Beat offered next cycle, for the spacing check made one cycle ahead
  logic [LINE_W-1:0] stay_line;
  logic [LINE_W-1:0] next_line;

  assign stay_line  = (state_q == REPLAY_RUN) ? line_q : '0;
  assign next_line  = line_q + 1'b1;
  assign stay_slice = op_q[1:0] + stay_line[1:0];
  assign stay_addr  = {op_q, stay_line[2]};
  assign next_slice = op_q[1:0] + next_line[1:0];
  assign next_addr  = {op_q, next_line[2]};
  assign issue_kind    = kind_q;
  assign issue_capture = capture_q;
  assign issue_entry   = {line_q[2], job_q};
  assign issue_fp      = fp_q;
  // The payload is read whenever a beat is offered, so that the RAM address
  // does not wait for the slice grant. A read that loses is repeated.
  assign payload_read  = issue_request;
  assign payload_addr  = {entry_q, line_q};
  assign finish        = issue_grant && last_line;

  logic [SOURCES-1:0] end_row;

  always_comb begin
    end_row         = row_early;
    end_row[rank_q] = 1'b0;
  end

  rce_first_set #(.WIDTH(SOURCES)) u_next_expected (
    .bits  (end_row),
    .index (expected_rank)
  );

  assign clear_valid      = finish;
  assign clear_op         = op_q;
  assign clear_rank       = rank_q;
  assign expected_valid   = finish;
  assign job_done         = finish && capture_q;
  assign job_done_id      = job_q;
  assign entry_free       = finish;
  assign entry_free_index = entry_q;

  // ==========================================================================
  // State
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= REPLAY_IDLE;
      op_q    <= '0;
      rank_q  <= '0;
      line_q  <= '0;
      lines_q <= '0;
    end else begin
      unique case (state_q)
        REPLAY_IDLE: begin
          if (start) begin
            state_q <= REPLAY_HEADER;
            op_q    <= candidate_op;
            rank_q  <= candidate_rank;
          end
        end
        REPLAY_HEADER: begin
          state_q <= cut ? REPLAY_IDLE : REPLAY_RUN;
          line_q  <= '0;
          lines_q <= header_data[LINE_W+RANK_W+OP_W-1:RANK_W+OP_W];
        end
        REPLAY_RUN: begin
          if (cut || finish) begin
            state_q <= REPLAY_IDLE;
          end else if (issue_grant) begin
            line_q <= line_q + 1'b1;
          end
        end
        default: state_q <= REPLAY_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_q   <= candidate_entry;
      kind_q    <= candidate_op_first ? KIND_FIRST : KIND_ADD;
      capture_q <= candidate_capture;
      job_q     <= job_id;
    end
    if (state_q == REPLAY_HEADER) begin
      fp_q <= header_data[LINE_W+RANK_W+OP_W];
    end
  end

  assign busy         = state_q != REPLAY_IDLE;
  assign context_op   = op_q;
  assign context_rank = rank_q;

`ifndef SYNTHESIS
  assert_header_matches : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state_q == REPLAY_HEADER |-> header_data[OP_W-1:0] == op_q
                              && header_data[RANK_W+OP_W-1:OP_W] == rank_q);
  assert_row_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    row_have == (row_valid && row_op == op_q));
`endif

endmodule
