// ============================================================================
// rce_drain.sv         Completion order, pulls, result queue and port
// ============================================================================

module rce_drain
  import rce_pkg::*;
#(
  parameter int COMPLETIONS = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               port_open,

  // Completed operations
  input  logic [COMPLETIONS-1:0]             complete_valid,
  input  logic [COMPLETIONS-1:0][OP_W-1:0]   complete_op,
  input  logic [OPS-1:0]                     op_failed,
  input  logic [OPS-1:0][LINE_W-1:0]         op_lines,
  input  logic [OPS-1:0]                     op_fp,

  // Jobs
  output logic [OP_W-1:0]                    job_find_op,
  input  logic                               job_find_hit,
  input  logic [1:0]                         job_find_id,
  input  logic                               job_find_ready,
  output logic                               job_free_valid,
  output logic [1:0]                         job_free_id,

  // Pulls into the output registers
  output logic [SLICES-1:0]                  pull_valid,
  output logic [ENTRY_W-1:0]                 pull_entry,
  output logic [SLOT_W-1:0]                  pull_slot,

  // Drain bundles
  input  logic                               west_drain_valid,
  input  logic [DRAIN_W-1:0]                 west_drain,
  input  logic                               east_drain_valid,
  input  logic [DRAIN_W-1:0]                 east_drain,

  // Result port
  output logic                               res_valid,
  input  logic                               res_ready,
  output logic [DATA_W-1:0]                  res_data,
  output logic [DESC_W-1:0]                  res_desc,

  output logic                               done_valid,
  output logic [OP_W-1:0]                    done_op
);

  // ==========================================================================
  // Completion order
  // ==========================================================================
  // Every operation is in here at most once, so OPS entries never overflow.
  // The queue shifts towards entry 0, which is always the oldest, so that
  // the head needs no read multiplexer.
  logic [OPS-1:0][OP_W-1:0] order_q;
  logic [OP_W:0]            order_count_q;
  logic [OP_W:0]            push_count;
  logic [COMPLETIONS-1:0][OP_W:0] push_slot;
  logic                     order_pop;
  logic [OPS:0][OP_W-1:0]   order_view;

  // Completions are registered once more before they are pushed
  logic [COMPLETIONS-1:0]           push_valid_q;
  logic [COMPLETIONS-1:0][OP_W-1:0] push_op_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_q <= '0;
    end else begin
      push_valid_q <= complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_op_q <= complete_op;
  end

  always_comb begin
    push_count = '0;
    for (int k = 0; k < COMPLETIONS; k++) begin
      push_slot[k] = order_count_q + push_count;
      push_count   = push_count + {{OP_W{1'b0}}, push_valid_q[k]};
    end
  end

  // The pushes are placed first and the late pop only shifts the result
  always_comb begin
    order_view = {OP_W'(0), order_q};
    for (int k = 0; k < COMPLETIONS; k++) begin
      if (push_valid_q[k]) begin
        order_view[push_slot[k]] = push_op_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count_q <= '0;
    end else begin
      order_count_q <= order_count_q + push_count - {{OP_W{1'b0}}, order_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OPS; i++) begin
      order_q[i] <= order_pop ? order_view[i+1] : order_view[i];
    end
  end

  // ==========================================================================
  // Line walk of the oldest operation
  // ==========================================================================
  logic              head_valid;
  logic [OP_W-1:0]   head_op;
  logic              head_failed;
  logic [LINE_W-1:0] head_lines;
  logic [LINE_W-1:0] line_q;
  logic              head_last;
  logic [1:0]        line_slice;

  assign head_valid  = order_count_q != '0;
  assign head_op     = order_q[0];
  assign head_failed = op_failed[head_op];
  assign head_lines  = op_lines[head_op];
  assign head_last   = line_q == head_lines;
  assign line_slice  = head_op[1:0] + line_q[1:0];
  assign job_find_op = head_op;

  // A drain line reaches the input register six cycles after its pull
  // decision from every slice, because the crossbar holds the pulls of
  // slices 1 and 2 for the two cycles by which their path is shorter. With
  // one pull per cycle the two bundles then never return together, so they
  // share one input register and a pull never waits for its return cycle.
  localparam int RETURN_CYCLES = 6;

  logic [RETURN_CYCLES-1:0] return_busy_q;
  logic [RETURN_CYCLES-1:0] return_west_q;

  logic [SLOT_W:0]   slot_count_q;
  logic [SLOT_W-1:0] slot_tail_q;
  logic              slot_room;
  logic              emit_zero;
  logic              emit_pull;
  logic              emit;

  assign slot_room = slot_count_q < (SLOT_W+1)'(RESULT_QUEUE);
  assign emit_zero = head_valid && head_failed && slot_room;
  assign emit_pull = head_valid && !head_failed && job_find_hit && job_find_ready && slot_room;
  assign emit      = emit_zero || emit_pull;
  assign order_pop = emit && head_last;

  assign job_free_valid = order_pop && job_find_hit;
  assign job_free_id    = job_find_id;

  always_comb begin
    pull_valid             = '0;
    pull_valid[line_slice] = emit_pull;
  end
  assign pull_entry = {line_q[2], job_find_id};
  assign pull_slot  = slot_tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_q        <= '0;
      return_busy_q <= '0;
      return_west_q <= '0;
    end else begin
      if (order_pop) begin
        line_q <= '0;
      end else if (emit) begin
        line_q <= line_q + 1'b1;
      end
      return_busy_q <= return_busy_q >> 1;
      return_west_q <= return_west_q >> 1;
      return_busy_q[RETURN_CYCLES-1] <= emit_pull;
      return_west_q[RETURN_CYCLES-1] <= emit_pull && !line_slice[1];
    end
  end

  // ==========================================================================
  // Drain input register
  // ==========================================================================
  logic               drain_valid_q;
  logic [DRAIN_W-1:0] drain_q;
  logic               drain_west_q;
  logic [DRAIN_W-1:0] west_drain_q;
  logic [DRAIN_W-1:0] east_drain_q;
  logic               west_drain_clk;
  logic               east_drain_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= west_drain_valid || east_drain_valid;
    end
  end

  // The side and cycle of every return are known from the pull, so the
  // input registers are steered by the schedule and not by the late valids.
  // Each side has a register of its own, placed at its pins, and the side
  // is chosen after the registers because the two edges are far apart.
  rce_clock_gate u_west_drain_gate (
    .clk         (clk),
    .enable      (return_busy_q[1] && return_west_q[1]),
    .test_enable (scan_en),
    .gated_clk   (west_drain_clk)
  );

  rce_clock_gate u_east_drain_gate (
    .clk         (clk),
    .enable      (return_busy_q[1] && !return_west_q[1]),
    .test_enable (scan_en),
    .gated_clk   (east_drain_clk)
  );

  always_ff @(posedge west_drain_clk) begin
    west_drain_q <= west_drain;
  end

  always_ff @(posedge east_drain_clk) begin
    east_drain_q <= east_drain;
  end

  always_ff @(posedge clk) begin
    if (return_busy_q[1]) begin
      drain_west_q <= return_west_q[1];
    end
  end

  assign drain_q = drain_west_q ? west_drain_q : east_drain_q;

  // ==========================================================================
  // Result queue
  // ==========================================================================
  localparam int DESC_FIELDS = OP_W + LINE_W + 1 + 2 + 1;

  logic [RESULT_QUEUE-1:0]                   slot_filled_q;
  logic [RESULT_QUEUE-1:0]                   slot_zero_q;
  logic [RESULT_QUEUE-1:0][DESC_FIELDS-1:0]  slot_desc_q;
  logic [RESULT_QUEUE-1:0][DATA_W-1:0]       slot_data_q;
  logic [RESULT_QUEUE-1:0]                   slot_clk;
  logic [RESULT_QUEUE-1:0]                   slot_write;
  logic [SLOT_W-1:0]                         slot_head_q;
  logic                                      res_load;
  logic [SLOT_W:0]                           slot_count_emit;

  assign slot_count_emit = slot_count_q + {{SLOT_W{1'b0}}, emit};
  logic                                      res_transfer;

  for (genvar k = 0; k < RESULT_QUEUE; k++) begin : g_slot
    assign slot_write[k] = drain_valid_q && drain_q[DRAIN_SLOT_LO +: SLOT_W] == SLOT_W'(k);

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    logic [DATA_W-1:0] data_q;

    always_ff @(posedge slot_clk[k]) begin
      data_q <= drain_q[DATA_W-1:0];
    end

    assign slot_data_q[k] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled_q <= '0;
      slot_zero_q   <= '0;
      slot_desc_q   <= '0;
      slot_tail_q   <= '0;
      slot_head_q   <= '0;
      slot_count_q  <= '0;
    end else begin
      for (int k = 0; k < RESULT_QUEUE; k++) begin
        if (slot_write[k]) begin
          slot_filled_q[k] <= 1'b1;
        end
      end
      if (res_load) begin
        slot_filled_q[slot_head_q] <= 1'b0;
        slot_head_q                <= slot_head_q + 1'b1;
      end
      if (emit) begin
        slot_filled_q[slot_tail_q] <= emit_zero;
        slot_zero_q[slot_tail_q]   <= emit_zero;
        slot_desc_q[slot_tail_q]   <= {head_failed, op_fp[head_op] ? DTYPE_FP32 : DTYPE_INT32,
                                       head_last, line_q, head_op};
        slot_tail_q                <= slot_tail_q + 1'b1;
      end
      // res_ready arrives late, so it only picks one of two counts
      slot_count_q <= res_load ? slot_count_emit - 1'b1 : slot_count_emit;
    end
  end

  // ==========================================================================
  // Result port
  // ==========================================================================
  // Two output banks take turns. The head slot moves into the bank that is
  // free by the registered state alone, so res_ready, which arrives late,
  // steers only the bank pointers and the valid registers and never the
  // enables of the 512 data registers. Two banks still give one beat a
  // cycle, because a bank freed by a transfer is filled again at once.
  logic [DESC_FIELDS-1:0] head_desc;
  logic [DESC_W-1:0]      head_port_desc;

  logic [1:0]                    bank_full_q;
  logic [1:0][DATA_W-1:0]        bank_data_q;
  logic [1:0][DESC_W-1:0]        bank_desc_q;
  logic [1:0]                    bank_last_q;
  logic [1:0][OP_W-1:0]          bank_op_q;
  logic                          bank_write_q;
  logic [1:0]                    bank_full_next;
  logic                          bank_read_next;

  // Copies of the read pointer and of res_valid for internal use, so that
  // the registers that steer the port drive nothing else. The pointer that
  // selects the outputs has a copy for each group of 64 pins, because one
  // register took 245 ps to reach every output multiplexer along the edge.
  localparam int READ_COPIES = (DATA_W + DESC_W) / 64;

  logic                   res_valid_copy_q;
  logic                   bank_read_copy_q;
  logic [READ_COPIES-1:0] bank_read_q;

  assign head_desc      = slot_desc_q[slot_head_q];
  assign head_port_desc = {{(DESC_W-RES_FAILED-1){1'b0}},
                           head_desc[DESC_FIELDS-1],
                           head_desc[DESC_FIELDS-2 -: 2],
                           head_desc[OP_W+LINE_W],
                           head_desc[OP_W +: LINE_W],
                           {(RES_LINE_LO-OP_W){1'b0}},
                           head_desc[OP_W-1:0]};

  assign res_transfer = res_valid_copy_q && res_ready;
  assign res_load     = slot_filled_q[slot_head_q] && !bank_full_q[bank_write_q];

  always_comb begin
    bank_full_next = bank_full_q;
    if (res_load) begin
      bank_full_next[bank_write_q] = 1'b1;
    end
    if (res_transfer) begin
      bank_full_next[bank_read_copy_q] = 1'b0;
    end
    bank_read_next = bank_read_copy_q ^ res_transfer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full_q      <= '0;
      bank_read_q      <= '0;
      bank_read_copy_q <= 1'b0;
      bank_write_q     <= 1'b0;
      res_valid        <= 1'b0;
      res_valid_copy_q <= 1'b0;
    end else begin
      bank_full_q      <= bank_full_next;
      bank_read_q      <= {READ_COPIES{bank_read_next}};
      bank_read_copy_q <= bank_read_next;
      bank_write_q     <= bank_write_q ^ res_load;
      res_valid        <= port_open && bank_full_next[bank_read_next];
      res_valid_copy_q <= port_open && bank_full_next[bank_read_next];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_desc_q[b] <= '0;
        bank_last_q[b] <= 1'b0;
        bank_op_q[b]   <= '0;
      end else if (res_load && bank_write_q == 1'(b)) begin
        bank_desc_q[b] <= head_port_desc;
        bank_last_q[b] <= head_desc[OP_W+LINE_W];
        bank_op_q[b]   <= head_desc[OP_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (res_load && bank_write_q == 1'(b)) begin
        bank_data_q[b] <= slot_data_q[slot_head_q] & {DATA_W{!slot_zero_q[slot_head_q]}};
      end
    end
  end

  for (genvar c = 0; c < READ_COPIES - 1; c++) begin : g_data_select
    assign res_data[c*64 +: 64] = bank_data_q[bank_read_q[c]][c*64 +: 64];
  end
  assign res_desc = bank_desc_q[bank_read_q[READ_COPIES-1]];

  // The end of a drain is reported one cycle after the transfer, so that
  // the late res_ready never reaches the operation table or the verdicts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= res_transfer && bank_last_q[bank_read_copy_q];
    end
  end

  always_ff @(posedge clk) begin
    done_op <= bank_op_q[bank_read_copy_q];
  end

`ifndef SYNTHESIS
  assert_no_return_collision : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(west_drain_valid && east_drain_valid));
  assert_drain_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_valid_q |-> !slot_filled_q[drain_q[DRAIN_SLOT_LO +: SLOT_W]]);
  assert_job_exists : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    head_valid && !head_failed |-> job_find_hit);
`endif

endmodule
