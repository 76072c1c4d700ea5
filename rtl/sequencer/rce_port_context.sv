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
  output logic                          pop,

  // Entry behind the head
  input  logic                          next_valid,
  input  logic [OP_W-1:0]               next_op,
  input  logic [RANK_W-1:0]             next_rank,
  input  logic [LINE_W-1:0]             next_line,
  input  logic                          next_last,

  // Control fields of the head and of the entry behind it next cycle,
  // either the arriving beat or stored fields
  input  logic [BEAT_W-1:DATA_W]        in_control,
  input  logic                          head_from_input,
  input  logic                          next_from_input,
  input  logic [BEAT_W-1:DATA_W]        head_stored_next,
  input  logic [BEAT_W-1:DATA_W]        next_stored_next,
  input  logic                          head_stale_next,
  input  logic                          next_stale_next,

  // Operation of the entry being judged
  output logic                          judge_from_input,
  output logic [OP_W-1:0]               judge_stored_op,
  output logic [OP_W-1:0]               judge_op,
  output logic [RANK_W-1:0]             judge_rank,
  input  logic [1:0]                    look_state,
  input  logic                          look_fp,
  input  logic [LINE_W-1:0]             look_lines,
  input  logic [RANK_W-1:0]             look_expected,
  input  logic                          look_fix,
  input  logic                          look_final,
  input  logic                          look_two_left,
  input  logic                          look_failed,
  input  logic                          look_first,
  input  logic                          look_duplicate,
  input  logic                          touch_head,
  input  logic                          touch_kept,
  input  logic                          touch_next,

  // Shared resources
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
  output logic                          clean_end,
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
  output logic                          fix_check_valid,
  output logic [RANK_W-1:0]             fix_check_rank,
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

  typedef enum logic [2:0] {
    CTX_HEAD  = 3'd0,
    CTX_ISSUE = 3'd1,
    CTX_PARK  = 3'd2,
    CTX_DROP  = 3'd3,
    CTX_END   = 3'd4
  } context_state_t;

  localparam logic [1:0] STATE_ARMED    = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;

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
  logic              in_head;

  // ==========================================================================
  // Row copy
  // ==========================================================================
  logic               row_pending;
  logic               row_valid;
  logic [OP_W-1:0]    row_op;
  logic [OP_W-1:0]    row_op_next;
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
    .row_op_next     (row_op_next),
    .row_stored      (row_stored),
    .early_mask      (early_mask)
  );


  // ==========================================================================
  // Verdicts
  // ==========================================================================
  // A head is judged in the cycle before it acts, from registered state.
  // The entry behind the head is judged every cycle, so that it can act as
  // soon as the head leaves. A verdict is dropped when anything that it
  // read changes, except for the end of this port's own packet, whose
  // effect on the operation is applied to the verdict directly.
  typedef struct packed {
    logic              drop;
    logic [2:0]        kind;
    logic              sum;
    logic              park;
    logic              needs_row;
    logic              armed;
    logic              capture;
    logic              first;
    logic              ends;
    logic              last_ok;
    logic [LINE_W-1:0] lines;
    logic              fp;
  } verdict_t;

  function automatic verdict_t judge(
    input logic               malformed,
    input logic [RANK_W-1:0]  rank,
    input logic [LINE_W-1:0]  line,
    input logic               last,
    input logic               fp,
    input logic [SOURCES-1:0] rank_onehot,
    input logic [1:0]         op_state,
    input logic               op_fp,
    input logic [LINE_W-1:0]  op_lines,
    input logic [RANK_W-1:0]  op_expected,
    input logic               op_fix,
    input logic               op_final,
    input logic               op_failed,
    input logic               op_first,
    input logic               duplicate,
    input logic               have_row,
    input logic [SOURCES-1:0] stored_row,
    input logic               disarm_hit);
    verdict_t v;
    v           = '0;
    v.kind      = ERR_MALFORMED;
    v.armed     = op_state == STATE_ARMED && !disarm_hit;
    v.capture   = op_final && !op_failed;
    v.first     = op_first;
    v.ends      = last || op_lines == '0;
    v.last_ok   = last == (op_lines == '0);
    v.lines     = op_lines;
    v.fp        = op_fp;
    if (malformed) begin
      v.drop = 1'b1;
      v.kind = ERR_MALFORMED;
    end else if (line != '0) begin
      v.drop = 1'b1;
      v.kind = ERR_SEQUENCE;
    end else if (!v.armed) begin
      v.drop = 1'b1;
      v.kind = ERR_NOT_ARMED;
    end else if (fp != op_fp) begin
      v.drop = 1'b1;
      v.kind = ERR_DTYPE;
    end else if (op_fix) begin
      v.drop = 1'b0;
    end else if (rank < op_expected) begin
      v.drop = 1'b1;
      v.kind = ERR_RANK;
    end else if (rank == op_expected) begin
      v.needs_row = v.ends;
      if (duplicate) begin
        v.drop = 1'b1;
        v.kind = ERR_DUPLICATE;
      end else begin
        v.sum = 1'b1;
      end
    end else begin
      v.needs_row = 1'b1;
      if (!have_row) begin
        v.drop = 1'b0;
      end else if ((stored_row & rank_onehot) == '0) begin
        v.drop = 1'b1;
        v.kind = ERR_RANK;
      end else if (duplicate) begin
        v.drop = 1'b1;
        v.kind = ERR_DUPLICATE;
      end else begin
        v.park = 1'b1;
      end
    end
    return v;
  endfunction

  verdict_t          verdict_q;
  logic              verdict_valid_q;
  logic              judge_head_q;
  logic              judge_head_d;
  verdict_t          verdict_plain;
  verdict_t          verdict_after_end;
  logic              own_end_hits;

  logic              item_malformed;
  logic [OP_W-1:0]   item_op;
  logic [RANK_W-1:0] item_rank;
  logic [LINE_W-1:0] item_line;
  logic              item_last;
  logic              item_fp;
  logic [SOURCES-1:0] item_rank_onehot;
  logic              item_disarm;
  logic              item_have_row;

  logic judge_head;

  assign judge_head = judge_head_q;

  // The fields of the entry to judge are registered, chosen by the next
  // value of judge_head_q, so that the lookups start from flops.
  logic [BEAT_W-1:DATA_W] item_next;
  logic [BEAT_W-1:DATA_W] item_stored_next;
  logic [BEAT_W-1:DATA_W] item_q;
  logic                   item_from_input;

  assign item_from_input  = judge_head_d ? head_from_input : next_from_input;
  assign item_stored_next = judge_head_d ? head_stored_next : next_stored_next;
  assign item_next        = item_from_input ? in_control : item_stored_next;

  // An entry queued before the last ARM of its operation is judged as if
  // the operation were not armed
  logic item_stale_q;

  always_ff @(posedge clk) begin
    item_stale_q <= judge_head_d ? head_stale_next : next_stale_next;
  end

  // Both candidates' ranks are decoded ahead of the choice, which settles
  // late. The arriving beat reaches the partition late in the cycle and far
  // from here, so the registers hold the rank as two one-hot halves, which
  // are combined after the choice.
  localparam int HALF_W = RANK_W / 2;
  localparam int HALVES = 1 << HALF_W;

  typedef struct packed {
    logic [HALVES-1:0] high;
    logic [HALVES-1:0] low;
  } rank_halves_t;

  function automatic rank_halves_t split_rank(input logic [RANK_W-1:0] rank);
    rank_halves_t halves;
    halves.high = HALVES'(1) << rank[HALF_W +: HALF_W];
    halves.low  = HALVES'(1) << rank[HALF_W-1:0];
    return halves;
  endfunction

  rank_halves_t in_rank_halves;
  rank_halves_t head_rank_halves_q;
  rank_halves_t next_rank_halves_q;
  rank_halves_t item_rank_halves;

  assign in_rank_halves = split_rank(in_control[BEAT_RANK_LO +: RANK_W]);

  always_ff @(posedge clk) begin
    item_q             <= item_next;
    head_rank_halves_q <= head_from_input ? in_rank_halves
                        : split_rank(head_stored_next[BEAT_RANK_LO +: RANK_W]);
    next_rank_halves_q <= next_from_input ? in_rank_halves
                        : split_rank(next_stored_next[BEAT_RANK_LO +: RANK_W]);
  end

  // Row copy matches, compared a cycle early from the next values. The
  // arriving beat is compared bit by bit and reduced after the register.
  logic [OP_W-1:0] in_op;
  logic [OP_W-1:0] op_next;
  logic [OP_W-1:0] row_match_bits_q;
  logic            row_match_input;
  logic            row_match_head_q;
  logic            row_match_item_q;
  logic            row_match_context_q;
  logic            head_input_q;
  logic            item_input_q;

  assign in_op   = in_control[BEAT_OP_LO +: OP_W];
  assign op_next = !rst_n ? '0 : in_head ? head_op : op_q;

  always_ff @(posedge clk) begin
    row_match_bits_q    <= row_op_next ~^ in_op;
    row_match_head_q    <= row_op_next == head_stored_next[BEAT_OP_LO +: OP_W];
    row_match_item_q    <= row_op_next == item_stored_next[BEAT_OP_LO +: OP_W];
    row_match_context_q <= row_op_next == op_next;
    head_input_q        <= head_from_input;
    item_input_q        <= item_from_input;
  end

  assign row_match_input  = &row_match_bits_q;
  assign row_have_head    = row_valid && (head_input_q ? row_match_input : row_match_head_q);
  assign row_have_context = row_valid && row_match_context_q;

  assign item_rank_halves = judge_head_q ? head_rank_halves_q : next_rank_halves_q;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      item_rank_onehot[i] = item_rank_halves.high[i / HALVES] && item_rank_halves.low[i % HALVES];
    end
  end

  assign item_malformed   = item_q[BEAT_MALFORMED];
  assign item_op          = item_q[BEAT_OP_LO +: OP_W];
  assign item_rank        = item_q[BEAT_RANK_LO +: RANK_W];
  assign item_line        = item_q[BEAT_LINE_LO +: LINE_W];
  assign item_last        = item_q[BEAT_LAST];
  assign item_fp          = item_q[BEAT_FP];
  assign judge_from_input = item_from_input;
  assign judge_stored_op  = item_stored_next[BEAT_OP_LO +: OP_W];
  assign judge_op         = item_op;
  assign judge_rank       = item_rank;


  assign item_disarm   = (disarm_valid && disarm_op == item_op) || item_stale_q;
  assign item_have_row = row_valid && (item_input_q ? row_match_input : row_match_item_q);

  // The own packet's end moves the expected rank, clears first and takes
  // one rank from the count, which can complete the operation. A break of
  // another packet of the operation in the same cycle stales the verdict.
  logic [RANK_W-1:0] bypass_expected;
  logic              issue_end;

  assign own_end_hits = issue_end && clear_op == item_op;

  always_comb begin
    verdict_plain = judge(item_malformed, item_rank, item_line, item_last, item_fp,
                          item_rank_onehot, look_state, look_fp, look_lines, look_expected,
                          look_fix, look_final, look_failed, look_first, look_duplicate,
                          item_have_row, row_stored, item_disarm);
    verdict_after_end = judge(item_malformed, item_rank, item_line, item_last, item_fp,
                              item_rank_onehot, look_final ? STATE_DRAINING : look_state,
                              look_fp, look_lines, bypass_expected, look_fix, look_two_left,
                              look_failed, 1'b0, look_duplicate, item_have_row, row_stored,
                              item_disarm);
  end

  // ==========================================================================
  // Head judgement in use
  // ==========================================================================
  logic head_capture;
  logic head_ends;
  logic head_last_ok;
  logic judge_drop;
  logic [2:0] judge_kind;
  logic judge_sum;
  logic judge_park;
  logic judge_needs_row;
  logic head_disarm;
  logic start_grant;

  assign head_capture    = verdict_q.capture;
  assign head_ends       = verdict_q.ends;
  assign head_last_ok    = verdict_q.last_ok;
  assign judge_drop      = verdict_q.drop;
  assign judge_kind      = verdict_q.kind;
  assign judge_sum       = verdict_q.sum;
  assign judge_park      = verdict_q.park;
  assign judge_needs_row = verdict_q.needs_row;

  // The operation of a DISARM is held for cycles before the command is
  // valid, so its comparisons with the head and the context are registered.
  logic head_target_q;
  logic context_target_q;

  always_ff @(posedge clk) begin
    head_target_q    <= pop ? disarm_op == next_op : disarm_op == head_op;
    context_target_q <= in_head ? disarm_op == head_op : disarm_op == op_q;
  end

  assign head_disarm = disarm_valid && head_target_q;

  // ==========================================================================
  // Beat check in a packet
  // ==========================================================================
  logic beat_match;
  logic beat_last_ok;
  logic beat_accept;
  logic beat_break;

  // The checks of the beat at the head are made in the cycle before, for
  // the entry behind the head if the head leaves and for the head if it
  // stays. A beat that enters an empty queue is checked in its first cycle.
  logic              check_known_q;
  logic              check_follows_q;
  logic              check_last_ok_q;
  logic [OP_W-1:0]   ahead_op;
  logic [RANK_W-1:0] ahead_rank;
  logic [LINE_W:0]   ahead_line;
  logic [LINE_W-1:0] ahead_lines;
  logic [LINE_W:0]   stay_line;
  logic [LINE_W-1:0] stay_lines;
  logic              next_follows;
  logic              next_last_ok;
  logic              head_follows;
  logic              head_stay_last_ok;

  assign ahead_op    = (state_q == CTX_HEAD) ? head_op : op_q;
  assign ahead_rank  = (state_q == CTX_HEAD) ? head_rank : rank_q;
  assign ahead_line  = ((state_q == CTX_HEAD) ? {1'b0, head_line} : line_q) + 1'b1;
  assign ahead_lines = (state_q == CTX_HEAD) ? verdict_q.lines : lines_q;
  assign stay_line   = (state_q == CTX_HEAD) ? '0 : line_q;
  assign stay_lines  = ahead_lines;

  assign next_follows      = next_op == ahead_op && next_rank == ahead_rank
                          && {1'b0, next_line} == ahead_line;
  assign next_last_ok      = next_last == (ahead_line[LINE_W-1:0] == ahead_lines);
  assign head_follows      = (state_q == CTX_HEAD)
                          || (head_op == op_q && head_rank == rank_q);
  assign head_stay_last_ok = head_last == (stay_line[LINE_W-1:0] == stay_lines);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_known_q <= 1'b0;
    end else begin
      check_known_q <= pop ? next_valid : head_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_follows_q <= pop ? next_follows : (head_follows && {1'b0, head_line} == stay_line);
    check_last_ok_q <= pop ? next_last_ok : head_stay_last_ok;
  end

  assign beat_match   = check_known_q && check_follows_q;
  assign beat_last_ok = check_last_ok_q;

  logic in_packet;
  logic park_line0_break;

  assign in_packet        = state_q == CTX_ISSUE || state_q == CTX_PARK;
  assign beat_accept      = in_packet && beat_match && beat_last_ok;
  assign park_line0_break = state_q == CTX_PARK && beat_match && line_q == '0 && !beat_last_ok;
  assign beat_break       = in_packet && check_known_q && !(beat_match && beat_last_ok) && !park_line0_break;

  logic context_cut;
  assign context_cut = (state_q == CTX_ISSUE || state_q == CTX_PARK || state_q == CTX_END)
                    && disarm_valid && context_target_q;

  // ==========================================================================
  // Requests
  // ==========================================================================
  assign in_head = state_q == CTX_HEAD && head_valid && verdict_valid_q;

  assign park_request = in_head && judge_park && admit_ok && !yield && !head_disarm;

  always_comb begin
    issue_request = 1'b0;
    if (in_head) begin
      issue_request = judge_sum && admit_ok && !yield && !head_disarm
                   && (!head_capture || job_ok)
                   && (!head_ends || head_last_ok || row_have_head);
    end else if (state_q == CTX_ISSUE && !context_cut) begin
      issue_request = beat_accept && (!head_last || row_have_context);
    end
  end

  assign issue_slice   = head_op[1:0] + head_line[1:0];
  assign issue_addr    = {head_op, head_line[2]};
  assign issue_fp      = (state_q == CTX_HEAD) ? head_fp : fp_q;
  assign issue_kind    = (state_q == CTX_HEAD) ? (verdict_q.first ? KIND_FIRST : KIND_ADD) : kind_q;
  assign issue_capture = (state_q == CTX_HEAD) ? head_capture : capture_q;
  assign issue_entry   = {head_line[2], (state_q == CTX_HEAD) ? job_id : job_q};

  assign park_write_request = state_q == CTX_PARK && !context_cut && beat_accept;
  assign park_write_addr    = {entry_q[4:0], head_line};
  assign park_write_last    = head_last;

  assign row_request    = !row_pending && !row_return
                       && ((in_head && verdict_q.armed && judge_needs_row && !row_have_head)
                        || ((state_q == CTX_ISSUE || state_q == CTX_END) && !row_have_context));
  assign row_request_op = (state_q == CTX_HEAD) ? head_op : op_q;

  assign start_grant = in_head && judge_sum && issue_grant;

  // A packet that ends on its first beat issues without waiting for the
  // row. Its end is applied once the row arrives, and the operation stays
  // locked until then.
  logic end_deferred;
  logic end_fire;

  assign end_deferred = start_grant && head_ends && !row_have_head;
  assign end_fire     = state_q == CTX_END && !context_cut && row_have_context;

  // ==========================================================================
  // Events
  // ==========================================================================
  logic [RANK_W-1:0]  end_rank;
  logic [SOURCES-1:0] end_row;
  logic [SOURCES-1:0] end_early;
  logic               early_other;

  assign end_rank = (state_q == CTX_HEAD) ? head_rank : rank_q;

  // The ending rank is taken from registered one-hot halves, which keeps
  // a decoder out of the path to the next expected rank.
  rank_halves_t       rank_halves_q;
  rank_halves_t       end_halves;
  logic [SOURCES-1:0] end_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_halves_q <= split_rank('0);
    end else if (in_head) begin
      rank_halves_q <= head_rank_halves_q;
    end
  end

  assign end_halves = (state_q == CTX_HEAD) ? head_rank_halves_q : rank_halves_q;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      end_onehot[i] = end_halves.high[i / HALVES] && end_halves.low[i % HALVES];
    end
  end

  assign end_row   = row_stored & ~end_onehot;
  assign end_early = early_mask & ~end_onehot;

  // The next expected rank is taken from the copy without this cycle's
  // breaks. When another packet of the operation breaks in the same cycle,
  // the end asks for the expected rank to be recomputed instead.
  assign early_other = end_early != '0;

  rce_first_set #(.WIDTH(SOURCES)) u_next_expected (
    .bits  (end_row),
    .index (bypass_expected)
  );

  logic issue_break;
  logic park_break;

  // A head with the wrong last flag is summed as line 0, then its packet ends
  // as broken, because line 0 itself is a valid line of the operation.
  assign issue_end   = (start_grant && head_ends && head_last_ok && row_have_head)
                    || (state_q == CTX_ISSUE && issue_grant && head_last)
                    || end_fire;
  assign issue_break = (start_grant && head_ends && !head_last_ok)
                    || (state_q == CTX_ISSUE && !context_cut && beat_break);
  assign park_break  = state_q == CTX_PARK && !context_cut && (beat_break || park_line0_break);

  always_comb begin
    clear_valid    = issue_end || issue_break || park_break;
    clean_end      = issue_end;
    clear_early    = (state_q == CTX_ISSUE && !context_cut && beat_break) || park_break;
    clear_op       = (state_q == CTX_HEAD) ? head_op : op_q;
    clear_rank     = end_rank;

    start_valid    = start_grant;
    start_lock     = !head_ends || !row_have_head;
    start_op       = head_op;

    unlock_valid   = (issue_end || issue_break) && state_q != CTX_HEAD;
    expected_valid = (issue_end || issue_break) && !early_other
                  && (state_q == CTX_HEAD || row_have_context);
    expected_rank  = bypass_expected;
    fix_valid      = (issue_break && state_q == CTX_ISSUE && !row_have_context)
                  || ((issue_end || issue_break) && early_other);
    fix_check_valid = park_break;
    fix_check_rank  = rank_q;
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
    end else if (context_cut && (state_q == CTX_ISSUE || state_q == CTX_END)) begin
      error_valid = 1'b1;
      error_kind  = ERR_REMOVED;
    end
  end

  // ==========================================================================
  // Pop and next state
  // ==========================================================================
  logic drop_follow;
  assign drop_follow = state_q == CTX_DROP && beat_match;

  assign pop = (in_head && judge_drop)
            || (issue_grant && (start_grant || state_q == CTX_ISSUE))
            || (park_write_grant && park_write_request)
            || (park_line0_break && !context_cut)
            || drop_follow;

  always_comb begin
    state_next = state_q;
    line_next  = line_q;
    if (context_cut) begin
      state_next = (state_q == CTX_END) ? CTX_HEAD : CTX_DROP;
    end else begin
      unique case (state_q)
        CTX_HEAD: begin
          if (in_head && judge_drop) begin
            state_next = head_last ? CTX_HEAD : CTX_DROP;
            line_next  = {1'b0, head_line} + 1'b1;
          end else if (end_deferred) begin
            state_next = CTX_END;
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
        CTX_END: begin
          if (end_fire) begin
            state_next = CTX_HEAD;
          end
        end
        CTX_DROP: begin
          if (drop_follow) begin
            state_next = head_last ? CTX_HEAD : CTX_DROP;
            line_next  = line_q + 1'b1;
          end else if (check_known_q) begin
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
        lines_q <= verdict_q.lines;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_head) begin
      fp_q      <= verdict_q.fp;
      kind_q    <= verdict_q.first ? KIND_FIRST : KIND_ADD;
      capture_q <= head_capture;
      job_q     <= job_id;
      entry_q   <= park_entry;
    end
  end

  // ==========================================================================
  // Verdict register
  // ==========================================================================
  // A verdict survives only while its entry stays at the head and nothing
  // that it read has changed, so it always equals a fresh judgement.
  logic own_touch;

  assign own_touch = row_return || (clear_valid && !issue_end);

  // The choice of the entry to judge drives wide multiplexers, so it is
  // kept in a register of its own, equal to CTX_HEAD or CTX_END and no
  // verdict.
  logic verdict_valid_d;

  // While a deferred end waits, the head is judged every cycle, so that
  // it can start in the cycle after the end.
  always_comb begin
    if (pop) begin
      verdict_valid_d = next_valid && !touch_next && !own_touch && !end_deferred;
    end else if (end_fire) begin
      verdict_valid_d = head_valid && !touch_head && !own_touch;
    end else begin
      verdict_valid_d = state_q == CTX_HEAD && head_valid && !own_touch
                     && (judge_head ? !touch_head : !touch_kept);
    end
  end

  assign judge_head_d = (state_next == CTX_HEAD || state_next == CTX_END) && !verdict_valid_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid_q <= 1'b0;
      judge_head_q    <= 1'b1;
    end else begin
      verdict_valid_q <= verdict_valid_d;
      judge_head_q    <= judge_head_d;
    end
  end


  always_ff @(posedge clk) begin
    if ((pop || end_fire) && own_end_hits) begin
      verdict_q <= verdict_after_end;
    end else if (pop || judge_head) begin
      verdict_q <= verdict_plain;
    end
  end

  assign judging      = in_head;
  assign busy         = state_q == CTX_ISSUE || state_q == CTX_PARK || state_q == CTX_END;
  assign context_op   = op_q;
  assign context_rank  = rank_q;
  assign context_lines = lines_q;
  assign context_fp    = fp_q;

`ifndef SYNTHESIS
  assert_judge_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    judge_head_q == ((state_q == CTX_HEAD || state_q == CTX_END) && !verdict_valid_q));
  assert_judge_item_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    judge_head_q && head_valid |-> item_op == head_op && item_rank == head_rank
                                && item_line == head_line && item_last == head_last);
  assert_judge_item_next : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !judge_head_q && next_valid |-> item_op == next_op && item_rank == next_rank
                                 && item_line == next_line && item_last == next_last);
  assert_row_match_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    head_valid |-> row_have_head == (row_valid && row_op == head_op));
  assert_row_match_context : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    row_have_context == (row_valid && row_op == op_q));
  assert_end_onehot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (state_q != CTX_HEAD || head_valid) |-> end_onehot == SOURCES'(1) << end_rank);
  assert_row_match_item : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (judge_head_q ? head_valid : next_valid) |-> item_have_row == (row_valid && row_op == item_op));
`endif

endmodule
