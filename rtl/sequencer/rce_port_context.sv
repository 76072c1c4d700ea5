// ============================================================================
// rce_port_context.sv  Order check and packet state of one port
// ============================================================================

module rce_port_context
  import rce_pkg::*;
#(
  parameter int CLEARS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Queue head
  input  logic                          head_valid,
  input  logic [OP_W-1:0]               head_op,
  input  logic [RANK_W-1:0]             head_rank,
  input  logic [LINE_W-1:0]             head_line,
  input  logic                          head_last,
  input  logic                          head_fp,
  input  logic                          head_malformed,
  input  logic [SOURCES-1:0]            head_rank_onehot,
  output logic                          pop,

  // Operation of the head
  input  logic [1:0]                    head_op_state,
  input  logic                          head_op_fp,
  input  logic [LINE_W-1:0]             head_op_lines,
  input  logic [RANK_W-1:0]             head_op_expected,
  input  logic                          head_op_fix,
  input  logic                          head_op_final,
  input  logic                          head_op_failed,
  input  logic                          head_op_first,
  input  logic [RANK_W-1:0]             context_op_expected,

  // Shared resources
  input  logic                          duplicate,
  input  logic                          yield,
  input  logic                          admit_ok,
  input  logic                          job_ok,
  input  logic [1:0]                    job_id,

  output logic                          park_request,
  input  logic                          park_grant,
  input  logic [4:0]                    park_entry,
  output logic                          park_write_request,
  input  logic                          park_write_grant,
  output logic [7:0]                    park_write_addr,
  output logic                          park_write_last,

  output logic                          issue_request,
  output logic [1:0]                    issue_slice,
  output logic [ADDR_W-1:0]             issue_addr,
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

  // Packet in progress, for duplicate checks
  output logic                          judging,
  output logic                          busy,
  output logic [OP_W-1:0]               context_op,
  output logic [RANK_W-1:0]             context_rank,
  output logic [LINE_W-1:0]             context_lines,
  output logic                          context_fp,

  // Events
  output logic                          clear_valid,
  output logic                          clear_early,
  output logic [OP_W-1:0]               clear_op,
  output logic [RANK_W-1:0]             clear_rank,
  output logic                          start_valid,
  output logic                          start_lock,
  output logic [OP_W-1:0]               start_op,
  output logic                          unlock_valid,
  output logic                          expected_valid,
  output logic [RANK_W-1:0]             expected_rank,
  output logic                          fix_valid,
  output logic                          fail_valid,
  output logic                          job_take,
  output logic                          job_done,
  output logic [1:0]                    job_done_id,
  output logic                          park_free,
  output logic [4:0]                    park_free_entry,
  output logic                          error_valid,
  output logic [2:0]                    error_kind,
  output logic [OP_W-1:0]               error_op,
  output logic [RANK_W-1:0]             error_rank
);

  typedef enum logic [1:0] {
    CTX_HEAD  = 2'd0,
    CTX_ISSUE = 2'd1,
    CTX_PARK  = 2'd2,
    CTX_DROP  = 2'd3
  } context_state_t;

  localparam logic [1:0] STATE_ARMED = 2'd1;

  context_state_t    state_q;
  context_state_t    state_next;
  logic [OP_W-1:0]   op_q;
  logic [RANK_W-1:0] rank_q;
  logic [LINE_W:0]   line_q;
  logic [LINE_W:0]   line_next;
  logic [LINE_W-1:0] lines_q;
  logic              fp_q;
  logic [1:0]        kind_q;
  logic              capture_q;
  logic [1:0]        job_q;
  logic [4:0]        entry_q;

  // ==========================================================================
  // Row copy
  // ==========================================================================
  logic               row_pending;
  logic               row_valid;
  logic [OP_W-1:0]    row_op;
  logic [SOURCES-1:0] row_early;
  logic [SOURCES-1:0] early_mask;
  logic [SOURCES-1:0] row_stored;
  logic               row_have_head;
  logic               row_have_context;

  rce_row_copy #(.CLEARS(CLEARS)) u_row (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_op      (row_request_op),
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
    .row_stored      (row_stored),
    .early_mask      (early_mask)
  );

  assign row_early = row_stored & ~early_mask;

  assign row_have_head    = row_valid && row_op == head_op;
  assign row_have_context = row_valid && row_op == op_q;

  // ==========================================================================
  // Head judgement
  // ==========================================================================
  logic head_armed;
  logic head_rank_low;
  logic head_rank_expected;
  logic head_capture;
  logic head_ends;
  logic head_last_ok;
  logic judge_drop;
  logic [2:0] judge_kind;
  logic judge_sum;
  logic judge_park;
  logic judge_needs_row;
  logic start_grant;

  assign head_armed         = head_op_state == STATE_ARMED
                           && !(disarm_valid && disarm_op == head_op);
  assign head_rank_low      = head_rank < head_op_expected;
  assign head_rank_expected = head_rank == head_op_expected;
  assign head_capture       = head_op_final && !head_op_failed;
  assign head_last_ok       = head_last == (head_op_lines == '0);
  assign head_ends          = head_last || head_op_lines == '0;

  always_comb begin
    judge_drop      = 1'b0;
    judge_kind      = ERR_MALFORMED;
    judge_sum       = 1'b0;
    judge_park      = 1'b0;
    judge_needs_row = 1'b0;
    if (head_malformed) begin
      judge_drop = 1'b1;
      judge_kind = ERR_MALFORMED;
    end else if (head_line != '0) begin
      judge_drop = 1'b1;
      judge_kind = ERR_SEQUENCE;
    end else if (!head_armed) begin
      judge_drop = 1'b1;
      judge_kind = ERR_NOT_ARMED;
    end else if (head_fp != head_op_fp) begin
      judge_drop = 1'b1;
      judge_kind = ERR_DTYPE;
    end else if (head_op_fix) begin
      judge_drop = 1'b0;
    end else if (head_rank_low) begin
      judge_drop = 1'b1;
      judge_kind = ERR_RANK;
    end else if (head_rank_expected) begin
      judge_needs_row = head_ends;
      if (duplicate) begin
        judge_drop = 1'b1;
        judge_kind = ERR_DUPLICATE;
      end else begin
        judge_sum = 1'b1;
      end
    end else begin
      judge_needs_row = 1'b1;
      if (!row_have_head) begin
        judge_drop = 1'b0;
      end else if ((row_stored & head_rank_onehot) == '0) begin
        judge_drop = 1'b1;
        judge_kind = ERR_RANK;
      end else if (duplicate) begin
        judge_drop = 1'b1;
        judge_kind = ERR_DUPLICATE;
      end else begin
        judge_park = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Beat check in a packet
  // ==========================================================================
  logic beat_match;
  logic beat_last_ok;
  logic beat_accept;
  logic beat_break;

  assign beat_match   = head_valid && head_op == op_q && head_rank == rank_q
                     && {1'b0, head_line} == line_q;
  assign beat_last_ok = head_last == (line_q[LINE_W-1:0] == lines_q);

  logic in_packet;
  logic park_line0_break;

  assign in_packet        = state_q == CTX_ISSUE || state_q == CTX_PARK;
  assign beat_accept      = in_packet && beat_match && beat_last_ok;
  assign park_line0_break = state_q == CTX_PARK && beat_match && line_q == '0 && !beat_last_ok;
  assign beat_break       = in_packet && head_valid && !(beat_match && beat_last_ok) && !park_line0_break;

  logic context_cut;
  assign context_cut = (state_q == CTX_ISSUE || state_q == CTX_PARK)
                    && disarm_valid && disarm_op == op_q;

  // ==========================================================================
  // Requests
  // ==========================================================================
  logic in_head;
  assign in_head = state_q == CTX_HEAD && head_valid;

  assign park_request = in_head && judge_park && admit_ok && !yield;

  always_comb begin
    issue_request = 1'b0;
    if (in_head) begin
      issue_request = judge_sum && admit_ok && !yield
                   && (!head_capture || job_ok)
                   && (!head_ends || row_have_head);
    end else if (state_q == CTX_ISSUE && !context_cut) begin
      issue_request = beat_accept && (!head_last || row_have_context);
    end
  end

  assign issue_slice   = head_op[1:0] + head_line[1:0];
  assign issue_addr    = {head_op, head_line[2]};
  assign issue_fp      = (state_q == CTX_HEAD) ? head_fp : fp_q;
  assign issue_kind    = (state_q == CTX_HEAD) ? (head_op_first ? KIND_FIRST : KIND_ADD) : kind_q;
  assign issue_capture = (state_q == CTX_HEAD) ? head_capture : capture_q;
  assign issue_entry   = {head_line[2], (state_q == CTX_HEAD) ? job_id : job_q};

  assign park_write_request = state_q == CTX_PARK && !context_cut && beat_accept;
  assign park_write_addr    = {entry_q[4:0], head_line};
  assign park_write_last    = head_last;

  assign row_request    = !row_pending && !row_return
                       && ((in_head && head_armed && judge_needs_row && !row_have_head)
                        || (state_q == CTX_ISSUE && !row_have_context));
  assign row_request_op = (state_q == CTX_HEAD) ? head_op : op_q;

  assign start_grant = in_head && judge_sum && issue_grant;

  // ==========================================================================
  // Events
  // ==========================================================================
  logic [RANK_W-1:0] end_rank;
  logic [SOURCES-1:0] end_row;
  logic [RANK_W-1:0]  end_expected;

  assign end_rank = (state_q == CTX_HEAD) ? head_rank : rank_q;

  always_comb begin
    end_row = row_early;
    end_row[end_rank] = 1'b0;
  end

  rce_first_set #(.WIDTH(SOURCES)) u_next_expected (
    .bits  (end_row),
    .index (end_expected)
  );

  logic issue_end;
  logic issue_break;
  logic park_break;

  // A head with the wrong last flag is summed as line 0, then its packet ends
  // as broken, because line 0 itself is a valid line of the operation.
  assign issue_end   = (start_grant && head_ends && head_last_ok)
                    || (state_q == CTX_ISSUE && issue_grant && head_last);
  assign issue_break = (start_grant && head_ends && !head_last_ok)
                    || (state_q == CTX_ISSUE && !context_cut && beat_break);
  assign park_break  = state_q == CTX_PARK && !context_cut && (beat_break || park_line0_break);

  always_comb begin
    clear_valid    = issue_end || issue_break || park_break;
    clear_early    = (state_q == CTX_ISSUE && !context_cut && beat_break) || park_break;
    clear_op       = (state_q == CTX_HEAD) ? head_op : op_q;
    clear_rank     = end_rank;

    start_valid    = start_grant;
    start_lock     = !head_ends;
    start_op       = head_op;

    unlock_valid   = (issue_end || issue_break) && state_q == CTX_ISSUE;
    expected_valid = (issue_end || issue_break)
                  && (state_q == CTX_HEAD || row_have_context);
    expected_rank  = end_expected;
    fix_valid      = (issue_break && state_q == CTX_ISSUE && !row_have_context)
                  || (park_break && rank_q == context_op_expected);
    fail_valid     = issue_break || park_break;

    job_take       = start_grant && head_capture;
    job_done       = issue_end && ((state_q == CTX_HEAD) ? head_capture : capture_q);
    job_done_id    = (state_q == CTX_HEAD) ? job_id : job_q;

    park_free       = park_break;
    park_free_entry = entry_q;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  always_comb begin
    error_valid = 1'b0;
    error_kind  = ERR_SEQUENCE;
    error_op    = op_q;
    error_rank  = rank_q;
    if (in_head && judge_drop) begin
      error_valid = 1'b1;
      error_kind  = judge_kind;
      error_op    = head_op;
      error_rank  = head_rank;
    end else if (issue_break || park_break) begin
      error_valid = 1'b1;
      error_kind  = ERR_SEQUENCE;
      error_op    = clear_op;
      error_rank  = end_rank;
    end else if (context_cut && state_q == CTX_ISSUE) begin
      error_valid = 1'b1;
      error_kind  = ERR_REMOVED;
    end
  end

  // ==========================================================================
  // Pop and next state
  // ==========================================================================
  logic drop_follow;
  assign drop_follow = state_q == CTX_DROP && head_valid && head_op == op_q
                    && head_rank == rank_q && {1'b0, head_line} == line_q;

  assign pop = (in_head && judge_drop)
            || (issue_grant && (start_grant || state_q == CTX_ISSUE))
            || (park_write_grant && park_write_request)
            || (park_line0_break && !context_cut)
            || drop_follow;

  always_comb begin
    state_next = state_q;
    line_next  = line_q;
    if (context_cut) begin
      state_next = CTX_DROP;
    end else begin
      unique case (state_q)
        CTX_HEAD: begin
          if (in_head && judge_drop) begin
            state_next = head_last ? CTX_HEAD : CTX_DROP;
            line_next  = {1'b0, head_line} + 1'b1;
          end else if (start_grant) begin
            state_next = head_ends ? CTX_HEAD : CTX_ISSUE;
            line_next  = (LINE_W+1)'(1);
          end else if (in_head && judge_park && park_grant) begin
            state_next = CTX_PARK;
            line_next  = '0;
          end
        end
        CTX_ISSUE: begin
          if (issue_end || issue_break) begin
            state_next = CTX_HEAD;
          end else if (issue_grant) begin
            line_next = line_q + 1'b1;
          end
        end
        CTX_PARK: begin
          if (park_break) begin
            state_next = CTX_HEAD;
          end else if (park_write_grant && park_write_request) begin
            state_next = head_last ? CTX_HEAD : CTX_PARK;
            line_next  = line_q + 1'b1;
          end
        end
        CTX_DROP: begin
          if (drop_follow) begin
            state_next = head_last ? CTX_HEAD : CTX_DROP;
            line_next  = line_q + 1'b1;
          end else if (head_valid) begin
            state_next = CTX_HEAD;
          end
        end
        default: state_next = CTX_HEAD;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CTX_HEAD;
      line_q  <= '0;
      op_q    <= '0;
      rank_q  <= '0;
      lines_q <= '0;
    end else begin
      state_q <= state_next;
      line_q  <= line_next;
      if (in_head) begin
        op_q    <= head_op;
        rank_q  <= head_rank;
        lines_q <= head_op_lines;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_head) begin
      fp_q      <= head_op_fp;
      kind_q    <= head_op_first ? KIND_FIRST : KIND_ADD;
      capture_q <= head_capture;
      job_q     <= job_id;
      entry_q   <= park_entry;
    end
  end

  assign judging      = in_head;
  assign busy         = state_q == CTX_ISSUE || state_q == CTX_PARK;
  assign context_op   = op_q;
  assign context_rank  = rank_q;
  assign context_lines = lines_q;
  assign context_fp    = fp_q;

endmodule
