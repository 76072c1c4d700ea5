// ============================================================================
// rce_sequencer.sv     Order check, park buffer, crossbar and drain
// ============================================================================

module rce_sequencer
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_open,

  // West side: slice 1 inner edge (port 1 own, port 0 passed)
  input  logic                   west_beat_valid,
  input  logic [BEAT_W-1:0]      west_beat,
  input  logic                   west_pass_valid,
  input  logic [BEAT_W-1:0]      west_pass,
  input  logic                   west_drain_valid,
  input  logic [DRAIN_W-1:0]     west_drain,
  output logic                   west_cmd_valid,
  output logic [CMD_W-1:0]       west_cmd,
  output logic                   west_cmd_pass_valid,
  output logic [CMD_W-1:0]       west_cmd_pass,
  output logic                   west_credit,
  output logic                   west_credit_pass,

  // East side: slice 2 inner edge (port 2 own, port 3 passed)
  input  logic                   east_beat_valid,
  input  logic [BEAT_W-1:0]      east_beat,
  input  logic                   east_pass_valid,
  input  logic [BEAT_W-1:0]      east_pass,
  input  logic                   east_drain_valid,
  input  logic [DRAIN_W-1:0]     east_drain,
  output logic                   east_cmd_valid,
  output logic [CMD_W-1:0]       east_cmd,
  output logic                   east_cmd_pass_valid,
  output logic [CMD_W-1:0]       east_cmd_pass,
  output logic                   east_credit,
  output logic                   east_credit_pass,

  // Result port
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [DATA_W-1:0]      res_data,
  output logic [DESC_W-1:0]      res_desc,

  // Configuration requests from the APB block
  input  logic                   cfg_valid,
  input  logic [2:0]             cfg_kind,
  input  logic [5:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  input  logic [OP_W-1:0]        cfg_op,
  input  logic [SOURCES-1:0]     cfg_mask,
  input  logic [LINE_W-1:0]      cfg_lines,
  input  logic [1:0]             cfg_dtype,
  output logic                   cfg_done,
  output logic [31:0]            cfg_rdata,
  output logic                   cfg_error,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Port p: 0 west_pass, 1 west_beat, 2 east_beat, 3 east_pass.
  // Slice s: 0 west_cmd_pass, 1 west_cmd, 2 east_cmd, 3 east_cmd_pass.
  localparam int CLEARS     = PORTS + 1;
  localparam int PCQ_DEPTH  = 16;
  localparam int ADMIT_MAX  = PCQ_DEPTH - CLEARS;
  localparam int REPLAY     = PORTS;
  localparam int FIXUP      = PORTS + 1;
  localparam int READERS    = PORTS + 2;

  assign scan_out = '0;

  // The partition's reset input is registered like every other input.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end


  // ==========================================================================
  // Port queues
  // ==========================================================================
  logic [PORTS-1:0]              in_valid;
  logic [PORTS-1:0][BEAT_W-1:0]  in_beat;
  logic [PORTS-1:0]              pop;
  logic [PORTS-1:0]              head_valid;
  logic [PORTS-1:0][BEAT_W-1:0]  head_beat;
  logic [PORTS-1:0]              next_valid;
  logic [PORTS-1:0][BEAT_W-1:DATA_W] next_control;
  logic [PORTS-1:0]              head_from_input;
  logic [PORTS-1:0]              next_from_input;
  logic [PORTS-1:0][BEAT_W-1:DATA_W] head_stored_next;
  logic [PORTS-1:0][BEAT_W-1:DATA_W] next_stored_next;
  logic [PORTS-1:0]              credit;
  logic [PORTS-1:0]              head_stale_next;
  logic [PORTS-1:0]              next_stale_next;
  logic                          arm_valid;
  logic [OP_W-1:0]               arm_op;

  assign in_valid = {east_pass_valid, east_beat_valid, west_beat_valid, west_pass_valid};
  assign in_beat  = {east_pass, east_beat, west_beat, west_pass};

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    rce_port_queue u_queue (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .in_valid   (in_valid[p]),
      .in_beat    (in_beat[p]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_beat  (head_beat[p]),
      .next_valid       (next_valid[p]),
      .next_control     (next_control[p]),
      .head_from_input  (head_from_input[p]),
      .next_from_input  (next_from_input[p]),
      .head_stored_next (head_stored_next[p]),
      .next_stored_next (next_stored_next[p]),
      .arm_valid        (arm_valid),
      .arm_op           (arm_op),
      .head_stale_next  (head_stale_next[p]),
      .next_stale_next  (next_stale_next[p]),
      .credit     (credit[p])
    );
  end

  assign west_credit_pass = credit[0];
  assign west_credit      = credit[1];
  assign east_credit      = credit[2];
  assign east_credit_pass = credit[3];

  logic [PORTS-1:0][OP_W-1:0]   head_op;
  logic [PORTS-1:0][RANK_W-1:0] head_rank;
  logic [PORTS-1:0][LINE_W-1:0] head_line;
  logic [PORTS-1:0]             head_last;
  logic [PORTS-1:0]             head_fp;
  logic [PORTS-1:0][OP_W-1:0]   next_op;
  logic [PORTS-1:0][RANK_W-1:0] next_rank;
  logic [PORTS-1:0][LINE_W-1:0] next_line;
  logic [PORTS-1:0]             next_last;
  logic [PORTS-1:0][OP_W-1:0]   judge_op;
  logic [PORTS-1:0][RANK_W-1:0] judge_rank;

  for (genvar p = 0; p < PORTS; p++) begin : g_head
    assign head_op[p]        = head_beat[p][BEAT_OP_LO +: OP_W];
    assign head_rank[p]      = head_beat[p][BEAT_RANK_LO +: RANK_W];
    assign head_line[p]      = head_beat[p][BEAT_LINE_LO +: LINE_W];
    assign head_last[p]      = head_beat[p][BEAT_LAST];
    assign head_fp[p]        = head_beat[p][BEAT_FP];
    assign next_op[p]        = next_control[p][BEAT_OP_LO +: OP_W];
    assign next_rank[p]      = next_control[p][BEAT_RANK_LO +: RANK_W];
    assign next_line[p]      = next_control[p][BEAT_LINE_LO +: LINE_W];
    assign next_last[p]      = next_control[p][BEAT_LAST];
  end

  // ==========================================================================
  // Shared event buses
  // ==========================================================================
  logic [PORTS-1:0]              judging;
  logic [PORTS-1:0]              busy;
  logic [PORTS-1:0][OP_W-1:0]    context_op;
  logic [PORTS-1:0][RANK_W-1:0]  context_rank;
  logic [PORTS-1:0][LINE_W-1:0]  context_lines;
  logic [PORTS-1:0]              context_fp;
  logic [CLEARS-1:0]             clear_valid;
  logic [CLEARS-1:0][OP_W-1:0]   clear_op;
  logic [CLEARS-1:0][RANK_W-1:0] clear_rank;
  logic [CLEARS-1:0]             clear_early;
  logic [CLEARS-1:0]             clean_end;

  logic [SOURCES-1:0]            arm_mask;
  logic [LINE_W-1:0]             arm_lines;
  logic                          arm_fp;
  logic [RANK_W-1:0]             arm_expected;
  logic [RANK_W:0]               arm_count;
  logic                          arm_blocked;
  logic                          disarm_valid;
  logic                          disarm_applied;
  logic                          disarm_lost;
  logic [OP_W-1:0]               disarm_op;
  logic [OPS-1:0]                setup_target;
  logic                          disarm_done_valid;
  logic [OP_W-1:0]               disarm_done_op;
  logic                          setup_valid;
  logic [OP_W-1:0]               setup_op;

  assign setup_valid = arm_valid || disarm_valid;
  assign setup_op    = arm_valid ? arm_op : disarm_op;

  // ==========================================================================
  // Operation table
  // ==========================================================================
  logic [OPS-1:0][1:0]           op_state;
  logic [OPS-1:0]                op_fp;
  logic [OPS-1:0][LINE_W-1:0]    op_lines;
  logic [OPS-1:0][RANK_W-1:0]    op_expected;
  logic [OPS-1:0][RANK_W:0]      op_remaining;
  logic [OPS-1:0]                op_final;
  logic [OPS-1:0]                op_lock;
  logic [OPS-1:0]                op_fix;
  logic [OPS-1:0]                op_failed;
  logic [OPS-1:0]                op_first;

  logic [CLEARS-1:0]             start_valid;
  logic [CLEARS-1:0][OP_W-1:0]   start_op;
  logic [CLEARS-1:0]             start_lock;
  logic [CLEARS-1:0]             unlock_valid;
  logic [READERS-1:0]            expected_valid;
  logic [READERS-1:0][OP_W-1:0]  expected_op;
  logic [READERS-1:0][RANK_W-1:0] expected_rank;
  logic [PORTS-1:0]              fix_valid;
  logic [PORTS-1:0]              fix_check_valid;
  logic [PORTS-1:0][RANK_W-1:0]  fix_check_rank;
  logic [CLEARS-1:0]             pending_start_valid;
  logic [CLEARS-1:0][OP_W-1:0]   pending_start_op;
  logic                          pending_fixup_valid;
  logic [OP_W-1:0]               pending_fixup_op;
  logic [PORTS-1:0]              fail_valid;
  logic                          fix_done_valid;
  logic [OP_W-1:0]               fix_done_op;
  logic [CLEARS-1:0]             complete_valid;
  logic [CLEARS-1:0][OP_W-1:0]   complete_op;
  logic [CLEARS-1:0]             pending_valid;
  logic [CLEARS-1:0][OP_W-1:0]   pending_op;
  logic                          drain_done_valid;
  logic [OP_W-1:0]               drain_done_op;

  rce_op_table #(
    .CLEARS   (CLEARS),
    .WRITERS  (READERS),
    .STARTERS (CLEARS),
    .BREAKERS (PORTS)
  ) u_op_table (
    .clk               (clk),
    .rst_n             (reset_n),
    .arm_valid         (arm_valid),
    .setup_target      (setup_target),
    .arm_lines         (arm_lines),
    .arm_fp            (arm_fp),
    .arm_expected      (arm_expected),
    .arm_count         (arm_count),
    .disarm_valid      (disarm_valid),
    .disarm_lost       (disarm_lost),
    .disarm_done_valid (disarm_done_valid),
    .disarm_done_op    (disarm_done_op),
    .drain_done_valid  (drain_done_valid),
    .drain_done_op     (drain_done_op),
    .start_valid       (start_valid),
    .start_op          (start_op),
    .start_lock        (start_lock),
    .unlock_valid      (unlock_valid),
    .unlock_op         (clear_op),
    .expected_valid    (expected_valid),
    .expected_op       (expected_op),
    .expected_rank     (expected_rank),
    .fix_valid         (fix_valid),
    .fix_op            (clear_op[PORTS-1:0]),
    .fix_check_valid   (fix_check_valid),
    .fix_check_rank    (fix_check_rank),
    .fix_done_valid    (fix_done_valid),
    .fix_done_op       (fix_done_op),
    .fail_valid        (fail_valid),
    .fail_op           (clear_op[PORTS-1:0]),
    .clear_valid       (clear_valid),
    .clear_op          (clear_op),
    .complete_valid    (complete_valid),
    .complete_op       (complete_op),
    .pending_valid     (pending_valid),
    .pending_op        (pending_op),
    .pending_start_valid (pending_start_valid),
    .pending_start_op  (pending_start_op),
    .pending_fixup_valid (pending_fixup_valid),
    .pending_fixup_op  (pending_fixup_op),
    .op_state          (op_state),
    .op_fp             (op_fp),
    .op_lines          (op_lines),
    .op_expected       (op_expected),
    .op_remaining      (op_remaining),
    .op_final          (op_final),
    .op_lock           (op_lock),
    .op_fix            (op_fix),
    .op_failed         (op_failed),
    .op_first          (op_first)
  );

  // ==========================================================================
  // Contribution bitmap
  // ==========================================================================
  logic [$clog2(PCQ_DEPTH):0]    pcq_occupancy;
  logic                          admit_ok;
  logic                          row_read_valid;
  logic [OP_W-1:0]               row_read_op;
  logic [SOURCES-1:0]            row_data;

  rce_bitmap #(
    .CLEARS (CLEARS),
    .DEPTH  (PCQ_DEPTH)
  ) u_bitmap (
    .clk         (clk),
    .rst_n       (reset_n),
    .read_valid  (row_read_valid),
    .read_op     (row_read_op),
    .read_row    (row_data),
    .clear_valid (clear_valid),
    .clear_op    (clear_op),
    .clear_rank  (clear_rank),
    .arm_write   (arm_valid),
    .arm_op      (arm_op),
    .arm_mask    (arm_mask),
    .arm_blocked (arm_blocked),
    .occupancy   (pcq_occupancy)
  );

  // Every context that admits a packet can add one clear later, so the
  // queue keeps room for one clear per context. The check is registered,
  // so it also leaves room for the clears of the cycle in which it is made.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admit_ok <= 1'b0;
    end else begin
      admit_ok <= pcq_occupancy <= ($clog2(PCQ_DEPTH)+1)'(ADMIT_MAX - CLEARS);
    end
  end

  // Row reads, one per cycle, round robin
  logic [READERS-1:0]            row_request;
  logic [READERS-1:0][OP_W-1:0]  row_request_op;
  logic [READERS-1:0]            row_grant;
  logic [READERS-1:0]            row_read_q;
  logic [READERS-1:0]            row_return_q;

  rce_round_robin #(.COUNT(READERS)) u_row_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (row_request),
    .enable  ({READERS{1'b1}}),
    .grant   (row_grant)
  );

  always_comb begin
    row_read_valid = row_grant != '0;
    row_read_op    = '0;
    for (int r = 0; r < READERS; r++) begin
      row_read_op = row_read_op | (row_request_op[r] & {OP_W{row_grant[r]}});
    end
  end

  // A row returns two cycles after its grant, because the bitmap registers
  // the read address.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_read_q   <= '0;
      row_return_q <= '0;
    end else begin
      row_read_q   <= row_grant;
      row_return_q <= row_read_q;
    end
  end

  // ==========================================================================
  // Park index and RAMs
  // ==========================================================================
  logic                          park_free_any;
  logic [4:0]                    park_free_entry;
  logic                          park_alloc;
  logic [1:0]                    park_alloc_port;
  logic                          park_write;
  logic [1:0]                    park_write_port;
  logic [PORTS-1:0]              park_request;
  logic [PORTS-1:0]              park_grant;
  logic [PORTS-1:0]              park_write_request;
  logic [PORTS-1:0]              park_write_grant;
  logic [PORTS-1:0][7:0]         park_write_addr;
  logic [PORTS-1:0]              park_write_last;
  logic [CLEARS-1:0]             park_free;
  logic [CLEARS-1:0][4:0]        park_free_index;
  logic [PORTS-1:0]              index_hit;
  logic [5:0]                    removed_count;
  logic [OP_W-1:0]               removed_op;
  logic [RANK_W-1:0]             removed_rank;
  logic                          candidate_valid;
  logic [4:0]                    candidate_entry;
  logic [OP_W-1:0]               candidate_op;
  logic [RANK_W-1:0]             candidate_rank;
  logic [1:0]                    candidate_source;
  logic                          replay_start;
  logic [5:0]                    park_used;

  rce_park_index #(
    .LOOKUPS (PORTS),
    .FREES   (CLEARS),
    .SETTERS (READERS)
  ) u_park_index (
    .clk             (clk),
    .rst_n           (reset_n),
    .free_any        (park_free_any),
    .free_entry      (park_free_entry),
    .alloc_valid     (park_alloc),
    .alloc_op        (head_op[park_alloc_port]),
    .alloc_rank      (head_rank[park_alloc_port]),
    .alloc_source    (park_alloc_port),
    .write_valid     (park_write),
    .write_entry     (park_write_addr[park_write_port][7:3]),
    .write_last      (park_write_last[park_write_port]),
    .free_valid      (park_free),
    .free_index      (park_free_index),
    .remove_valid    (setup_valid),
    .remove_op       (setup_op),
    .removed_count   (removed_count),
    .removed_op      (removed_op),
    .removed_rank    (removed_rank),
    .lookup_op       (judge_op),
    .lookup_rank     (judge_rank),
    .lookup_hit      (index_hit),
    .expected_valid  (expected_valid),
    .expected_op     (expected_op),
    .expected_rank   (expected_rank),
    .op_expected     (op_expected),
    .candidate_valid (candidate_valid),
    .candidate_entry (candidate_entry),
    .candidate_op    (candidate_op),
    .candidate_rank  (candidate_rank),
    .candidate_source (candidate_source),
    .replay_start    (replay_start),
    .used            (park_used)
  );

  // Park decisions and park writes, one each per cycle, round robin. A
  // replay read takes the payload RAM first.
  logic replay_payload_read;

  rce_round_robin #(.COUNT(PORTS)) u_park_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (park_request),
    .enable  ({PORTS{park_free_any}}),
    .grant   (park_grant)
  );

  rce_round_robin #(.COUNT(PORTS)) u_park_write_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (park_write_request),
    .enable  ({PORTS{!replay_payload_read}}),
    .grant   (park_write_grant)
  );

  always_comb begin
    park_alloc      = park_grant != '0;
    park_write      = park_write_grant != '0;
    park_alloc_port = '0;
    park_write_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      park_alloc_port = park_alloc_port | (2'(p) & {2{park_grant[p]}});
      park_write_port = park_write_port | (2'(p) & {2{park_write_grant[p]}});
    end
  end

  // The header is written in the cycle after the park decision, from a
  // register, and a replay does not start in that cycle.
  logic [7:0]          replay_payload_addr;
  logic [4:0]          replay_header_addr;
  logic [DATA_W-1:0]   park_read_data;
  logic [45:0]         header_read_data;
  logic                header_write_q;
  logic [4:0]          header_entry_q;
  logic [1:0]          header_port_q;
  logic [45:0]         header_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_write_q <= 1'b0;
      header_port_q  <= '0;
    end else begin
      header_write_q <= park_alloc;
      if (park_alloc) begin
        header_port_q <= park_alloc_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_alloc) begin
      header_entry_q <= park_free_entry;
    end
  end

  assign header_data = {28'd0, header_port_q, context_fp[header_port_q], context_lines[header_port_q],
                        context_rank[header_port_q], context_op[header_port_q]};

  rce_park_ram u_park_ram (
    .clk                (clk),
    .payload_enable     (replay_payload_read || park_write),
    .payload_write      (!replay_payload_read),
    .payload_addr       (replay_payload_read ? replay_payload_addr : park_write_addr[park_write_port]),
    .payload_write_data (head_beat[park_write_port][DATA_W-1:0]),
    .payload_read_data  (park_read_data),
    .header_enable      (replay_start || header_write_q),
    .header_write       (header_write_q),
    .header_addr        (header_write_q ? header_entry_q : replay_header_addr),
    .header_write_data  (header_data),
    .header_read_data   (header_read_data)
  );

  // ==========================================================================
  // Jobs
  // ==========================================================================
  // Taker 0 is the replay context, takers 1 to 4 the ports.
  logic                          replay_job_intent;
  logic [CLEARS-1:0]             job_ok;
  logic [CLEARS-1:0][1:0]        job_id;
  logic [CLEARS-1:0]             job_take;
  logic [CLEARS-1:0][OP_W-1:0]   job_take_op;
  logic [CLEARS-1:0]             job_done;
  logic [CLEARS-1:0][1:0]        job_done_id;
  logic [OP_W-1:0]               job_find_op;
  logic                          job_find_hit;
  logic [1:0]                    job_find_id;
  logic                          job_find_ready;
  logic                          job_free_valid;
  logic [1:0]                    job_free_id;

  rce_job_table u_jobs (
    .clk          (clk),
    .rst_n        (reset_n),
    .replay_intent (replay_job_intent),
    .replay_source (candidate_source),
    .offer_ok     (job_ok),
    .offer_id     (job_id),
    .take_valid   (job_take),
    .take_op      (job_take_op),
    .done_valid   (job_done),
    .done_id      (job_done_id),
    .free_valid   (job_free_valid),
    .free_id      (job_free_id),
    .disarm_valid (disarm_applied),
    .disarm_op    (disarm_op),
    .find_op      (job_find_op),
    .find_hit     (job_find_hit),
    .find_id      (job_find_id),
    .find_ready   (job_find_ready)
  );

  // ==========================================================================
  // Port contexts
  // ==========================================================================
  logic [PORTS-1:0]              duplicate;
  logic [PORTS-1:0]              yield;
  logic [PORTS-1:0]              issue_request;
  logic [PORTS-1:0][1:0]         issue_slice;
  logic [PORTS-1:0][ADDR_W-1:0]  issue_addr;
  logic [PORTS-1:0][1:0]         issue_kind;
  logic [PORTS-1:0]              issue_capture;
  logic [PORTS-1:0][ENTRY_W-1:0] issue_entry;
  logic [PORTS-1:0]              issue_fp;
  logic [PORTS-1:0]              issue_grant;
  logic [PORTS-1:0]              error_valid;
  logic [PORTS-1:0][2:0]         error_kind;
  logic [PORTS-1:0][OP_W-1:0]    error_op;
  logic [PORTS-1:0][RANK_W-1:0]  error_rank;
  logic                          replay_busy;
  logic [OP_W-1:0]               replay_op;
  logic [RANK_W-1:0]             replay_rank;

  // Entry being judged: the head when its verdict is missing, else the
  // entry behind it. Its operation is decoded into a register, and an
  // arriving beat is decoded apart because it reaches the pins late.
  logic [PORTS-1:0]              judge_from_input;
  logic [PORTS-1:0][OP_W-1:0]    judge_stored_op;
  logic [PORTS-1:0][OPS-1:0]     judge_onehot;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      judge_onehot[p] <= judge_from_input[p] ? OPS'(1) << in_beat[p][BEAT_OP_LO +: OP_W]
                                             : OPS'(1) << judge_stored_op[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      duplicate[p] = index_hit[p]
                  || (replay_busy && replay_op == judge_op[p] && replay_rank == judge_rank[p]);
      yield[p]     = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && busy[q] && context_op[q] == judge_op[p] && context_rank[q] == judge_rank[p]) begin
          duplicate[p] = 1'b1;
        end
        // Two heads of one packet identity: the lower port goes first, and
        // the other sees it as a duplicate once it has started.
        if (q < p && judging[q] && same_head_q[q][p]) begin
          yield[p] = 1'b1;
        end
      end
    end
  end

  // Equal identities of the heads in the next cycle, for the choice
  // between two heads of one packet
  logic [PORTS-1:0][PORTS-1:0] same_head_q;

  function automatic logic same_identity(input logic [OP_W-1:0] op_a, input logic [RANK_W-1:0] rank_a,
                                         input logic [OP_W-1:0] op_b, input logic [RANK_W-1:0] rank_b);
    return op_a == op_b && rank_a == rank_b;
  endfunction

  // All four pairings are compared early, and the late pops only choose
  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        logic head_head;
        logic head_next;
        logic next_head;
        logic next_next;
        head_head = same_identity(head_op[q], head_rank[q], head_op[p], head_rank[p]);
        head_next = same_identity(head_op[q], head_rank[q], next_op[p], next_rank[p]);
        next_head = same_identity(next_op[q], next_rank[q], head_op[p], head_rank[p]);
        next_next = same_identity(next_op[q], next_rank[q], next_op[p], next_rank[p]);
        same_head_q[q][p] <= pop[q] ? (pop[p] ? next_next : next_head)
                                    : (pop[p] ? head_next : head_head);
      end
    end
  end


  // Lookups as AND-OR trees over the one-hot operation
  logic [OPS-1:0]                two_left;
  logic [PORTS-1:0][1:0]         look_state;
  logic [PORTS-1:0]              look_fp;
  logic [PORTS-1:0][LINE_W-1:0]  look_lines;
  logic [PORTS-1:0][RANK_W-1:0]  look_expected;
  logic [PORTS-1:0]              look_fix;
  logic [PORTS-1:0]              look_final;
  logic [PORTS-1:0]              look_two_left;
  logic [PORTS-1:0]              look_failed;
  logic [PORTS-1:0]              look_first;

  for (genvar i = 0; i < OPS; i++) begin : g_two_left
    assign two_left[i] = op_remaining[i] == (RANK_W+1)'(2);
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      look_state[p]    = '0;
      look_fp[p]       = 1'b0;
      look_lines[p]    = '0;
      look_expected[p] = '0;
      look_fix[p]      = 1'b0;
      look_final[p]    = 1'b0;
      look_two_left[p] = 1'b0;
      look_failed[p]   = 1'b0;
      look_first[p]    = 1'b0;
      for (int i = 0; i < OPS; i++) begin
        if (judge_onehot[p][i]) begin
          look_state[p]    = look_state[p] | op_state[i];
          look_fp[p]       = look_fp[p] | op_fp[i];
          look_lines[p]    = look_lines[p] | op_lines[i];
          look_expected[p] = look_expected[p] | op_expected[i];
          look_fix[p]      = look_fix[p] | op_fix[i];
          look_final[p]    = look_final[p] | op_final[i];
          look_two_left[p] = look_two_left[p] | two_left[i];
          look_failed[p]   = look_failed[p] | op_failed[i];
          look_first[p]    = look_first[p] | op_first[i];
        end
      end
    end
  end

  // Changes to an operation in this cycle, which stale a verdict on it. A
  // port's own starts and clean ends are left out: the own start only
  // clears first, and the verdict on the next head applies the own end.
  // A verdict that is kept already holds the port's own clean end, which the
  // table counts one cycle later, so that pending clear is left out for it.
  function automatic logic touched(input int port, input logic [OP_W-1:0] op, input logic kept);
    logic hit;
    hit = (setup_valid && setup_op == op)
       || (disarm_done_valid && disarm_done_op == op)
       || (drain_done_valid && drain_done_op == op)
       || (fix_done_valid && fix_done_op == op)
       || (pending_fixup_valid && pending_fixup_op == op)
       || (park_alloc && head_op[park_alloc_port] == op);
    for (int k = 0; k < CLEARS; k++) begin
      if (k != port || !clean_end[k]) begin
        hit = hit || (clear_valid[k] && clear_op[k] == op);
      end
      if (k != port) begin
        hit = hit || (start_valid[k] && start_op[k] == op);
      end
      if (k != port || !kept || !pending_clean_q[k]) begin
        hit = hit || (pending_valid[k] && pending_op[k] == op);
      end
      if (k != port || !kept) begin
        hit = hit || (pending_start_valid[k] && pending_start_op[k] == op);
      end
    end
    return hit;
  endfunction

  logic [PORTS-1:0]  touch_head;
  logic [PORTS-1:0]  touch_kept;
  logic [PORTS-1:0]  touch_next;
  logic [CLEARS-1:0] pending_clean_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_clean_q <= '0;
    end else begin
      pending_clean_q <= clean_end & clear_valid;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      touch_head[p] = touched(p, head_op[p], 1'b0);
      touch_kept[p] = touched(p, head_op[p], 1'b1);
      touch_next[p] = touched(p, next_op[p], 1'b0);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_context

    rce_port_context #(.CLEARS(CLEARS)) u_context (
      .clk                 (clk),
      .rst_n               (reset_n),
      .head_valid          (head_valid[p]),
      .head_op             (head_op[p]),
      .head_rank           (head_rank[p]),
      .head_line           (head_line[p]),
      .head_last           (head_last[p]),
      .head_fp             (head_fp[p]),
      .pop                 (pop[p]),
      .next_valid          (next_valid[p]),
      .next_op             (next_op[p]),
      .next_rank           (next_rank[p]),
      .next_line           (next_line[p]),
      .next_last           (next_last[p]),
      .in_control          (in_beat[p][BEAT_W-1:DATA_W]),
      .head_from_input     (head_from_input[p]),
      .next_from_input     (next_from_input[p]),
      .head_stored_next    (head_stored_next[p]),
      .next_stored_next    (next_stored_next[p]),
      .head_stale_next     (head_stale_next[p]),
      .next_stale_next     (next_stale_next[p]),
      .judge_from_input    (judge_from_input[p]),
      .judge_stored_op     (judge_stored_op[p]),
      .judge_op            (judge_op[p]),
      .judge_rank          (judge_rank[p]),
      .look_state          (look_state[p]),
      .look_fp             (look_fp[p]),
      .look_lines          (look_lines[p]),
      .look_expected       (look_expected[p]),
      .look_fix            (look_fix[p]),
      .look_final          (look_final[p]),
      .look_two_left       (look_two_left[p]),
      .look_failed         (look_failed[p]),
      .look_first          (look_first[p]),
      .look_duplicate      (duplicate[p]),
      .touch_head          (touch_head[p]),
      .touch_kept          (touch_kept[p]),
      .touch_next          (touch_next[p]),
      .yield               (yield[p]),
      .admit_ok            (admit_ok),
      .job_ok              (job_ok[p+1]),
      .job_id              (job_id[p+1]),
      .park_request        (park_request[p]),
      .park_grant          (park_grant[p]),
      .park_entry          (park_free_entry),
      .park_write_request  (park_write_request[p]),
      .park_write_grant    (park_write_grant[p]),
      .park_write_addr     (park_write_addr[p]),
      .park_write_last     (park_write_last[p]),
      .issue_request       (issue_request[p]),
      .issue_slice         (issue_slice[p]),
      .issue_addr          (issue_addr[p]),
      .issue_kind          (issue_kind[p]),
      .issue_capture       (issue_capture[p]),
      .issue_entry         (issue_entry[p]),
      .issue_fp            (issue_fp[p]),
      .issue_grant         (issue_grant[p]),
      .row_request         (row_request[p]),
      .row_request_op      (row_request_op[p]),
      .row_grant           (row_grant[p]),
      .row_return          (row_return_q[p]),
      .row_data            (row_data),
      .bus_clear_valid     (clear_valid),
      .bus_clear_op        (clear_op),
      .bus_clear_rank      (clear_rank),
      .bus_clear_early     (clear_early),
      .setup_valid         (setup_valid),
      .setup_op            (setup_op),
      .disarm_valid        (disarm_valid),
      .disarm_op           (disarm_op),
      .judging             (judging[p]),
      .busy                (busy[p]),
      .context_op          (context_op[p]),
      .context_rank        (context_rank[p]),
      .context_lines       (context_lines[p]),
      .context_fp          (context_fp[p]),
      .clear_valid         (clear_valid[p]),
      .clean_end           (clean_end[p]),
      .clear_op            (clear_op[p]),
      .clear_rank          (clear_rank[p]),
      .clear_early         (clear_early[p]),
      .start_valid         (start_valid[p]),
      .start_lock          (start_lock[p]),
      .start_op            (start_op[p]),
      .unlock_valid        (unlock_valid[p]),
      .expected_valid      (expected_valid[p]),
      .expected_rank       (expected_rank[p]),
      .fix_valid           (fix_valid[p]),
      .fix_check_valid     (fix_check_valid[p]),
      .fix_check_rank      (fix_check_rank[p]),
      .fail_valid          (fail_valid[p]),
      .job_take            (job_take[p+1]),
      .job_done            (job_done[p+1]),
      .job_done_id         (job_done_id[p+1]),
      .park_free           (park_free[p]),
      .park_free_entry     (park_free_index[p]),
      .error_valid         (error_valid[p]),
      .error_kind          (error_kind[p]),
      .error_op            (error_op[p]),
      .error_rank          (error_rank[p])
    );

    assign expected_op[p]   = clear_op[p];
    assign job_take_op[p+1] = head_op[p];
  end

  // ==========================================================================
  // Replay context
  // ==========================================================================
  logic                replay_issue_request;
  logic [1:0]          replay_issue_slice;
  logic [ADDR_W-1:0]   replay_issue_addr;
  logic [1:0]          replay_stay_slice;
  logic [ADDR_W-1:0]   replay_stay_addr;
  logic [1:0]          replay_next_slice;
  logic [ADDR_W-1:0]   replay_next_addr;
  logic [1:0]          replay_issue_kind;
  logic                replay_issue_capture;
  logic [ENTRY_W-1:0]  replay_issue_entry;
  logic                replay_issue_fp;
  logic                replay_issue_grant;

  // An event of the candidate's operation that the table has not yet
  // applied would leave its lookups stale.
  logic candidate_pending;

  always_comb begin
    candidate_pending = pending_fixup_valid && pending_fixup_op == candidate_op;
    for (int k = 0; k < CLEARS; k++) begin
      candidate_pending = candidate_pending
                       || (pending_valid[k] && pending_op[k] == candidate_op)
                       || (pending_start_valid[k] && pending_start_op[k] == candidate_op);
    end
  end

  rce_replay_context #(.CLEARS(CLEARS)) u_replay (
    .clk                 (clk),
    .rst_n               (reset_n),
    .candidate_valid     (candidate_valid),
    .candidate_entry     (candidate_entry),
    .candidate_op        (candidate_op),
    .candidate_rank      (candidate_rank),
    .candidate_op_state  (op_state[candidate_op]),
    .candidate_op_fix    (op_fix[candidate_op]),
    .candidate_op_lock   (op_lock[candidate_op]),
    .candidate_op_final  (op_final[candidate_op]),
    .candidate_op_failed (op_failed[candidate_op]),
    .candidate_op_first  (op_first[candidate_op]),
    .candidate_pending   (candidate_pending),
    .admit_ok            (admit_ok),
    .job_intent          (replay_job_intent),
    .header_busy         (header_write_q),
    .job_ok              (job_ok[0]),
    .job_id              (job_id[0]),
    .header_read         (replay_start),
    .header_addr         (replay_header_addr),
    .header_data         (header_read_data),
    .payload_read        (replay_payload_read),
    .payload_addr        (replay_payload_addr),
    .issue_request       (replay_issue_request),
    .issue_slice         (replay_issue_slice),
    .issue_addr          (replay_issue_addr),
    .stay_slice          (replay_stay_slice),
    .stay_addr           (replay_stay_addr),
    .next_slice          (replay_next_slice),
    .next_addr           (replay_next_addr),
    .issue_kind          (replay_issue_kind),
    .issue_capture       (replay_issue_capture),
    .issue_entry         (replay_issue_entry),
    .issue_fp            (replay_issue_fp),
    .issue_grant         (replay_issue_grant),
    .row_request         (row_request[REPLAY]),
    .row_request_op      (row_request_op[REPLAY]),
    .row_grant           (row_grant[REPLAY]),
    .row_return          (row_return_q[REPLAY]),
    .row_data            (row_data),
    .bus_clear_valid     (clear_valid),
    .bus_clear_op        (clear_op),
    .bus_clear_rank      (clear_rank),
    .bus_clear_early     (clear_early),
    .setup_valid         (setup_valid),
    .setup_op            (setup_op),
    .disarm_valid        (disarm_valid),
    .disarm_op           (disarm_op),
    .busy                (replay_busy),
    .context_op          (replay_op),
    .context_rank        (replay_rank),
    .start_valid         (start_valid[REPLAY]),
    .start_op            (start_op[REPLAY]),
    .clear_valid         (clear_valid[REPLAY]),
    .clear_op            (clear_op[REPLAY]),
    .clear_rank          (clear_rank[REPLAY]),
    .expected_valid      (expected_valid[REPLAY]),
    .expected_rank       (expected_rank[REPLAY]),
    .job_take            (job_take[0]),
    .job_done            (job_done[0]),
    .job_done_id         (job_done_id[0]),
    .entry_free          (park_free[REPLAY]),
    .entry_free_index    (park_free_index[REPLAY])
  );

  assign start_lock[REPLAY]   = 1'b1;
  assign clean_end[REPLAY]    = 1'b0;
  assign clear_early[REPLAY]  = 1'b0;
  assign unlock_valid[REPLAY] = clear_valid[REPLAY];
  assign expected_op[REPLAY]  = clear_op[REPLAY];
  assign job_take_op[0]       = candidate_op;

  // ==========================================================================
  // Expected rank recovery
  // ==========================================================================
  rce_fixup #(.CLEARS(CLEARS)) u_fixup (
    .clk             (clk),
    .rst_n           (reset_n),
    .op_fix          (op_fix),
    .op_state        (op_state),
    .row_request     (row_request[FIXUP]),
    .row_request_op  (row_request_op[FIXUP]),
    .row_grant       (row_grant[FIXUP]),
    .row_return      (row_return_q[FIXUP]),
    .row_data        (row_data),
    .bus_clear_valid (clear_valid),
    .bus_clear_op    (clear_op),
    .bus_clear_rank  (clear_rank),
    .bus_clear_early (clear_early),
    .setup_valid     (setup_valid),
    .setup_op        (setup_op),
    .done_valid      (fix_done_valid),
    .done_op         (fix_done_op),
    .done_expected   (expected_rank[FIXUP])
  );

  assign expected_valid[FIXUP] = fix_done_valid;
  assign expected_op[FIXUP]    = fix_done_op;

  // ==========================================================================
  // Slice arbitration and crossbar
  // ==========================================================================
  logic [PORTS-1:0][CMD_PULL-1:0] port_body;
  logic [CMD_PULL-1:DATA_W]       replay_fields;
  logic [SLICES-1:0]              pull_valid;
  logic [ENTRY_W-1:0]             pull_entry;
  logic [SLOT_W-1:0]              pull_slot;
  logic [SLICES-1:0]              out_valid;
  logic [SLICES-1:0][CMD_W-1:0]   out_cmd;
  logic [PORTS-1:0][1:0]          next_slice;
  logic [PORTS-1:0][ADDR_W-1:0]   next_addr;

  rce_issue_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_request   (issue_request),
    .port_slice     (issue_slice),
    .port_addr      (issue_addr),
    .port_grant     (issue_grant),
    .port_advance   (pop),
    .port_next_slice (next_slice),
    .port_next_addr (next_addr),
    .replay_request (replay_issue_request),
    .replay_slice   (replay_issue_slice),
    .replay_addr    (replay_issue_addr),
    .replay_grant   (replay_issue_grant),
    .replay_stay_slice (replay_stay_slice),
    .replay_stay_addr  (replay_stay_addr),
    .replay_next_slice (replay_next_slice),
    .replay_next_addr  (replay_next_addr)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_next_slice
    assign next_slice[p] = next_op[p][1:0] + next_line[p][1:0];
    assign next_addr[p]  = {next_op[p], next_line[p][2]};
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_body
    assign port_body[p] = {issue_entry[p], issue_capture[p], issue_kind[p], issue_fp[p],
                           issue_addr[p], head_beat[p][DATA_W-1:0]};
  end

  assign replay_fields = {replay_issue_entry, replay_issue_capture, replay_issue_kind,
                          replay_issue_fp, replay_issue_addr};

  rce_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .port_grant   (issue_grant),
    .port_slice   (issue_slice),
    .port_body    (port_body),
    .replay_grant (replay_issue_grant),
    .replay_slice (replay_issue_slice),
    .replay_fields (replay_fields),
    .replay_data  (park_read_data),
    .pull_valid   (pull_valid),
    .pull_entry   (pull_entry),
    .pull_slot    (pull_slot),
    .out_valid    (out_valid),
    .out_cmd      (out_cmd)
  );

  assign west_cmd_pass_valid = out_valid[0];
  assign west_cmd_pass       = out_cmd[0];
  assign west_cmd_valid      = out_valid[1];
  assign west_cmd            = out_cmd[1];
  assign east_cmd_valid      = out_valid[2];
  assign east_cmd            = out_cmd[2];
  assign east_cmd_pass_valid = out_valid[3];
  assign east_cmd_pass       = out_cmd[3];

  // ==========================================================================
  // Drain and result port
  // ==========================================================================
  rce_drain #(.COMPLETIONS(CLEARS)) u_drain (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .port_open        (port_open),
    .complete_valid   (complete_valid),
    .complete_op      (complete_op),
    .op_failed        (op_failed),
    .op_lines         (op_lines),
    .op_fp            (op_fp),
    .job_find_op      (job_find_op),
    .job_find_hit     (job_find_hit),
    .job_find_id      (job_find_id),
    .job_find_ready   (job_find_ready),
    .job_free_valid   (job_free_valid),
    .job_free_id      (job_free_id),
    .pull_valid       (pull_valid),
    .pull_entry       (pull_entry),
    .pull_slot        (pull_slot),
    .west_drain_valid (west_drain_valid),
    .west_drain       (west_drain),
    .east_drain_valid (east_drain_valid),
    .east_drain       (east_drain),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_desc         (res_desc),
    .done_valid       (drain_done_valid),
    .done_op          (drain_done_op)
  );

  // ==========================================================================
  // Configuration and errors
  // ==========================================================================
  rce_seq_config u_config (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg_valid         (cfg_valid),
    .cfg_kind          (cfg_kind),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata[6:0]),
    .cfg_op            (cfg_op),
    .cfg_mask          (cfg_mask),
    .cfg_lines         (cfg_lines),
    .cfg_dtype         (cfg_dtype),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .cfg_error         (cfg_error),
    .op_state          (op_state),
    .op_expected       (op_expected),
    .op_remaining      (op_remaining),
    .op_failed         (op_failed),
    .park_used         (park_used),
    .arm_blocked       (arm_blocked),
    .arm_valid         (arm_valid),
    .arm_op            (arm_op),
    .arm_mask          (arm_mask),
    .arm_lines         (arm_lines),
    .arm_fp            (arm_fp),
    .arm_expected      (arm_expected),
    .arm_count         (arm_count),
    .disarm_valid      (disarm_valid),
    .disarm_applied    (disarm_applied),
    .disarm_lost       (disarm_lost),
    .disarm_op         (disarm_op),
    .setup_target      (setup_target),
    .disarm_done_valid (disarm_done_valid),
    .disarm_done_op    (disarm_done_op),
    .error_valid       (error_valid),
    .error_kind        (error_kind),
    .error_op          (error_op),
    .error_rank        (error_rank),
    .removed_count     (removed_count),
    .removed_op        (removed_op),
    .removed_rank      (removed_rank)
  );

`ifndef SYNTHESIS
  // ==========================================================================
  // Invariants
  // ==========================================================================
  // Same-line spacing at the output registers
  localparam int SPACING = (LANES == 8) ? 4 : 3;
  logic [SLICES-1:0][SPACING-2:0]             seen_valid_q;
  logic [SLICES-1:0][SPACING-2:0][ADDR_W-1:0] seen_addr_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seen_valid_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        seen_valid_q[s] <= {seen_valid_q[s][SPACING-3:0], out_valid[s]};
        seen_addr_q[s]  <= {seen_addr_q[s][SPACING-3:0], out_cmd[s][CMD_ADDR_LO +: ADDR_W]};
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_spacing
    for (genvar d = 0; d < SPACING - 1; d++) begin : g_distance
      assert_spacing : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        out_valid[s] && seen_valid_q[s][d] |-> seen_addr_q[s][d] != out_cmd[s][CMD_ADDR_LO +: ADDR_W]);
    end
  end

  // One clear per rank and cycle
  for (genvar a = 0; a < CLEARS; a++) begin : g_clear_a
    for (genvar b = a + 1; b < CLEARS; b++) begin : g_clear_b
      assert_one_clear : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        clear_valid[a] && clear_valid[b] |-> clear_op[a] != clear_op[b] || clear_rank[a] != clear_rank[b]);
    end
  end

  // Two packet ends never clear ranks of one operation in one cycle,
  // because the operation is locked while a packet of it is summed.
  for (genvar a = 0; a < CLEARS; a++) begin : g_late_a
    for (genvar b = 0; b < CLEARS; b++) begin : g_late_b
      if (a != b) begin : g_pair
        assert_late_alone : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
          clear_valid[a] && !clear_early[a] && clear_valid[b] && !clear_early[b]
          |-> clear_op[a] != clear_op[b]);
      end
    end
  end

  // Early clears are a subset of all clears
  for (genvar a = 0; a < CLEARS; a++) begin : g_early
    assert_early_valid : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      clear_early[a] |-> clear_valid[a]);
  end

  assert_single_park_decision : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $onehot0(park_grant));
`endif

endmodule
