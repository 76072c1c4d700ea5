// ============================================================================
// rce_issue_arbiter.sv Slice arbitration and same-line spacing
// ============================================================================

module rce_issue_arbiter
  import rce_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [PORTS-1:0]               port_request,
  input  logic [PORTS-1:0][1:0]          port_slice,
  input  logic [PORTS-1:0][ADDR_W-1:0]   port_addr,
  output logic [PORTS-1:0]               port_grant,

  // Beat at the head in the next cycle if this one leaves
  input  logic [PORTS-1:0]               port_advance,
  input  logic [PORTS-1:0][1:0]          port_next_slice,
  input  logic [PORTS-1:0][ADDR_W-1:0]   port_next_addr,

  input  logic                           replay_request,
  input  logic [1:0]                     replay_slice,
  input  logic [ADDR_W-1:0]              replay_addr,
  output logic                           replay_grant,

  // Replay beat in the next cycle, without and with a grant now
  input  logic [1:0]                     replay_stay_slice,
  input  logic [ADDR_W-1:0]              replay_stay_addr,
  input  logic [1:0]                     replay_next_slice,
  input  logic [ADDR_W-1:0]              replay_next_addr
);

  // A slice of 8 lanes takes a beat every second cycle, and its turnaround
  // is one cycle longer.
  localparam int SPACING = (LANES == 8) ? 4 : 3;
  localparam int HISTORY = SPACING - 1;

  logic [SLICES-1:0][HISTORY-1:0]             history_valid_q;
  logic [SLICES-1:0][HISTORY-1:0][ADDR_W-1:0] history_addr_q;
  logic [SLICES-1:0][1:0]                     last_port_q;

  // ==========================================================================
  // Spacing and rate, one cycle ahead
  // ==========================================================================
  // The spacing check of the beat that will be at each head next cycle is
  // made now, against the history and this cycle's grants, and registered.
  localparam int SOURCES_IN = PORTS + 1;

  logic [SOURCES_IN-1:0]             source_grant;
  logic [SOURCES_IN-1:0][1:0]        source_slice;
  logic [SOURCES_IN-1:0][ADDR_W-1:0] source_addr;

  assign source_grant = {replay_grant, port_grant};
  assign source_slice = {replay_slice, port_slice};
  assign source_addr  = {replay_addr, port_addr};

  function automatic logic allowed_next(input logic [1:0] slice, input logic [ADDR_W-1:0] addr,
                                        input logic [SOURCES_IN-1:0] grant,
                                        input logic [SOURCES_IN-1:0][1:0] grant_slice,
                                        input logic [SOURCES_IN-1:0][ADDR_W-1:0] grant_addr,
                                        input logic [SLICES-1:0][HISTORY-1:0] hist_valid,
                                        input logic [SLICES-1:0][HISTORY-1:0][ADDR_W-1:0] hist_addr);
    logic ok;
    ok = 1'b1;
    for (int k = 0; k < SOURCES_IN; k++) begin
      if (grant[k] && grant_slice[k] == slice && (LANES == 8 || grant_addr[k] == addr)) begin
        ok = 1'b0;
      end
    end
    for (int d = 0; d < HISTORY - 1; d++) begin
      if (hist_valid[slice][d] && hist_addr[slice][d] == addr) begin
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  logic [PORTS-1:0] port_allowed_q;
  logic             replay_allowed_q;
  logic [PORTS-1:0] port_ok;
  logic             replay_ok;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_advance[p]) begin
        port_allowed_q[p] <= allowed_next(port_next_slice[p], port_next_addr[p], source_grant,
                                          source_slice, source_addr, history_valid_q, history_addr_q);
      end else begin
        port_allowed_q[p] <= allowed_next(port_slice[p], port_addr[p], source_grant,
                                          source_slice, source_addr, history_valid_q, history_addr_q);
      end
    end
    if (replay_grant) begin
      replay_allowed_q <= allowed_next(replay_next_slice, replay_next_addr, source_grant,
                                       source_slice, source_addr, history_valid_q, history_addr_q);
    end else begin
      replay_allowed_q <= allowed_next(replay_stay_slice, replay_stay_addr, source_grant,
                                       source_slice, source_addr, history_valid_q, history_addr_q);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_ok[p] = port_request[p] && port_allowed_q[p];
    end
    replay_ok = replay_request && replay_allowed_q;
  end

  // ==========================================================================
  // Grants
  // ==========================================================================
  // The round-robin order of every slice is decoded from registers, so that
  // a grant is only a few gates behind the late requests.
  logic [SLICES-1:0][PORTS-1:0][PORTS-1:0] ahead;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < PORTS; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          logic [1:0] distance_q;
          logic [1:0] distance_p;
          distance_q = 2'(q) - last_port_q[s] - 2'd1;
          distance_p = 2'(p) - last_port_q[s] - 2'd1;
          ahead[s][q][p] = distance_q < distance_p;
        end
      end
    end
  end

  // The slice of every head is registered with its spacing check, so that
  // the contention between requests is decoded from registers.
  logic [PORTS-1:0][1:0] head_slice_q;
  logic [1:0]            replay_slice_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      head_slice_q[p] <= port_advance[p] ? port_next_slice[p] : port_slice[p];
    end
    replay_slice_q <= replay_grant ? replay_next_slice : replay_stay_slice;
  end

  always_comb begin
    replay_grant = replay_ok;
    for (int p = 0; p < PORTS; p++) begin
      logic blocked;
      blocked = replay_ok && replay_slice_q == head_slice_q[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && port_ok[q] && head_slice_q[q] == head_slice_q[p]
            && ahead[head_slice_q[p]][q][p]) begin
          blocked = 1'b1;
        end
      end
      port_grant[p] = port_ok[p] && !blocked;
    end
  end

  logic [SLICES-1:0]              slice_taken;
  logic [SLICES-1:0][ADDR_W-1:0]  slice_addr;
  logic [SLICES-1:0][1:0]         slice_port;
  logic [SLICES-1:0]              slice_port_valid;

  always_comb begin
    slice_taken      = '0;
    slice_addr       = '0;
    slice_port       = '0;
    slice_port_valid = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (replay_grant && replay_slice == 2'(s)) begin
        slice_taken[s] = 1'b1;
        slice_addr[s]  = replay_addr;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (port_grant[p] && port_slice[p] == 2'(s)) begin
          slice_taken[s]      = 1'b1;
          slice_addr[s]       = slice_addr[s] | port_addr[p];
          slice_port[s]       = slice_port[s] | 2'(p);
          slice_port_valid[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid_q <= '0;
      last_port_q     <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int d = HISTORY - 1; d > 0; d--) begin
          history_valid_q[s][d] <= history_valid_q[s][d-1];
        end
        history_valid_q[s][0] <= slice_taken[s];
        if (slice_port_valid[s]) begin
          last_port_q[s] <= slice_port[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int d = HISTORY - 1; d > 0; d--) begin
        history_addr_q[s][d] <= history_addr_q[s][d-1];
      end
      history_addr_q[s][0] <= slice_addr[s];
    end
  end

`ifndef SYNTHESIS
  // Spacing check made from this cycle's history, for the assertions. The
  // history is passed in, so that the assertions sample it.
  function automatic logic allowed_now(input logic [1:0] slice, input logic [ADDR_W-1:0] addr,
                                       input logic [SLICES-1:0][HISTORY-1:0] hist_valid,
                                       input logic [SLICES-1:0][HISTORY-1:0][ADDR_W-1:0] hist_addr);
    logic ok;
    ok = 1'b1;
    for (int d = 0; d < HISTORY; d++) begin
      if (hist_valid[slice][d] && hist_addr[slice][d] == addr) begin
        ok = 1'b0;
      end
    end
    if (LANES == 8 && hist_valid[slice][0]) begin
      ok = 1'b0;
    end
    return ok;
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_check
    logic [2:0] grants;
    always_comb begin
      grants = {2'b0, replay_grant && replay_slice == 2'(s)};
      for (int p = 0; p < PORTS; p++) begin
        grants = grants + {2'b0, port_grant[p] && port_slice[p] == 2'(s)};
      end
    end
    assert_one_grant : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grants <= 3'd1);
  end

  // The registered slices and spacing checks belong to the beats offered
  for (genvar p = 0; p < PORTS; p++) begin : g_ahead
    assert_slice_ahead : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      port_request[p] |-> head_slice_q[p] == port_slice[p]
                       && port_allowed_q[p] == allowed_now(port_slice[p], port_addr[p], history_valid_q, history_addr_q));
  end
  assert_replay_ahead : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    replay_request |-> replay_slice_q == replay_slice
                    && replay_allowed_q == allowed_now(replay_slice, replay_addr, history_valid_q, history_addr_q));
`endif

endmodule
