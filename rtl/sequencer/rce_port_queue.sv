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
  output logic [OPS-1:0]    head_op_onehot,
  output logic [SOURCES-1:0] head_rank_onehot,

  output logic              credit
);

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [QUEUE_DEPTH-1:0]             write_select_q;
  logic [QUEUE_DEPTH-1:0]             read_select_q;
  logic [$clog2(QUEUE_DEPTH):0]       count_q;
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
      count_q <= count_q + {{$clog2(QUEUE_DEPTH){1'b0}}, in_valid} - {{$clog2(QUEUE_DEPTH){1'b0}}, pop};
      credit  <= pop;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  // The control fields of the head are kept in their own register, so that
  // the order check does not wait for the entry multiplexer.
  localparam int CONTROL_W = BEAT_W - DATA_W;

  logic [QUEUE_DEPTH-1:0]  next_select;
  logic [CONTROL_W-1:0]    next_control;
  logic [CONTROL_W-1:0]    control_q;
  logic [DATA_W-1:0]       head_data;

  assign next_select = {read_select_q[QUEUE_DEPTH-2:0], read_select_q[QUEUE_DEPTH-1]};

  always_comb begin
    head_data = '0;
    next_control = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_data = head_data | (entry_q[i][DATA_W-1:0] & {DATA_W{read_select_q[i]}});
      next_control = next_control | (entry_q[i][BEAT_W-1:DATA_W] & {CONTROL_W{next_select[i]}});
    end
  end

  // The operation and rank of the head are decoded one cycle ahead, for the
  // lookups of the order check.
  logic                 load_next;
  logic                 load_in;
  logic [CONTROL_W-1:0] control_d;

  assign load_next = pop && count_q > ($clog2(QUEUE_DEPTH)+1)'(1);
  assign load_in   = in_valid && (count_q == '0 || (pop && count_q == ($clog2(QUEUE_DEPTH)+1)'(1)));
  assign control_d = load_next ? next_control : in_beat[BEAT_W-1:DATA_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q        <= '0;
      head_op_onehot   <= OPS'(1);
      head_rank_onehot <= SOURCES'(1);
    end else if (load_next || load_in) begin
      control_q        <= control_d;
      head_op_onehot   <= OPS'(1) << control_d[BEAT_OP_LO-DATA_W +: OP_W];
      head_rank_onehot <= SOURCES'(1) << control_d[BEAT_RANK_LO-DATA_W +: RANK_W];
    end
  end

  assign head_valid = (count_q != '0);
  assign head_beat  = {control_q, head_data};

`ifndef SYNTHESIS
  // The station holds QUEUE_DEPTH credits, so a full queue never sees a beat
  assert_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> (count_q < ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH)));
  assert_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);
`endif

endmodule
