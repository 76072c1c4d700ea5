// ============================================================================
// rce_port_queue.sv    Beat queue of one handler port
// ============================================================================

module rce_port_queue
  import rce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_beat,

  input  logic              pop,
  output logic              head_valid,
  output logic [BEAT_W-1:0] head_beat,

  output logic              next_valid,
  output logic [BEAT_W-1:DATA_W] next_control,
  output logic              head_from_input,
  output logic              next_from_input,
  output logic [BEAT_W-1:DATA_W] head_stored_next,
  output logic [BEAT_W-1:DATA_W] next_stored_next,

  // Beats queued before an ARM of their operation
  input  logic              arm_valid,
  input  logic [OP_W-1:0]   arm_op,
  output logic              head_stale_next,
  output logic              next_stale_next,

  output logic              credit
);

  // ==========================================================================
  // Storage
  // ==========================================================================
  localparam int CONTROL_W = BEAT_W - DATA_W;
  localparam int COUNT_W   = $clog2(QUEUE_DEPTH) + 1;

  logic [QUEUE_DEPTH-1:0]             write_select_q;
  logic [QUEUE_DEPTH-1:0]             read_select_q;
  logic [COUNT_W-1:0]                 count_q;
  logic [COUNT_W-1:0]                 count_d;
  logic [QUEUE_DEPTH-1:0][BEAT_W-1:0] entry_q;
  logic [QUEUE_DEPTH-1:0]             entry_clk;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & write_select_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [BEAT_W-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= in_beat;
    end

    assign entry_q[i] = data_q;
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= QUEUE_DEPTH'(1);
      read_select_q  <= QUEUE_DEPTH'(1);
      count_q        <= '0;
      credit         <= 1'b0;
    end else begin
      if (in_valid) begin
        write_select_q <= {write_select_q[QUEUE_DEPTH-2:0], write_select_q[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[QUEUE_DEPTH-2:0], read_select_q[QUEUE_DEPTH-1]};
      end
      count_q <= count_d;
      credit  <= pop;
    end
  end

  // ==========================================================================
  // Head and the entry behind it
  // ==========================================================================
  // The control fields of the head and of the entry behind it are kept in
  // registers of their own, so that the order check does not wait for the
  // entry multiplexers.
  logic [QUEUE_DEPTH-1:0]  after_select;
  logic [CONTROL_W-1:0]    control_q;
  logic [CONTROL_W-1:0]    after_control;
  logic [DATA_W-1:0]       head_data;

  assign after_select = {read_select_q[QUEUE_DEPTH-3:0], read_select_q[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};

  always_comb begin
    head_data     = '0;
    after_control = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_data     = head_data | (entry_q[i][DATA_W-1:0] & {DATA_W{read_select_q[i]}});
      after_control = after_control | (entry_q[i][BEAT_W-1:DATA_W] & {CONTROL_W{after_select[i]}});
    end
  end

  logic                 load_head;
  logic                 head_from_next;
  logic [CONTROL_W-1:0] control_d;
  logic                 next_stored;
  logic [CONTROL_W-1:0] next_d;

  assign load_head      = pop || count_q == '0;
  assign head_from_next = pop && count_q > COUNT_W'(1);
  assign control_d      = head_from_next ? next_control : in_beat[BEAT_W-1:DATA_W];
  assign next_stored    = pop ? count_q > COUNT_W'(2) : count_q > COUNT_W'(1);
  assign next_d         = !next_stored ? in_beat[BEAT_W-1:DATA_W]
                        : pop          ? after_control
                        :                next_control;

  // Count without and with an arriving beat
  logic [COUNT_W-1:0] count_idle;
  logic [COUNT_W-1:0] count_beat;
  logic               more_idle;
  logic               more_beat;

  assign count_idle = count_q - {{(COUNT_W-1){1'b0}}, pop};
  assign count_beat = count_q + {{(COUNT_W-1){1'b0}}, !pop};
  assign more_idle  = count_idle > COUNT_W'(1);
  assign more_beat  = count_beat > COUNT_W'(1);

  // in_valid arrives late from the port, so it only selects between the two
  assign count_d = in_valid ? count_beat : count_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q        <= '0;
      next_control     <= '0;
      next_valid       <= 1'b0;
    end else begin
      if (load_head) begin
        control_q        <= control_d;
      end
      next_control <= next_d;
      next_valid   <= in_valid ? more_beat : more_idle;
    end
  end

  assign head_valid = (count_q != '0);
  assign head_beat  = {control_q, head_data};

  // Next head and next entry behind it, as a choice between the arriving
  // beat and stored fields, so that decoders can start from the port pins.
  assign head_from_input  = load_head && !head_from_next;
  assign next_from_input  = !next_stored;
  assign head_stored_next = head_from_next ? next_control : control_q;
  assign next_stored_next = pop ? after_control : next_control;

  // ==========================================================================
  // Stale marks
  // ==========================================================================
  // An ARM marks every queued beat of its operation, because those beats
  // were accepted for an earlier arming. A beat written in the ARM's own
  // cycle is left unmarked: it was accepted two cycles earlier, well after
  // the ARM write started on APB. Entries outside the queue lose their mark.
  logic [QUEUE_DEPTH-1:0] stale_q;
  logic [QUEUE_DEPTH-1:0] stale_d;
  logic [QUEUE_DEPTH-1:0] entry_valid;

  always_comb begin
    entry_valid = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (count_q > COUNT_W'(k) && read_select_q[(i + QUEUE_DEPTH - k) % QUEUE_DEPTH]) begin
          entry_valid[i] = 1'b1;
        end
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      stale_d[i] = entry_valid[i]
                && (stale_q[i] || (arm_valid && entry_q[i][BEAT_OP_LO +: OP_W] == arm_op));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= '0;
    end else begin
      stale_q <= stale_d;
    end
  end

  // Marks of the head and of the entry behind it in the next cycle, chosen
  // by the late pop. An entry that is being written is invalid now, so it
  // comes out unmarked.
  logic stale_at_head;
  logic stale_behind_head;
  logic stale_after_next;

  assign stale_at_head     = (stale_d & read_select_q) != '0;
  assign stale_behind_head = (stale_d & {read_select_q[QUEUE_DEPTH-2:0], read_select_q[QUEUE_DEPTH-1]}) != '0;
  assign stale_after_next  = (stale_d & after_select) != '0;
  assign head_stale_next   = pop ? stale_behind_head : stale_at_head;
  assign next_stale_next   = pop ? stale_after_next : stale_behind_head;

`ifndef SYNTHESIS
  // The station holds QUEUE_DEPTH credits, so a full queue never sees a beat
  assert_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> (count_q < ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH)));
  assert_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid);
`endif

endmodule
